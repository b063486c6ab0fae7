# Scan shift simulation of the routed netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_BUILD ?= $(BUILD)/scan
SCAN_CHAINS ?= 12
SCAN_SEED ?= 1
SCAN_BROKEN_CHAIN ?= 5
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# No chain passes through a memory, but we keep their models so that the netlist builds unchanged.
SCAN_MODELS ?= $(sort $(wildcard rtl/models/fakeram*.v))

SCAN_SOURCES = scripts/scan_shift.py scripts/scan_shift.sv
SCAN_CHECK = $(PYTHON) scripts/scan_shift.py --platform $(SCAN_CELLS)
SCAN_OPTIONS = --chains $(SCAN_CHAINS) --threads $(THREADS) --seed $(SCAN_SEED) $(addprefix --model ,$(SCAN_MODELS))
SCAN_BROKEN = $(SCAN_BUILD)/broken

.PHONY: check-scan check-scan-fails

# Every chain shifts with its own length and polarity
check-scan: $(SCAN_NETLIST) $(SCAN_SOURCES)
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) check --work $(SCAN_BUILD)/routed $(SCAN_OPTIONS)

# The check must refuse a copy in which one flip-flop of a chain takes its scan input from another chain.
check-scan-fails: $(SCAN_NETLIST) $(SCAN_SOURCES)
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) break --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_BROKEN)/broken_chain.v
	! $(SCAN_CHECK) --netlist $(SCAN_BROKEN)/broken_chain.v check --work $(SCAN_BROKEN) $(SCAN_OPTIONS) \
	  > $(SCAN_BROKEN)/scan.txt
	cat $(SCAN_BROKEN)/scan.txt
	grep -E -q "^chain +$(SCAN_BROKEN_CHAIN): no length found; .*FAIL$$" $(SCAN_BROKEN)/scan.txt
	test $$(grep -c -E "^chain +[0-9]+: .*PASS$$" $(SCAN_BROKEN)/scan.txt) -eq $$(($(SCAN_CHAINS) - 1))
