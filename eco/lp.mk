# Low-power derivative, RTL for power

# The derivative's patches live in eco/lp/ and apply to a copy of rtl/ of
# its own. The model, the testbench and the cases are rev A's, unchanged.
LP_DIR = $(BUILD)/lp
LP_SRC = $(LP_DIR)/src
LP_DESIGN = design_lp.json
LP_PATCHES = $(sort $(wildcard eco/lp/*.patch))
LP_ORIGINALS = $(wildcard rtl/*.sv)

lp_design = $(shell python3 -c 'import json; d = json.load(open("$(LP_DESIGN)")); print(" ".join($(1)))')
LP_RTL := $(call lp_design,d["files"])
LP_BENCH_FILES := $(call lp_design,d["bench"]["files"])
LP_RUNS := $(call lp_design,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])

.PHONY: lp-sources lp-bench lp-bench-verilator lp-gate-check-negative

# Copy and patch
# Every hunk must apply as written, without fuzz or offset.
$(LP_DIR)/sources.sha: $(LP_PATCHES) $(LP_ORIGINALS) eco/lp.mk FORCE
	$(call update_stamp,)

$(LP_SRC)/patched: $(LP_DIR)/sources.sha
	@echo "lp: copying rtl to $(LP_SRC)"
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $$patch \
			> $(LP_DIR)/patch.log 2>&1 \
			|| { cat $(LP_DIR)/patch.log; echo "lp: $$patch does not apply"; rm -rf $(LP_SRC); exit 1; }; \
		if grep -qE 'offset|fuzz' $(LP_DIR)/patch.log; then \
			cat $(LP_DIR)/patch.log; echo "lp: $$patch applies only with an offset"; rm -rf $(LP_SRC); exit 1; \
		fi; \
	done
	@for file in $(LP_RTL); do \
		test -f $$file || { echo "lp: $(LP_DESIGN) names $$file, which is missing"; exit 1; }; \
	done
	@touch $@

lp-sources: $(LP_SRC)/patched

# The derivative's build reads the patched copies
ifeq ($(GRADE),lp)
$(RTL): $(LP_SRC)/patched ;
endif

# Testbench runs on the patched RTL
# The runs are rev A's, with the locked testbench and cases. The gate
# checks in the patched SRAM wrapper stop a run that loses an access.
lp-bench: $(LP_SRC)/patched
	@mkdir -p $(LP_DIR)/bench
	@for run in $(LP_RUNS); do \
		log=$(LP_DIR)/bench/$${run#+}.log; \
		echo "lp bench: $$run in the simulator"; \
		start=$$SECONDS; \
		$(call run_simulation,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODEL) $(MACRO_MONITOR) $(LP_RTL) $(LP_BENCH_FILES)) \
			$${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
		echo "lp bench: $$run passed in $$((SECONDS - start)) s"; \
	done

# Testbench runs in Verilator, as the sign-off command builds them
$(LP_DIR)/verilator/$(BENCH_TOP): $(LP_SRC)/patched $(MACRO_MODEL) $(MACRO_MONITOR) $(LP_BENCH_FILES) $(CELL_MODELS)
	@echo "lp bench: building with Verilator"
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(CELL_MODELS) $(MACRO_MODEL) $(MACRO_MONITOR) $(LP_RTL) $(LP_BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

lp-bench-verilator: $(LP_DIR)/verilator/$(BENCH_TOP)
	@for run in $(LP_RUNS); do \
		log=$(LP_DIR)/verilator/$${run#+}.log; \
		echo "lp bench: $$run in Verilator"; \
		$< $${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
	done

# Gate checks on a patch that drops needed edges
# Each patch in eco/lp/negative narrows one gate so that it holds edges in
# which its port is enabled. The workload run must stop on the gate check
# of that port, and on nothing else.
LP_NEGATIVE_DIR = $(LP_DIR)/negative
LP_NEGATIVE = $(sort $(wildcard eco/lp/negative/*.patch))
lp-gate-check-negative: $(LP_SRC)/patched
	@test -n "$(LP_NEGATIVE)" || { echo "lp gate check: eco/lp/negative holds no patch"; exit 1; }
	@for negative in $(LP_NEGATIVE); do \
		name=$$(basename $$negative .patch); \
		work=$(LP_NEGATIVE_DIR)/$$name; \
		expected=$$(sed -n 's/^# Expected: //p' $$negative); \
		test -n "$$expected" || { echo "lp gate check: $$negative names no expected message"; exit 1; }; \
		echo "lp gate check: negative test $$name"; \
		rm -rf $$work; mkdir -p $$work; cp -r $(LP_SRC)/rtl $$work/; \
		patch -p1 --fuzz=0 --batch --forward -d $$work < $$negative > $$work/patch.log 2>&1 \
			|| { cat $$work/patch.log; echo "lp gate check: $$negative does not apply"; exit 1; }; \
		files="$(subst $(LP_SRC),$$work,$(LP_RTL))"; \
		if $(call run_simulation,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODEL) $(MACRO_MONITOR) $$files $(LP_BENCH_FILES)) \
			+test=workload > $$work/workload.log 2>&1 && grep -qx 'BENCH PASS' $$work/workload.log; then \
			echo "lp gate check: the workload passed with $$name"; exit 1; fi; \
		grep -F "$$expected" $$work/workload.log | head -1; \
		grep -qF "$$expected" $$work/workload.log \
			|| { tail -5 $$work/workload.log; echo "lp gate check: failed, but not on the gate check"; exit 1; }; \
		echo "lp gate check: $$name failed on the gate check as it must"; \
	done

# Power over the whole workload run
# The derivative's limits hold its power over the streaming window alone,
# so a power-only run of its layout without the window gives the figure
# that stands beside rev B's whole-run power.
LP_WHOLE_OUT = $(BUILD)/signoff/$(TOP)_lp_whole
lp-power-whole:
	@mkdir -p $(BUILD)/signoff
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP)_lp_whole.toml --only power --out $(LP_WHOLE_OUT) \
		-D synth=$(BUILD)/synth_lp -D layout=$(BUILD)/layout_lp | tee $(LP_WHOLE_OUT).log
	@grep -q '^PASS  power ' $(LP_WHOLE_OUT).log || { echo "lp power: the whole-run power check did not pass"; exit 1; }
