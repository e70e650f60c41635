# Seille-EQ rev D

REVD_LAYOUT = $(BUILD)/layout_revd
REVD_START = $(REVD_LAYOUT)/$(notdir $(REVC1_STAGE))
REVD_STAGE = $(REVD_LAYOUT)/11_revd
REVD_GDS = $(REVD_LAYOUT)/$(TOP).gds
REVD_CHAINS = $(REVD_LAYOUT)/scan_chains.txt
REVD_NETLIST = $(REVD_SYNTH_DIR)/$(TOP).v
REVD_SIGNOFF = signoff/seille_eq_revd.toml
REVD_CHECKS = placement power_grid routed setup hold limits
REVD_ENV = LAYOUT_DIR=$(REVD_LAYOUT) LAYOUT_NETLIST=$(REVD_NETLIST) LAYOUT_SDC=$(FUNC_B_SDC) \
	REVD_START=$(notdir $(REVC1_STAGE)) REVD_NETLIST=$(REVD_NETLIST) \
	REVD_CHAINS=$(REVD_LAYOUT)/scan_chains_revc1.txt REVD_RENAMES=$(REVD_LAYOUT)/10_revc1_changes.txt

.PHONY: revd revd-gds revd-equiv revd-signoff

# Copy the rev C1 routed stage, its chain list and its spare registers
$(REVD_START).odb: $(REVC1_STAGE).odb
	@echo "revd: copying $(REVC1_STAGE)"
	@mkdir -p $(@D)
	cp $(REVC1_STAGE).def $(REVC1_STAGE).v $(REVC1_STAGE).spef $(REVC1_STAGE)_changes.txt $(@D)/
	cp $(REVC1_CHAINS) $(@D)/scan_chains_revc1.txt
	cp $(REVC1_STAGE).odb $@

# Run the ECO as a layout stage
# The patched RTL is synthesized first, in a make of its own, and the stage
# takes its netlist as it is.
$(REVD_STAGE).sha: flow/eco_revd.tcl flow/eco_cones.py scripts/cell_models.py tools/repair_options.tcl \
		$(REVD_START).odb $(REVD_NETLIST) \
		$(FUNC_B_SDC) $(BACKEND_COMMON) $(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(THREADS))

$(REVD_STAGE).odb: $(REVD_STAGE).sha
	@echo "layout: 11_revd"
	@rm -f $@ $(REVD_STAGE).def
	$(REVD_ENV) $(call run_layout,flow/eco_revd.tcl,$(REVD_STAGE).log,$(REVD_CHECKS)) \
		|| { tail -20 $(REVD_STAGE).log; exit 1; }
	@test -s $@ || { echo "layout: 11_revd wrote no database"; exit 1; }
	@grep -E '^(revd: [0-9]+ (added|cells|new)|revd: worst|eco cones: [0-9]+ registers)' $(REVD_STAGE).log

revd: revd-synth
	@$(MAKE) --no-print-directory $(REVD_STAGE).odb

