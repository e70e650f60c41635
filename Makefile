# Seille-EQ

TOP = seille_eq
THREADS = 4
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Create build/ as a plain folder where its link target is missing
BUILD = build
BUILD_READY := $(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi; mkdir -p $(BUILD) && echo yes)
$(if $(BUILD_READY),,$(error $(BUILD) cannot be created))

SIGNOFF_JOBS = 8

# Sign-off slots
# A sign-off run holds up to 8 GB in its own process and more in its jobs,
# and three at once ran the machine's 47 GB out (run r9), so at most
# SIGNOFF_SLOTS run at a time and the others wait.
SIGNOFF_SLOTS = 2
signoff_slot = bash scripts/signoff_slot.sh $(BUILD)/signoff_slots $(SIGNOFF_SLOTS) --

# Speed grade
# Without GRADE, make builds rev A, and rev B from it. With GRADE=fast it
# builds the 1.1 GHz grade from the same RTL and stage scripts, in folders of
# its own, with the settings of flow/grade_fast.tcl: make reads the
# constraints and the synthesis flavours from there, and the layout stages
# read the rest.
GRADE =
ifeq ($(GRADE),)
FUNC_SDC = constraints/seille_eq_func.sdc
SHIFT_SDC = constraints/seille_eq_shift.sdc
FLOW_SDC = constraints/seille_eq_flow.sdc
SIGNOFF = signoff/seille_eq.toml
MODES = func shift
GRADE_SETTINGS =
GRADE_FILES = flow/reva_pins.txt
GRADE_DIR =
else
GRADE_SETTINGS = flow/grade_$(GRADE).tcl
grade_setting = $(shell FLOW_GRADE=$(GRADE) tclsh flow/grade_setting.tcl $(1))
FUNC_SDC := $(call grade_setting,grade_func_sdc)
SHIFT_SDC := $(call grade_setting,grade_shift_sdc)
FLOW_SDC := $(call grade_setting,grade_flow_sdc)
MODES := $(call grade_setting,grade_modes)
SYNTH_EXTRA_VT := $(call grade_setting,grade_synth_vt)
GRADE_FILES := $(call grade_setting,pin_table output_pin_order)
$(if $(and $(FUNC_SDC),$(SHIFT_SDC),$(FLOW_SDC),$(MODES)),,$(error $(GRADE_SETTINGS) could not be read))
SIGNOFF = signoff/seille_eq_$(GRADE).toml
GRADE_DIR = _$(GRADE)
GRADE_DESIGN := $(shell FLOW_GRADE=$(GRADE) tclsh flow/grade_setting.tcl grade_design 2> /dev/null)
endif

