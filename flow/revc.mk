# Seille-EQ rev C

REVC_DIR = $(BUILD)/layout_revc
REVC_START = $(REVC_DIR)/$(notdir $(REVB_STAGE))
REVC_STAGE = $(REVC_DIR)/9_revc
REVC_GDS = $(REVC_DIR)/$(TOP).gds
REVC_INVENTORY = $(REVC_STAGE)_spares.txt
REVC_SIGNOFF = signoff/seille_eq_revc.toml
REVC_CHECKS = placement power_grid routed setup hold limits
REVC_ENV = LAYOUT_DIR=$(REVC_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(FUNC_B_SDC) \
	REVC_START=$(notdir $(REVB_STAGE))

.PHONY: revc revc-gds revc-equiv revc-signoff revc-reach revc-reach-negative revc-checks

# Copy the rev B routed stage
# The spares go into a copy, so that rev B's folder is only read.
$(REVC_START).odb: $(REVB_STAGE).odb
	@echo "revc: copying $(REVB_STAGE)"
	@mkdir -p $(@D)
	cp $(REVB_STAGE).def $(REVB_STAGE).v $(REVB_STAGE).spef $(REVB_STAGE).summary $(@D)/
	cp $(REVB_STAGE).odb $@

# Run the ECO as a layout stage
$(REVC_STAGE).sha: flow/eco_revc.tcl $(REVC_START).odb $(FUNC_B_SDC) $(BACKEND_COMMON) $(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(THREADS))

$(REVC_STAGE).odb: $(REVC_STAGE).sha
	@echo "layout: 9_revc"
	@rm -f $@ $(REVC_STAGE).def
	$(REVC_ENV) $(call run_layout,flow/eco_revc.tcl,$(REVC_STAGE).log,$(REVC_CHECKS)) \
		|| { tail -20 $(REVC_STAGE).log; exit 1; }
	@test -s $@ || { echo "layout: 9_revc wrote no database"; exit 1; }
	@grep -E '^revc: ' $(REVC_STAGE).log | grep -vE ' spare is |^revc: wrote '

$(REVC_INVENTORY): $(REVC_STAGE).odb
	@test -s $@ || { echo "revc: $@ was not written"; exit 1; }

revc: $(REVC_STAGE).odb

# Stream rev C
$(REVC_GDS): $(REVC_STAGE).odb flow/gds.py
	@echo "gds: streaming $(REVC_STAGE).def"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def_file=$(REVC_STAGE).def -rd gds_file=$@ \
		> $(REVC_DIR)/gds.log 2>&1 || { tail -20 $(REVC_DIR)/gds.log; exit 1; }
	@tail -1 $(REVC_DIR)/gds.log

revc-gds: $(REVC_GDS)

# Prove the rev C netlist equal to the RTL
$(BUILD)/equiv_revc/inputs.sha: $(REVC_STAGE).odb $(RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(BUILD)/equiv_revc/passed: $(BUILD)/equiv_revc/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(REVC_STAGE).v,$(SYNTH_DIR)/stages,$(BUILD)/equiv_revc)
	@touch $@

revc-equiv: $(BUILD)/equiv_revc/passed

# Sign off rev C under its own configuration
REVC_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_revc
revc-signoff: $(REVC_GDS)
	@echo "revc: signing off $(REVC_STAGE).def into $(REVC_SIGNOFF_OUT)"
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) $(REVC_SIGNOFF) --out $(REVC_SIGNOFF_OUT) $(SIGNOFF_RECORD) \
		-D revb=$(REVB_DIR) -D layout=$(REVC_DIR) -D synth=$(SYNTH_DIR)

# Reach of the spare groups
# Every logic cell must lie within 15 um of a group's centre. The negative
# case drops every second group, and the check must then fail.
REVC_REACH_UM = 15.0
REVC_REACH = python3 scripts/spare_reach.py --def $(REVC_STAGE).def --limit $(REVC_REACH_UM)

revc-reach: $(REVC_STAGE).odb scripts/spare_reach.py
	@echo "revc check: spare reach"
	$(REVC_REACH)

revc-reach-negative: $(REVC_STAGE).odb scripts/spare_reach.py
	@echo "revc check: negative test of the spare reach with every second group dropped"
	@mkdir -p $(REVC_DIR)/checks
	@if $(REVC_REACH) --drop-every 2 > $(REVC_DIR)/checks/reach_negative.log 2>&1; then \
		cat $(REVC_DIR)/checks/reach_negative.log; echo "revc check: reach passed with groups dropped"; exit 1; fi
	@cat $(REVC_DIR)/checks/reach_negative.log
	@grep -q '^FAIL reach' $(REVC_DIR)/checks/reach_negative.log \
		|| { echo "revc check: failed, but not on the reach"; exit 1; }
	@echo "revc check: reach failed with groups dropped as it must"

# All rev C checks
revc-checks:
	@passed=0; failed=0; \
	for check in revc-reach revc-reach-negative; do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory $$check; then \
			passed=$$((passed + 1)); echo "revc checks: $$check passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "revc checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
