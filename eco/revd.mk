# Rev D functional change

# Rev D's patches live in eco/revd/ and apply after rev C1's, to copies of
# rtl/, model/ and tb/ of their own. Rev C1's build takes eco/*.patch, which
# leaves this folder out, so rev C1 never sees them.
REVD_DIR = $(BUILD)/revd
REVD_SRC = $(REVD_DIR)/src
REVD_DESIGN = design_revd.json
REVD_PATCHES = $(sort $(wildcard eco/revc1_*.patch)) $(sort $(wildcard eco/revd/*.patch))
REVD_SYNTH_DIR = $(BUILD)/synth_revd

revd_design = $(shell python3 -c 'import json; d = json.load(open("$(REVD_DESIGN)")); print(" ".join($(1)))')
REVD_RTL := $(call revd_design,d["files"])
REVD_BENCH_FILES := $(call revd_design,d["bench"]["files"])
REVD_MODEL := $(call revd_design,[d["model"]])
REVD_CELL_MODELS = $(CELL_MODELS:%=$(REVD_SRC)/%) $(REVD_SRC)/$(MACRO_MODEL)
REVD_BENCH_MODELS = $(REVD_CELL_MODELS) $(REVD_SRC)/$(MACRO_MONITOR)
REVD_RUNS := $(call revd_design,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])

.PHONY: revd-sources revd-model revd-bench revd-synth

# Copy and patch
# Every hunk must apply as written, without fuzz or offset.
$(REVD_DIR)/sources.sha: $(REVD_PATCHES) $(REVC1_ORIGINALS) eco/revd.mk FORCE
	$(call update_stamp,)

$(REVD_SRC)/patched: $(REVD_DIR)/sources.sha
	@echo "rev D: copying rtl, model and tb to $(REVD_SRC)"
	@rm -rf $(REVD_SRC)
	@mkdir -p $(REVD_SRC)
	@cp -r rtl model tb $(REVD_SRC)/
	@rm -rf $(REVD_SRC)/model/__pycache__
	@for patch in $(REVD_PATCHES); do \
		echo "rev D: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REVD_SRC) < $$patch \
			> $(REVD_DIR)/patch.log 2>&1 \
			|| { cat $(REVD_DIR)/patch.log; echo "rev D: $$patch does not apply"; rm -rf $(REVD_SRC); exit 1; }; \
		if grep -qE 'offset|fuzz' $(REVD_DIR)/patch.log; then \
			cat $(REVD_DIR)/patch.log; echo "rev D: $$patch applies only with an offset"; rm -rf $(REVD_SRC); exit 1; \
		fi; \
	done
	@for file in $(REVD_RTL) $(REVD_BENCH_FILES) $(REVD_MODEL); do \
		test -f $$file || { echo "rev D: $(REVD_DESIGN) names $$file, which is missing"; exit 1; }; \
	done
	@touch $@

revd-sources: $(REVD_SRC)/patched

# Model self-test on the patched copy
revd-model: $(REVD_SRC)/patched
	@echo "rev D model: self-test"
	cd $(REVD_SRC)/model && python3 test_model.py

# Link-quality expectations
# The patched model runs every case of tests/cases again and fails on one
# whose lines differ from the committed files. It writes the error energies
# and averages of each line, and the link-quality case of its own, into the
# folder that the bench reads and design_revd.json names.
REVD_CASES = $(REVD_DIR)/cases

.PHONY: revd-cases revd-bench-verilator

$(REVD_CASES)/written: $(REVD_SRC)/patched $(wildcard tests/cases/*/*.hex)
	@echo "rev D cases: link-quality expectations in $(REVD_CASES)"
	@rm -rf $(REVD_CASES)
	@mkdir -p $(REVD_CASES)
	cd $(REVD_SRC)/model && python3 link_quality.py $(CURDIR)/tests/cases $(CURDIR)/$(REVD_CASES)
	@touch $@

revd-cases: $(REVD_CASES)/written

# Testbench runs on the patched RTL
revd-bench: $(REVD_SRC)/patched $(REVD_CASES)/written
	@mkdir -p $(REVD_DIR)/bench
	@for run in $(REVD_RUNS); do \
		log=$(REVD_DIR)/bench/$${run#+}.log; \
		echo "rev D bench: $$run in the simulator"; \
		start=$$SECONDS; \
		$(call run_simulation,$(BENCH_TOP),$(REVD_BENCH_MODELS) $(REVD_RTL) $(REVD_BENCH_FILES)) \
			$${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
		echo "rev D bench: $$run passed in $$((SECONDS - start)) s"; \
	done

# Testbench runs in Verilator, as the sign-off command builds them
$(REVD_DIR)/verilator/$(BENCH_TOP): $(REVD_SRC)/patched
	@echo "rev D bench: building with Verilator"
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(REVD_BENCH_MODELS) $(REVD_RTL) $(REVD_BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

revd-bench-verilator: $(REVD_DIR)/verilator/$(BENCH_TOP) $(REVD_CASES)/written
	@for run in $(REVD_RUNS); do \
		log=$(REVD_DIR)/verilator/$${run#+}.log; \
		echo "rev D bench: $$run in Verilator"; \
		$< $${run//,/ } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bench_passed,$$log); \
	done

# Synthesis of the patched RTL, with rev A's script and settings
revd-synth: $(REVD_SRC)/patched
	@$(MAKE) --no-print-directory synth DESIGN=$(REVD_DESIGN) SYNTH_DIR=$(REVD_SYNTH_DIR)
