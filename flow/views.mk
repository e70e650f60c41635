# Seille-EQ hand-off views

HANDOFF_DIR = $(BUILD)/handoff
VIEW_CORNERS = SS TT FF

.PHONY: views handoff handoff-revisions handoff-rev-b handoff-rev-c handoff-rev-c1 handoff-rev-d picture picture-revb \
	picture-revc picture-revc1 picture-revd

# Constraints of each mode
# MODES names the functional mode first and the scan shift mode second.
MODE_SDC.$(word 1,$(MODES)) = $(FUNC_SDC)
MODE_SDC.$(word 2,$(MODES)) = $(SHIFT_SDC)

# view_files DIR, MODES
view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(2),$(1)/$(TOP)_$(mode).sdc) $(addprefix $(1)/$(TOP).,gds lef v) $(1)/$(TOP)_scan_chains.txt

# revision_views DIR, STAGE, GDS, TIMING SDC, MODES, CHAIN LIST
# Each corner and each mode is written in a session of its own. A corner's
# session writes the SPEF, the slow one the abstract and the netlist too,
# and a mode's session reads the slow SPEF back. The sessions of each level
# keep their run-time SRAM views in a folder beside its views, since
# make signoff writes the views of several levels at once. The chain list
# of the views is traced from their netlist, and the list that the flow
# wrote for the stage must equal it.
define revision_views
$(if $(6),,$(error revision_views: $(1) has no chain list))
$(1)/inputs.sha: $(2).odb flow/views.tcl $(4) $(foreach mode,$(5),$(MODE_SDC.$(mode))) \
		$(BACKEND_COMMON) $(LAYOUT_COMMON) FORCE
	$$(call update_stamp,$(THREADS))

$(1)/$(TOP)_%.lib: $(1)/inputs.sha
	@echo "views: $(1), corner $$*"
	VIEW_CORNER=$$* VIEW_DB=$(2).odb VIEW_SDC=$(4) VIEW_DIR=$(1) $(LAYOUT_ENV) LAYOUT_DIR=$(1)_session \
		$$(call run_views,flow/views.tcl,$(1)/views_$$*.log) \
		|| { tail -20 $(1)/views_$$*.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/$(TOP)_%.spef: $(1)/$(TOP)_%.lib
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/$(TOP).lef $(1)/$(TOP).v: $(1)/$(TOP)_SS.lib
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/$(TOP)_%.sdc: $(1)/inputs.sha $(1)/$(TOP)_SS.spef
	@echo "views: $(1), mode $$*"
	VIEW_MODE=$$* VIEW_CORNER=SS VIEW_DB=$(2).odb VIEW_SDC=$$(MODE_SDC.$$*) VIEW_DIR=$(1) $(LAYOUT_ENV) LAYOUT_DIR=$(1)_session \
		$$(call run_views,flow/views.tcl,$(1)/views_$$*.log) \
		|| { tail -20 $(1)/views_$$*.log; exit 1; }
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }

$(1)/$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/scan_chains.sha: $(1)/$(TOP).v scripts/trace_chains.py $(6) FORCE
	$$(call update_stamp,)

$(1)/$(TOP)_scan_chains.txt: $(1)/scan_chains.sha
	@echo "views: $(1), chain list"
	@rm -f $$@
	python3 -B scripts/trace_chains.py --netlist $(1)/$(TOP).v --compare $(6) --output $$@ > $(1)/scan_chains.log 2>&1 \
		|| { grep -E '^FAIL' $(1)/scan_chains.log | head -20; tail -1 $(1)/scan_chains.log; exit 1; }
	@grep -E '^chain list: (equal|[0-9]+ chains)' $(1)/scan_chains.log
endef

# Chain lists come with the layout stages that write them
$(ROUTED_CHAINS): $(ROUTED_STAGE).odb ;

# Rev A, or the grade that GRADE names
VIEW_DIR = $(HANDOFF_DIR)/$(or $(GRADE),rev_a)
VIEW_MODES = $(MODES)
$(eval $(call revision_views,$(VIEW_DIR),$(ROUTED_STAGE),$(GDS_FILE),$(FUNC_SDC),$(VIEW_MODES),$(ROUTED_CHAINS)))

