# The bench at every stripe width; sign-off builds it at the default width only
BENCH_BUILD ?= $(BUILD)/tests

.PHONY: test test-stripes test-cases

test: test-cases test-stripes

# the model checks itself, and the case files must be the ones it writes (the ECO trial
# patches beside them are not the model's)
test-cases:
	$(PYTHON) model/calypso_model.py --self-test
	$(PYTHON) model/calypso_model.py --cases $(BENCH_BUILD)/cases > /dev/null
	diff -r -q -x mutants -x 'eco_*' $(BENCH_BUILD)/cases tests/cases

test-stripes:
	BENCH_BUILD=$(BENCH_BUILD) THREADS=$(THREADS) tests/run_stripes.sh 128 256 512

# The bench on the routed netlist from random start states that sign-off does not use
GATE_NETLIST ?= $(RESULTS)/6_final.v
GATE_SEEDS ?= 11 12 13 14 15 16
GATE_JOBS ?= 4

.PHONY: gate-level
gate-level:
	GATE_BUILD=$(BUILD)/gate_level GATE_SEEDS="$(GATE_SEEDS)" GATE_JOBS=$(GATE_JOBS) THREADS=$(THREADS) \
	  tests/gate_level.sh $(GATE_NETLIST)