# Stream rev D
$(REVD_GDS): $(REVD_STAGE).odb flow/gds.py
	@echo "gds: streaming $(REVD_STAGE).def"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def_file=$(REVD_STAGE).def -rd gds_file=$@ \
		> $(REVD_LAYOUT)/gds.log 2>&1 || { tail -20 $(REVD_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(REVD_LAYOUT)/gds.log

revd-gds: $(REVD_GDS)

# Prove the rev D netlist equal to the RTL with both patches
# Rev C1's two spare flops keep their spare names in the layout, so the
# proof's copy names them after their registers, as for rev C1.
REVD_NAMED = $(REVD_LAYOUT)/11_revd_named.v
$(REVD_NAMED): $(REVD_STAGE).odb $(REVD_NETLIST) scripts/name_spares.py
	python3 scripts/name_spares.py --netlist $(REVD_STAGE).v --changes $(REVD_LAYOUT)/10_revc1_changes.txt \
		--synth $(REVD_NETLIST) --output $@

$(BUILD)/equiv_revd/inputs.sha: $(REVD_NAMED) $(REVD_RTL) $(REVD_NETLIST) tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(BUILD)/equiv_revd/passed: RTL = $(REVD_RTL)
$(BUILD)/equiv_revd/passed: $(BUILD)/equiv_revd/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(REVD_NAMED),$(REVD_SYNTH_DIR)/stages,$(BUILD)/equiv_revd)
	@touch $@

revd-equiv: revd-synth
	@$(MAKE) --no-print-directory $(BUILD)/equiv_revd/passed

# Sign off rev D under its own configuration
REVD_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_revd
revd-signoff: $(REVD_GDS) revd-synth revd-cases
	@echo "revd: signing off $(REVD_STAGE).def into $(REVD_SIGNOFF_OUT)"
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) $(REVD_SIGNOFF) --out $(REVD_SIGNOFF_OUT) $(SIGNOFF_RECORD) \
		-D revc1=$(REVC1_LAYOUT) -D layout=$(REVD_LAYOUT) -D synth=$(REVD_SYNTH_DIR)

# Own checks of rev D
# They take the rev D layout and netlists as they are and never rebuild
# them, so a missing file fails its check. The cell models come from
# scripts/checks.mk, which the Makefile reads after this file, so they are
# made in a make of their own.
REVD_OWN_DIR = $(BUILD)/own_revd
REVD_OWN = CHECK_STAGE=$(REVD_STAGE) CHECK_CHAINS=$(REVD_CHAINS) OWN_DIR=$(REVD_OWN_DIR)
REVD_NEW_FLOPS = u_datapath.u_link_quality.

.PHONY: revd-checks revd-scan-shift-check revd-scan-shift-check-negative revd-clock-tree-check \
	revd-clock-tree-check-negative revd-slvt-check revd-slvt-check-negative revd-keepout-check \
	revd-keepout-check-negative revd-reset-x-check revd-reset-x-rtl revd-reset-x-synth revd-reset-x-routed \
	revd-reset-x-check-negative revd-floorplan-check revd-floorplan-check-negative revd-mse-reset-check \
	revd-mse-reset-check-negative revd-clip-reset-check revd-clip-reset-check-negative

# Scan shift through every chain of rev D
# The new flops join chains of rev C1, so rev D has a chain list of its own.
revd-scan-shift-check:
	@$(MAKE) --no-print-directory scan-shift-check $(REVD_OWN)