views: $(call view_files,$(VIEW_DIR),$(VIEW_MODES))
	@ls -l $(VIEW_DIR)

# Hand the spare inventory over with the views of the compact derivative
# and rev E
ifneq ($(filter compact reve,$(GRADE)),)
$(VIEW_DIR)/$(TOP)_spares.txt: $(LAYOUT_DIR)/spares.txt
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_DIR)/$(TOP)_spares.txt
endif

ifeq ($(GRADE),)
# Rev B
# The rev B paths come from flow/revb.mk, which the Makefile must include
# ahead of this file, because make expands the prerequisites of a rule as it
# reads it.
ifndef REVB_STAGE
$(error flow/revb.mk must be included ahead of flow/views.mk)
endif
MODE_SDC.func_b = $(FUNC_B_SDC)
MODE_SDC.shift_b = $(SHIFT_B_SDC)
REVB_VIEW_DIR = $(HANDOFF_DIR)/rev_b
REVB_VIEW_MODES = func_b shift_b
# Rev B and rev C keep rev A's chains.
$(eval $(call revision_views,$(REVB_VIEW_DIR),$(REVB_STAGE),$(REVB_GDS),$(FUNC_B_SDC),$(REVB_VIEW_MODES),$(ROUTED_CHAINS)))

# Hand the ECO script and the pin order over with the views
REVB_SOURCES = flow/eco_revb.tcl $(REVB_ORDER)
REVB_COPIES = $(addprefix $(REVB_VIEW_DIR)/,$(notdir $(REVB_SOURCES)))
$(REVB_COPIES): $(REVB_VIEW_DIR)/%: flow/%
	@mkdir -p $(@D)
	cp $< $@

handoff-rev-b: revb revb-gds $(call view_files,$(REVB_VIEW_DIR),$(REVB_VIEW_MODES)) $(REVB_COPIES)
	@ls -l $(REVB_VIEW_DIR)

# Rev C
# The rev C paths come from flow/revc.mk, which the Makefile includes
# ahead of this file as well.
ifndef REVC_STAGE
$(error flow/revc.mk must be included ahead of flow/views.mk)
endif
REVC_VIEW_DIR = $(HANDOFF_DIR)/rev_c
REVC_VIEW_MODES = func_b shift_b
$(eval $(call revision_views,$(REVC_VIEW_DIR),$(REVC_STAGE),$(REVC_GDS),$(FUNC_B_SDC),$(REVC_VIEW_MODES),$(ROUTED_CHAINS)))

# Hand the ECO script and the spare inventory over with the views
# The inventory is written by the ECO, and lists each spare with its cell,
# placement and group.
REVC_COPIES = $(REVC_VIEW_DIR)/eco_revc.tcl $(REVC_VIEW_DIR)/$(TOP)_spares.txt
$(REVC_VIEW_DIR)/eco_revc.tcl: flow/eco_revc.tcl
	@mkdir -p $(@D)
	cp $< $@

$(REVC_VIEW_DIR)/$(TOP)_spares.txt: $(REVC_INVENTORY)
	@mkdir -p $(@D)
	cp $< $@

handoff-rev-c: revc revc-gds $(call view_files,$(REVC_VIEW_DIR),$(REVC_VIEW_MODES)) $(REVC_COPIES)
	@ls -l $(REVC_VIEW_DIR)

# Rev C1
# The rev C1 paths come from flow/revc1.mk and eco/revc1.mk, which the
# Makefile includes ahead of this file as well.
ifndef REVC1_STAGE
$(error flow/revc1.mk must be included ahead of flow/views.mk)
endif
REVC1_VIEW_DIR = $(HANDOFF_DIR)/rev_c1
REVC1_VIEW_MODES = func_b shift_b
$(REVC1_CHAINS): $(REVC1_STAGE).odb ;
$(eval $(call revision_views,$(REVC1_VIEW_DIR),$(REVC1_STAGE),$(REVC1_GDS),$(FUNC_B_SDC),$(REVC1_VIEW_MODES),$(REVC1_CHAINS)))

