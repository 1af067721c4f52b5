SIGNOFF_LOG ?= build/signoff_summary.txt

.PHONY: signoff signoff-lane signoff-top signoff-scripts

# The lane is built and signed off first, since the top is placed and timed on its final views.
# Each level runs to its verdict even when the one before it failed; the summary lists every result.
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@rm -f $(SIGNOFF_LOG)
	-$(MAKE) signoff-lane
	-$(MAKE) signoff-top
	-$(MAKE) signoff-scripts
	@cat $(SIGNOFF_LOG)
	@! grep -q FAIL $(SIGNOFF_LOG)

# a level's verdict line goes to the summary; OPEN and PARTIAL are not signed off but are not failures
signoff_level = signoff run signoff/$(1).toml -j $(THREADS) > build/signoff_$(1).log 2>&1; \
  verdict=$$(grep '^SIGNOFF ' build/signoff_$(1).log | tail -1); \
  echo "$(1): $${verdict:-SIGNOFF FAIL (no verdict)}" >> $(SIGNOFF_LOG); \
  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) exit 1 ;; esac

signoff-lane: lane-gds lane-views-final
	@$(call signoff_level,bvh_lane)

signoff-top: top-gds top-views
	@$(call signoff_level,bvh_builder)

# the project's own scripts on the final databases and the two sign-off runs; a failing script whose
# name has a row in signoff/pending is listed as a miss, and one that passes with a row fails
own_check = listed=no; grep -qE '^$(1)[[:space:]]' signoff/pending && listed=yes; \
  if $(MAKE) $(1) > build/own_$(1).log 2>&1; then \
    if [ $$listed = yes ]; then echo "$(1): FAIL (passes while signoff/pending lists it)" >> $(SIGNOFF_LOG); \
    else echo "$(1): PASS" >> $(SIGNOFF_LOG); fi; \
  elif [ $$listed = yes ]; then echo "$(1): MISS, listed in signoff/pending (build/own_$(1).log)" >> $(SIGNOFF_LOG); \
  else echo "$(1): FAIL (build/own_$(1).log)" >> $(SIGNOFF_LOG); fi

signoff-scripts:
	@$(call own_check,flat-timing)
	@$(call own_check,targets)
	@$(call own_check,ir-maps)
	@$(call own_check,xcheck)
	@$(call own_check,scan-shift-final)
	@$(call own_check,macro-spacing)
	@$(call own_check,handoff)
	@$(call own_check,throughput)
