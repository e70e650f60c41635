# Rev E sources, bench and function checks

# Rev E's RTL, model and testbench are copies of rtl/, model/ and tb/ with
# the released patches of rev C1, rev D and the low-power derivative applied
# in that order, and then rev E's own from eco/reve/. The link-quality
# expectations come from rev E's patched model into rev E's own folder,
# which its testbench names, so rev E never reads rev D's build.
REVE_DIR = $(BUILD)/reve
REVE_SRC = $(REVE_DIR)/src
REVE_DESIGN = design_reve.json
REVE_PATCHES = $(sort $(wildcard eco/revc1_*.patch)) $(sort $(wildcard eco/revd/*.patch)) \
	$(sort $(wildcard eco/lp/*.patch)) $(sort $(wildcard eco/reve/*.patch))
REVE_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v tb/cells/*.v))

reve_design = $(shell python3 -c 'import json; d = json.load(open("$(REVE_DESIGN)")); print(" ".join($(1)))')
REVE_RTL := $(call reve_design,d["files"])
REVE_BENCH_FILES := $(call reve_design,d["bench"]["files"])
REVE_MODEL := $(call reve_design,[d["model"]])
REVE_CELL_MODELS = $(CELL_MODELS:%=$(REVE_SRC)/%) $(REVE_SRC)/$(MACRO_MODEL)
REVE_BENCH_MODELS = $(REVE_CELL_MODELS) $(REVE_SRC)/$(MACRO_MONITOR)
REVE_RUNS := $(call reve_design,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])
REVE_CASES = $(REVE_DIR)/cases

.PHONY: reve-sources reve-model reve-cases reve-bench reve-bench-verilator reve-gate-check-negative \
	reve-mse-reset-check reve-mse-reset-check-negative reve-power-whole

# Copy and patch
# Every hunk must apply as written, without fuzz or offset.
$(REVE_DIR)/sources.sha: $(REVE_PATCHES) $(REVE_ORIGINALS) eco/reve.mk FORCE
	$(call update_stamp,)

$(REVE_SRC)/patched: $(REVE_DIR)/sources.sha
	@echo "rev E: copying rtl, model and tb to $(REVE_SRC)"
	@rm -rf $(REVE_SRC)
	@mkdir -p $(REVE_SRC)
	@cp -r rtl model tb $(REVE_SRC)/
	@rm -rf $(REVE_SRC)/model/__pycache__
	@for patch in $(REVE_PATCHES); do \
		echo "rev E: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVE_SRC) < $$patch \
			> $(REVE_DIR)/patch.log 2>&1 \
			|| { cat $(REVE_DIR)/patch.log; echo "rev E: $$patch does not apply"; rm -rf $(REVE_SRC); exit 1; }; \
		if grep -qE 'offset|fuzz' $(REVE_DIR)/patch.log; then \
			cat $(REVE_DIR)/patch.log; echo "rev E: $$patch applies only with an offset"; rm -rf $(REVE_SRC); exit 1; \
		fi; \
	done
	@for file in $(REVE_RTL) $(REVE_BENCH_FILES) $(REVE_MODEL); do \
		test -f $$file || { echo "rev E: $(REVE_DESIGN) names $$file, which is missing"; exit 1; }; \
	done
	@touch $@

reve-sources: $(REVE_SRC)/patched

# Rev E's build reads the patched copies and its own expectations
ifeq ($(GRADE),reve)
$(RTL): $(REVE_SRC)/patched ;
flow-ci early signoff-level: $(REVE_CASES)/written
endif

# Model self-test on the patched copy
reve-model: $(REVE_SRC)/patched
	@echo "rev E model: self-test"
	cd $(REVE_SRC)/model && python3 test_model.py

# Link-quality expectations
# Rev E's patched model runs every case again, fails on a line that differs
# from the committed files, and writes the expectations that rev E's bench
# reads.
$(REVE_CASES)/written: $(REVE_SRC)/patched $(wildcard tests/cases/*/*.hex)
	@echo "rev E cases: link-quality expectations in $(REVE_CASES)"
	@rm -rf $(REVE_CASES)
	@mkdir -p $(REVE_CASES)
	cd $(REVE_SRC)/model && python3 link_quality.py $(CURDIR)/tests/cases $(CURDIR)/$(REVE_CASES)
	@touch $@

reve-cases: $(REVE_CASES)/written

# Testbench runs on the patched RTL
reve-bench: $(REVE_SRC)/patched $(REVE_CASES)/written
	@mkdir -p $(REVE_DIR)/bench
	@for run in $(REVE_RUNS); do \
		log=$(REVE_DIR)/bench/$${run#+}.log; \
		echo "rev E bench: $$run in the simulator"; \
		start=$$SECONDS; \
		$(call run_simulation,$(BENCH_TOP),$(REVE_BENCH_MODELS) $(REVE_RTL) $(REVE_BENCH_FILES)) \
			$${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
		echo "rev E bench: $$run passed in $$((SECONDS - start)) s"; \
	done

# Testbench runs in Verilator, as the sign-off command builds them
$(REVE_DIR)/verilator/$(BENCH_TOP): $(REVE_SRC)/patched
	@echo "rev E bench: building with Verilator"
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(REVE_BENCH_MODELS) $(REVE_RTL) $(REVE_BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

reve-bench-verilator: $(REVE_DIR)/verilator/$(BENCH_TOP) $(REVE_CASES)/written
	@for run in $(REVE_RUNS); do \
		log=$(REVE_DIR)/verilator/$${run#+}.log; \
		echo "rev E bench: $$run in Verilator"; \
		$< $${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
	done

# Gate checks on a patch that drops needed edges
# The low-power derivative's negative patches apply unchanged to rev E's
# SRAM wrapper. The workload run must stop on the gate check of the port
# that each narrows, and on nothing else.
REVE_NEGATIVE_DIR = $(REVE_DIR)/negative
REVE_GATE_NEGATIVE = $(sort $(wildcard eco/lp/negative/*.patch))
reve-gate-check-negative: $(REVE_SRC)/patched $(REVE_CASES)/written
	@test -n "$(REVE_GATE_NEGATIVE)" || { echo "rev E gate check: eco/lp/negative holds no patch"; exit 1; }
	@for negative in $(REVE_GATE_NEGATIVE); do \
		name=$$(basename $$negative .patch); \
		work=$(REVE_NEGATIVE_DIR)/$$name; \
		expected=$$(sed -n 's/^# Expected: //p' $$negative); \
		test -n "$$expected" || { echo "rev E gate check: $$negative names no expected message"; exit 1; }; \
		echo "rev E gate check: negative test $$name"; \
		rm -rf $$work; mkdir -p $$work; cp -r $(REVE_SRC)/rtl $$work/; \
		patch -p1 --fuzz=0 --batch --forward -d $$work < $$negative > $$work/patch.log 2>&1 \
			|| { cat $$work/patch.log; echo "rev E gate check: $$negative does not apply"; exit 1; }; \
		grep -qE 'offset|fuzz' $$work/patch.log && { cat $$work/patch.log; echo "rev E gate check: $$negative applies only with an offset"; exit 1; }; \
		files="$(subst $(REVE_SRC)/rtl,$$work/rtl,$(REVE_RTL))"; \
		if $(call run_simulation,$(BENCH_TOP),$(REVE_BENCH_MODELS) $$files $(REVE_BENCH_FILES)) \
			+test=workload > $$work/workload.log 2>&1 && grep -qx 'BENCH PASS' $$work/workload.log; then \
			echo "rev E gate check: the workload passed with $$name"; exit 1; fi; \
		grep -F "$$expected" $$work/workload.log | head -1; \
		grep -qF "$$expected" $$work/workload.log \
			|| { tail -5 $$work/workload.log; echo "rev E gate check: failed, but not on the gate check"; exit 1; }; \
		echo "rev E gate check: $$name failed on the gate check as it must"; \
	done

# MSE reads after every symbol from a reset
# Rev D's test mse_reset on rev E's RTL, and rev D's negative patch, which
# resets both averages to 1/256.
REVE_MSE_RESET_DIR = $(OWN_DIR)/mse_reset
REVE_MSE_MUTANT = eco/revd/negative/average_reset.patch
REVE_MSE_MUTANT_SRC = $(REVE_MSE_RESET_DIR)/mutant
REVE_MSE_MUTANT_LOG = $(REVE_MSE_RESET_DIR)/mutant.log
REVE_MSE_MUTANT_RTL = $(patsubst %/rtl/seille_eq_link_quality.sv,$(REVE_MSE_MUTANT_SRC)/rtl/seille_eq_link_quality.sv,$(REVE_RTL))
REVE_MSE_FAILURE = ^\[[0-9]+\] ERROR: cycle [0-9]+: mse reset after a core reset, symbol [0-9]+: MSE$(1) reads [0-9]+, the averaging from 0 gives [0-9]+$$

# reve_mse_reset NAME,RTL: the run on one set of RTL files, logged as NAME
reve_mse_reset = $(call run_simulation,$(BENCH_TOP),$(REVE_BENCH_MODELS) $(2) $(REVE_BENCH_FILES)) +test=mse_reset \
	> $(REVE_MSE_RESET_DIR)/$(1).log 2>&1

reve-mse-reset-check: $(REVE_SRC)/patched $(REVE_CASES)/written
	@echo "mse reset check: reads after every symbol on rev E's RTL"
	@mkdir -p $(REVE_MSE_RESET_DIR)
	@$(call reve_mse_reset,rtl,$(REVE_RTL)) || { tail -20 $(REVE_MSE_RESET_DIR)/rtl.log; exit 1; }
	@$(call bench_passed,$(REVE_MSE_RESET_DIR)/rtl.log)
	@grep -E '^\[[0-9]+\] mse reset (from power-up|after a core reset): ' $(REVE_MSE_RESET_DIR)/rtl.log
	@test $$(grep -cE '^\[[0-9]+\] mse reset (from power-up|after a core reset): [0-9]+ symbols, each followed by reads' \
		$(REVE_MSE_RESET_DIR)/rtl.log) -eq 2 || { echo "mse reset check: passed without both parts"; exit 1; }
	@echo "mse reset check: passed"

reve-mse-reset-check-negative: $(REVE_SRC)/patched $(REVE_CASES)/written $(REVE_MSE_MUTANT)
	@echo "mse reset check: negative test with both averages reset to 1/256"
	@rm -rf $(REVE_MSE_MUTANT_SRC)
	@mkdir -p $(REVE_MSE_MUTANT_SRC)/rtl
	cp $(REVE_SRC)/rtl/seille_eq_link_quality.sv $(REVE_MSE_MUTANT_SRC)/rtl/
	@patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVE_MSE_MUTANT_SRC) < $(REVE_MSE_MUTANT) \
		> $(REVE_MSE_RESET_DIR)/patch.log 2>&1 && ! grep -qE 'offset|fuzz' $(REVE_MSE_RESET_DIR)/patch.log \
		|| { cat $(REVE_MSE_RESET_DIR)/patch.log; echo "mse reset check: $(REVE_MSE_MUTANT) does not apply as written"; exit 1; }
	@test -n "$(filter $(REVE_MSE_MUTANT_SRC)/%,$(REVE_MSE_MUTANT_RTL))" \
		|| { echo "mse reset check: the link-quality unit is not in $(REVE_DESIGN)"; exit 1; }
	@if $(call reve_mse_reset,mutant,$(REVE_MSE_MUTANT_RTL)); then \
		echo "mse reset check: passed with the averages reset to 1/256"; exit 1; fi
	@grep -E 'ERROR: cycle .*the averaging from 0|^BENCH' $(REVE_MSE_MUTANT_LOG)
	@grep -qE '$(call REVE_MSE_FAILURE,0)' $(REVE_MSE_MUTANT_LOG) && grep -qE '$(call REVE_MSE_FAILURE,1)' $(REVE_MSE_MUTANT_LOG) \
		&& ! grep -E '^\[[0-9]+\] ERROR: ' $(REVE_MSE_MUTANT_LOG) | grep -qvE ': MSE[01] reads ' \
		|| { echo "mse reset check: failed, but not on the MSE reads alone"; tail -5 $(REVE_MSE_MUTANT_LOG); exit 1; }
	@echo "mse reset check: failed on the MSE reads as it must"

# Power over the whole workload run
# Rev E's limits hold its power over the streaming window alone, so a
# power-only run of its layout without the window gives the figure that
# stands beside the low-power derivative's whole-run power.
REVE_WHOLE_OUT = $(BUILD)/signoff/$(TOP)_reve_whole
reve-power-whole: $(REVE_CASES)/written
	@mkdir -p $(BUILD)/signoff
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP)_reve_whole.toml --only power --out $(REVE_WHOLE_OUT) \
		-D synth=$(BUILD)/synth_reve -D layout=$(BUILD)/layout_reve | tee $(REVE_WHOLE_OUT).log
	@grep -q '^PASS  power ' $(REVE_WHOLE_OUT).log || { echo "rev E power: the whole-run power check did not pass"; exit 1; }
