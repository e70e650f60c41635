# Rev C1 functional change

# The patches in eco/ apply to copies of rtl/, model/ and tb/ under the build
# folder, and design_revc1.json names the patched copies. The committed
# sources stay as they are, so rev A, rev B and rev C build from them alone.
REVC1_DIR = $(BUILD)/revc1
REVC1_SRC = $(REVC1_DIR)/src
REVC1_DESIGN = design_revc1.json
REVC1_PATCHES = $(sort $(wildcard eco/*.patch))
REVC1_ORIGINALS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v tb/cells/*.v))
REVC1_SYNTH_DIR = $(BUILD)/synth_revc1

revc1_design = $(shell python3 -c 'import json; d = json.load(open("$(REVC1_DESIGN)")); print(" ".join($(1)))')
REVC1_RTL := $(call revc1_design,d["files"])
REVC1_BENCH_FILES := $(call revc1_design,d["bench"]["files"])
REVC1_MODEL := $(call revc1_design,[d["model"]])
REVC1_CELL_MODELS = $(CELL_MODELS:%=$(REVC1_SRC)/%) $(REVC1_SRC)/$(MACRO_MODEL)
REVC1_BENCH_MODELS = $(REVC1_CELL_MODELS) $(REVC1_SRC)/$(MACRO_MONITOR)

# Every run ends on a check of STATUS.clip against the outputs it saw. The
# clip cases that build their own outputs are in registers+rounding, and
# readback, adaptation, profile_switch, host_writes and kernel_map deliver
# saturated outputs of their case files.
REVC1_RUNS := $(call revc1_design,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])

.PHONY: revc1-sources revc1-model revc1-cases revc1-bench revc1-synth

# Copy and patch
# Every hunk must apply as written, without fuzz, or the copy is not made.
$(REVC1_DIR)/sources.sha: $(REVC1_PATCHES) $(REVC1_ORIGINALS) eco/revc1.mk FORCE
	$(call update_stamp,)

$(REVC1_SRC)/patched: $(REVC1_DIR)/sources.sha
	@echo "rev C1: copying rtl, model and tb to $(REVC1_SRC)"
	@rm -rf $(REVC1_SRC)
	@mkdir -p $(REVC1_SRC)
	@cp -r rtl model tb $(REVC1_SRC)/
	@rm -rf $(REVC1_SRC)/model/__pycache__
	@for patch in $(REVC1_PATCHES); do \
		echo "rev C1: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVC1_SRC) < $$patch \
			> $(REVC1_DIR)/patch.log 2>&1 \
			|| { cat $(REVC1_DIR)/patch.log; echo "rev C1: $$patch does not apply"; rm -rf $(REVC1_SRC); exit 1; }; \
		if grep -qE 'offset|fuzz' $(REVC1_DIR)/patch.log; then \
			cat $(REVC1_DIR)/patch.log; echo "rev C1: $$patch applies only with an offset"; rm -rf $(REVC1_SRC); exit 1; \
		fi; \
	done
	@for file in $(REVC1_RTL) $(REVC1_BENCH_FILES) $(REVC1_MODEL); do \
		test -f $$file || { echo "rev C1: $(REVC1_DESIGN) names $$file, which is missing"; exit 1; }; \
	done
	@touch $@

revc1-sources: $(REVC1_SRC)/patched

# Model self-test on the patched copy
revc1-model: $(REVC1_SRC)/patched
	@echo "rev C1 model: self-test"
	cd $(REVC1_SRC)/model && python3 test_model.py

# Rails in the case files
# The bench takes a part on a rail of a checked output as clamped, which
# holds while the case files are the model's outputs and none of them rounds
# exactly onto a rail.
revc1-cases: $(REVC1_SRC)/patched
	@echo "rev C1 cases: rails in tests/cases"
	cd $(REVC1_SRC)/model && python3 case_rails.py $(CURDIR)/tests/cases

# Testbench runs with the clip cases, on the patched RTL
revc1-bench: $(REVC1_SRC)/patched
	@mkdir -p $(REVC1_DIR)/bench
	@for run in $(REVC1_RUNS); do \
		log=$(REVC1_DIR)/bench/$${run#+}.log; \
		echo "rev C1 bench: $$run in the simulator"; \
		start=$$SECONDS; \
		$(call run_simulation,$(BENCH_TOP),$(REVC1_BENCH_MODELS) $(REVC1_RTL) $(REVC1_BENCH_FILES)) \
			$${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
		echo "rev C1 bench: $$run passed in $$((SECONDS - start)) s, $$(grep -c 'clipped outputs' $$log) clip reports"; \
	done

# Synthesis of the patched RTL, with rev A's script and settings
revc1-synth: $(REVC1_SRC)/patched
	@$(MAKE) --no-print-directory synth DESIGN=$(REVC1_DESIGN) SYNTH_DIR=$(REVC1_SYNTH_DIR)
