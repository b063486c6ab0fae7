# Checks of the final layout against the fixed latencies, the bus plan and the threshold mix
.PHONY: latency latency-fails check-busplan check-busplan-fails vt-share vt-share-fails repeater-spacing check-spares check-spares-fails \
  check-dont-use check-dont-use-fails

# Slack of every hop of the stripe read and the pass-through, in the functional mode
# Each corner runs in a session of its own, as sign-off times them.
LATENCY_MARGIN ?= 0
define latency_run
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/latency_report.tcl RUN_LOG_NAME_STEM=latency_$(1) \
	  STAGE_ODB=6_final.odb STAGE_PARASITICS=extracted CORNERS=$(1) LATENCY_MARGIN=$(2)
endef

latency: $(RESULTS)/6_final.gds scripts/latency_report.tcl
	$(call latency_run,slow,$(LATENCY_MARGIN)) > $(FLOW_WORK)/latency.txt
	$(call latency_run,fast,$(LATENCY_MARGIN)) >> $(FLOW_WORK)/latency.txt
	sed -n '/^Fixed-latency/,/^$$/p;/^latency /p;/^FAIL/p' $(FLOW_WORK)/latency.txt
	! grep -q "^FAIL" $(FLOW_WORK)/latency.txt

# The check must refuse a layout in which a hop has less slack than a required margin.
latency-fails: $(RESULTS)/6_final.gds scripts/latency_report.tcl
	$(call latency_run,slow,150) > $(FLOW_WORK)/latency_margin.txt
	grep "^FAIL latency" $(FLOW_WORK)/latency_margin.txt

# Stations, layers and repeater spacing of the buses in the routed layout, against the
# tables of the plan
BUSPLAN_INPUTS = scripts/bus_plan.tcl flow/buses.tcl doc/plan.rst
check-busplan: $(RESULTS)/6_final.gds $(BUSPLAN_INPUTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bus_plan.tcl RUN_LOG_NAME_STEM=bus_plan \
	  STAGE_ODB=6_final.odb > $(FLOW_WORK)/bus_plan.txt
	sed -n '/^Bus plan check/,$$p' $(FLOW_WORK)/bus_plan.txt
	! grep -q "^FAIL" $(FLOW_WORK)/bus_plan.txt

# The check must refuse a layout whose middle pass-through station has moved 40 um east.
MOVED_ODB = $(abspath $(FLOW_WORK))/moved_station.odb
MOVE_STATION = read_db $$::env(RESULTS_DIR)/6_final.odb; set block [ord::get_db_block]; \
  set step [expr {40 * [$$block getDbUnitsPerMicron]}]; \
  foreach inst [$$block getInsts] { if {[string match downstream.stage_middle* [$$inst getName]]} \
  { lassign [$$inst getLocation] x y; $$inst setPlacementStatus PLACED; $$inst setLocation [expr {$$x + $$step}] $$y } }; write_db $(MOVED_ODB)

check-busplan-fails: $(RESULTS)/6_final.gds $(BUSPLAN_INPUTS)
	echo '$(MOVE_STATION)' > $(FLOW_WORK)/move_station.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_WORK))/move_station.tcl RUN_LOG_NAME_STEM=move_station
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bus_plan.tcl RUN_LOG_NAME_STEM=bus_plan_moved \
	  STAGE_ODB=$(MOVED_ODB) > $(FLOW_WORK)/bus_plan_moved.txt
	rm -f $(MOVED_ODB)
	grep "^FAIL bus plan: pass-through middle centred" $(FLOW_WORK)/bus_plan_moved.txt

# SLVT share of the cells
VT_LIMIT ?= 28
vt-share: $(RESULTS)/6_final.gds scripts/vt_share.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share \
	  STAGE_ODB=6_final.odb VT_LIMIT=$(VT_LIMIT) > $(FLOW_WORK)/vt_share.txt
	grep "vt share" $(FLOW_WORK)/vt_share.txt
	! grep -q "^FAIL" $(FLOW_WORK)/vt_share.txt

# The check must refuse the layout against a limit of 1%.
vt-share-fails: $(RESULTS)/6_final.gds scripts/vt_share.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share_limit \
	  STAGE_ODB=6_final.odb VT_LIMIT=1 > $(FLOW_WORK)/vt_share_limit.txt
	grep "^FAIL vt share" $(FLOW_WORK)/vt_share_limit.txt

# Spare cells: held, inputs tied low, outputs open, flip-flops clocked, and as many as the plan
# gives ("Calypso-MCRS plan", section "Spare cells"), with their area and power
SPARE_CELLS ?= 612
check-spares: $(RESULTS)/6_final.gds scripts/spare_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc SPARE_CELLS=$(SPARE_CELLS) > $(FLOW_WORK)/spares.txt
	grep "^spares:\|^FAIL" $(FLOW_WORK)/spares.txt
	grep -q "^spares: PASS" $(FLOW_WORK)/spares.txt

# The check must refuse the layout against a plan of one spare more.
check-spares-fails: $(RESULTS)/6_final.gds scripts/spare_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report_count \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc SPARE_CELLS=$$(($(SPARE_CELLS) + 1)) > $(FLOW_WORK)/spares_count.txt
	grep "^FAIL spares: [0-9]* spare cells, the plan gives" $(FLOW_WORK)/spares_count.txt

# No cell of the final netlist is of a master that the flow names as not to be used
check-dont-use: $(RESULTS)/6_final.gds scripts/dont_use_count.py
	$(PYTHON) scripts/dont_use_count.py $(RESULTS)/6_final.v $(foreach pattern,$(FLOW_DONT_USE),'$(pattern)') > $(FLOW_WORK)/dont_use.txt; \
	  status=$$?; tail -1 $(FLOW_WORK)/dont_use.txt; exit $$status

# The check must refuse the netlist with one inverter swapped for a barred size.
check-dont-use-fails: $(RESULTS)/6_final.gds scripts/dont_use_count.py
	sed '0,/ INVx1_ASAP7_75t_L /s// INVxp67_ASAP7_75t_L /' $(RESULTS)/6_final.v > $(FLOW_WORK)/dont_use_planted.v
	! $(PYTHON) scripts/dont_use_count.py $(FLOW_WORK)/dont_use_planted.v $(foreach pattern,$(FLOW_DONT_USE),'$(pattern)') > $(FLOW_WORK)/dont_use_planted.txt
	grep "^FAIL dont-use: 1 of" $(FLOW_WORK)/dont_use_planted.txt

# Repeater spacing of the buses from the platform's layer RC and the cells at the slow corner
repeater-spacing: scripts/repeater_spacing.py
	$(PYTHON) scripts/repeater_spacing.py --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --buffers $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --registers $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