# Bypass the first new flop of its chain
# break_chain.py bypasses the flop just ahead of the middle of a chain, so
# it reads a copy of the list whose length field puts that middle right
# after the first new flop. The shift itself runs on the real list.
REVD_SCAN_NEGATIVE = $(REVD_OWN_DIR)/scan_negative
revd-scan-shift-check-negative: CHECK_STAGE = $(REVD_STAGE)
revd-scan-shift-check-negative: CHECK_CHAINS = $(REVD_CHAINS)
revd-scan-shift-check-negative:
	@$(MAKE) --no-print-directory $(CELL_LIBRARY)
	@mkdir -p $(REVD_SCAN_NEGATIVE)
	@set -- $$(awk '$$1 == "flop" && index($$4, "$(REVD_NEW_FLOPS)") == 1 { print $$2, $$3; exit }' $(REVD_CHAINS)); \
	test $$# -eq 2 || { echo "scan shift check: no flop of $(REVD_NEW_FLOPS) in $(REVD_CHAINS)"; exit 1; }; \
	chain=$$1; middle=$$(($$2 + 1)); \
	name=$$(awk -v chain=$$chain -v position=$$2 '$$1 == "flop" && $$2 == chain && $$3 == position { print $$4 }' $(REVD_CHAINS)); \
	echo "scan shift check: negative test with $$name bypassed in chain $$chain"; \
	awk -v chain=$$chain -v middle=$$middle '$$1 == "chain" && $$2 == chain { $$6 = 2 * middle } { print }' \
		$(REVD_CHAINS) > $(REVD_SCAN_NEGATIVE)/cut_chains.txt; \
	python3 -B tests/scan/break_chain.py --chain $$chain $(REVD_STAGE).v $(REVD_SCAN_NEGATIVE)/cut_chains.txt \
		$(REVD_SCAN_NEGATIVE)/broken.v | tee $(REVD_SCAN_NEGATIVE)/break.log; \
	grep -q "^break chain: chain $$chain, SI of .* (position $$middle) " $(REVD_SCAN_NEGATIVE)/break.log \
		|| { echo "scan shift check: the chain was not broken after $$name"; exit 1; }; \
	if $(call scan_shift,$(REVD_SCAN_NEGATIVE)/broken.v,$(REVD_SCAN_NEGATIVE)) > $(REVD_SCAN_NEGATIVE)/scan_shift.log 2>&1; then \
		echo "scan shift check: passed on a broken chain"; exit 1; fi; \
	grep -E '^(FAIL|[0-9]+ passed)' $(REVD_SCAN_NEGATIVE)/scan_shift.log; \
	grep -qE "^FAIL chain $$chain: .*flush latency [0-9]+.*; pattern [0-9]+ of [0-9]+ bits right; trace: " \
		$(REVD_SCAN_NEGATIVE)/scan_shift.log && grep -qx '15 passed, 1 failed' $(REVD_SCAN_NEGATIVE)/scan_shift.log \
		|| { echo "scan shift check: failed, but not on chain $$chain alone"; tail -5 $(REVD_SCAN_NEGATIVE)/scan_shift.log; exit 1; }; \
	echo "scan shift check: failed on chain $$chain as it must"

# Clock tree and SLVT share
# The new flops are sinks of ungated core_clk leaves, and the share leaves
# the spares of rev C out as for rev C1.
$(eval $(call level_checks,revd,$(REVD_STAGE),$(REVD_LAYOUT)/checks))

# Keep-out of the routed layout
revd-keepout-check:
	@$(MAKE) --no-print-directory keepout-check $(REVD_OWN)

revd-keepout-check-negative:
	@$(MAKE) --no-print-directory keepout-check-negative $(REVD_OWN)

# Four-state reset runs of rev D
# The patched RTL, the synthesized netlist and the routed netlist run with
# the patched testbench files. The reset bench is asked for revision 3 in ID
# and for reads of MSE0 and MSE1, at their reset value before any symbol and
# known once the symbols have been counted. A run passes only where it
# judged those reads.
REVD_RESET_X_TB = tests/reset_x/reset_x_tb.sv
REVD_RESET_X_RUNS = rtl synth routed
REVD_RESET_X_TARGETS = $(REVD_RESET_X_RUNS:%=revd-reset-x-%) revd-reset-x-check-negative
$(REVD_RESET_X_TARGETS): OWN_DIR = $(REVD_OWN_DIR)
$(REVD_RESET_X_TARGETS): RESET_X_BENCH = $(REVD_SRC)/tb/seille_eq_tb_pkg.sv $(REVD_SRC)/tb/seille_eq_ahb_master.sv \
	$(REVD_RESET_X_TB)
$(REVD_RESET_X_TARGETS): RESET_X_PLUSARGS = +id_revision=3 +link_quality +clip

# revd_link_quality_judged NAME: the run reported on the MSE registers
revd_link_quality_judged = @grep -q '^PASS link quality: ' $(REVD_OWN_DIR)/reset_x/$(1).log \
	|| { echo "reset x check: $(1) passed without judging MSE0 and MSE1"; exit 1; }

revd-reset-x-rtl: $(REVD_SRC)/patched
	$(call reset_x,rtl,$(REVD_CELL_MODELS) $(REVD_RTL))
	$(call revd_link_quality_judged,rtl)

