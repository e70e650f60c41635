# Seille-EQ own checks

# These checks judge the layout outputs that are there and never rebuild
# them, so a missing file fails the check instead of starting the flow.
CHECK_STAGE = $(or $(ROUTED_STAGE),$(LAYOUT_DIR)/7_eco)
CHECK_CHAINS = $(ROUTED_CHAINS)
CELL_LIBRARY = $(BUILD)/cells/asap7_cells.v
# A grade keeps its check outputs apart from rev A's
OWN_DIR = $(BUILD)$(if $(GRADE),/own$(GRADE_DIR))
run_check_simulation = env THREADS=$(THREADS) bash tools/simulate.sh $(1) $(2)

# passed_log LOG: the run ended on its own summary with no failure
passed_log = grep -qE '^[0-9]+ passed, 0 failed$$' $(1) && ! grep -qE '^FAIL ' $(1)

.PHONY: own-checks reva-pin-table pin-table-check pin-table-check-negative sram-model-check sram-model-check-negative sram-model-whole-unit \
	sram-collision-check sram-collision-check-negative scan-shift-check scan-shift-check-negative \
	chain-list-check chain-list-check-negative reset-x-check reset-x-check-negative \
	reset-x-rtl reset-x-synth reset-x-routed slvt-check slvt-check-negative nonlinear-start-check \
	floorplan-density-check-negative floorplan-spares-check-negative pin-order-check pin-order-check-negative \
	spare-reach-check spare-reach-check-negative keepout-check keepout-check-negative cell-counts

# Cell models
# The models are written from the kit's Liberty into the build folder, since
# the kit's own Verilog covers RVT alone.
$(CELL_LIBRARY): scripts/cell_models.py
	@echo "cell models: writing $@"
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ > $(@D)/cell_models.log 2>&1 || { tail -20 $(@D)/cell_models.log; exit 1; }
	@tail -1 $(@D)/cell_models.log

# Scan shift through every chain
SCAN_MODELS = $(CELL_LIBRARY) tests/scan/fakeregfile_64x64_idle.v
SCAN_BROKEN_CHAIN = 5
scan_shift = python3 -B tests/scan/scan_shift.py --netlist $(1) --chains $(CHECK_CHAINS) --models $(SCAN_MODELS) \
	--bench tests/scan/scan_shift_tb.sv --work $(2) -- $(call run_check_simulation,scan_shift_tb,)

scan-shift-check: $(CELL_LIBRARY)
	@echo "scan shift check: $(CHECK_STAGE).v"
	@mkdir -p $(OWN_DIR)/scan
	$(call scan_shift,$(CHECK_STAGE).v,$(OWN_DIR)/scan) 2>&1 | tee $(OWN_DIR)/scan/scan_shift.log

# The netlist with one SI pin re-tied must fail on that chain alone
scan-shift-check-negative: $(CELL_LIBRARY)
	@echo "scan shift check: negative test with chain $(SCAN_BROKEN_CHAIN) broken"
	@mkdir -p $(OWN_DIR)/scan_negative
	python3 -B tests/scan/break_chain.py --chain $(SCAN_BROKEN_CHAIN) $(CHECK_STAGE).v $(CHECK_CHAINS) \
		$(OWN_DIR)/scan_negative/broken.v
	@if $(call scan_shift,$(OWN_DIR)/scan_negative/broken.v,$(OWN_DIR)/scan_negative) \
		> $(OWN_DIR)/scan_negative/scan_shift.log 2>&1; then \
		echo "scan shift check: passed on a broken chain"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(OWN_DIR)/scan_negative/scan_shift.log
	@grep -qE '^FAIL chain $(SCAN_BROKEN_CHAIN): .*flush latency [0-9]+.*; pattern [0-9]+ of [0-9]+ bits right; trace: ' \
		$(OWN_DIR)/scan_negative/scan_shift.log && grep -qx '15 passed, 1 failed' $(OWN_DIR)/scan_negative/scan_shift.log \
		|| { echo "scan shift check: failed, but not on chain $(SCAN_BROKEN_CHAIN) alone"; tail -5 $(OWN_DIR)/scan_negative/scan_shift.log; exit 1; }
	@echo "scan shift check: failed on chain $(SCAN_BROKEN_CHAIN) as it must"

# Chain list of the routed netlist
# The chains traced in the netlist must equal the flow's own list, as in
# the views.
TRACE_CHAINS = python3 -B scripts/trace_chains.py --netlist
chain-list-check:
	@echo "chain list check: $(CHECK_STAGE).v against $(CHECK_CHAINS)"
	@mkdir -p $(OWN_DIR)/chain_list
	$(TRACE_CHAINS) $(CHECK_STAGE).v --compare $(CHECK_CHAINS) --output $(OWN_DIR)/chain_list/scan_chains.txt \
		| tee $(OWN_DIR)/chain_list/trace.log

