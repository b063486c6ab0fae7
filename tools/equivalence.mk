# Equivalence of the final netlist with the RTL
EQCHECK_EXE ?= eqcheck
EQCHECK_BUDGET ?= 540

# eqcheck refuses paths through symbolic links, so the folders are resolved first.
EQCHECK_WORK = $(shell readlink -f $(BUILD))/eqcheck
EQCHECK_STAGES = $(shell readlink -f $(SYNTH_DIR))/stages

# Every threshold voltage that the layout may place, at the slow corner
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram7_256x32.lib \
  $(ASAP7_LIB)/fakeram7_64x28.lib

# equivalence NAME NETLIST: proves NETLIST against the RTL in $(EQCHECK_WORK)/NAME
# The reference and the netlist lose scan_out, which the RTL ties low and the layout
# drives from the chains. The inputs lie one folder below the working folder, as eqcheck
# refuses inputs in the folder that it runs in. The reset is held for 8 cycles, the shortest
# that rst_n allows. Only exit 0 is a proof.
define equivalence
	test -f $(EQCHECK_STAGES)/hints.lec || (echo "eqcheck: $(EQCHECK_STAGES) is missing, run synthesis again"; false)
	rm -rf $(EQCHECK_WORK)/$(1)
	mkdir -p $(EQCHECK_WORK)/$(1)/inputs
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --remove-port scan_out \
	  --findings $(EQCHECK_WORK)/$(1)/findings.txt -o $(EQCHECK_WORK)/$(1)/inputs/$(DESIGN)_ref.v $(RTL_FILES) \
	  > $(EQCHECK_WORK)/$(1)/reference.log 2>&1 || (tail -20 $(EQCHECK_WORK)/$(1)/reference.log; false)
	$(PYTHON) tools/remove_ports.py --top $(DESIGN) --port scan_out --output $(EQCHECK_WORK)/$(1)/inputs/$(DESIGN).v $(2)
	$(PYTHON) tools/eqcheck_job.py --top $(DESIGN) --reference inputs/$(DESIGN)_ref.v --netlist inputs/$(DESIGN).v \
	  --liberty $(EQCHECK_LIBS) --stages $(EQCHECK_STAGES) --reset rst_n --reset-cycles 8 --hold scan_en=0 \
	  --threads $(THREADS) --budget $(EQCHECK_BUDGET) > $(EQCHECK_WORK)/$(1)/job.yaml
	cd $(EQCHECK_WORK)/$(1) && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > $(EQCHECK_WORK)/$(1)/exit_code; \
	  grep -E "Found difference for|Verdict:" $(EQCHECK_WORK)/$(1)/eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
endef

.PHONY: equivalence equivalence-synth equivalence-fails

equivalence: $(RESULTS)/6_final.gds $(NETLIST)
	$(call equivalence,final,$(RESULTS)/6_final.v)
	test "$$(cat $(EQCHECK_WORK)/final/exit_code)" = 0

equivalence-synth: $(NETLIST)
	$(call equivalence,synth,$(NETLIST))
	test "$$(cat $(EQCHECK_WORK)/synth/exit_code)" = 0

# The check must find that bit 0 of the middle pass-through station takes the input of bit 100,
# and report it as a difference (exit 1), not as a run without an answer.
EQCHECK_MUTANT = $(EQCHECK_WORK)/$(DESIGN)_swapped_input.v
equivalence-fails: $(RESULTS)/6_final.gds $(NETLIST) scripts/netlist_swap.py
	mkdir -p $(EQCHECK_WORK)
	$(PYTHON) scripts/netlist_swap.py --netlist $(RESULTS)/6_final.v --register 'downstream.stage_middle[0]' \
	  --from-register 'downstream.stage_middle[100]' --output $(EQCHECK_MUTANT)
	$(call equivalence,mutant,$(EQCHECK_MUTANT))
	test "$$(cat $(EQCHECK_WORK)/mutant/exit_code)" = 1