revd-reset-x-synth: $(REVD_SRC)/patched
	@$(MAKE) --no-print-directory $(CELL_LIBRARY)
	$(call reset_x,synth,$(CELL_LIBRARY) $(REVD_SRC)/$(MACRO_MODEL) $(REVD_NETLIST))
	$(call revd_link_quality_judged,synth)

revd-reset-x-routed: $(REVD_SRC)/patched
	@$(MAKE) --no-print-directory $(CELL_LIBRARY)
	$(call reset_x,routed,$(CELL_LIBRARY) $(REVD_SRC)/$(MACRO_MODEL) $(REVD_STAGE).v)
	$(call revd_link_quality_judged,routed)

revd-reset-x-check:
	@passed=0; failed=0; \
	for run in $(REVD_RESET_X_RUNS); do \
		if $(MAKE) --no-print-directory revd-reset-x-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The RTL that counts every symbol from the core reset on must fail on the
# averages, since the first outputs after it are unknown
REVD_NO_SKIP = $(REVD_OWN_DIR)/reset_x_negative/seille_eq_link_quality.sv
REVD_NO_SKIP_LOG = $(REVD_OWN_DIR)/reset_x_negative/rtl.log
revd-reset-x-check-negative: $(REVD_SRC)/patched
	@echo "reset x check: negative test with no symbol skipped after the core reset"
	@mkdir -p $(dir $(REVD_NO_SKIP))
	sed 's/^\(  localparam int SKIPPED_SYMBOLS = \).*;$$/\10;/' $(REVD_SRC)/rtl/seille_eq_link_quality.sv > $(REVD_NO_SKIP)
	@grep -qx '  localparam int SKIPPED_SYMBOLS = 0;' $(REVD_NO_SKIP) \
		|| { echo "reset x check: SKIPPED_SYMBOLS was not found in the link-quality unit"; exit 1; }
	@if $(call run_check_simulation,reset_x_tb,$(REVD_CELL_MODELS) \
		$(subst $(REVD_SRC)/rtl/seille_eq_link_quality.sv,$(REVD_NO_SKIP),$(REVD_RTL)) $(RESET_X_BENCH)) $(RESET_X_PLUSARGS) \
		> $(REVD_NO_SKIP_LOG) 2>&1; then \
		echo "reset x check: passed with every symbol counted"; exit 1; fi
	@grep -E '^(FAIL |[0-9]+ passed)' $(REVD_NO_SKIP_LOG)
	@grep -qE '^FAIL link quality: ' $(REVD_NO_SKIP_LOG) && grep -qE '^FAIL hrdata: [1-9][0-9]* of ' $(REVD_NO_SKIP_LOG) \
		|| { echo "reset x check: failed, but not on the averages"; tail -5 $(REVD_NO_SKIP_LOG); exit 1; }
	@echo "reset x check: failed on the averages as it must"

# MSE reads after every symbol from a reset
# The bench's test mse_reset, run alone, sends the link-quality case's
# constant errors one symbol at a time, from power-up and from a core reset,
# and reads MSE0 and MSE1 after each symbol. A run passes only where both
# parts ran.
REVD_MSE_RESET_DIR = $(REVD_OWN_DIR)/mse_reset
REVD_MSE_RESET_RUN = +test=mse_reset

# revd_mse_reset NAME,RTL: the run on one set of RTL files, logged as NAME
revd_mse_reset = $(call run_simulation,$(BENCH_TOP),$(REVD_BENCH_MODELS) $(2) $(REVD_BENCH_FILES)) $(REVD_MSE_RESET_RUN) \
	> $(REVD_MSE_RESET_DIR)/$(1).log 2>&1