# The netlist with one SI pin re-tied must fail on that chain alone, and so
# must the list with two flops of that chain swapped
CHAIN_LIST_NEGATIVE = $(OWN_DIR)/chain_list_negative
chain-list-check-negative:
	@echo "chain list check: negative test with chain $(SCAN_BROKEN_CHAIN) broken"
	@mkdir -p $(CHAIN_LIST_NEGATIVE)
	python3 -B tests/scan/break_chain.py --chain $(SCAN_BROKEN_CHAIN) $(CHECK_STAGE).v $(CHECK_CHAINS) \
		$(CHAIN_LIST_NEGATIVE)/broken.v
	@if $(TRACE_CHAINS) $(CHAIN_LIST_NEGATIVE)/broken.v --compare $(CHECK_CHAINS) > $(CHAIN_LIST_NEGATIVE)/broken.log 2>&1; then \
		echo "chain list check: passed on a broken chain"; exit 1; fi
	@grep -E '^FAIL' $(CHAIN_LIST_NEGATIVE)/broken.log
	@test $$(grep -c '^FAIL' $(CHAIN_LIST_NEGATIVE)/broken.log) -eq 1 \
		&& grep -qE '^FAIL chain $(SCAN_BROKEN_CHAIN): forks after ' $(CHAIN_LIST_NEGATIVE)/broken.log \
		|| { echo "chain list check: failed, but not on chain $(SCAN_BROKEN_CHAIN) alone"; tail -3 $(CHAIN_LIST_NEGATIVE)/broken.log; exit 1; }
	@echo "chain list check: failed on chain $(SCAN_BROKEN_CHAIN) as it must"
	@echo "chain list check: negative test with positions 10 and 11 of chain $(SCAN_BROKEN_CHAIN) swapped in the list"
	awk -v chain=$(SCAN_BROKEN_CHAIN) '$$1 == "flop" && $$2 == chain && $$3 == 10 { first = $$4; next } \
		$$1 == "flop" && $$2 == chain && $$3 == 11 { print "flop", chain, 10, $$4; print "flop", chain, 11, first; next } \
		{ print }' $(CHECK_CHAINS) > $(CHAIN_LIST_NEGATIVE)/swapped.txt
	@if $(TRACE_CHAINS) $(CHECK_STAGE).v --compare $(CHAIN_LIST_NEGATIVE)/swapped.txt > $(CHAIN_LIST_NEGATIVE)/swapped.log 2>&1; then \
		echo "chain list check: passed on a list with two flops swapped"; exit 1; fi
	@grep -E '^FAIL' $(CHAIN_LIST_NEGATIVE)/swapped.log
	@test $$(grep -c '^FAIL' $(CHAIN_LIST_NEGATIVE)/swapped.log) -eq 1 \
		&& grep -qE '^FAIL chain $(SCAN_BROKEN_CHAIN): position 10 is ' $(CHAIN_LIST_NEGATIVE)/swapped.log \
		|| { echo "chain list check: failed, but not on position 10 of chain $(SCAN_BROKEN_CHAIN) alone"; tail -3 $(CHAIN_LIST_NEGATIVE)/swapped.log; exit 1; }
	@echo "chain list check: failed on position 10 of chain $(SCAN_BROKEN_CHAIN) as it must"

# Four-state reset runs
# reset_x NAME, FILES: one run of the reset bench on a design view, with
# RESET_X_PLUSARGS added to the command line
RESET_X_BENCH = tb/seille_eq_tb_pkg.sv tb/seille_eq_ahb_master.sv tests/reset_x/reset_x_tb.sv
RESET_X_PLUSARGS =
RESET_X_RUNS = rtl synth routed
RESET_X_REQUIRED =

# Rev E runs with its patched testbench files, is asked for revision 4 in ID,
# reads MSE0 and MSE1 as rev D does, and passes only where it judged them.
ifeq ($(GRADE),reve)
RESET_X_BENCH = $(REVE_SRC)/tb/seille_eq_tb_pkg.sv $(REVE_SRC)/tb/seille_eq_ahb_master.sv tests/reset_x/reset_x_tb.sv
RESET_X_PLUSARGS = +id_revision=4 +link_quality +clip
RESET_X_REQUIRED = ^PASS link quality: 
endif
define reset_x
@mkdir -p $(OWN_DIR)/reset_x
@echo "reset x check: $(1)"
@for file in $(2); do test -f $$file || { echo "reset x check: $$file is missing"; echo "0 passed, 1 failed"; exit 1; }; done
@$(call run_check_simulation,reset_x_tb,$(2) $(RESET_X_BENCH)) $(RESET_X_PLUSARGS) > $(OWN_DIR)/reset_x/$(1).log 2>&1; \
	status=$$?; grep -E '^(reset x:|PASS |FAIL |[0-9]+ passed)' $(OWN_DIR)/reset_x/$(1).log; \
	test $$status -eq 0 && $(call passed_log,$(OWN_DIR)/reset_x/$(1).log) \
	|| { echo "reset x check: $(1) failed (status $$status, see $(OWN_DIR)/reset_x/$(1).log)"; exit 1; }
