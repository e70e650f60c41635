# Seille-EQ rev C1

REVC1_LAYOUT = $(BUILD)/layout_revc1
REVC1_START = $(REVC1_LAYOUT)/$(notdir $(REVC_STAGE))
REVC1_STAGE = $(REVC1_LAYOUT)/10_revc1
REVC1_GDS = $(REVC1_LAYOUT)/$(TOP).gds
REVC1_CHAINS = $(REVC1_LAYOUT)/scan_chains.txt
REVC1_SIGNOFF = signoff/seille_eq_revc1.toml
REVC1_CHECKS = placement power_grid routed setup hold limits
REVC1_ENV = LAYOUT_DIR=$(REVC1_LAYOUT) LAYOUT_NETLIST=$(SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(FUNC_B_SDC) \
	REVC1_START=$(notdir $(REVC_STAGE)) REVC1_CHAINS=$(REVC1_LAYOUT)/scan_chains_revc.txt

.PHONY: revc1 revc1-gds revc1-equiv revc1-signoff revc1-checks revc1-scan-shift-check revc1-scan-shift-check-negative \
	revc1-clock-tree-check revc1-clock-tree-check-negative revc1-slvt-check revc1-slvt-check-negative

# Copy the rev C routed stage and its chain list
# Rev C keeps rev A's chains, so their list comes from rev A's build.
$(REVC1_START).odb: $(REVC_STAGE).odb $(LAYOUT_DIR)/scan_chains.txt
	@echo "revc1: copying $(REVC_STAGE)"
	@mkdir -p $(@D)
	cp $(REVC_STAGE).def $(REVC_STAGE).v $(REVC_STAGE).spef $(@D)/
	cp $(LAYOUT_DIR)/scan_chains.txt $(@D)/scan_chains_revc.txt
	cp $(REVC_STAGE).odb $@

# Run the ECO as a layout stage
$(REVC1_STAGE).sha: flow/eco_revc1.tcl flow/eco_taps.py scripts/cell_models.py $(REVC1_START).odb $(FUNC_B_SDC) \
		$(BACKEND_COMMON) $(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(THREADS))

$(REVC1_STAGE).odb: $(REVC1_STAGE).sha
	@echo "layout: 10_revc1"
	@rm -f $@ $(REVC1_STAGE).def
	$(REVC1_ENV) $(call run_layout,flow/eco_revc1.tcl,$(REVC1_STAGE).log,$(REVC1_CHECKS)) \
		|| { tail -20 $(REVC1_STAGE).log; exit 1; }
	@test -s $@ || { echo "layout: 10_revc1 wrote no database"; exit 1; }
	@grep -E '^revc1: ([0-9]+ spares used|shortest|tap|.* into chain)' $(REVC1_STAGE).log

revc1: $(REVC1_STAGE).odb

# Stream rev C1
$(REVC1_GDS): $(REVC1_STAGE).odb flow/gds.py
	@echo "gds: streaming $(REVC1_STAGE).def"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def_file=$(REVC1_STAGE).def -rd gds_file=$@ \
		> $(REVC1_LAYOUT)/gds.log 2>&1 || { tail -20 $(REVC1_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(REVC1_LAYOUT)/gds.log

revc1-gds: $(REVC1_GDS)

# Prove the rev C1 netlist equal to the patched RTL
# The proof's copy of the netlist names the two used spare flops after the
# registers that they hold, as the synthesis of the patched RTL names them,
# so that the search pairs them as it pairs every other register. Names
# guide the search only, and the proof claims nothing about them. Under
# their spare names the search left the read path of STATUS bit 2
# undecided.
REVC1_NAMED = $(REVC1_LAYOUT)/10_revc1_named.v
$(REVC1_NAMED): $(REVC1_STAGE).odb $(REVC1_SYNTH_DIR)/$(TOP).v scripts/name_spares.py
	python3 scripts/name_spares.py --netlist $(REVC1_STAGE).v --changes $(REVC1_STAGE)_changes.txt \
		--synth $(REVC1_SYNTH_DIR)/$(TOP).v --output $@

$(BUILD)/equiv_revc1/inputs.sha: $(REVC1_NAMED) $(REVC1_RTL) $(REVC1_SYNTH_DIR)/$(TOP).v tools/equiv.sh tools/equiv.yaml FORCE
	$(call update_stamp,$(THREADS))

$(BUILD)/equiv_revc1/passed: RTL = $(REVC1_RTL)
$(BUILD)/equiv_revc1/passed: $(BUILD)/equiv_revc1/inputs.sha
	@rm -f $@
	$(call run_equivalence,$(REVC1_NAMED),$(REVC1_SYNTH_DIR)/stages,$(BUILD)/equiv_revc1)
	@touch $@

# The patched RTL is synthesized first, in a make of its own.
revc1-equiv: revc1-synth
	@$(MAKE) --no-print-directory $(BUILD)/equiv_revc1/passed

# Sign off rev C1 under its own configuration
REVC1_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_revc1
revc1-signoff: $(REVC1_GDS) revc1-synth
	@echo "revc1: signing off $(REVC1_STAGE).def into $(REVC1_SIGNOFF_OUT)"
	$(signoff_slot) signoff run -j $(SIGNOFF_JOBS) $(REVC1_SIGNOFF) --out $(REVC1_SIGNOFF_OUT) $(SIGNOFF_RECORD) \
		-D revc=$(REVC_DIR) -D layout=$(REVC1_LAYOUT) -D synth=$(REVC1_SYNTH_DIR)

# Scan shift through every chain of rev C1
# The new flops join two chains, so rev C1 has a chain list of its own.
REVC1_OWN = CHECK_STAGE=$(REVC1_STAGE) CHECK_CHAINS=$(REVC1_CHAINS) OWN_DIR=$(BUILD)/own_revc1
revc1-scan-shift-check:
	@$(MAKE) --no-print-directory scan-shift-check $(REVC1_OWN)

# The negative case breaks a chain that took one of the new flops.
revc1-scan-shift-check-negative:
	@$(MAKE) --no-print-directory scan-shift-check-negative $(REVC1_OWN) \
		SCAN_BROKEN_CHAIN=$$(awk '$$1 == "flop" && $$4 ~ /^spare_/ { print $$2; exit }' $(REVC1_CHAINS))

# Clock tree and SLVT share
# The used spares keep their names, so the share leaves them out with the
# others.
$(eval $(call level_checks,revc1,$(REVC1_STAGE),$(REVC1_LAYOUT)/checks))

REVC1_OWN_CHECKS = revc1-scan-shift-check revc1-clock-tree-check revc1-slvt-check \
	revc1-scan-shift-check-negative revc1-clock-tree-check-negative revc1-slvt-check-negative
revc1-checks:
	@passed=0; failed=0; \
	for check in $(REVC1_OWN_CHECKS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory -o $(REVC1_STAGE).odb $$check; then \
			passed=$$((passed + 1)); echo "revc1 checks: $$check passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); echo "revc1 checks: $$check FAILED after $$((SECONDS - start)) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