# Hand the ECO scripts, the patches and the ECO's record over with the views
# The ECO writes the spares it used and the nets it rerouted.
REVC1_SOURCES = flow/eco_revc1.tcl flow/eco_taps.py $(REVC1_PATCHES)
REVC1_COPIES = $(addprefix $(REVC1_VIEW_DIR)/,$(notdir $(REVC1_SOURCES))) $(REVC1_VIEW_DIR)/$(TOP)_changes.txt
$(REVC1_VIEW_DIR)/eco_revc1.tcl: flow/eco_revc1.tcl
	@mkdir -p $(@D)
	cp $< $@

$(REVC1_VIEW_DIR)/eco_taps.py: flow/eco_taps.py
	@mkdir -p $(@D)
	cp $< $@

$(REVC1_VIEW_DIR)/%.patch: eco/%.patch
	@mkdir -p $(@D)
	cp $< $@

$(REVC1_VIEW_DIR)/$(TOP)_changes.txt: $(REVC1_STAGE).odb
	@mkdir -p $(@D)
	cp $(REVC1_STAGE)_changes.txt $@

handoff-rev-c1: revc1 revc1-gds $(call view_files,$(REVC1_VIEW_DIR),$(REVC1_VIEW_MODES)) $(REVC1_COPIES)
	@ls -l $(REVC1_VIEW_DIR)

# Rev D
# The rev D paths come from flow/revd.mk and eco/revd.mk, which the
# Makefile includes ahead of this file as well. The views take rev D's
# routed database as it stands, since its ECO needs the synthesis of the
# patched RTL first, which make revd runs.
ifndef REVD_STAGE
$(error flow/revd.mk must be included ahead of flow/views.mk)
endif
REVD_VIEW_DIR = $(HANDOFF_DIR)/rev_d
REVD_VIEW_MODES = func_b shift_b
$(REVD_CHAINS): $(REVD_STAGE).odb ;
$(eval $(call revision_views,$(REVD_VIEW_DIR),$(REVD_STAGE),$(REVD_GDS),$(FUNC_B_SDC),$(REVD_VIEW_MODES),$(REVD_CHAINS)))

# Hand the ECO scripts, both sets of patches and the ECO's record over with the views
# The ECO writes the cells that it added, removed, resized and moved, and
# the nets that it rerouted.
REVD_SOURCES = flow/eco_revd.tcl flow/eco_cones.py $(REVD_PATCHES)
REVD_COPIES = $(addprefix $(REVD_VIEW_DIR)/,$(notdir $(REVD_SOURCES))) $(REVD_VIEW_DIR)/$(TOP)_changes.txt

# handoff_copy FOLDER, FILE
define handoff_copy
$(1)/$(notdir $(2)): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach source,$(REVD_SOURCES),$(eval $(call handoff_copy,$(REVD_VIEW_DIR),$(source))))

$(REVD_VIEW_DIR)/$(TOP)_changes.txt: $(REVD_STAGE).odb
	@mkdir -p $(@D)
	cp $(REVD_STAGE)_changes.txt $@

handoff-rev-d: $(REVD_GDS) $(call view_files,$(REVD_VIEW_DIR),$(REVD_VIEW_MODES)) $(REVD_COPIES)
	@ls -l $(REVD_VIEW_DIR)

# The views of rev A and rev B, and of each grade from its own build
# Make signoff writes those of rev C and rev C1 in their own chain.
handoff-revisions: views handoff-rev-b

handoff: handoff-revisions handoff-rev-c handoff-rev-c1
	@for grade in $(GRADES); do \
		echo "views: grade $$grade"; \
		$(MAKE) -j 1 --no-print-directory GRADE=$$grade views || exit 1; \
	done
endif

# Draw the layout for the README
# doc/layout.png is a copy of the rev A picture from the run that the README
# names. A third argument names spare inventories, whose groups are marked,
# each file in a colour of its own.
empty :=
space := $(empty) $(empty)
comma := ,
define layout_picture
$(2): $(1).odb flow/picture.py $(3)
	@echo "picture: drawing $(1).def"
	klayout -zz -r flow/picture.py -rd def_file=$(1).def -rd png_file=$$@ $(if $(3),-rd marker_file=$(subst $(space),$(comma),$(strip $(3)))) \
		> $$(basename $$@).log 2>&1 \
		|| { tail -5 $$(basename $$@).log; exit 1; }
	@tail -1 $$(basename $$@).log