$(if $(RESET_X_REQUIRED),@grep -qE '$(RESET_X_REQUIRED)' $(OWN_DIR)/reset_x/$(1).log \
	|| { echo "reset x check: $(1) passed without the item '$(RESET_X_REQUIRED)'"; exit 1; })
endef

reset-x-rtl:
	$(call reset_x,rtl,$(CELL_MODELS) $(MACRO_MODEL) $(RTL))

reset-x-synth: $(CELL_LIBRARY)
	$(call reset_x,synth,$(CELL_LIBRARY) $(MACRO_MODEL) $(SYNTH_DIR)/$(TOP).v)

reset-x-routed: $(CELL_LIBRARY)
	$(call reset_x,routed,$(CELL_LIBRARY) $(MACRO_MODEL) $(CHECK_STAGE).v)

reset-x-check:
	@passed=0; failed=0; \
	for run in $(RESET_X_RUNS); do \
		if $(MAKE) --no-print-directory reset-x-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The RTL with the reset of out_valid taken out must fail on out_valid
RESET_X_PATCHED = $(OWN_DIR)/reset_x_negative/seille_eq_merge_tree.sv
RESET_X_MERGE_TREE = $(filter %/seille_eq_merge_tree.sv,$(RTL))
reset-x-check-negative:
	@echo "reset x check: negative test without the reset of out_valid"
	python3 tests/reset_x/drop_reset.py --signal out_valid $(RESET_X_MERGE_TREE) $(RESET_X_PATCHED)
	@if $(call run_check_simulation,reset_x_tb,$(CELL_MODELS) $(MACRO_MODEL) \
		$(subst $(RESET_X_MERGE_TREE),$(RESET_X_PATCHED),$(RTL)) $(RESET_X_BENCH)) \
		> $(OWN_DIR)/reset_x_negative/rtl.log 2>&1; then \
		echo "reset x check: passed without the reset of out_valid"; exit 1; fi
	@grep -E '^(FAIL |[0-9]+ passed)' $(OWN_DIR)/reset_x_negative/rtl.log
	@grep -qE '^FAIL out_valid: [1-9][0-9]* unknown core cycles' $(OWN_DIR)/reset_x_negative/rtl.log \
		|| { echo "reset x check: failed, but not on out_valid"; tail -5 $(OWN_DIR)/reset_x_negative/rtl.log; exit 1; }
	@echo "reset x check: failed on out_valid as it must"

# SLVT share of the routed layout
slvt-check:
	@echo "slvt check: $(CHECK_STAGE)"
	python3 scripts/slvt_share.py --def $(CHECK_STAGE).def --netlist $(CHECK_STAGE).v

# A limit of 1% must fail
slvt-check-negative:
	@echo "slvt check: negative test with a limit of 1%"
	@mkdir -p $(OWN_DIR)/slvt_negative
	@if python3 scripts/slvt_share.py --def $(CHECK_STAGE).def --netlist $(CHECK_STAGE).v --limit-pct 1 \
		> $(OWN_DIR)/slvt_negative/slvt.log 2>&1; then \
		echo "slvt check: passed on a limit of 1%"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(OWN_DIR)/slvt_negative/slvt.log
	@grep -q '^FAIL layout: SLVT .* limit 1%' $(OWN_DIR)/slvt_negative/slvt.log \
		|| { echo "slvt check: failed, but not on the share"; tail -5 $(OWN_DIR)/slvt_negative/slvt.log; exit 1; }
	@echo "slvt check: failed on the share as it must"

# Nonlinear kernels trained from zero
# This testbench run is kept out of the sign-off bench while it misses its
# drop in error power, and its miss is listed in signoff/pending.
nonlinear-start-check:
	@echo "nonlinear start check: testbench run +test=nonlinear_start"
	bash tools/bench.sh verilator +test=nonlinear_start

# SRAM model alone
# The model's bench reads the model under a time unit of 1 ns, as the
# sign-off command does, and runs at the grade's period and at rev A's. The
# case 'apart' must pass with no error: accesses one cycle apart, and the
# model's other behaviour. The case 'same' must stop on a read and a write
# of one word on one edge, and read unknown.
SRAM_MODEL_BENCH = tests/sram_model/sram_model_tb.sv
SRAM_MODEL_PERIODS = 909 1000

# sram_model MODEL, FOLDER: run both cases at each period
define sram_model
@mkdir -p $(2)
@passed=0; failed=0; \
for period in $(SRAM_MODEL_PERIODS); do \
	log=$(2)/apart_$$period.log; \
	$(call run_check_simulation,sram_model_tb,$(1) $(SRAM_MODEL_BENCH)) +case=apart +period_ps=$$period > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && grep -qE '^MODEL PASS: [1-9][0-9]* reads' $$log && ! grep -qE 'MODEL FAIL|ERROR|%Error' $$log; then \
		passed=$$((passed + 1)); echo "PASS apart at $$period ps: $$(grep -m1 '^MODEL PASS' $$log)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL apart at $$period ps: status $$status, $$(grep -m1 -E 'MODEL FAIL|ERROR|%Error' $$log || tail -1 $$log)"; \
	fi; \
	log=$(2)/same_$$period.log; \
	$(call run_check_simulation,sram_model_tb,$(1) $(SRAM_MODEL_BENCH)) +case=same +period_ps=$$period > $$log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -qE 'ERROR: .*word 21 read and written in one cycle' $$log \
		&& grep -q '^MODEL COLLISION X' $$log && ! grep -q 'MODEL FAIL' $$log; then \
		passed=$$((passed + 1)); echo "PASS same edge at $$period ps: the collision stopped the run and read unknown"; \
	else \
		failed=$$((failed + 1)); echo "FAIL same edge at $$period ps: status $$status, $$(grep -m1 -E 'MODEL|ERROR' $$log || tail -1 $$log)"; \
	fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

sram-model-check:
	@echo "sram model check: $(MACRO_MODEL)"
	$(call sram_model,$(MACRO_MODEL),$(BUILD)/sram_model)

# The model with its stamps from $$time, in the unit it is read under, as in
# release 1.1, must fail the case 'apart' at 909 ps on the collision error
# and pass it at 1000 ps
SRAM_MODEL_WHOLE_UNIT = $(BUILD)/sram_model_negative/fakeregfile_64x64_time.v
sram-model-check-negative:
	@echo "sram model check: negative test with the stamps from \$$time"
	@mkdir -p $(dir $(SRAM_MODEL_WHOLE_UNIT))
	sed -e 's/\$$realtime/$$time/g' -e 's/^  realtime   /  time       /' $(MACRO_MODEL) > $(SRAM_MODEL_WHOLE_UNIT)
	@grep -q 'realtime' $(SRAM_MODEL_WHOLE_UNIT) && { echo "sram model check: the stamps were not all changed"; exit 1; } || true
	@if $(MAKE) --no-print-directory sram-model-whole-unit > $(BUILD)/sram_model_negative/check.log 2>&1; then \
		echo "sram model check: passed with the stamps from \$$time"; exit 1; fi
	@grep -E '^(PASS|FAIL|[0-9]+ passed)' $(BUILD)/sram_model_negative/check.log
	@grep -qE '^FAIL apart at 909 ps: status [1-9][0-9]*, ERROR: .*read and written in one cycle' $(BUILD)/sram_model_negative/check.log \
		&& grep -q '^PASS apart at 1000 ps' $(BUILD)/sram_model_negative/check.log \
		&& grep -qx '3 passed, 1 failed' $(BUILD)/sram_model_negative/check.log \
		|| { echo "sram model check: failed, but not on accesses one cycle apart at 909 ps alone"; exit 1; }
	@echo "sram model check: failed on accesses one cycle apart at 909 ps as it must"

sram-model-whole-unit:
	$(call sram_model,$(SRAM_MODEL_WHOLE_UNIT),$(BUILD)/sram_model_negative)

# SRAM collision monitor
# The monitor's bench drives the SRAM wrapper with the model and the
# monitor, on rev A's free-running clock and behind the low-power
# derivative's clock gates, in the simulator and in Verilator, at the
# grade's period and at rev A's. The case 'apart' must pass with no error:
# an unknown start, two edges that collide before the monitor is armed,
# then reads and writes of two words on one edge and of one word one cycle
# apart. The case 'same' reads and writes word 21 on one edge and must stop
# on the monitor's error.
SRAM_COLLISION_DIR = $(BUILD)/sram_collision
SRAM_COLLISION_BENCH = tests/sram/sram_collision_tb.sv
SRAM_COLLISION_MONITOR = $(MACRO_MONITOR)
SRAM_COLLISION_PERIODS = 909 1000
SRAM_COLLISION_WRAPPER.free = rtl/seille_eq_sram.sv
SRAM_COLLISION_WRAPPER.gated = tb/cells/ICGx1_ASAP7_75t_L.v $(LP_SRC)/rtl/seille_eq_clock_gate.sv $(LP_SRC)/rtl/seille_eq_sram.sv
SRAM_COLLISION_CLOCKS.free = free-running clock
SRAM_COLLISION_CLOCKS.gated = gated clocks
SRAM_COLLISION_SIMULATOR.simulator = in the simulator
SRAM_COLLISION_SIMULATOR.verilator = in Verilator
# Each check builds its own Verilator benches, so that CI can run both at once
sram_collision_binaries = $(foreach wrapper,free gated,$(SRAM_COLLISION_DIR)/$(1)_$(wrapper)/sram_collision_tb)

