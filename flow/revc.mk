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

.PHONY: revc revc-gds revc-equiv revc-signoff revc-reach revc-reach-negative revc-checks \
	revc-clock-tree-check revc-clock-tree-check-negative revc-slvt-check revc-slvt-check-negative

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

# Clock tree and SLVT share of a level with spares
# The clock tree is held to the specification's limits at every corner
# under rev B's constraints, and its negative case to a skew limit of 5 ps.
# Each session writes its SRAM views into a folder of its own, since the
# levels are checked side by side. The SLVT share counts the logic alone.
# Its negative case renames the spares of a copy into the logic, which
# lowers the share, and takes a limit halfway between the two shares: the
# copy must pass it and the layout must fail it.
level_clock_check = CHECK_DEF=$(1).def CHECK_SPEF=$(1).spef CHECK_SDC=$(FUNC_B_SDC) LAYOUT_DIR=$(2) \
	openroad -exit -no_splash -threads $(THREADS) scripts/clock_tree_check.tcl

# level_checks LEVEL, STAGE, FOLDER
define level_checks
$(1)-clock-tree-check:
	@echo "$(1) check: clock tree of $(2)"
	@mkdir -p $(3)/clock
	$(call level_clock_check,$(2),$(3)/clock) > $(3)/clock_tree.log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(3)/clock_tree.log; tail -1 $(3)/clock_tree.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(3)/clock_tree.log
	@tail -1 $(3)/clock_tree.log

$(1)-clock-tree-check-negative:
	@echo "$(1) check: negative test of the clock tree with a skew limit of 5 ps"
	@mkdir -p $(3)/clock_negative
	@if CLOCK_CHECK_SKEW_PS=5 $(call level_clock_check,$(2),$(3)/clock_negative) > $(3)/clock_tree_negative.log 2>&1; then \
		echo "$(1) check: clock tree passed on a 5 ps skew limit"; exit 1; fi
	@grep -q '^FAIL skew slow' $(3)/clock_tree_negative.log \
		|| { echo "$(1) check: failed, but not on skew"; tail -5 $(3)/clock_tree_negative.log; exit 1; }
	@echo "$(1) check: clock tree failed on skew as it must"

$(1)-slvt-check:
	@echo "$(1) check: SLVT share of $(2)"
	python3 scripts/slvt_share.py --def $(2).def --netlist $(2).v

$(1)-slvt-check-negative:
	@echo "$(1) check: negative test of the SLVT share with the spares renamed into the logic"
	@mkdir -p $(3)/slvt_negative
	sed 's/^    - spare_/    - logic_spare_/' $(2).def > $(3)/slvt_negative/renamed.def
	python3 scripts/slvt_share.py --def $(2).def > $(3)/slvt_negative/logic.log 2>&1 \
		|| { cat $(3)/slvt_negative/logic.log; exit 1; }
	python3 scripts/slvt_share.py --def $(3)/slvt_negative/renamed.def > $(3)/slvt_negative/renamed.log 2>&1 \
		|| { cat $(3)/slvt_negative/renamed.log; exit 1; }
	@grep -q '^slvt share: layout: [1-9][0-9]* spare cells' $(3)/slvt_negative/logic.log \
		&& grep -q '^slvt share: layout: no spare cells' $(3)/slvt_negative/renamed.log \
		|| { echo "$(1) check: the layout has no spares, or the copy kept some"; exit 1; }
	@limit=$$$$(awk '/^PASS layout: SLVT/ { share[FILENAME] = 100 * $$$$4 / $$$$6 } \
		END { logic = share[ARGV[1]]; counted = share[ARGV[2]]; if (logic > counted) printf "%.4f", (logic + counted) / 2 }' \
		$(3)/slvt_negative/logic.log $(3)/slvt_negative/renamed.log); \
	test -n "$$$$limit" || { echo "$(1) check: the spares do not lower the share"; exit 1; }; \
	echo "$(1) check: a limit of $$$$limit%, between the share of the logic alone and that with the spares"; \
	python3 scripts/slvt_share.py --def $(3)/slvt_negative/renamed.def --limit-pct $$$$limit > $(3)/slvt_negative/renamed_limit.log 2>&1 \
		|| { cat $(3)/slvt_negative/renamed_limit.log; echo "$(1) check: the renamed copy failed the limit"; exit 1; }; \
	if python3 scripts/slvt_share.py --def $(2).def --limit-pct $$$$limit > $(3)/slvt_negative/logic_limit.log 2>&1; then \
		cat $(3)/slvt_negative/logic_limit.log; echo "$(1) check: passed with the spares counted"; exit 1; fi
	@grep -hE '^(PASS|FAIL) layout' $(3)/slvt_negative/renamed_limit.log $(3)/slvt_negative/logic_limit.log
	@grep -q '^FAIL layout: SLVT ' $(3)/slvt_negative/logic_limit.log \
		|| { echo "$(1) check: failed, but not on the share"; tail -5 $(3)/slvt_negative/logic_limit.log; exit 1; }
	@echo "$(1) check: the share of the logic alone failed as it must"
endef

$(eval $(call level_checks,revc,$(REVC_STAGE),$(REVC_DIR)/checks))

# All rev C checks
REVC_OWN_CHECKS = revc-reach revc-clock-tree-check revc-slvt-check \
	revc-reach-negative revc-clock-tree-check-negative revc-slvt-check-negative
revc-checks:
	@passed=0; failed=0; \
	for check in $(REVC_OWN_CHECKS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory -o $(REVC_STAGE).odb $$check; then \
			passed=$$((passed + 1)); echo "revc checks: $$check passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "revc checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
