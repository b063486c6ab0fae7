# Calypso-MCRS build
DESIGN = calypso
THREADS ?= 8
PYTHON ?= python3

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_WORK ?= $(BUILD)/flow
RTL_FILES ?= rtl/calypso_pkg.sv $(filter-out rtl/calypso_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/flow.sdc
SDC_FILES = $(FLOW_SDC) constraints/core_clock.sdc

include tools/tools.mk

NETLIST = $(SYNTH_DIR)/$(DESIGN).v
OUTLINE = flow/outline.mk
RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/base
REPORTS = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/base
LOGS = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/base
FLOORPLAN_DEF = $(FLOW_WORK)/$(DESIGN)_floorplan.def
PLACED_DEF = $(FLOW_WORK)/$(DESIGN)_placed.def
CTS_DEF = $(FLOW_WORK)/$(DESIGN)_cts.def
GRT_DEF = $(FLOW_WORK)/$(DESIGN)_grt.def
ROUTED_DEF = $(FLOW_WORK)/$(DESIGN)_routed.def
FINAL_DEF = $(FLOW_WORK)/$(DESIGN)_final.def
FINAL_GDS = $(FLOW_WORK)/$(DESIGN)_final.gds

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
       $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
       $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeram7_64x28.lef

# The platform bars the scan flip-flops and clock gates; the flow must keep and size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  CALYPSO_NETLIST=$(abspath $(NETLIST)) CALYPSO_OUTLINE=$(abspath $(OUTLINE)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

define newline


endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco eco-metal final gds image image-placed image-floorplan early check-floorplan \
  check-floorplan-fails FORCE
all: place

# Stage inputs by content
# A stage runs again when the content of its scripts or settings changes, not their dates.
define signature
	@mkdir -p $(@D)
	@(sha256sum $(1); echo '$(2)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tools/tools.mk
FLOORPLAN_INPUTS = flow/config.mk flow/outline.mk flow/pre_floorplan.tcl flow/bands.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/bands.tcl flow/repeaters.tcl flow/pre_global_place.tcl flow/post_global_place.tcl flow/passthrough_place.tcl \
  flow/sites.tcl flow/row_gap.tcl flow/buses.tcl flow/bus_layers.tcl tools/net_layers.tcl \
  flow/port_registers.tcl flow/station_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/post_place.tcl

CTS_INPUTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl $(SDC_FILES)
GRT_INPUTS = flow/config.mk flow/pre_global_route.tcl $(SDC_FILES)
ROUTE_INPUTS = flow/config.mk
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/pre_global_route.tcl constraints/func.sdc constraints/core_clock.sdc
FINAL_INPUTS = flow/config.mk flow/pre_final_report.tcl

$(SYNTH_DIR)/inputs.sig: FORCE
	$(call signature,$(SYNTH_INPUTS),$(SYNTH_LIBS) $(SYNTH_DONT_USE))
$(FLOW_WORK)/floorplan.sig: FORCE
	$(call signature,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE))
$(FLOW_WORK)/place.sig: FORCE
	$(call signature,$(PLACE_INPUTS),$(FLOW_DONT_USE))
$(FLOW_WORK)/cts.sig: FORCE
	$(call signature,$(CTS_INPUTS),$(FLOW_DONT_USE))
$(FLOW_WORK)/grt.sig: FORCE
	$(call signature,$(GRT_INPUTS),$(FLOW_DONT_USE))
$(FLOW_WORK)/route.sig: FORCE
	$(call signature,$(ROUTE_INPUTS),$(FLOW_DONT_USE))
$(FLOW_WORK)/eco.sig: FORCE
	$(call signature,$(ECO_INPUTS),$(FLOW_DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN))
$(FLOW_WORK)/final.sig: FORCE
	$(call signature,$(FINAL_INPUTS),$(FLOW_DONT_USE))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(SYNTH_DIR)/inputs.sig
	$(call synthesize,$(SYNTH_DIR))

# Floorplan, macros, pins, scan flip-flops, taps and power grid
floorplan: $(FLOORPLAN_DEF)
# The outline is fixed at RTL freeze. This derives it again from the present netlist, for
# comparison with the fixed one.
.PHONY: outline-derived
outline-derived: $(NETLIST) flow/outline.py
	@mkdir -p $(FLOW_WORK)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --top $(DESIGN) $(addprefix --lef ,$(LEFS)) \
	  --output $(FLOW_WORK)/outline_derived.mk
	diff $(OUTLINE) $(FLOW_WORK)/outline_derived.mk || true

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(OUTLINE) $(FLOW_WORK)/floorplan.sig
	rm -rf $(RESULTS) $(REPORTS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_floorplan_def \
	  STAGE_ODB=2_floorplan.odb STAGE_SDC=2_floorplan.sdc STAGE_DEF=$(abspath $@)

# Timing-driven placement, scan stitching and repair
place: $(PLACED_DEF) $(FLOW_WORK)/place_timing.txt
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_WORK)/place.sig
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) place