# sram_collision_run CASE, WRAPPER, SIMULATOR, LOG: one run of the bench at $$period
# Verilator stops at the first error, which on the free-running clock is
# the model's, so it is let run to the second.
sram_collision_run = $(if $(filter verilator,$(3)),$(SRAM_COLLISION_DIR)/$(1)_$(2)/sram_collision_tb +verilator+error+limit+2, \
	$(call run_check_simulation,sram_collision_tb,$(SRAM_COLLISION_WRAPPER.$(2)) $(MACRO_MODEL) $(SRAM_COLLISION_MONITOR) \
	$(SRAM_COLLISION_BENCH))) +case=$(1) +period_ps=$$period $(if $(filter gated,$(2)),+gated) > $(4) 2>&1
sram_collision_name = $(SRAM_COLLISION_CLOCKS.$(1)), $(SRAM_COLLISION_SIMULATOR.$(2)), at $$period ps

$(SRAM_COLLISION_DIR)/%/sram_collision_tb: $(LP_SRC)/patched $(MACRO_MODEL) $(SRAM_COLLISION_MONITOR) $(SRAM_COLLISION_BENCH)
	@echo "sram collision check: building the bench on the $(SRAM_COLLISION_CLOCKS.$(lastword $(subst _, ,$*))) with Verilator"
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module sram_collision_tb -Mdir $(@D) -o sram_collision_tb \
		$(SRAM_COLLISION_WRAPPER.$(lastword $(subst _, ,$*))) $(MACRO_MODEL) $(SRAM_COLLISION_MONITOR) $(SRAM_COLLISION_BENCH) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

sram-collision-check: $(call sram_collision_binaries,apart)
	@echo "sram collision check: $(SRAM_COLLISION_MONITOR)"
	@passed=0; failed=0; \
	for period in $(SRAM_COLLISION_PERIODS); do \
	$(foreach wrapper,free gated,$(foreach simulator,simulator verilator, \
		log=$(SRAM_COLLISION_DIR)/apart_$(wrapper)_$(simulator)_$$period.log; \
		name="$(call sram_collision_name,$(wrapper),$(simulator))"; \
		$(call sram_collision_run,apart,$(wrapper),$(simulator),$$log); status=$$?; \
		if test $$status -eq 0 && grep -qE '^MONITOR PASS: [1-9][0-9]* reads' $$log \
			&& ! grep -qE 'MONITOR FAIL|ERROR|%Error|read and written' $$log; then \
			passed=$$((passed + 1)); echo "PASS apart, $$name: $$(grep -m1 '^MONITOR PASS' $$log)"; \
		else \
			reason=$$(grep -m1 -E 'MONITOR FAIL|ERROR|%Error' $$log || tail -1 $$log); \
			failed=$$((failed + 1)); echo "FAIL apart, $$name: status $$status, $$reason"; \
		fi;)) \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every run of the case 'same' must fail on the monitor's error for word
# 21. The model alone then runs the same case on each clock, and its
# messages, exit status and read are printed: on gated clocks it stays
# silent and reads unknown, which is why the monitor exists.
SRAM_COLLISION_MESSAGE = u_collision_monitor: word 21 read and written in one cycle
sram-collision-check-negative: $(call sram_collision_binaries,same)
	@echo "sram collision check: negative test with word 21 read and written on one edge"
	@passed=0; failed=0; \
	for period in $(SRAM_COLLISION_PERIODS); do \
	$(foreach wrapper,free gated,$(foreach simulator,simulator verilator, \
		log=$(SRAM_COLLISION_DIR)/same_$(wrapper)_$(simulator)_$$period.log; \
		name="$(call sram_collision_name,$(wrapper),$(simulator))"; \
		$(call sram_collision_run,same,$(wrapper),$(simulator),$$log); status=$$?; \
		if test $$status -eq 0 && ! grep -qE '%Error|^ERROR' $$log; then \
			failed=$$((failed + 1)); echo "FAIL same edge, $$name: the run passed"; \
		elif grep -qE '(ERROR|%Error): .*$(SRAM_COLLISION_MESSAGE)' $$log && ! grep -q 'MONITOR FAIL' $$log; then \
			passed=$$((passed + 1)); echo "PASS same edge, $$name: failed on the monitor"; \
		else \
			reason=$$(grep -m1 -E 'MONITOR|ERROR|%Error' $$log || tail -1 $$log); \
			failed=$$((failed + 1)); echo "FAIL same edge, $$name: status $$status, not on the monitor: $$reason"; \
		fi;)) \
	done; \
	period=1000; \
	$(foreach wrapper,free gated, \
		log=$(SRAM_COLLISION_DIR)/model_alone_$(wrapper).log; \
		$(call run_check_simulation,sram_collision_tb,$(SRAM_COLLISION_WRAPPER.$(wrapper)) $(MACRO_MODEL) \
			$(SRAM_COLLISION_BENCH)) +case=same +period_ps=$$period $(if $(filter gated,$(wrapper)),+gated) > $$log 2>&1; status=$$?; \
		messages=$$(grep -c 'read and written in one cycle' $$log); \
		read=$$(grep -m1 -o 'MONITOR COLLISION.*' $$log) \
			|| { failed=$$((failed + 1)); read="FAIL: the run did not reach the collision, $$(tail -1 $$log)"; }; \
		echo "model alone, $(SRAM_COLLISION_CLOCKS.$(wrapper)): status $$status, $$messages collision messages, $$read";) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
	@echo "sram collision check: failed on the monitor as it must"