# Read the design description
# A grade has a description of its own unless its settings name another.
DESIGN = $(or $(GRADE_DESIGN),design$(GRADE_DIR).json)
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_RUNS := $(call design,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])
MACRO_MODEL = tb/fakeregfile_64x64.v
# Testbench runs take the SRAM's collision monitor beside the model, as the
# sign-off configurations do
MACRO_MONITOR = tb/seille_eq_sram_monitor.sv
CELL_MODELS = $(wildcard tb/cells/*.v)

# Trial synthesis only: make synth LINEAR_TAPS=6 SYNTH_DIR=build/synth_6
LINEAR_TAPS =
SYNTH_DIR = $(BUILD)/synth$(GRADE_DIR)

.PHONY: power-breakdown record-power-parts revb-power-window lp-power-whole all ci revb-early revc-early revc1-early revd-early signoff signoff-revisions signoff-reva signoff-revb signoff-revc signoff-revc1 signoff-revc1-rest signoff-revd revc-and-patch signoff-level grades-lock levels-lock equiv-routed model bench bench-verilator unit synth flow-ci equiv early \
	floorplan-check floorplan-check-negative signoff-bench versions clean FORCE
all: flow-ci

# Content stamps
# A stamp holds the hash of a step's inputs and settings, and is rewritten
# only when that hash changes, so a step reruns on new content, not on new
# dates.
#
# Several chains of make signoff can check one stamp at once, so each check
# writes a file of its own and moves it in whole. With one shared file, one
# make removed it while another compared it, and a step failed (run r12).
define update_stamp
@mkdir -p $(@D)
@next=$@.next.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$next || { rm -f $$next; exit 1; }; \
	if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Model
model:
	@echo "model: self-test"
	cd model && python3 test_model.py

# Testbench in the simulator
# A run passes when it prints BENCH PASS and nothing that fails.
bench_passed = { grep -qx 'BENCH PASS' $(1) && ! grep -qE 'BENCH FAIL|%Error|^Error' $(1); } \
	|| { tail -20 $(1); echo "bench: $(1) failed"; exit 1; }
bench: $(RTL) $(MACRO_MODEL) $(MACRO_MONITOR) $(BENCH_FILES)
	@mkdir -p $(BUILD)/bench
	@for run in $(BENCH_RUNS); do \
		echo "bench: $$run in the simulator"; \
		$(call run_simulation,$(BENCH_TOP),$(CELL_MODELS) $(MACRO_MODEL) $(MACRO_MONITOR) $(RTL) $(BENCH_FILES)) \
			$${run//,/ } > $(BUILD)/bench/$$run.log 2>&1 || { tail -20 $(BUILD)/bench/$$run.log; exit 1; }; \
		$(call bench_passed,$(BUILD)/bench/$$run.log); \
	done

# Testbench in Verilator
$(BUILD)/bench/verilator/$(BENCH_TOP): $(RTL) $(MACRO_MODEL) $(MACRO_MONITOR) $(BENCH_FILES) $(CELL_MODELS)
	@echo "bench: building with Verilator"
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(CELL_MODELS) $(MACRO_MODEL) $(MACRO_MONITOR) $(RTL) $(BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(BUILD)/bench/verilator/$(BENCH_TOP)
	@for run in $(BENCH_RUNS); do \
		echo "bench: $$run in Verilator"; \
		$< $${run//,/ } > $(BUILD)/bench/verilator/$$run.log 2>&1 || { tail -20 $(BUILD)/bench/verilator/$$run.log; exit 1; }; \
		$(call bench_passed,$(BUILD)/bench/verilator/$$run.log); \
	done

# Unit benches
# The scripts run side by side, and their Verilator builds share one pool of
# THREADS jobs. Each line is marked with its script.
UNIT_SCRIPTS = $(wildcard tests/unit/*.sh)
UNIT_RUNS = $(UNIT_SCRIPTS:tests/unit/%.sh=unit-%)
.PHONY: $(UNIT_RUNS)
unit:
	@$(MAKE) --no-print-directory -k -j $(THREADS) $(UNIT_RUNS)

$(UNIT_RUNS): unit-%:
	@echo "unit: tests/unit/$*.sh"
	+@bash tests/unit/$*.sh 2>&1 | sed -u 's/^/$*: /'

# Synthesis
$(SYNTH_DIR)/inputs.sha: $(RTL) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(GRADE_SETTINGS) FORCE
	$(call update_stamp,$(LINEAR_TAPS) $(SYNTH_EXTRA_VT) $(THREADS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(TOP)$(if $(LINEAR_TAPS), with LINEAR_TAPS $(LINEAR_TAPS))"
	@rm -rf $(@D)/stages
	$(call run_synthesis,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Layout stages
# Each stage reads the database of the stage before and writes its own.
LAYOUT_DIR = $(BUILD)/layout$(GRADE_DIR)
LAYOUT_COMMON = $(FLOW_SDC) $(FUNC_SDC) tools/tools.mk tools/layout_stage.tcl flow/common.tcl flow/settings.tcl \
	$(GRADE_SETTINGS) $(GRADE_FILES) $(if $(GRADE),$(SHIFT_SDC))
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(FLOW_SDC)$(if $(GRADE), FLOW_GRADE=$(GRADE))

# layout_stage NAME, SCRIPT, INPUT, OTHER INPUTS, END CHECKS
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(2) $(3) $(4) $(LAYOUT_COMMON) FORCE
	$$(call update_stamp,$(THREADS))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	@echo "layout: $(1)"
	@rm -f $$@ $(LAYOUT_DIR)/$(1).def
	$(LAYOUT_ENV) $$(call run_layout,$(2),$(LAYOUT_DIR)/$(1).log,$(5)) \
		|| { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@test -s $$@ || { echo "layout: $(1) wrote no database"; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call layout_stage,2_scan,flow/scan_insert.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(LAYOUT_DIR)/3_pdn.odb,flow/scan_stitch.tcl flow/spares.tcl,placement power_grid clocked timed))

CI_STAGE = $(LAYOUT_DIR)/4_place
flow-ci: $(CI_STAGE).odb

include flow/backend.mk
ifeq ($(GRADE),)
include flow/revb.mk
include flow/revc.mk
include eco/revc1.mk
include eco/revd.mk
include flow/revc1.mk
include flow/revd.mk
endif
include eco/lp.mk
include eco/reve.mk
include flow/views.mk
ifeq ($(GRADE),compact)
include flow/compact.mk
endif
include scripts/checks.mk

# Equivalence of the last netlist of the CI flow
EQUIV_DIR = $(BUILD)/equiv$(GRADE_DIR)
$(EQUIV_DIR)/inputs.sha: $(CI_STAGE).odb $(RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(CI_STAGE).v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	@touch $@

equiv: $(EQUIV_DIR)/passed

# Equivalence of the routed netlist
ROUTED_EQUIV_DIR = $(BUILD)/equiv_routed$(GRADE_DIR)
$(ROUTED_EQUIV_DIR)/inputs.sha: $(ROUTED_STAGE).odb $(RTL) tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(ROUTED_EQUIV_DIR)/passed: $(ROUTED_EQUIV_DIR)/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(ROUTED_STAGE).v,$(SYNTH_DIR)/stages,$(ROUTED_EQUIV_DIR))
	@touch $@

equiv-routed: $(ROUTED_EQUIV_DIR)/passed

# Early sign-off of the placed design
# SIGNOFF PARTIAL is the best verdict of an early run, and any other fails.
EARLY_OUT = $(BUILD)/signoff/$(TOP)$(GRADE_DIR).early
early: $(CI_STAGE).odb
	@echo "early: constraints and taps on $(CI_STAGE).def"
	@mkdir -p $(BUILD)/signoff
	signoff run -j $(THREADS) $(SIGNOFF) --out $(EARLY_OUT) --early $(CI_STAGE).def | tee $(EARLY_OUT).log
	@tail -1 $(EARLY_OUT).log | grep -q '^SIGNOFF PARTIAL ' \
		|| { echo "early: $(CI_STAGE).def did not end on SIGNOFF PARTIAL"; exit 1; }

# Floorplan and scan targets
FLOORPLAN_CHECK_ENV = LAYOUT_DIR=$(LAYOUT_DIR)$(if $(GRADE), FLOW_GRADE=$(GRADE))
floorplan-check: $(CI_STAGE).odb
	@echo "floorplan: checking $(CI_STAGE).odb"
	$(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The same check with one kernel SRAM turned must fail on the macros
floorplan-check-negative: $(CI_STAGE).odb
	@echo "floorplan: negative test with a macro turned"
	@if CHECK_FLOORPLAN_TWEAK=macro $(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_negative.log 2>&1; then \
		echo "floorplan: passed with a macro turned"; exit 1; fi
	@grep -q '^FAIL macros' $(LAYOUT_DIR)/floorplan_negative.log \
		|| { echo "floorplan: failed, but not on the macros"; tail -5 $(LAYOUT_DIR)/floorplan_negative.log; exit 1; }
	@echo "floorplan: failed on the macros as it must"
	@echo "floorplan: negative test with kernel SRAM K3 removed"
	@if CHECK_FLOORPLAN_TWEAK=missing $(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_missing.log 2>&1; then \
		echo "floorplan: passed with K3 removed"; exit 1; fi
	@grep -q '^FAIL macros.*kernel 3 missing' $(LAYOUT_DIR)/floorplan_missing.log \
		|| { echo "floorplan: failed, but not on the missing SRAM"; tail -5 $(LAYOUT_DIR)/floorplan_missing.log; exit 1; }
	@echo "floorplan: failed on the missing SRAM as it must"
ifneq ($(GRADE),)
	@echo "floorplan: negative test with the pin order reversed"
	@if CHECK_FLOORPLAN_TWEAK=order $(FLOORPLAN_CHECK_ENV) openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_order.log 2>&1; then \
		echo "floorplan: passed with the pin order reversed"; exit 1; fi
	@grep -q '^FAIL output pin order' $(LAYOUT_DIR)/floorplan_order.log \
		|| { echo "floorplan: failed, but not on the pin order"; tail -5 $(LAYOUT_DIR)/floorplan_order.log; exit 1; }
	@echo "floorplan: failed on the pin order as it must"
endif

# Lock, design description, bench, coverage and mutants
# The mutants take most of CI's time and run side by side on all the jobs
# of a whole sign-off.
signoff-bench:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) --out $(BUILD)/signoff/bench --only lock,design,bench,coverage,mutants

# Lock and design description of each grade
# An edit of a locked file fails here too. The grade's flow runs in make
# signoff. Rev E's description names its expectations, so CI runs this
# step once rev E's first step has written them.
grades-lock: lp-sources reve-cases
	@for grade in $(GRADES); do \
		echo "grade $$grade: lock and design description"; \
		signoff run -j $(SIGNOFF_JOBS) signoff/seille_eq_$$grade.toml --out $(BUILD)/signoff/lock_$$grade --only lock,design \
			|| exit 1; \
	done

# Lock of rev B and rev C, and lock and design description of rev C1
# Rev B and rev C share rev A's design description, which signoff-bench
# checks. Rev C1's names the patched copies, which are made first.
levels-lock: revc1-sources
	@for level in revb revc; do \
		echo "$$level: lock"; \
		signoff run -j $(SIGNOFF_JOBS) signoff/seille_eq_$$level.toml --out $(BUILD)/signoff/lock_$$level --only lock \
			|| exit 1; \
	done
	@echo "revc1: lock and design description"
	signoff run -j $(SIGNOFF_JOBS) signoff/seille_eq_revc1.toml --out $(BUILD)/signoff/lock_revc1 --only lock,design

# Early sign-off of rev B, rev C, rev C1 and rev D
# CI places none of these levels, so each is judged on its synthesized
# netlist, rev C1 and rev D on that of their patched RTL, into a folder of
# its own. A netlist is taken as it is, so build it first (make synth, make
# revc1-synth, make revd-synth). SIGNOFF PARTIAL is the best verdict of an
# early run, and any other fails.
revb-early revc-early: EARLY_NETLIST = $(SYNTH_DIR)/$(TOP).v
revc1-early: EARLY_NETLIST = $(REVC1_SYNTH_DIR)/$(TOP).v
revd-early: EARLY_NETLIST = $(REVD_SYNTH_DIR)/$(TOP).v
# Rev D's bench data, which its design description names, come from its
# patched model.
revd-early: revd-cases
revb-early revc-early revc1-early revd-early: %-early:
	@echo "early: constraints of $* on $(EARLY_NETLIST)"
	@test -s $(EARLY_NETLIST) || { echo "early: $(EARLY_NETLIST) is missing"; exit 1; }
	@mkdir -p $(BUILD)/signoff
	signoff run -j $(THREADS) signoff/$(TOP)_$*.toml --out $(BUILD)/signoff/$(TOP)_$*.early --early $(EARLY_NETLIST) \
		| tee $(BUILD)/signoff/$(TOP)_$*.early.log
	@tail -1 $(BUILD)/signoff/$(TOP)_$*.early.log | grep -q '^SIGNOFF PARTIAL ' \
		|| { echo "early: $* did not end on SIGNOFF PARTIAL"; exit 1; }

# CI
# Every step runs in a make of its own, with its output in
# build/ci/STEP.log, and up to CI_JOBS steps run at once. A group
# FIRST:NEXT,NEXT starts the steps after the colon once FIRST has ended,
# since they read what it builds. They take the files of CI_BUILT as they
# are, because two makes that check one stamp at once can each find it
# changed and start the same stage. Every step runs even where another
# failed, and the summary prints the last lines of each failed log.
CI_JOBS = 5
CI_STEPS = signoff-bench \
	flow-ci:early,revb-early,revc-early,equiv,floorplan-check,floorplan-check-negative \
	compact-flow-ci:compact-early,compact-equiv,compact-floorplan-check,compact-floorplan-check-negative,compact-floorplan-density-check-negative,compact-floorplan-spares-check-negative,compact-netlist \
	fast-flow-ci:fast-early \
	lp-flow-ci:lp-early,sram-collision-check,sram-collision-check-negative \
	reve-flow-ci:reve-early,reve-equiv,grades-lock \
	revc1-synth:revc1-early,unit,levels-lock,revc1-cases,revc1-model,revc1-bench \
	revd-synth:revd-early \
	model bench sram-model-check sram-model-check-negative versions
CI_BUILT = $(foreach folder,synth $(GRADES:%=synth_%),$(BUILD)/$(folder)/$(TOP).v) \
	$(foreach folder,layout $(GRADES:%=layout_%),$(BUILD)/$(folder)/4_place.odb) \
	$(REVC1_SRC)/patched $(REVC1_SYNTH_DIR)/$(TOP).v \
	$(REVD_SRC)/patched $(REVD_SYNTH_DIR)/$(TOP).v \
	$(LP_SRC)/patched $(REVE_SRC)/patched $(REVE_CASES)/written

comma = ,
ci_first = $(firstword $(subst :, ,$(1)))
ci_next = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))
CI_ALL = $(foreach group,$(CI_STEPS),$(call ci_first,$(group)) $(call ci_next,$(group)))
CI_LATER = $(foreach group,$(CI_STEPS),$(call ci_next,$(group)))
CI_TARGETS = $(CI_ALL:%=ci-step-%)
.PHONY: $(CI_TARGETS)
$(foreach group,$(CI_STEPS),$(foreach step,$(call ci_next,$(group)),$(eval ci-step-$(step): ci-step-$(call ci_first,$(group)))))

# The compact derivative's netlist is compared with rev A's once both exist
ci-step-compact-netlist: ci-step-flow-ci

$(CI_TARGETS): ci-step-%:
	@echo "ci: $* started"
	@start=$$SECONDS; \
	if $(MAKE) --no-print-directory $(if $(filter $*,$(CI_LATER)),$(addprefix -o ,$(CI_BUILT)) CI_HOLD=1) $* \
		> $(BUILD)/ci/$*.log 2>&1; then \
		echo "passed in $$((SECONDS - start)) s" > $(BUILD)/ci/$*.status; \
	else \
		echo "FAILED after $$((SECONDS - start)) s" > $(BUILD)/ci/$*.status; \
	fi; \
	echo "ci: $* $$(cat $(BUILD)/ci/$*.status)"

# Steps of the compact derivative
# compact-STEP runs make GRADE=compact STEP, and passes on the files that
# CI takes as they are.
ifeq ($(GRADE),)
COMPACT_CI = flow-ci early equiv floorplan-check floorplan-check-negative floorplan-density-check-negative \
	floorplan-spares-check-negative
.PHONY: $(COMPACT_CI:%=compact-%) compact-netlist
$(COMPACT_CI:%=compact-%): compact-%:
	@$(MAKE) --no-print-directory GRADE=compact $(if $(CI_HOLD),$(addprefix -o ,$(CI_BUILT))) $*

compact-netlist:
	@$(MAKE) --no-print-directory GRADE=compact $(if $(CI_HOLD),$(addprefix -o ,$(CI_BUILT))) \
		compact-netlist-check compact-netlist-check-negative

# Steps of the 1.1 GHz grade
# The grade has a synthesis of its own, and its early run reads its own
# placed design, so that its taps and scan ports are judged as rev A's are.
FAST_CI = flow-ci early
.PHONY: $(FAST_CI:%=fast-%)
$(FAST_CI:%=fast-%): fast-%:
	@$(MAKE) --no-print-directory GRADE=fast $(if $(CI_HOLD),$(addprefix -o ,$(CI_BUILT))) $*

# Steps of the low-power derivative
# As for the 1.1 GHz grade, from the derivative's patched RTL.
LP_CI = flow-ci early
.PHONY: $(LP_CI:%=lp-%)
$(LP_CI:%=lp-%): lp-%:
	@$(MAKE) --no-print-directory GRADE=lp $(if $(CI_HOLD),$(addprefix -o ,$(CI_BUILT))) $*

# Steps of rev E
# As for the low-power derivative, from rev E's patched RTL, with the proof
# of its placed netlist against that RTL.
REVE_CI = flow-ci early equiv
.PHONY: $(REVE_CI:%=reve-%)
$(REVE_CI:%=reve-%): reve-%:
	@$(MAKE) --no-print-directory GRADE=reve $(if $(CI_HOLD),$(addprefix -o ,$(CI_BUILT))) $*
endif

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_TARGETS); \
	echo "ci: steps ended after $$((SECONDS - start)) s"
	@passed=0; failed=0; \
	for step in $(CI_ALL); do \
		if grep -q '^passed' $(BUILD)/ci/$$step.status 2> /dev/null; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "ci: $$step failed, last lines of $(BUILD)/ci/$$step.log:"; \
			tail -20 $(BUILD)/ci/$$step.log 2> /dev/null | sed 's/^/    /'; \
		fi; \
	done; \
	for step in $(CI_ALL); do \
		echo "ci: $$step $$(cat $(BUILD)/ci/$$step.status 2> /dev/null || echo 'did not run')"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# Sign-off of one level
# Rev A, or the grade that GRADE names, from its own build.
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)$(GRADE_DIR)
SIGNOFF_RECORD =
signoff-level:
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) \
		-D synth=$(SYNTH_DIR) -D layout=$(LAYOUT_DIR)

# Whole sign-off
# Rev A is rebuilt, rev B made by its ECO on a copy of rev A's routed
# layout, and rev C by its spare cells on a copy of rev B's, while the
# patched RTL of rev C1 is synthesized. Four chains then go on side by
# side: rev A's sign-off and own checks, rev B's, rev C's, and rev C1,
# made by its ECO on a copy of rev C, which rev D's chain then follows.
# Each grade is built and signed off
# from the same RTL in a chain of its own beside them. Within a chain the
# steps, and the targets of each step, run one at a time, each stage with
# its pinned thread count, and every line is marked with its chain. Every
# step runs even where one before it failed, and any failure fails the
# target. The sign-off runs take slots (SIGNOFF_SLOTS), so each chain
# does its other steps first. SIGNOFF_RECORD records the figures of rev A
# and rev B, ECO_RECORD those of rev C and rev C1, REVD_RECORD those of
# rev D, GRADE_RECORD those of
# the fast grade, COMPACT_RECORD those of the compact derivative and
# LP_RECORD those of the low-power derivative. The
# compact chain adds the netlist comparison, the maps, the SRAM clock
# report and the picture, and its cell counts stand beside rev B's once
# every chain has ended.
GRADES = fast compact lp reve
REVISION_STEPS = backend revb revc-and-patch
REVA_STEPS = signoff-level own-checks views
REVB_STEPS = revb-equiv revb-checks handoff-rev-b revb-signoff revb-power-window
REVC_STEPS = revc-equiv revc-checks handoff-rev-c revc-signoff
REVC1_STEPS = revc1-equiv revc1-checks handoff-rev-c1 revc1-signoff
REVD_STEPS = revd revd-equiv revd-checks handoff-rev-d picture-revd revd-signoff
GRADE_STEPS = backend signoff-level own-checks equiv-routed views
GRADE_STEPS.compact = backend compact-netlist-check signoff-level own-checks equiv-routed maps sram-clock-report picture views
GRADE_STEPS.lp = backend signoff-level lp-power-whole own-checks equiv-routed sram-clock-report picture views
GRADE_STEPS.reve = reve-cases backend signoff-level reve-power-whole own-checks equiv-routed sram-clock-report picture views
GRADE_RECORD =
COMPACT_RECORD =
LP_RECORD =
REVE_RECORD =
ECO_RECORD =
REVD_RECORD =
signoff:
ifneq ($(GRADE),)
	$(error make signoff builds every level: run it without GRADE)
endif
	@status=0; \
	$(MAKE) --no-print-directory -j $(words x $(GRADES)) signoff-revisions $(addprefix signoff-grade-,$(GRADES)) || status=1; \
	{ echo "signoff: cell-counts"; $(MAKE) --no-print-directory GRADE=compact cell-counts || { echo "signoff: cell-counts FAILED"; exit 1; }; } 2>&1 \
		| sed -u 's/^/grade compact: /' || status=1; \
	{ echo "signoff: cell-counts"; $(MAKE) --no-print-directory GRADE=reve cell-counts || { echo "signoff: cell-counts FAILED"; exit 1; }; } 2>&1 \
		| sed -u 's/^/grade reve: /' || status=1; \
	{ echo "signoff: power-breakdown"; $(MAKE) --no-print-directory power-breakdown || { echo "signoff: power-breakdown FAILED"; exit 1; }; } 2>&1 \
		| sed -u 's/^/grade lp: /' || status=1; \
	exit $$status

# Power breakdown of rev B, the low-power derivative and rev E
# The tables stand side by side, over the whole run and over the streaming
# window, from the power checks of make signoff: rev B's beside the
# low-power derivative's, and the low-power derivative's beside rev E's.
POWER_BREAKDOWN = $(BUILD)/signoff/power_breakdown.rst
POWER_BREAKDOWN_REVE = $(BUILD)/signoff/power_breakdown_reve.rst
power-breakdown:
	python3 scripts/power_breakdown.py \
		"rev B, whole run=$(BUILD)/signoff/$(TOP)_revb,$(BUILD)/layout_revb/8_revb.def" \
		"rev B, window=$(BUILD)/signoff/$(TOP)_revb_window,$(BUILD)/layout_revb/8_revb.def" \
		"low-power, whole run=$(BUILD)/signoff/$(TOP)_lp_whole,$(BUILD)/layout_lp/7_eco.def" \
		"low-power, window=$(BUILD)/signoff/$(TOP)_lp,$(BUILD)/layout_lp/7_eco.def" > $(POWER_BREAKDOWN).tmp
	@mv $(POWER_BREAKDOWN).tmp $(POWER_BREAKDOWN)
	@echo "power breakdown: $(POWER_BREAKDOWN)"
	python3 scripts/power_breakdown.py \
		"low-power, whole run=$(BUILD)/signoff/$(TOP)_lp_whole,$(BUILD)/layout_lp/7_eco.def" \
		"low-power, window=$(BUILD)/signoff/$(TOP)_lp,$(BUILD)/layout_lp/7_eco.def" \
		"rev E, whole run=$(BUILD)/signoff/$(TOP)_reve_whole,$(BUILD)/layout_reve/7_eco.def" \
		"rev E, window=$(BUILD)/signoff/$(TOP)_reve,$(BUILD)/layout_reve/7_eco.def" > $(POWER_BREAKDOWN_REVE).tmp
	@mv $(POWER_BREAKDOWN_REVE).tmp $(POWER_BREAKDOWN_REVE)
	@echo "power breakdown: $(POWER_BREAKDOWN_REVE)"

# Power parts of every level in the record
# The sign-off command records each level's main figures, power_mw among
# them. After a release run, this adds the parts of that power from each
# level's report into runs/signoff.csv beside them.
RECORD_LEVELS = $(TOP) $(TOP)_revb $(TOP)_revc $(TOP)_revc1 $(TOP)_revd $(GRADES:%=$(TOP)_%)
record-power-parts:
	python3 scripts/record_power_parts.py runs/power_parts.csv runs/signoff.csv $(BUILD)/signoff $(RECORD_LEVELS)

# chain_steps STEPS, RECORD, SETTINGS: run each step, go on after a failure
chain_steps = status=0; \
	for step in $(1); do \
		echo "signoff: $$step"; \
		$(MAKE) -j 1 --no-print-directory $(3) $$step SIGNOFF_RECORD=$(2) || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

signoff-revisions:
	@status=0; \
	{ $(call chain_steps,$(REVISION_STEPS),$(SIGNOFF_RECORD)); } 2>&1 | sed -u 's/^/layouts: /' || status=1; \
	$(MAKE) --no-print-directory -j 4 signoff-reva signoff-revb signoff-revc signoff-revc1 || status=1; \
	exit $$status

signoff-reva:
	@{ $(call chain_steps,$(REVA_STEPS),$(SIGNOFF_RECORD)); } 2>&1 | sed -u 's/^/rev A: /'

signoff-revb:
	@{ $(call chain_steps,$(REVB_STEPS),$(SIGNOFF_RECORD)); } 2>&1 | sed -u 's/^/rev B: /'

signoff-revc:
	@{ $(call chain_steps,$(REVC_STEPS),$(ECO_RECORD)); } 2>&1 | sed -u 's/^/rev C: /'

# Rev D starts from rev C1's routed layout, so its chain follows once that
# layout stands, beside the rest of rev C1's. Rev D's make takes the layout
# as it is, since two makes that check one stamp at once can each find it
# changed.
signoff-revc1:
	@status=0; \
	{ $(call chain_steps,revc1,$(ECO_RECORD)); } 2>&1 | sed -u 's/^/rev C1: /' || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-revc1-rest signoff-revd || status=1; \
	exit $$status

signoff-revc1-rest:
	@{ $(call chain_steps,$(REVC1_STEPS),$(ECO_RECORD)); } 2>&1 | sed -u 's/^/rev C1: /'

signoff-revd:
	@{ $(call chain_steps,$(REVD_STEPS),$(REVD_RECORD),-o $(REVC1_STAGE).odb); } 2>&1 | sed -u 's/^/rev D: /'

# Rev C's ECO and the synthesis of rev C1's patched RTL at once
revc-and-patch:
	@$(MAKE) --no-print-directory -j 2 revc revc1-synth

# The compact derivative has steps and a record setting of its own
signoff-grade-%:
	@{ $(call chain_steps,$(or $(GRADE_STEPS.$*),$(GRADE_STEPS)),$(if $(filter compact,$*),$(COMPACT_RECORD),$(if $(filter lp,$*),$(LP_RECORD),$(if $(filter reve,$*),$(REVE_RECORD),$(GRADE_RECORD)))),GRADE=$*); } 2>&1 \
		| sed -u 's/^/grade $*: /'

versions:
	@$(tool_versions)
	@signoff help > /dev/null
	@verilator --version

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/layout_revb $(BUILD)/layout_revc $(BUILD)/layout_revc1 \
		$(BUILD)/equiv $(BUILD)/equiv_revb $(BUILD)/equiv_revc $(BUILD)/equiv_revc1 $(BUILD)/equiv_routed \
		$(BUILD)/revc1 $(BUILD)/synth_revc1 $(BUILD)/own_revc1 \
		$(BUILD)/layout_revd $(BUILD)/equiv_revd $(BUILD)/revd $(BUILD)/synth_revd $(BUILD)/own_revd \
		$(BUILD)/lp $(BUILD)/reve \
		$(BUILD)/bench $(BUILD)/unit $(BUILD)/ci $(BUILD)/handoff $(BUILD)/signoff \
		$(foreach grade,$(GRADES),$(BUILD)/synth_$(grade) $(BUILD)/layout_$(grade) $(BUILD)/equiv_$(grade) $(BUILD)/equiv_routed_$(grade) $(BUILD)/own_$(grade))

FORCE:
