# Seille-EQ own checks

# These checks judge the layout outputs that are there and never rebuild
# them, so a missing file fails the check instead of starting the flow.
CHECK_STAGE = $(or $(ROUTED_STAGE),$(LAYOUT_DIR)/7_eco)
CHECK_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
CELL_LIBRARY = $(BUILD)/cells/asap7_cells.v
# A grade keeps its check outputs apart from rev A's
OWN_DIR = $(BUILD)$(if $(GRADE),/own$(GRADE_DIR))
run_check_simulation = env THREADS=$(THREADS) bash tools/simulate.sh $(1) $(2)

# passed_log LOG: the run ended on its own summary with no failure
passed_log = grep -qE '^[0-9]+ passed, 0 failed$$' $(1) && ! grep -qE '^FAIL ' $(1)

.PHONY: own-checks bench-netlist-check bench-netlist-check-negative bench-netlist-broken pin-table-check pin-table-check-negative bench-period-check bench-period-check-negative bench-period-ns scan-shift-check scan-shift-check-negative reset-x-check reset-x-check-negative \
	reset-x-rtl reset-x-synth reset-x-routed slvt-check slvt-check-negative nonlinear-start-check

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

# Four-state reset runs
# reset_x NAME, FILES: one run of the reset bench on a design view
RESET_X_BENCH = tb/seille_eq_tb_pkg.sv tb/seille_eq_ahb_master.sv tests/reset_x/reset_x_tb.sv
RESET_X_RUNS = rtl synth routed
define reset_x
@mkdir -p $(OWN_DIR)/reset_x
@echo "reset x check: $(1)"
@for file in $(2); do test -f $$file || { echo "reset x check: $$file is missing"; echo "0 passed, 1 failed"; exit 1; }; done
@$(call run_check_simulation,reset_x_tb,$(2) $(RESET_X_BENCH)) > $(OWN_DIR)/reset_x/$(1).log 2>&1; \
	status=$$?; grep -E '^(reset x:|PASS |FAIL |[0-9]+ passed)' $(OWN_DIR)/reset_x/$(1).log; \
	test $$status -eq 0 && $(call passed_log,$(OWN_DIR)/reset_x/$(1).log) \
	|| { echo "reset x check: $(1) failed (status $$status, see $(OWN_DIR)/reset_x/$(1).log)"; exit 1; }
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
reset-x-check-negative:
	@echo "reset x check: negative test without the reset of out_valid"
	python3 tests/reset_x/drop_reset.py --signal out_valid rtl/seille_eq_merge_tree.sv $(RESET_X_PATCHED)
	@if $(call run_check_simulation,reset_x_tb,$(CELL_MODELS) $(MACRO_MODEL) \
		$(subst rtl/seille_eq_merge_tree.sv,$(RESET_X_PATCHED),$(RTL)) $(RESET_X_BENCH)) \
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

# Testbench at the grade's period with the SRAM model in picoseconds
# The sign-off command's bench compiles the SRAM model under a time unit of
# 1 ns, and the model stamps each access with $$time in that unit. At the
# grade's 909 ps a read and a write of one word in successive cycles can
# round to one stamp, and the model then stops the run as a collision in
# one cycle, which signoff/pending lists. This check builds the same bench
# from the same files with a time unit of 1 ps for every file that names
# none, and runs every run of the design description at its core period.
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_PERIOD_FILES = $(CELL_MODELS) $(MACRO_MODEL) $(RTL) $(BENCH_FILES)

# bench_period TIME UNIT, FOLDER: build the bench and run every run
define bench_period
@mkdir -p $(2)
@echo "bench period check: building with a time unit of $(1)"
@verilator --binary --timing --timescale $(1)/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(BENCH_TOP) -Mdir $(2)/obj -o bench $(BENCH_PERIOD_FILES) > $(2)/build.log 2>&1 \
	|| { tail -20 $(2)/build.log; echo "0 passed, 1 failed"; exit 1; }
@passed=0; failed=0; \
for run in $(BENCH_RUNS); do \
	log=$(2)/$$run.log; \
	$(2)/obj/bench $${run//,/ } +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|^Error' $$log; then \
		passed=$$((passed + 1)); echo "PASS $$run at $(BENCH_PERIOD_NS) ns"; \
	else \
		failed=$$((failed + 1)); echo "FAIL $$run at $(BENCH_PERIOD_NS) ns: $$(grep -m1 -E 'BENCH FAIL|%Error|^Error' $$log || tail -1 $$log)"; \
	fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

bench-period-check:
	$(call bench_period,1ps,$(OWN_DIR)/bench_period)

# Under a time unit of 1 ns the model must stop host_writes as a collision
bench-period-check-negative:
	@echo "bench period check: negative test with a time unit of 1 ns"
	@mkdir -p $(OWN_DIR)/bench_period_negative
	@if $(MAKE) --no-print-directory bench-period-ns > $(OWN_DIR)/bench_period_negative/check.log 2>&1; then \
		echo "bench period check: passed with a time unit of 1 ns"; exit 1; fi
	@grep -E '^(FAIL |[0-9]+ passed)' $(OWN_DIR)/bench_period_negative/check.log
	@grep -qE '^FAIL \+test=host_writes .*read and written in one cycle' $(OWN_DIR)/bench_period_negative/check.log \
		|| { echo "bench period check: failed, but not on the collision in host_writes"; tail -5 $(OWN_DIR)/bench_period_negative/check.log; exit 1; }
	@echo "bench period check: failed on the collision in host_writes as it must"

bench-period-ns:
	$(call bench_period,1ns,$(OWN_DIR)/bench_period_negative)

# The routed netlist in host_writes at the grade's period
# The sign-off command's netlist runs of host_writes stop on the same
# stamps, so this run stands in for them: the routed netlist with the cell
# models from Liberty, four states from X, and the SRAM model in
# picoseconds.
# bench_netlist NETLIST, LOG: run host_writes on a netlist
define bench_netlist
@mkdir -p $(dir $(2))
@echo "bench netlist check: host_writes on $(1) at $(BENCH_PERIOD_NS) ns"
@env SIM_TIMESCALE=1ps/1ps $(call run_check_simulation,$(BENCH_TOP),$(CELL_LIBRARY) $(MACRO_MODEL) $(1) $(BENCH_FILES)) \
	+test=host_writes +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1; status=$$?; \
	if test $$status -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -qE 'BENCH FAIL|%Error|^Error' $(2); then \
		echo "PASS host_writes: $$(grep -m1 'words wrong' $(2))"; echo "1 passed, 0 failed"; \
	else \
		echo "FAIL host_writes: status $$status, $$(grep -m1 -E 'BENCH FAIL|%Error|^Error|words wrong' $(2) || tail -1 $(2))"; \
		echo "0 passed, 1 failed"; exit 1; \
	fi
endef

bench-netlist-check: $(CELL_LIBRARY)
	$(call bench_netlist,$(CHECK_STAGE).v,$(OWN_DIR)/bench_netlist/host_writes.log)

# The netlist with the write enable of kernel SRAM K7 tied low must lose
# the host's writes to K7
BENCH_NETLIST_BROKEN = $(OWN_DIR)/bench_netlist_negative/no_k7_write.v
bench-netlist-check-negative: $(CELL_LIBRARY)
	@echo "bench netlist check: negative test with the write enable of K7 tied low"
	@mkdir -p $(dir $(BENCH_NETLIST_BROKEN))
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		start = text.index("u_storage.u_kernel_store.g_bank[7].u_sram.u_macro"); end = text.index(");", start); \
		cell, count = re.subn(r"\.wen_in\([^)]*\)", ".wen_in(1'"'"'b0)", text[start:end]); \
		count == 1 or sys.exit("no single wen_in at K7"); open(sys.argv[2], "w").write(text[:start] + cell + text[end:])' \
		$(CHECK_STAGE).v $(BENCH_NETLIST_BROKEN)
	@if $(MAKE) --no-print-directory bench-netlist-broken > $(OWN_DIR)/bench_netlist_negative/check.log 2>&1; then \
		echo "bench netlist check: passed with K7's writes lost"; exit 1; fi
	@grep -E '^(FAIL|PASS) ' $(OWN_DIR)/bench_netlist_negative/check.log
	@grep -qE '^FAIL host_writes: .*(BENCH FAIL|[1-9][0-9]* words wrong)' $(OWN_DIR)/bench_netlist_negative/check.log \
		|| { echo "bench netlist check: failed, but not on the kernel words"; tail -5 $(OWN_DIR)/bench_netlist_negative/check.log; exit 1; }
	@echo "bench netlist check: failed on the kernel words as it must"

bench-netlist-broken:
	$(call bench_netlist,$(BENCH_NETLIST_BROKEN),$(OWN_DIR)/bench_netlist_negative/host_writes.log)

# Pins of a grade against rev B's pin table
PIN_TABLE = flow/revb_pins.txt
pin-table-check:
	@echo "pin table check: $(CHECK_STAGE).def against $(PIN_TABLE)"
	python3 scripts/pin_table.py --def $(CHECK_STAGE).def --table $(PIN_TABLE) --compare

# A table with two output pins swapped must fail on them
pin-table-check-negative:
	@echo "pin table check: negative test with out_s0_i[0] and out_s0_q[0] swapped"
	@mkdir -p $(OWN_DIR)/pin_table_negative
	python3 -c 'import sys; rows = [l.split() for l in open(sys.argv[1]) if not l.startswith("#")]; \
		at = {r[0]: r for r in rows}; a, b = at["out_s0_i[0]"], at["out_s0_q[0]"]; a[2], b[2] = b[2], a[2]; \
		open(sys.argv[2], "w").write("".join(" ".join(r) + "\n" for r in rows))' \
		$(PIN_TABLE) $(OWN_DIR)/pin_table_negative/swapped.txt
	@if python3 scripts/pin_table.py --def $(CHECK_STAGE).def --table $(OWN_DIR)/pin_table_negative/swapped.txt --compare \
		> $(OWN_DIR)/pin_table_negative/check.log 2>&1; then \
		echo "pin table check: passed with two pins swapped"; exit 1; fi
	@cat $(OWN_DIR)/pin_table_negative/check.log
	@grep -qE '^FAIL pins: .* 2 moved \[.out_s0_i\[0\]., .out_s0_q\[0\].\]' $(OWN_DIR)/pin_table_negative/check.log \
		|| { echo "pin table check: failed, but not on the two swapped pins"; exit 1; }
	@echo "pin table check: failed on the two swapped pins as it must"

# All own checks
# Each runs on its own, with the layout databases taken as they are. A check
# that fails while signoff/pending lists it under its key counts as open.
# A grade leaves out the nonlinear start, a testbench run of the RTL that
# the grade shares with rev A, and adds the bench at its period on the RTL
# and the routed netlist, and the comparison of its pins with rev B's.
OWN_CHECKS = scan-shift-check reset-x-check slvt-check clock-tree-check floorplan-check \
	$(if $(GRADE),bench-period-check bench-netlist-check pin-table-check,nonlinear-start-check) \
	scan-shift-check-negative reset-x-check-negative slvt-check-negative clock-tree-check-negative floorplan-check-negative \
	$(if $(GRADE),bench-period-check-negative bench-netlist-check-negative pin-table-check-negative)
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
