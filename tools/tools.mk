# Tool commands of the flow

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, under OpenROAD-flow-scripts
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Pictures of layouts, from DEF
IMAGE_EXE ?= openroad

# Parasitic extraction of a routed DEF for the ECO, with the rules that sign-off uses
EXTRACT_EXE ?= openroad

# Liberty for synthesis at the slow corner, macros last since the first file sets the units
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS = LVT RVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram7_256x32.lib \
  $(ASAP7_LIB)/fakeram7_64x28.lib

# Flip-flops without a scan twin, latches and the clock gates are kept out of the mapping.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*

# synthesize DIR: writes DIR/calypso.v and its reports
define synthesize
	mkdir -p $(1)
	SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(1)/synth.log || true
endef

