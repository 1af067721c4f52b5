THROUGHPUT_DIR ?= build/throughput

.PHONY: throughput

# the bench's workload run with the specification's target of 1.8 primitives a cycle checked
throughput:
	scripts/throughput.sh $(THROUGHPUT_DIR)