$(PLACED_DEF): $(RESULTS)/3_place.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_placed_def \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc STAGE_DEF=$(abspath $@)

$(FLOW_WORK)/place_timing.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc > $@
	grep -E "^(setup|hold) " $@
	grep "^threshold mix" $@

# Clock tree and repair of setup and hold
cts: $(CTS_DEF) $(FLOW_WORK)/cts_timing.txt $(FLOW_WORK)/cts_clock.txt
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_WORK)/cts.sig
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(ORFS) do-cts

$(CTS_DEF): $(RESULTS)/4_cts.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_cts_def \
	  STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_DEF=$(abspath $@)

# Global route, repair and antenna check
grt: $(GRT_DEF) $(FLOW_WORK)/grt_timing.txt $(FLOW_WORK)/grt_clock.txt
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW_WORK)/grt.sig
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt

$(GRT_DEF): $(RESULTS)/5_1_grt.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_grt_def \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_DEF=$(abspath $@)

# Detailed route and filler cells
route: $(ROUTED_DEF) $(FLOW_WORK)/route_drc.txt
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(FLOW_WORK)/route.sig
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTED_DEF): $(RESULTS)/5_route.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_routed_def \
	  STAGE_ODB=5_route.odb STAGE_SDC=5_route.sdc STAGE_DEF=$(abspath $@)

$(FLOW_WORK)/route_drc.txt: $(RESULTS)/5_route.odb flow/check_route.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl RUN_LOG_NAME_STEM=check_route \
	  STAGE_ODB=5_route.odb STAGE_SDC=5_route.sdc > $@
	grep -E "^(route|layout):" $@
	grep -q "^route: 0 router markers, 0 wiring faults, 0 antenna violations, 0 unrouted nets$$" $@
	grep -q "^layout: 0 placement failures, 0 unconnected supplies$$" $@

# Timing ECO on the routed database
# The ECO times the functional mode on the parasitics that sign-off extracts, and repairs hold
# with 10 ps in hand. With both corners in one session the port budgets count from a register
# that is 2 ps later at the fast corner than the one sign-off picks there, so sign-off reads
# up to 3 ps less. Setup is repaired with 12 ps in hand: the nets that the ECO routes again
# and the metal fill after it have cost up to 5.4 ps of setup at the slow corner against the
# ECO's parasitics, and with 6 ps in hand the final layout still missed by 0.1 ps.
ECO_HOLD_MARGIN = 10
ECO_SETUP_MARGIN = 12
ECO_DIR = $(FLOW_WORK)/eco
ECO_DEF = $(ECO_DIR)/$(DESIGN)_eco.def
ECO_REPORTS = $(FLOW_WORK)/eco_timing.txt $(FLOW_WORK)/eco_drc.txt
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# extract DEF SPEF: parasitics as sign-off extracts them
define extract
	@mkdir -p $(dir $(2))
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(LEFS)" \
	EXTRACT_DEF=$(1) EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(2) \
	$(EXTRACT_EXE) -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(2:.spef=.log) 2>&1 \
	  || (tail -20 $(2:.spef=.log); false)
endef

