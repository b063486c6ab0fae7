# Clock-path slew on the final layout, at each corner in each sign-off mode
.PHONY: check-clock-slew check-clock-slew-fails

define clock_slew_run
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$(1)_$(2) \
	  STAGE_ODB=6_final.odb CORNERS=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_SDC=$(CURDIR)/constraints/$(2).sdc $(3)
endef

check-clock-slew: $(RESULTS)/6_final.gds scripts/clock_slew.tcl
	$(call clock_slew_run,slow,func) > $(FLOW_WORK)/clock_slew.txt
	$(call clock_slew_run,fast,func) >> $(FLOW_WORK)/clock_slew.txt
	$(call clock_slew_run,slow,shift) >> $(FLOW_WORK)/clock_slew.txt
	$(call clock_slew_run,fast,shift) >> $(FLOW_WORK)/clock_slew.txt
	grep "^clock slew" $(FLOW_WORK)/clock_slew.txt
	test $$(grep -c "^clock slew .* 0 over .* 0 unread$$" $(FLOW_WORK)/clock_slew.txt) -eq 4

# The check must refuse the same layout against a limit of 30 ps.
check-clock-slew-fails: $(RESULTS)/6_final.gds scripts/clock_slew.tcl
	$(call clock_slew_run,slow,func,CLOCK_SLEW_LIMIT=30) > $(FLOW_WORK)/clock_slew_tight.txt
	grep "^clock slew" $(FLOW_WORK)/clock_slew_tight.txt
	! grep -q "^clock slew .* 0 over .* 0 unread$$" $(FLOW_WORK)/clock_slew_tight.txt