endef

# Mark the SRAM clock gates of the low-power derivative
# The gates of the routed layout go into a list in the form of a spare
# inventory, each SRAM a group, so that the picture marks them.
LP_SRAM_GATES = $(LAYOUT_DIR)/sram_clock_gates.txt
$(LP_SRAM_GATES): $(ROUTED_STAGE).odb
	@echo "picture: SRAM clock gates of $(ROUTED_STAGE).def"
	@echo "# instance cell x_um y_um orientation group (x and y: placement origin)" > $@.next
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^COMPONENTS/ { inside = 1; next } \
		/^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /u_sram\.u_(read|write)_gate\.u_icg$$/ { \
			for (i = 4; i < NF && $$i != "("; i++); \
			group = $$2; sub(/\.u_(read|write)_gate\.u_icg$$/, "", group); \
			printf "%s %s %.3f %.3f %s %s\n", $$2, $$3, $$(i + 1) / units, $$(i + 2) / units, $$(i + 4), group }' \
		$(ROUTED_STAGE).def >> $@.next
	@test $$(grep -vc '^#' $@.next) -eq 24 || { echo "picture: $$(grep -vc '^#' $@.next) SRAM clock gates, not 24"; rm -f $@.next; exit 1; }
	@mv $@.next $@
	@echo "picture: 24 SRAM clock gates"

# Rev E's picture marks its spare groups and its SRAM clock gates.
LAYOUT_MARKERS = $(if $(filter compact,$(GRADE)),$(LAYOUT_DIR)/spares.txt,$(if $(filter lp,$(GRADE)),$(LP_SRAM_GATES),$(if $(filter reve,$(GRADE)),$(LAYOUT_DIR)/spares.txt $(LP_SRAM_GATES))))
$(eval $(call layout_picture,$(ROUTED_STAGE),$(LAYOUT_DIR)/layout.png,$(LAYOUT_MARKERS)))
picture: $(LAYOUT_DIR)/layout.png

ifeq ($(GRADE),)
$(eval $(call layout_picture,$(REVB_STAGE),$(REVB_DIR)/layout.png))
picture-revb: $(REVB_DIR)/layout.png

$(eval $(call layout_picture,$(REVC_STAGE),$(REVC_DIR)/layout.png,$(REVC_INVENTORY)))
picture-revc: $(REVC_DIR)/layout.png

$(eval $(call layout_picture,$(REVC1_STAGE),$(REVC1_LAYOUT)/layout.png,$(REVC_INVENTORY)))
picture-revc1: $(REVC1_LAYOUT)/layout.png

# Mark the new cells of rev D
# Every cell of rev D that rev C1 lacks, fill left out, goes into a list in
# the form of a spare inventory, each cell a group of its own, so that each
# gets a marker.
REVD_NEW_CELLS = $(REVD_LAYOUT)/11_revd_new_cells.txt
$(REVD_NEW_CELLS): $(REVD_STAGE).odb
	@echo "picture: new cells of $(REVD_STAGE).def"
	@echo "# instance cell x_um y_um orientation group (x and y: placement origin)" > $@.next
	awk 'FNR == 1 { file++ } \
		/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^COMPONENTS/ { inside = 1; next } \
		/^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 !~ /^FILLER/ { \
			if (file == 1) { old[$$2] = 1; next } \
			if ($$2 in old) next; \
			for (i = 4; i < NF && $$i != "("; i++); \
			printf "%s %s %.3f %.3f %s %s\n", $$2, $$3, $$(i + 1) / units, $$(i + 2) / units, $$(i + 4), $$2 }' \
		$(REVD_START).def $(REVD_STAGE).def >> $@.next
	@test $$(grep -vc '^#' $@.next) -gt 0 || { echo "picture: no new cell in $(REVD_STAGE).def"; rm -f $@.next; exit 1; }
	@mv $@.next $@
	@echo "picture: $$(grep -vc '^#' $@) new cells"

$(eval $(call layout_picture,$(REVD_STAGE),$(REVD_LAYOUT)/layout.png,$(REVD_NEW_CELLS)))
picture-revd: $(REVD_LAYOUT)/layout.png
endif