eco: $(RESULTS)/5_4_eco.odb $(ECO_REPORTS)
$(ECO_DIR)/routed.spef: $(ROUTED_DEF) flow/extract.tcl
	$(call extract,$(ROUTED_DEF),$@)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(ECO_DIR)/routed.spef $(FLOW_WORK)/eco.sig
	rm -f $(RESULTS)/5_4_* $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco STAGE_ODB=5_route.odb \
	  ECO_SPEF=$(abspath $(ECO_DIR)/routed.spef) ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) > $(ECO_DIR)/eco.log
	grep "^eco:" $(ECO_DIR)/eco.log

$(ECO_DEF): $(RESULTS)/5_4_eco.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_eco_def \
	  STAGE_ODB=5_4_eco.odb STAGE_SDC=5_route.sdc STAGE_DEF=$(abspath $@)
$(ECO_DIR)/eco.spef: $(ECO_DEF) flow/extract.tcl
	$(call extract,$(ECO_DEF),$@)

# Both sign-off modes at each corner, one corner a session, before and after the ECO
define eco_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(3)_$(4) \
	  STAGE_ODB=$(2) ECO_SPEF=$(abspath $(ECO_DIR))/$(5) ECO_SDC=$(CURDIR)/constraints/$(3).sdc \
	  ECO_LABEL=$(1) ECO_MODE=$(3) CORNERS=$(4) >> $@.log
endef

$(FLOW_WORK)/eco_timing.txt: $(ECO_DIR)/routed.spef $(ECO_DIR)/eco.spef flow/eco_report.tcl
	rm -f $@.log
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco_report,before,5_route.odb,$(mode),$(corner),routed.spef)$(newline)\
	  $(call eco_report,after,5_4_eco.odb,$(mode),$(corner),eco.spef)$(newline)))
	grep -E "^(before|after) " $@.log > $@
	cat $@
	test $$(grep -c -E "^(before|after) " $@) -eq 8

$(FLOW_WORK)/eco_drc.txt: $(RESULTS)/5_4_eco.odb flow/check_route.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl RUN_LOG_NAME_STEM=check_eco \
	  STAGE_ODB=5_4_eco.odb STAGE_SDC=5_route.sdc STAGE_DRC=5_4_eco_drc.rpt > $@
	grep -E "^(route|layout):" $@
	grep -q "^route: 0 router markers, 0 wiring faults, 0 antenna violations, 0 unrouted nets$$" $@
	grep -q "^layout: 0 placement failures, 0 unconnected supplies$$" $@

# Metal fill, final database, DEF, netlist and GDS; the final timing comes from extracted wires
STAGE_REPORTS = $(addprefix $(FLOW_WORK)/,place_timing.txt cts_timing.txt cts_clock.txt grt_timing.txt \
  grt_clock.txt route_drc.txt eco_timing.txt eco_drc.txt final_timing.txt final_clock.txt)
final: gds $(STAGE_REPORTS) $(FLOW_WORK)/stages.txt
gds: $(FINAL_DEF) $(FINAL_GDS)
# The final stage starts from the ECO's database. Metal fill is off (USE_FILL), so the filled
# database is that one as it stands.
$(RESULTS)/6_final.gds: $(RESULTS)/5_4_eco.odb $(FLOW_WORK)/final.sig
	rm -f $(RESULTS)/6_*
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(FINAL_DEF): $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.def $@
$(FINAL_GDS): $(RESULTS)/6_final.gds
	cp $< $@

# Timing and clock tree at each stage
# Placement and the tree are timed on estimated wires, global routing on its routes, the final
# layout on extracted wires at each corner.
$(FLOW_WORK)/cts_timing.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=cts_timing \
	  STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_PARASITICS=placement > $@
	grep -E "^(setup|hold) " $@
$(FLOW_WORK)/grt_timing.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=grt_timing \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing > $@
	grep -E "^(setup|hold) " $@
$(FLOW_WORK)/final_timing.txt: $(RESULTS)/6_final.gds flow/report_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=final_timing \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=extracted > $@
	grep -E "^(setup|hold) " $@

# One corner a session, as sign-off reads the tree
define clock_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_slow \
	  STAGE_ODB=$(2).odb STAGE_SDC=$(2).sdc STAGE_PARASITICS=$(3) CORNERS=slow > $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_fast \
	  STAGE_ODB=$(2).odb STAGE_SDC=$(2).sdc STAGE_PARASITICS=$(3) CORNERS=fast >> $@
	grep -E "^(insertion|ports .* worst|macros|slew)" $@