# Pins of rev A against its own pin table, and of a grade against rev B's
PIN_TABLE = $(if $(GRADE),flow/revb_pins.txt,flow/reva_pins.txt)

# Write rev A's pin table again from its routed layout
reva-pin-table:
	python3 scripts/pin_table.py --def $(BUILD)/layout/7_eco.def --table flow/reva_pins.txt --level reva
pin-table-check:
	@echo "pin table check: $(CHECK_STAGE).def against $(PIN_TABLE)"
	python3 scripts/pin_table.py --def $(CHECK_STAGE).def --table $(PIN_TABLE) --compare

# A table with two output pins swapped must fail on them
pin-table-check-negative:
	@echo "pin table check: negative test with out_s0_i[0] and out_s0_q[0] swapped"
	@mkdir -p $(OWN_DIR)/pin_table_negative
	python3 -c 'import sys; rows = [l.split() for l in open(sys.argv[1]) if not l.startswith("#")]; \
		at = {r[0]: r for r in rows}; a, b = at["out_s0_i[0]"], at["out_s0_q[0]"]; a[2:4], b[2:4] = b[2:4], a[2:4]; \
		open(sys.argv[2], "w").write("".join(" ".join(r) + "\n" for r in rows))' \
		$(PIN_TABLE) $(OWN_DIR)/pin_table_negative/swapped.txt
	@if python3 scripts/pin_table.py --def $(CHECK_STAGE).def --table $(OWN_DIR)/pin_table_negative/swapped.txt --compare \
		> $(OWN_DIR)/pin_table_negative/check.log 2>&1; then \
		echo "pin table check: passed with two pins swapped"; exit 1; fi
	@cat $(OWN_DIR)/pin_table_negative/check.log
	@grep -qE '^FAIL pins: .* 2 moved \[.out_s0_i\[0\]., .out_s0_q\[0\].\]' $(OWN_DIR)/pin_table_negative/check.log \
		|| { echo "pin table check: failed, but not on the two swapped pins"; exit 1; }
	@echo "pin table check: failed on the two swapped pins as it must"

# Floorplan check on a spoiled layout
# floorplan_negative TWEAK, FAILURE, WHAT: the check must fail on that item
define floorplan_negative
@echo "floorplan: negative test with $(3)"
@mkdir -p $(OWN_DIR)/floorplan_negative
@if CHECK_FLOORPLAN_TWEAK=$(1) $(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) \
	scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_negative/$(1).log 2>&1; then \
	echo "floorplan: passed with $(3)"; exit 1; fi
@grep -E '^(tweak|FAIL|[0-9]+ passed)' $(OWN_DIR)/floorplan_negative/$(1).log
@grep -qE '^FAIL $(2)' $(OWN_DIR)/floorplan_negative/$(1).log \
	|| { echo "floorplan: failed, but not on $(3)"; tail -5 $(OWN_DIR)/floorplan_negative/$(1).log; exit 1; }
@echo "floorplan: failed with $(3) as it must"
endef

# Cells piled into one window of the global placement must fail on density
floorplan-density-check-negative: $(CI_STAGE).odb
	$(call floorplan_negative,density,density: .* limit [0-9]+%,cells piled into one window)

