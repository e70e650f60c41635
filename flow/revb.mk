# Seille-EQ rev B

REVB_DIR = $(BUILD)/layout_revb
REVB_START = $(REVB_DIR)/$(notdir $(ROUTED_STAGE))
REVB_STAGE = $(REVB_DIR)/8_revb
REVB_GDS = $(REVB_DIR)/$(TOP).gds
REVB_ORDER = flow/revb_pin_order.txt
FUNC_B_SDC = constraints/seille_eq_func_b.sdc
SHIFT_B_SDC = constraints/seille_eq_shift_b.sdc
REVB_SIGNOFF = signoff/seille_eq_revb.toml
REVB_CHECKS = placement power_grid routed setup hold limits
REVB_ENV = LAYOUT_DIR=$(REVB_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(FUNC_B_SDC) \
	REVB_START=$(notdir $(ROUTED_STAGE))

.PHONY: revb revb-gds revb-equiv revb-checks revb-signoff revb-pins-check revb-pins-check-negative \
	revb-keepout-check revb-keepout-check-negative revb-clock-check revb-clock-check-negative \
	revb-pin-table revb-pin-table-check revb-pin-table-check-negative

# Copy the rev A routed stage
# The ECO starts from a copy, so that rev A's folder is only read.
$(REVB_START).odb: $(ROUTED_STAGE).odb
	@echo "revb: copying $(ROUTED_STAGE)"
	@mkdir -p $(@D)
	cp $(ROUTED_STAGE).def $(ROUTED_STAGE).v $(ROUTED_STAGE).spef $(@D)/
	cp $(ROUTED_STAGE).odb $@

# Run the ECO as a layout stage
$(REVB_STAGE).sha: flow/eco_revb.tcl $(REVB_ORDER) $(REVB_START).odb $(FUNC_B_SDC) $(BACKEND_COMMON) $(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(THREADS))

$(REVB_STAGE).odb: $(REVB_STAGE).sha
	@echo "layout: 8_revb"
	@rm -f $@ $(REVB_STAGE).def
	$(REVB_ENV) $(call run_layout,flow/eco_revb.tcl,$(REVB_STAGE).log,$(REVB_CHECKS)) \
		|| { tail -20 $(REVB_STAGE).log; exit 1; }
	@test -s $@ || { echo "layout: 8_revb wrote no database"; exit 1; }
	@grep -E '^revb: (touched|after)' $(REVB_STAGE).log

revb: $(REVB_STAGE).odb

# Stream rev B
$(REVB_GDS): $(REVB_STAGE).odb flow/gds.py
	@echo "gds: streaming $(REVB_STAGE).def"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def_file=$(REVB_STAGE).def -rd gds_file=$@ \
		> $(REVB_DIR)/gds.log 2>&1 || { tail -20 $(REVB_DIR)/gds.log; exit 1; }
	@tail -1 $(REVB_DIR)/gds.log

revb-gds: $(REVB_GDS)

# Prove the rev B netlist equal to the RTL
$(BUILD)/equiv_revb/inputs.sha: $(REVB_STAGE).odb $(RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(BUILD)/equiv_revb/passed: $(BUILD)/equiv_revb/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(REVB_STAGE).v,$(SYNTH_DIR)/stages,$(BUILD)/equiv_revb)
	@touch $@

revb-equiv: $(BUILD)/equiv_revb/passed

# Sign off rev B under its own configuration
REVB_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_revb
REVB_SIGNOFF_JOBS = $(SIGNOFF_JOBS)
revb-signoff: $(REVB_GDS)
	@echo "revb: signing off $(REVB_STAGE).def into $(REVB_SIGNOFF_OUT)"
	$(signoff_slot) signoff run -j $(REVB_SIGNOFF_JOBS) $(REVB_SIGNOFF) --out $(REVB_SIGNOFF_OUT) $(SIGNOFF_RECORD) \
		-D reva=$(LAYOUT_DIR) -D layout=$(REVB_DIR) -D synth=$(SYNTH_DIR)

# Rev B over the streaming window
# A power-only run of rev B's layout with the low-power derivative's
# window, from a configuration of its own, so that rev B's configuration
# and records stay as they are.
REVB_WINDOW_OUT = $(BUILD)/signoff/$(TOP)_revb_window
revb-power-window: $(REVB_GDS)
	@mkdir -p $(BUILD)/signoff
	$(signoff_slot) signoff run -j $(REVB_SIGNOFF_JOBS) signoff/$(TOP)_revb_window.toml --only power --out $(REVB_WINDOW_OUT) \
		-D reva=$(LAYOUT_DIR) -D layout=$(REVB_DIR) -D synth=$(SYNTH_DIR) | tee $(REVB_WINDOW_OUT).log
	@grep -q '^PASS  power ' $(REVB_WINDOW_OUT).log || { echo "revb: the window power check did not pass"; exit 1; }

# Own checks of rev B
# Each judges the rev B layout, against rev A where a figure must stay, and
# each negative case spoils one input in memory, so that its check must fail
# on that item.
REVB_CLOCK_LOGS = $(REVB_DIR)/checks/clock_reva.log $(REVB_DIR)/checks/clock_revb.log
REVB_CHECK = REVB_ORDER=$(REVB_ORDER) REVA_DEF=$(REVB_START).def REVB_DEF=$(REVB_STAGE).def \
	REVA_CLOCK_LOG=$(word 1,$(REVB_CLOCK_LOGS)) REVB_CLOCK_LOG=$(word 2,$(REVB_CLOCK_LOGS)) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_revb.tcl

# revb_check NAME, TWEAK, FAILURE, INPUTS: a check and its negative case
define revb_check
revb-$(1)-check: $(4)
	@echo "revb check: $(1)"
	@mkdir -p $(REVB_DIR)/checks
	REVB_ITEMS=$(1) $(REVB_CHECK) > $(REVB_DIR)/checks/$(1).log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(REVB_DIR)/checks/$(1).log; tail -1 $(REVB_DIR)/checks/$(1).log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(REVB_DIR)/checks/$(1).log
	@tail -1 $(REVB_DIR)/checks/$(1).log

revb-$(1)-check-negative: $(4)
	@echo "revb check: negative test of $(1) with $(2)"
	@mkdir -p $(REVB_DIR)/checks
	@if REVB_ITEMS=$(1) REVB_TWEAK=$(2) $(REVB_CHECK) > $(REVB_DIR)/checks/$(1)_negative.log 2>&1; then \
		echo "revb check: $(1) passed with $(2)"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(REVB_DIR)/checks/$(1)_negative.log
	@grep -q '^FAIL $(3):' $(REVB_DIR)/checks/$(1)_negative.log \
		|| { echo "revb check: failed, but not on $(3)"; tail -5 $(REVB_DIR)/checks/$(1)_negative.log; exit 1; }
	@echo "revb check: $(1) failed on $(3) as it must"
endef

$(eval $(call revb_check,pins,swapped_pins,pin order))
$(eval $(call revb_check,keepout,keepout_wire,keep-out wires))
$(eval $(call revb_check,clock,longer_skew,clock skew slow,$(REVB_CLOCK_LOGS)))

# Measure the clock tree of both layouts
# The clock tree check judges each layout against the specification's
# limits, and the rev B clock check compares the figures of both. A log is
# kept even where its check fails, so that the comparison can show why.
# The SRAM views of these sessions go to the checks folder.
REVB_CLOCK_CHECK = LAYOUT_DIR=$(REVB_DIR)/checks CHECK_SDC=$(FUNC_B_SDC) \
	openroad -exit -no_splash -threads $(THREADS) scripts/clock_tree_check.tcl

$(REVB_DIR)/checks/clock_reva.log: $(REVB_START).def scripts/clock_tree_check.tcl
	@mkdir -p $(@D)
	@echo "revb check: clock tree of $(REVB_START)"
	-CHECK_DEF=$(REVB_START).def CHECK_SPEF=$(REVB_START).spef $(REVB_CLOCK_CHECK) > $@ 2>&1

$(REVB_DIR)/checks/clock_revb.log: $(REVB_STAGE).def scripts/clock_tree_check.tcl
	@mkdir -p $(@D)
	@echo "revb check: clock tree of $(REVB_STAGE)"
	-CHECK_DEF=$(REVB_STAGE).def CHECK_SPEF=$(REVB_STAGE).spef $(REVB_CLOCK_CHECK) > $@ 2>&1

# Pin table of rev B
# The 1.1 GHz grade places its pins from this committed table. make
# revb-pin-table writes it again from the rev B layout, and the check
# compares the layout with the committed table. Rev A's layout, whose
# outputs stand on the east edge, must fail the comparison.
REVB_PIN_TABLE = flow/revb_pins.txt
revb-pin-table: $(REVB_STAGE).odb
	python3 scripts/pin_table.py --def $(REVB_STAGE).def --table $(REVB_PIN_TABLE)

revb-pin-table-check:
	@echo "revb check: pin table"
	python3 scripts/pin_table.py --def $(REVB_STAGE).def --table $(REVB_PIN_TABLE) --compare

revb-pin-table-check-negative:
	@echo "revb check: negative test of the pin table with rev A's layout"
	@mkdir -p $(REVB_DIR)/checks
	@if python3 scripts/pin_table.py --def $(REVB_START).def --table $(REVB_PIN_TABLE) --compare \
		> $(REVB_DIR)/checks/pin_table_negative.log 2>&1; then \
		echo "revb check: pin table passed on rev A's layout"; exit 1; fi
	@cat $(REVB_DIR)/checks/pin_table_negative.log
	@grep -qE '^FAIL pins: .* [1-9][0-9]* moved ' $(REVB_DIR)/checks/pin_table_negative.log \
		|| { echo "revb check: failed, but not on moved pins"; exit 1; }
	@echo "revb check: pin table failed on the moved pins as it must"

# All rev B checks
# The layouts are taken as they are, so a missing one fails its check.
REVB_OWN_CHECKS = revb-pins-check revb-keepout-check revb-clock-check revb-pin-table-check \
	revb-pins-check-negative revb-keepout-check-negative revb-clock-check-negative revb-pin-table-check-negative
revb-checks:
	@passed=0; failed=0; \
	for check in $(REVB_OWN_CHECKS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); echo "revb checks: $$check passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "revb checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