endef

$(FLOW_WORK)/cts_clock.txt: $(RESULTS)/4_cts.odb scripts/clock_report.tcl
	$(call clock_report,cts,4_cts,placement)
$(FLOW_WORK)/grt_clock.txt: $(RESULTS)/5_1_grt.odb scripts/clock_report.tcl
	$(call clock_report,grt,5_1_grt,global_routing)
$(FLOW_WORK)/final_clock.txt: $(RESULTS)/6_final.gds scripts/clock_report.tcl
	$(call clock_report,final,6_final,extracted)

# Metal-only ECO on the released layout
# The patch (ECO_PATCH, see the flow notes) takes spare cells, rewires their pins and sets the
# metal revision on the final database. Only the nets that it touches are routed again, and
# the stage fails if any cell was added, removed, moved or resized. Every output of the ECO is
# kept in $(BUILD)/eco_metal.
# The start is the released layout as it stands: make never builds it here, because a rebuilt
# layout need not equal the one that was released. The final stage (make final) writes it.
ECO_PATCH ?=
ECO_METAL_START ?= $(RESULTS)/6_final.odb
ECO_METAL_START_DEF ?= $(RESULTS)/6_final.def
ECO_METAL_WORK = $(abspath $(BUILD))/eco_metal
ECO_METAL_RESULTS = $(ECO_METAL_WORK)/results/asap7/$(DESIGN)/eco_metal
ECO_METAL_VIEWS = $(addprefix $(ECO_METAL_WORK)/$(DESIGN)_eco_metal.,def gds sdc v)
ECO_METAL_ORFS = $(ORFS) WORK_HOME=$(ECO_METAL_WORK) FLOW_VARIANT=eco_metal
ECO_METAL_FORCE ?= 0

eco-metal: $(ECO_METAL_WORK)/eco_metal.txt

$(ECO_METAL_WORK)/inputs.sig: FORCE
	@test -n "$(ECO_PATCH)" || (echo "eco-metal: name the patch, as make eco-metal ECO_PATCH=FILE"; false)
	$(call signature,$(ECO_PATCH) flow/eco_metal.tcl tools/metal_route.tcl,$(abspath $(ECO_METAL_START)) $(ECO_METAL_FORCE))

$(ECO_METAL_RESULTS)/6_1_fill.odb: $(ECO_METAL_START) $(ECO_METAL_WORK)/inputs.sig
	rm -rf $(ECO_METAL_RESULTS) $(ECO_METAL_WORK)/reports $(ECO_METAL_WORK)/logs $(ECO_METAL_WORK)/objects
	mkdir -p $(ECO_METAL_RESULTS)
	cp $(ECO_METAL_START:.odb=.sdc) $(ECO_METAL_RESULTS)/6_1_fill.sdc
	ln -s $(abspath $(ECO_METAL_START)) $(ECO_METAL_RESULTS)/start.odb
	$(ECO_METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal \
	  ECO_START=$(abspath $(ECO_METAL_START)) ECO_START_SDC=$(abspath $(ECO_METAL_START:.odb=.sdc)) \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_METAL_FORCE=$(ECO_METAL_FORCE) > $(ECO_METAL_WORK)/eco_metal.log \
	  || (grep "^eco-metal:" $(ECO_METAL_WORK)/eco_metal.log; false)
	grep "^eco-metal:" $(ECO_METAL_WORK)/eco_metal.log

# Final database, DEF, netlist and GDS by the flow's own final steps
$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_RESULTS)/6_1_fill.odb
	cp $(ECO_METAL_RESULTS)/6_1_fill.sdc $(ECO_METAL_RESULTS)/6_final.sdc
	$(ECO_METAL_ORFS) do-6_report do-gds > $(ECO_METAL_WORK)/final.log
$(ECO_METAL_WORK)/$(DESIGN)_eco_metal.%: $(ECO_METAL_RESULTS)/6_final.gds
	cp $(ECO_METAL_RESULTS)/6_final.$* $@