# A spare flop's clock on a chain flop's clock net, and its scan input on a
# chain net, must each fail on that pin
floorplan-spares-check-negative: $(CI_STAGE).odb
	$(call floorplan_negative,spare_clock,spare ties: .* 1 elsewhere \{?spare_[0-9]+_dff[01]/CLK on ,a spare flop's clock on the clock)
	$(call floorplan_negative,spare_scan_in,spare ties: .* 1 elsewhere \{?spare_[0-9]+_dff[01]/SI on ,a spare flop's scan input on a chain)

# Pin order against rev B's pin table
# Each pin must stand on the edge that rev B gives it, and each edge must
# hold its pins in rev B's order, wherever they stand along it.
PIN_ORDER = python3 scripts/pin_table.py --def $(CHECK_STAGE).def --order
pin-order-check:
	@echo "pin order check: $(CHECK_STAGE).def against $(PIN_TABLE)"
	$(PIN_ORDER) --table $(PIN_TABLE)

# A table with two north pins swapped must fail on them alone
pin-order-check-negative:
	@echo "pin order check: negative test with out_s0_i[0] and out_s0_q[0] swapped"
	@mkdir -p $(OWN_DIR)/pin_order_negative
	python3 -c 'import sys; rows = [l.split() for l in open(sys.argv[1]) if not l.startswith("#")]; \
		at = {r[0]: r for r in rows}; a, b = at["out_s0_i[0]"], at["out_s0_q[0]"]; a[2:4], b[2:4] = b[2:4], a[2:4]; \
		open(sys.argv[2], "w").write("".join(" ".join(r) + "\n" for r in rows))' \
		$(PIN_TABLE) $(OWN_DIR)/pin_order_negative/swapped.txt
	@if $(PIN_ORDER) --table $(OWN_DIR)/pin_order_negative/swapped.txt > $(OWN_DIR)/pin_order_negative/check.log 2>&1; then \
		echo "pin order check: passed with two pins swapped"; exit 1; fi
	@cat $(OWN_DIR)/pin_order_negative/check.log
	@grep -qE "^FAIL pin order north: [0-9]+ pins, 2 out of the table's order \['out_s0_i\[0\]', 'out_s0_q\[0\]'\]" \
		$(OWN_DIR)/pin_order_negative/check.log && grep -qE '^[0-9]+ passed, 1 failed$$' $(OWN_DIR)/pin_order_negative/check.log \
		|| { echo "pin order check: failed, but not on the two swapped pins alone"; exit 1; }
	@echo "pin order check: failed on the two swapped pins as it must"

# Reach of the spare groups
# Every logic cell must lie within 15 um of a group's centre, and the
# inventory must list exactly the spares of the layout.
SPARE_INVENTORY = $(LAYOUT_DIR)/spares.txt
SPARE_REACH_UM = 15.0
SPARE_REACH = python3 scripts/spare_reach.py --def $(CHECK_STAGE).def --limit $(SPARE_REACH_UM)
spare-reach-check:
	@echo "spare reach check: $(CHECK_STAGE).def with $(SPARE_INVENTORY)"
	$(SPARE_REACH) --inventory $(SPARE_INVENTORY)

# Every second group dropped must fail on the reach, and an inventory with
# one spare moved by 1 um on the inventory
spare-reach-check-negative:
	@echo "spare reach check: negative test with every second group dropped"
	@mkdir -p $(OWN_DIR)/spare_reach_negative
	@if $(SPARE_REACH) --inventory $(SPARE_INVENTORY) --drop-every 2 > $(OWN_DIR)/spare_reach_negative/dropped.log 2>&1; then \
		cat $(OWN_DIR)/spare_reach_negative/dropped.log; echo "spare reach check: passed with groups dropped"; exit 1; fi
	@cat $(OWN_DIR)/spare_reach_negative/dropped.log
	@grep -q '^PASS inventory' $(OWN_DIR)/spare_reach_negative/dropped.log && grep -q '^FAIL reach' $(OWN_DIR)/spare_reach_negative/dropped.log \
		|| { echo "spare reach check: failed, but not on the reach"; exit 1; }
	@echo "spare reach check: failed on the reach as it must"
	@echo "spare reach check: negative test with one spare of the inventory moved by 1 um"
	awk '!done && !/^#/ && NF == 6 { $$3 = sprintf("%.3f", $$3 + 1); done = 1 } { print }' $(SPARE_INVENTORY) \
		> $(OWN_DIR)/spare_reach_negative/spares.txt
	@if $(SPARE_REACH) --inventory $(OWN_DIR)/spare_reach_negative/spares.txt > $(OWN_DIR)/spare_reach_negative/moved.log 2>&1; then \
		cat $(OWN_DIR)/spare_reach_negative/moved.log; echo "spare reach check: passed with a spare moved"; exit 1; fi
	@cat $(OWN_DIR)/spare_reach_negative/moved.log
	@grep -qE '^FAIL inventory: .* 1 with another cell or place' $(OWN_DIR)/spare_reach_negative/moved.log \
		|| { echo "spare reach check: failed, but not on the inventory"; exit 1; }
	@echo "spare reach check: failed on the inventory as it must"

# Keep-out of the routed layout
# Rev B's keep-out item judges the routed DEF: no cell, and no signal wire
# or via on M1 to M7, in the keep-out.
KEEPOUT_CHECK = REVB_ITEMS=keepout REVB_DEF=$(CHECK_STAGE).def $(if $(GRADE),FLOW_GRADE=$(GRADE)) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_revb.tcl
keepout-check:
	@echo "keep-out check: $(CHECK_STAGE).def"
	@mkdir -p $(OWN_DIR)/keepout
	$(KEEPOUT_CHECK) > $(OWN_DIR)/keepout/check.log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(OWN_DIR)/keepout/check.log; tail -1 $(OWN_DIR)/keepout/check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(OWN_DIR)/keepout/check.log
	@tail -1 $(OWN_DIR)/keepout/check.log

# A wire through the keep-out must fail on the wires alone
keepout-check-negative:
	@echo "keep-out check: negative test with a wire on M3 through the keep-out"
	@mkdir -p $(OWN_DIR)/keepout
	@if REVB_TWEAK=keepout_wire $(KEEPOUT_CHECK) > $(OWN_DIR)/keepout/negative.log 2>&1; then \
		echo "keep-out check: passed with a wire in the keep-out"; exit 1; fi
	@grep -E '^(tweak|PASS|FAIL|[0-9]+ passed)' $(OWN_DIR)/keepout/negative.log
	@grep -q '^FAIL keep-out wires: 1 signal nets' $(OWN_DIR)/keepout/negative.log \
		&& grep -qx '2 passed, 1 failed' $(OWN_DIR)/keepout/negative.log \
		|| { echo "keep-out check: failed, but not on the wire alone"; exit 1; }
	@echo "keep-out check: failed on the wire as it must"

# Cell counts over the logic
# The figures leave out spares, taps and fillers. The compact derivative's
# stand beside rev B's, and rev E's beside the low-power and compact
# derivatives'.
CELL_COUNT_REVB = $(BUILD)/layout_revb/8_revb.def
CELL_COUNT_LAYOUTS = $(if $(filter compact,$(GRADE)),"rev B=$(CELL_COUNT_REVB)") \
	$(if $(filter reve,$(GRADE)),"low-power=$(BUILD)/layout_lp/7_eco.def" "compact=$(BUILD)/layout_compact/7_eco.def") \
	"$(or $(GRADE),rev A)=$(CHECK_STAGE).def"
cell-counts:
	python3 scripts/cell_counts.py $(CELL_COUNT_LAYOUTS)

# All own checks
# Each runs on its own, with the layout databases taken as they are. A check
# that fails while signoff/pending lists it under its key counts as open.
# Rev A compares its pins with its own pin table. A grade leaves out the
# nonlinear start, a testbench run of the RTL that the grade shares with rev
# A, and the SRAM model's bench, which is the same for every level, and
# compares its pins with rev B's. The
# compact derivative, whose pins stand elsewhere along rev B's edges,
# compares their order, and adds its spares and keep-out. The low-power
# derivative adds the keep-out, the negative case of the gate checks in
# its patched SRAM wrapper, whose positive case is every testbench run, and
# the collision monitor's bench behind those gates.
ifeq ($(GRADE),compact)
OWN_CHECKS = scan-shift-check chain-list-check reset-x-check slvt-check clock-tree-check floorplan-check pin-order-check \
	spare-reach-check keepout-check \
	scan-shift-check-negative chain-list-check-negative reset-x-check-negative slvt-check-negative clock-tree-check-negative \
	floorplan-check-negative \
	floorplan-density-check-negative floorplan-spares-check-negative pin-order-check-negative spare-reach-check-negative \
	keepout-check-negative
else ifeq ($(GRADE),lp)
OWN_CHECKS = scan-shift-check chain-list-check reset-x-check slvt-check clock-tree-check floorplan-check pin-table-check \
	keepout-check sram-collision-check \
	scan-shift-check-negative chain-list-check-negative reset-x-check-negative slvt-check-negative clock-tree-check-negative \
	floorplan-check-negative pin-table-check-negative keepout-check-negative lp-gate-check-negative sram-collision-check-negative
else ifeq ($(GRADE),reve)
OWN_CHECKS = scan-shift-check chain-list-check reve-reset-x-check slvt-check clock-tree-check floorplan-check pin-table-check \
	pin-order-check keepout-check spare-reach-check reve-mse-reset-check sram-collision-check \
	scan-shift-check-negative chain-list-check-negative reset-x-check-negative slvt-check-negative clock-tree-check-negative \
	floorplan-check-negative \
	pin-table-check-negative pin-order-check-negative keepout-check-negative spare-reach-check-negative \
	floorplan-spares-check-negative reve-mse-reset-check-negative reve-gate-check-negative sram-collision-check-negative
else
OWN_CHECKS = scan-shift-check chain-list-check reset-x-check slvt-check clock-tree-check floorplan-check \
	pin-table-check $(if $(GRADE),,nonlinear-start-check sram-model-check) \
	scan-shift-check-negative chain-list-check-negative reset-x-check-negative slvt-check-negative clock-tree-check-negative \
	floorplan-check-negative \
	pin-table-check-negative $(if $(GRADE),,sram-model-check-negative)
endif
# Rev E's four-state reset runs have a key of their own, so that a miss of
# its netlists can stand in the pending list apart from the other levels'.
.PHONY: reve-reset-x-check
reve-reset-x-check:
	@$(MAKE) --no-print-directory reset-x-check

PENDING = signoff/pending
own-checks:
	@passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory -o $(CHECK_STAGE).odb -o $(CI_STAGE).odb $$check; then \
			passed=$$((passed + 1)); echo "own checks: $$check passed in $$((SECONDS - start)) s"; \
		elif test -f $(PENDING) && awk -v key="$$check" '$$1 == key { found = 1 } END { exit !found }' $(PENDING); then \
			open=$$((open + 1)); echo "own checks: $$check OPEN after $$((SECONDS - start)) s, listed in $(PENDING)"; \
		else \
			failed=$$((failed + 1)); echo "own checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0
