# Hand-off views of the routed block for chip integration
.PHONY: handoff handoff-fails

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_NAME = $(abspath $(HANDOFF))/$(DESIGN)

# The views are read from the final database as it stands, so no stage of the flow runs here.
# make final rebuilds that database.
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef _pins.csv _func.sdc _shift.sdc \
  _ss.spef _ff.spef _ss.lib _ff.lib _budgets.csv)
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(DESIGN) --def $(FINAL_DEF)

handoff: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(HANDOFF_CHECK) --dir $(HANDOFF)
	grep -h -E "^(clock pin|insertion)" $(HANDOFF_WORK)/timing_slow.txt $(HANDOFF_WORK)/timing_fast.txt
	$(PYTHON) scripts/handoff_pin_groups.py $(HANDOFF)/$(DESIGN)_pins.csv --edge west --edge east

# Layout and netlist, as the flow wrote them
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@
$(HANDOFF)/$(DESIGN).v: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

# Abstract and pin order
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_ODB) scripts/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  STAGE_ODB=6_final.odb HANDOFF_LEF=$(abspath $@) > $(HANDOFF_WORK)/lef.txt
	grep -E "^(supply pin|obstructions)" $(HANDOFF_WORK)/lef.txt

$(HANDOFF)/$(DESIGN)_pins.csv: $(HANDOFF_ODB) scripts/handoff_pins.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_pins.tcl RUN_LOG_NAME_STEM=handoff_pins \
	  STAGE_ODB=6_final.odb HANDOFF_PINS=$(abspath $@) > $(HANDOFF_WORK)/pins.txt
	grep -E "^pins " $(HANDOFF_WORK)/pins.txt

# Constraints of the sign-off modes
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/core_clock.sdc $(HANDOFF_ODB) scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  STAGE_ODB=6_final.odb CORNERS=slow HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_SDC=$(abspath $@) \
	  > $(HANDOFF_WORK)/sdc_$*.txt