$(ECO_METAL_WORK)/route_check.txt: $(ECO_METAL_RESULTS)/6_final.gds flow/check_route.tcl
	$(ECO_METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_route.tcl RUN_LOG_NAME_STEM=check_route \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_DRC=6_eco_metal_drc.rpt > $@
	grep -E "^(route|layout):" $@
	grep -q "^route: 0 router markers, 0 wiring faults, 0 antenna violations, 0 unrouted nets$$" $@
	grep -q "^layout: 0 placement failures, 0 unconnected supplies$$" $@

# Both sign-off modes at each corner, before and after, on sign-off's extraction
$(ECO_METAL_WORK)/start.spef: $(ECO_METAL_START_DEF) flow/extract.tcl
	$(call extract,$<,$@)
$(ECO_METAL_WORK)/eco.spef: $(ECO_METAL_WORK)/$(DESIGN)_eco_metal.def flow/extract.tcl
	$(call extract,$<,$@)

define eco_metal_report
	$(ECO_METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=timing_$(1)_$(3)_$(4) \
	  STAGE_ODB=$(2) ECO_SPEF=$(ECO_METAL_WORK)/$(5) ECO_SDC=$(CURDIR)/constraints/$(3).sdc \
	  ECO_LABEL=$(1) ECO_MODE=$(3) CORNERS=$(4) >> $@.log
endef

$(ECO_METAL_WORK)/timing.txt: $(ECO_METAL_WORK)/start.spef $(ECO_METAL_WORK)/eco.spef flow/eco_report.tcl
	rm -f $@.log
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco_metal_report,before,start.odb,$(mode),$(corner),start.spef)$(newline)\
	  $(call eco_metal_report,after,6_final.odb,$(mode),$(corner),eco.spef)$(newline)))
	grep -E "^(before|after) " $@.log > $@
	test $$(grep -c -E "^(before|after) " $@) -eq 8

$(ECO_METAL_WORK)/clock.txt: $(ECO_METAL_RESULTS)/6_final.gds scripts/clock_report.tcl
	rm -f $@
	$(foreach corner,slow fast,$(ECO_METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(corner) STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_PARASITICS=extracted CORNERS=$(corner) >> $@$(newline))
	grep -E "^(insertion|ports .* worst|macros|slew)" $@

# Figures of the ECO; a cell added fails it
$(ECO_METAL_WORK)/eco_metal.txt: $(ECO_METAL_VIEWS) $(ECO_METAL_WORK)/route_check.txt \
  $(ECO_METAL_WORK)/timing.txt $(ECO_METAL_WORK)/clock.txt
	(grep -E "^eco-metal: (cells_added|nets_)" $(ECO_METAL_WORK)/eco_metal.log; \
	  grep -E "^(route|layout):" $(ECO_METAL_WORK)/route_check.txt; \
	  cat $(ECO_METAL_WORK)/timing.txt; \
	  grep -E "^(insertion|slew)" $(ECO_METAL_WORK)/clock.txt) > $@
	cat $@
	grep -q "^eco-metal: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0$$" $@

# Figures of every stage
$(FLOW_WORK)/stages.txt: $(STAGE_REPORTS) scripts/stage_summary.py
	$(PYTHON) scripts/stage_summary.py --work $(FLOW_WORK) --logs $(LOGS) > $@
	cat $@

# Pictures of the routed and the placed block
# doc/images/calypso_routed.png, in the plan, is a copy of the routed one, and
# doc/images/calypso_floorplan.png, the README's picture, of the floorplan picture.
image: $(FLOW_WORK)/$(DESIGN).png
$(FLOW_WORK)/$(DESIGN).png: $(FINAL_DEF) flow/save_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit flow/save_image.tcl \
	  > $(FLOW_WORK)/image.log 2>&1

# Floorplan picture: macros and the registers of each unit on the final layout, no wires
LAYOUT_PYTHON ?= $(PYTHON_EXE)
image-floorplan: $(FLOW_WORK)/$(DESIGN)_floorplan.png
$(FLOW_WORK)/$(DESIGN)_floorplan.png: $(FINAL_DEF) scripts/floorplan_picture.py
	$(LAYOUT_PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) --output $@ --width 900 \
	  $(addprefix --lef ,$(filter $(ASAP7_LEF)/fakeram%,$(LEFS)))

image-placed: $(FLOW_WORK)/$(DESIGN)_placed.png
$(FLOW_WORK)/$(DESIGN)_placed.png: $(PLACED_DEF) flow/save_image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit flow/save_image.tcl \
	  > $(FLOW_WORK)/image_placed.log 2>&1

# Checks
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(NETLIST) --outline $(OUTLINE) --top $(DESIGN) \
	  --config flow/config.mk $(addprefix --lef ,$(LEFS))

# The check must refuse a floorplan with one cell buffer macro turned away from its pin channel.
check-floorplan-fails: $(PLACED_DEF)
	sed '0,/fakeram_256x64 + FIXED \(.*\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/' $(PLACED_DEF) > $(FLOW_WORK)/flipped_macro.def
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_WORK)/flipped_macro.def --netlist $(NETLIST) --outline $(OUTLINE) --top $(DESIGN) \
	  --config flow/config.mk $(addprefix --lef ,$(LEFS)) > $(FLOW_WORK)/flipped_macro.txt
	grep "^FAIL buffer macros face their pin channel" $(FLOW_WORK)/flipped_macro.txt

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