revd-mse-reset-check: $(REVD_SRC)/patched $(REVD_CASES)/written
	@echo "mse reset check: reads after every symbol on the patched RTL"
	@mkdir -p $(REVD_MSE_RESET_DIR)
	@$(call revd_mse_reset,rtl,$(REVD_RTL)) || { tail -20 $(REVD_MSE_RESET_DIR)/rtl.log; exit 1; }
	@$(call bench_passed,$(REVD_MSE_RESET_DIR)/rtl.log)
	@grep -E '^\[[0-9]+\] mse reset (from power-up|after a core reset): ' $(REVD_MSE_RESET_DIR)/rtl.log
	@test $$(grep -cE '^\[[0-9]+\] mse reset (from power-up|after a core reset): [0-9]+ symbols, each followed by reads' \
		$(REVD_MSE_RESET_DIR)/rtl.log) -eq 2 || { echo "mse reset check: passed without both parts"; exit 1; }
	@echo "mse reset check: passed"

# Averages that leave the reset at 1/256 must fail on an MSE0 and an MSE1
# read after the core reset, and on nothing but MSE reads
REVD_MSE_MUTANT = eco/revd/negative/average_reset.patch
REVD_MSE_MUTANT_SRC = $(REVD_MSE_RESET_DIR)/mutant
REVD_MSE_MUTANT_LOG = $(REVD_MSE_RESET_DIR)/mutant.log
REVD_MSE_MUTANT_RTL = $(patsubst %/rtl/seille_eq_link_quality.sv,$(REVD_MSE_MUTANT_SRC)/rtl/seille_eq_link_quality.sv,$(REVD_RTL))
REVD_MSE_FAILURE = ^\[[0-9]+\] ERROR: cycle [0-9]+: mse reset after a core reset, symbol [0-9]+: MSE$(1) reads [0-9]+, the averaging from 0 gives [0-9]+$$

revd-mse-reset-check-negative: $(REVD_SRC)/patched $(REVD_CASES)/written $(REVD_MSE_MUTANT)
	@echo "mse reset check: negative test with both averages reset to 1/256"
	@rm -rf $(REVD_MSE_MUTANT_SRC)
	@mkdir -p $(REVD_MSE_MUTANT_SRC)/rtl
	cp $(REVD_SRC)/rtl/seille_eq_link_quality.sv $(REVD_MSE_MUTANT_SRC)/rtl/
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVD_MSE_MUTANT_SRC) < $(REVD_MSE_MUTANT) \
		> $(REVD_MSE_RESET_DIR)/patch.log 2>&1 && ! grep -qE 'offset|fuzz' $(REVD_MSE_RESET_DIR)/patch.log \
		|| { cat $(REVD_MSE_RESET_DIR)/patch.log; echo "mse reset check: $(REVD_MSE_MUTANT) does not apply as written"; exit 1; }
	@test -n "$(filter $(REVD_MSE_MUTANT_SRC)/%,$(REVD_MSE_MUTANT_RTL))" \
		|| { echo "mse reset check: the link-quality unit is not in $(REVD_DESIGN)"; exit 1; }
	@if $(call revd_mse_reset,mutant,$(REVD_MSE_MUTANT_RTL)); then \
		echo "mse reset check: passed with the averages reset to 1/256"; exit 1; fi
	@grep -E 'ERROR: cycle .*the averaging from 0|^BENCH' $(REVD_MSE_MUTANT_LOG)
	@grep -qE '$(call REVD_MSE_FAILURE,0)' $(REVD_MSE_MUTANT_LOG) && grep -qE '$(call REVD_MSE_FAILURE,1)' $(REVD_MSE_MUTANT_LOG) \
		&& ! grep -E '^\[[0-9]+\] ERROR: ' $(REVD_MSE_MUTANT_LOG) | grep -qvE ': MSE[01] reads ' \
		|| { echo "mse reset check: failed, but not on the MSE reads alone"; tail -5 $(REVD_MSE_MUTANT_LOG); exit 1; }
	@echo "mse reset check: failed on the MSE reads as it must"