# Functional constraints for the timing models, without the port drivers
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/model/func.sdc
$(HANDOFF_MODEL_SDC): constraints/func.sdc constraints/core_clock.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/core_clock.sdc > $(@D)/core_clock.sdc
	cp constraints/func.sdc $@
	! grep -q set_driving_cell $(@D)/*.sdc

# Parasitics and timing model, one corner a session
# With both corners loaded, the fast model would get the slow clock-to-output.
define handoff_timing
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$(1) \
	  STAGE_ODB=6_final.odb CORNERS=$(1) HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	  HANDOFF_SPEF=$(HANDOFF_NAME)_$(2).spef HANDOFF_LIB=$(abspath $(HANDOFF_WORK))/$(DESIGN)_$(2).lib \
	  HANDOFF_LIBRARY=$(DESIGN)_$(2) > $(HANDOFF_WORK)/timing_$(1).txt
endef

$(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF_WORK)/$(DESIGN)_ss.lib &: $(HANDOFF_ODB) $(HANDOFF_MODEL_SDC) scripts/handoff_timing.tcl
	$(call handoff_timing,slow,ss)
$(HANDOFF)/$(DESIGN)_ff.spef $(HANDOFF_WORK)/$(DESIGN)_ff.lib &: $(HANDOFF_ODB) $(HANDOFF_MODEL_SDC) scripts/handoff_timing.tcl
	$(call handoff_timing,fast,ff)

# Port budgets in the models' header and beside them
# The interface budgets come from the functional constraints, and the figures that the layout
# was closed to from the routed database's own constraints.
$(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib $(HANDOFF)/$(DESIGN)_budgets.csv &: \
  $(HANDOFF_WORK)/$(DESIGN)_ss.lib $(HANDOFF_WORK)/$(DESIGN)_ff.lib $(HANDOFF)/$(DESIGN)_func.sdc \
  scripts/handoff_budgets.py
	$(PYTHON) scripts/handoff_budgets.py --sdc $(HANDOFF)/$(DESIGN)_func.sdc --closed-sdc $(RESULTS)/6_final.sdc \
	  --csv $(HANDOFF)/$(DESIGN)_budgets.csv \
	  --liberty $(HANDOFF_WORK)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ss.lib \
	  --liberty $(HANDOFF_WORK)/$(DESIGN)_ff.lib $(HANDOFF)/$(DESIGN)_ff.lib

# The check must refuse a LEF with one pin left out and a wider outline.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken
handoff-fails: $(HANDOFF_VIEWS) scripts/check_handoff.py
	mkdir -p $(HANDOFF_BROKEN)
	sed -e '/^  PIN ds_in_lane0\[5\]$$/,/^  END ds_in_lane0\[5\]$$/d' -e 's/^\(  SIZE \)[0-9.]*\( BY\)/\1364.528\2/' \
	  $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BROKEN)/$(DESIGN).lef
	! $(HANDOFF_CHECK) --dir $(HANDOFF) --lef $(HANDOFF_BROKEN)/$(DESIGN).lef > $(HANDOFF_BROKEN)/check.txt
	grep "^FAIL" $(HANDOFF_BROKEN)/check.txt
	grep -q "^FAIL lef: ds_in_lane0\[5\] missing" $(HANDOFF_BROKEN)/check.txt
	grep -q "^FAIL lef: outline" $(HANDOFF_BROKEN)/check.txt

# Comparison with an earlier hand-off
# Both folders must hold views that make handoff has written, since this reads them as they
# are and builds nothing. Status 1 means a pin, the outline or an obstruction changed, so the
# chip's floorplan or routing must follow. Status 2 means a view is missing or unreadable.
# Changed arcs and constraints are listed for re-timing and leave the status at 0.
.PHONY: handoff-diff handoff-diff-fails
HANDOFF_OLD ?=

# Tolerances
# The models are written to 0.01 ps, so 1 ps is well clear of rounding.
HANDOFF_DIFF_TIME_PS ?= 1
# 0.3 fF moves the neighbor's BUFx2 driver by about 1 ps at SS (3.2 ps/fF).
HANDOFF_DIFF_CAP_FF ?= 0.3
HANDOFF_DIFF = $(PYTHON) scripts/handoff_diff.py --top $(DESIGN) \
  --time-tolerance $(HANDOFF_DIFF_TIME_PS) --cap-tolerance $(HANDOFF_DIFF_CAP_FF)

handoff-diff: scripts/handoff_diff.py
	@test -n "$(HANDOFF_OLD)" || (echo "handoff-diff: HANDOFF_OLD must name the folder of the earlier views"; false)
	$(HANDOFF_DIFF) --old $(HANDOFF_OLD) --new $(HANDOFF)

# The comparison must stop a copy of the views with one pin moved in the LEF and the pin list.
HANDOFF_MOVED = $(BUILD)/handoff_diff_fails
HANDOFF_MOVED_PIN = reg_req
HANDOFF_MOVED_DY = 0.288
HANDOFF_UNCHANGED = .gds .v _ss.spef _ff.spef _ss.lib _ff.lib _func.sdc _shift.sdc _budgets.csv

handoff-diff-fails: scripts/handoff_diff.py
	rm -rf $(HANDOFF_MOVED)
	mkdir -p $(HANDOFF_MOVED)
	for view in $(HANDOFF_UNCHANGED); do ln -s $(abspath $(HANDOFF))/$(DESIGN)$$view $(HANDOFF_MOVED)/$(DESIGN)$$view; done
	awk -v pin='$(HANDOFF_MOVED_PIN)' -v dy=$(HANDOFF_MOVED_DY) \
	  '$$1 == "PIN" || $$1 == "END" { inside = ($$1 == "PIN" && $$2 == pin) } inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + dy); $$5 = sprintf("%.3f", $$5 + dy) } { print }' \
	  $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_MOVED)/$(DESIGN).lef
	awk -F, -v OFS=, -v pin='$(HANDOFF_MOVED_PIN)' -v dy=$(HANDOFF_MOVED_DY) \
	  '$$1 == pin { $$6 = sprintf("%.3f", $$6 + dy) } { print }' \
	  $(HANDOFF)/$(DESIGN)_pins.csv > $(HANDOFF_MOVED)/$(DESIGN)_pins.csv
	$(HANDOFF_DIFF) --old $(HANDOFF) --new $(HANDOFF_MOVED) > $(HANDOFF_MOVED)/diff.txt; \
	  status=$$?; echo "handoff-diff: status $$status"; test $$status -eq 1
	grep -E "^  moved +$(HANDOFF_MOVED_PIN) |^handoff-diff:" $(HANDOFF_MOVED)/diff.txt
	test $$(grep -c -E "^  moved +$(HANDOFF_MOVED_PIN) " $(HANDOFF_MOVED)/diff.txt) -eq 2
	grep -q "^handoff-diff: pins 0 added, 0 removed, 1 moved; outline 0 changed; obstructions 0 shapes changed; arcs moved ss 0, ff 0;" \
	  $(HANDOFF_MOVED)/diff.txt
