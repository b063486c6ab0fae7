# Four-state reset check of the RTL under Poppy

BUILD ?= build
THREADS ?= 8
XCHECK_EXE ?= poppy
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL ?= rtl
XCHECK_HARNESS = tests/reset_xcheck.sv

# rtl_files DIR: the package first, then every unit and the macro models
rtl_files = $(1)/calypso_pkg.sv $(filter-out $(1)/calypso_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
  $(sort $(wildcard $(1)/models/*.v))

# xcheck_run FILES LOG: the harness on the RTL FILES. Poppy starts every register and memory
# unknown, since neither -initreg nor --x-initial is given. It exits 1 when the harness fails and
# also when an assertion of the RTL fails.
xcheck_run = $(XCHECK_EXE) sim --top reset_xcheck --seed $(XCHECK_SEED) --threads $(THREADS) \
  $(XCHECK_HARNESS) $(1) $(XCHECK_ARGS) > $(2) 2>&1

.PHONY: check-reset-x check-reset-x-fails

check-reset-x:
	mkdir -p $(XCHECK_BUILD)
	$(call xcheck_run,$(call rtl_files,$(XCHECK_RTL)),$(XCHECK_BUILD)/reset_xcheck.log); status=$$?; \
	grep -E "^(reset low|cycle [0-9]+:|RESET-X)" $(XCHECK_BUILD)/reset_xcheck.log; \
	failed=$$(grep -c "^ERROR" $(XCHECK_BUILD)/reset_xcheck.log); \
	if [ $$failed -ne 0 ]; then \
	  echo "$$failed assertion failures of the RTL during the run, the first:"; \
	  grep -m 4 -A 1 "^ERROR" $(XCHECK_BUILD)/reset_xcheck.log; \
	fi; \
	test $$status -eq 0

# The check must refuse a copy of the RTL whose PCS output registers lose their reset. The copy's
# file list is made from the sources, because make expands a recipe before the copy exists.
XCHECK_BROKEN_FILES = $(patsubst $(XCHECK_RTL)/%,$(XCHECK_BUILD)/no_reset/%,$(call rtl_files,$(XCHECK_RTL)))

check-reset-x-fails:
	rm -rf $(XCHECK_BUILD)/no_reset
	mkdir -p $(XCHECK_BUILD)/no_reset
	cp -r $(XCHECK_RTL)/. $(XCHECK_BUILD)/no_reset/
	sed -i 's/if (reset)/if (1'"'"'b0)/' $(XCHECK_BUILD)/no_reset/pcs_out.sv
	! grep -q "if (reset)" $(XCHECK_BUILD)/no_reset/pcs_out.sv
	! $(call xcheck_run,$(XCHECK_BROKEN_FILES),$(XCHECK_BUILD)/no_reset.log)
	grep "^RESET-X FAIL" $(XCHECK_BUILD)/no_reset.log