# STATUS.clip after a core reset
# The bench's test clip_reset, run alone, resets the core in mid-traffic of
# saturated outputs in every round, has the host clear STATUS.clip once
# SYMBOLS reads the interface's count, and reads the bit under the traffic
# that follows. A run passes only where every round cleared and some round
# cleared at the count itself.
REVD_CLIP_RESET_DIR = $(REVD_OWN_DIR)/clip_reset
REVD_CLIP_RESET_RUN = +test=clip_reset
REVD_CLIP_ROUND = ^\[[0-9]+\] clip reset, round [0-9]+: [0-9]+ SYMBOLS reads, cleared at SYMBOLS
REVD_CLIP_SUMMARY = ^\[[0-9]+\] clip reset: [1-9][0-9]* of [0-9]+ rounds cleared at SYMBOLS

# revd_clip_reset NAME,RTL: the run on one set of RTL files, logged as NAME
revd_clip_reset = $(call run_simulation,$(BENCH_TOP),$(REVD_CELL_MODELS) $(2) $(REVD_BENCH_FILES)) $(REVD_CLIP_RESET_RUN) \
	> $(REVD_CLIP_RESET_DIR)/$(1).log 2>&1

revd-clip-reset-check: $(REVD_SRC)/patched
	@echo "clip reset check: clears after core resets on the patched RTL"
	@mkdir -p $(REVD_CLIP_RESET_DIR)
	@$(call revd_clip_reset,rtl,$(REVD_RTL)) || { tail -20 $(REVD_CLIP_RESET_DIR)/rtl.log; exit 1; }
	@$(call bench_passed,$(REVD_CLIP_RESET_DIR)/rtl.log)
	@grep -E '$(REVD_CLIP_SUMMARY)' $(REVD_CLIP_RESET_DIR)/rtl.log \
		|| { echo "clip reset check: no round cleared at the count itself"; exit 1; }
	@rounds=$$(grep -cE '$(REVD_CLIP_ROUND)' $(REVD_CLIP_RESET_DIR)/rtl.log); \
	total=$$(grep -E '$(REVD_CLIP_SUMMARY)' $(REVD_CLIP_RESET_DIR)/rtl.log | sed -E 's/.* of ([0-9]+) rounds .*/\1/'); \
	test "$$rounds" -eq "$$total" || { echo "clip reset check: $$rounds of $$total rounds cleared"; exit 1; }; \
	echo "clip reset check: passed, $$rounds rounds"

# SYMBOLS that leaves the core reset at 8 must make the host clear too early,
# and the run must fail on STATUS reads after the clear, on nothing but the
# test's own checks
REVD_CLIP_MUTANT = eco/revd/negative/symbols_reset.patch
REVD_CLIP_MUTANT_SRC = $(REVD_CLIP_RESET_DIR)/mutant
REVD_CLIP_MUTANT_LOG = $(REVD_CLIP_RESET_DIR)/mutant.log
REVD_CLIP_MUTANT_RTL = $(patsubst %/rtl/seille_eq_control.sv,$(REVD_CLIP_MUTANT_SRC)/rtl/seille_eq_control.sv,$(REVD_RTL))
REVD_CLIP_FAILURE = ^\[[0-9]+\] ERROR: cycle [0-9]+: clip reset, round [0-9]+, (under|after the) traffic: STATUS.clip reads 1 after the clear at SYMBOLS [0-9]+$$

