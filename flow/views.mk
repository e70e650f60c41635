# Seille-EQ hand-off views

VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

.PHONY: views
.PRECIOUS: $(VIEW_DIR)/%.sha

# Write each corner's views in a session of its own
$(VIEW_DIR)/%.sha: $(ROUTED_STAGE).odb flow/views.tcl $(FUNC_SDC) $(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(THREADS))

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/%.sha
	@echo "views: $* corner"
	VIEW_CORNER=$* VIEW_STAGE=$(notdir $(ROUTED_STAGE)) VIEW_DIR=$(VIEW_DIR) $(LAYOUT_ENV) \
		$(call run_views,flow/views.tcl,$(VIEW_DIR)/views_$*.log) \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Hand the GDS over beside the other views
$(VIEW_DIR)/$(TOP).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES) $(VIEW_DIR)/$(TOP).gds
	@ls -l $(VIEW_DIR)

# Draw the routed layout for the README
# doc/layout.png is a copy of this picture from the run that the README names.
.PHONY: picture
$(LAYOUT_DIR)/routed.png: $(ROUTED_STAGE).odb flow/picture.tcl
	PICTURE_ROUTED=1 PICTURE_WIDTH=640 PICTURE_DEF=$(ROUTED_STAGE).def PICTURE_PNG=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }

picture: $(LAYOUT_DIR)/routed.png
