POWER_UP_DIR ?= build/power_up

.PHONY: power-up power-up-bad

power-up:
	scripts/power_up.sh $(POWER_UP_DIR)/good

# the old lane reset register must be caught by the miss count or the lane assertion, and by nothing else
power-up-bad:
	@name=POWER_UP_OLD_RESET; \
	results=$(POWER_UP_DIR)/$$name/results.txt; \
	scripts/power_up.sh $(POWER_UP_DIR)/$$name $$name; \
	status=$$?; \
	runs=$$(cat $$results 2>/dev/null | wc -l); \
	caught=$$(grep -cE 'reason=(misses|lane_assertion)$$' $$results 2>/dev/null); \
	other=$$(grep -vE 'reason=(misses|lane_assertion|none)$$' $$results 2>/dev/null | wc -l); \
	if [ $$status -ne 1 ] || [ "$$runs" -ne 12 ] || [ "$$caught" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	  echo "power-up-bad: $$name not caught by misses or the lane assertion alone (status $$status, $$runs runs, $$caught caught, $$other failed otherwise)"; \
	  exit 1; \
	fi; \
	echo "power-up-bad: PASS, $$name caught in $$caught of $$runs runs"