-include models/models.mk tests/tests.mk scripts/checks.mk scripts/scan.mk scripts/handoff.mk tools/xcheck.mk \
  tools/equivalence.mk tests/mutants.mk
-include scripts/clock.mk

# run_steps STEPS: each step in turn, then a count; fails if any step failed
define run_steps
	@passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step failed"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed$${failures:+ ($$failures )}"; \
	test $$failed -eq 0
endef

# Continuous integration: the sign-off command on the sources, bench, mutants and coverage, the
# flow at full size through detailed routing, the ECO and GDS, the early sign-off of the placed
# layout, the floorplan and scan checks, the extracted slack of the final layout, the equivalence
# of the final netlist with the RTL, the scan chains, the four-state reset, the fixed latencies,
# the SLVT share, the clock slew, the bus plan, the spare cells, the cells not to be used and the
# proofs of the mutants that the bench cannot catch
CI_STEPS = final check-floorplan check-floorplan-fails early check-slack equivalence check-scan \
  check-reset-x latency vt-share check-clock-slew check-busplan check-spares check-dont-use mutant-proofs mutant-proofs-fails
.PHONY: ci ci-function ci-layout check-slack signoff signoff-command

# The function checks share no file with the layout steps, so they run beside them on cores
# of their own, and their log is printed when both are done.
CI_FUNCTION_CORES ?= 6
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; status=$$?; \
	echo "== ci-function"; cat $(BUILD)/ci_function.log; \
	if [ $$status -eq 0 ]; then echo "ci-function: passed"; else echo "== ci-function failed"; fi; \
	test $$status -eq 0 && test $$layout -eq 0

ci-layout:
	$(call run_steps,$(CI_STEPS),ci-layout)

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/ci

# No negative setup or hold slack at either corner on the final layout's extracted wires
check-slack: $(FLOW_WORK)/final_timing.txt
	grep -E "^(setup|hold) (slow|fast): worst" $<
	! grep -E "^(setup|hold) (slow|fast): worst -" $<

# Sign-off: the whole command on the routed layout, then the project's own checks of what it
# does not measure, each also shown to fail on a broken input
SIGNOFF_STEPS = signoff-command check-floorplan check-floorplan-fails check-slack equivalence equivalence-fails \
  check-scan check-scan-fails check-reset-x check-reset-x-fails latency latency-fails check-busplan \
  check-busplan-fails vt-share vt-share-fails check-clock-slew check-clock-slew-fails check-spares \
  check-spares-fails check-dont-use check-dont-use-fails mutant-proofs mutant-proofs-fails mutant-proofs-open
signoff: final
	$(call run_steps,$(SIGNOFF_STEPS),signoff)

# SIGNOFF_ARGS=--release applies the release bars
SIGNOFF_ARGS ?=
signoff-command: final
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)