revd-clip-reset-check-negative: $(REVD_SRC)/patched $(REVD_CLIP_MUTANT)
	@echo "clip reset check: negative test with SYMBOLS reset to 8"
	@rm -rf $(REVD_CLIP_MUTANT_SRC)
	@mkdir -p $(REVD_CLIP_MUTANT_SRC)/rtl
	cp $(REVD_SRC)/rtl/seille_eq_control.sv $(REVD_CLIP_MUTANT_SRC)/rtl/
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVD_CLIP_MUTANT_SRC) < $(REVD_CLIP_MUTANT) \
		> $(REVD_CLIP_RESET_DIR)/patch.log 2>&1 && ! grep -qE 'offset|fuzz' $(REVD_CLIP_RESET_DIR)/patch.log \
		|| { cat $(REVD_CLIP_RESET_DIR)/patch.log; echo "clip reset check: $(REVD_CLIP_MUTANT) does not apply as written"; exit 1; }
	@test -n "$(filter $(REVD_CLIP_MUTANT_SRC)/%,$(REVD_CLIP_MUTANT_RTL))" \
		|| { echo "clip reset check: the control block is not in $(REVD_DESIGN)"; exit 1; }
	@if $(call revd_clip_reset,mutant,$(REVD_CLIP_MUTANT_RTL)); then \
		echo "clip reset check: passed with SYMBOLS reset to 8"; exit 1; fi
	@echo "clip reset check: $$(grep -cE '$(REVD_CLIP_FAILURE)' $(REVD_CLIP_MUTANT_LOG)) STATUS reads with clip set after the clear"
	@grep -E '^BENCH' $(REVD_CLIP_MUTANT_LOG)
	@grep -qE '$(REVD_CLIP_FAILURE)' $(REVD_CLIP_MUTANT_LOG) \
		&& test $$(grep -E '^\[[0-9]+\] ERROR: ' $(REVD_CLIP_MUTANT_LOG) | grep -cvE 'ERROR: cycle [0-9]+: clip reset[,:] ') -eq 0 \
		|| { echo "clip reset check: failed, but not on the clip reset test alone"; tail -5 $(REVD_CLIP_MUTANT_LOG); exit 1; }
	@echo "clip reset check: failed on STATUS.clip after the clear as it must"

# Floorplan and scan targets of rev D
# Rev D keeps rev A's floorplan, so its utilization is read from rev A's
# floorplan stage, and its die and core are held to that stage's. It has no
# global placement of its own, so the density is left out. Everything else
# is judged on the routed layout, with rev D's chain list and rev B's
# output pin order.
revd-floorplan-check revd-floorplan-check-negative: OWN_DIR = $(REVD_OWN_DIR)
revd-floorplan-check revd-floorplan-check-negative: FLOORPLAN_CHECK_ENV = LAYOUT_DIR=$(REVD_OWN_DIR)/floorplan \
	CHECK_FLOORPLAN_START_DEF=$(LAYOUT_DIR)/2_scan.def CHECK_FLOORPLAN_LAYOUT_DEF=$(REVD_STAGE).def \
	CHECK_FLOORPLAN_CHAINS=$(REVD_CHAINS) CHECK_FLOORPLAN_PIN_ORDER=$(REVB_ORDER) CHECK_FLOORPLAN_SKIP=density

revd-floorplan-check:
	@echo "floorplan: checking $(REVD_STAGE).def"
	@mkdir -p $(REVD_OWN_DIR)/floorplan
	$(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
		2>&1 | tee $(REVD_OWN_DIR)/floorplan/check.log

# A kernel SRAM turned, and rev B's pin order read in reverse, must each fail
# on their item
revd-floorplan-check-negative:
	$(call floorplan_negative,macro,macros: .*orientation R90,a kernel SRAM turned)
	$(call floorplan_negative,order,output pin order: ,the output pin order reversed)

# All rev D checks
REVD_OWN_CHECKS = revd-scan-shift-check revd-clock-tree-check revd-slvt-check revd-keepout-check \
	revd-reset-x-check revd-floorplan-check revd-mse-reset-check revd-clip-reset-check \
	revd-scan-shift-check-negative revd-clock-tree-check-negative revd-slvt-check-negative \
	revd-keepout-check-negative revd-reset-x-check-negative revd-floorplan-check-negative \
	revd-mse-reset-check-negative revd-clip-reset-check-negative
revd-checks:
	@passed=0; failed=0; \
	for check in $(REVD_OWN_CHECKS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory -o $(REVD_STAGE).odb -o $(REVD_NETLIST) $$check; then \
			passed=$$((passed + 1)); echo "revd checks: $$check passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "revd checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
