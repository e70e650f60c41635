# Seille-EQ back-end stages

BACKEND_COMMON = flow/backend.tcl
ROUTED_STAGE = $(LAYOUT_DIR)/7_eco
GDS_FILE = $(LAYOUT_DIR)/$(TOP).gds

# Chain list of the routed stage
# A grade that orders its chains by leaf has the list that the tree stage
# wrote, and every other level the stitching's.
SCAN_ORDER_BY_LEAF := $(if $(GRADE),$(shell FLOW_GRADE=$(GRADE) tclsh flow/grade_setting.tcl scan_order_by_leaf 2> /dev/null))
ROUTED_CHAINS = $(LAYOUT_DIR)/$(if $(filter 1,$(SCAN_ORDER_BY_LEAF)),scan_chains_cts.txt,scan_chains.txt)

.PHONY: cts route eco gds maps sram-clock-report backend clock-tree-check clock-tree-check-negative layout-summary unit-slack

# Clock tree, routing and the routed-layout repair
# These stages time two corners in one session, where the end checks of
# clocks and constraints stop on the scene that they don't name, so they end
# on setup, hold and the electrical limits instead. The routing stage leaves
# the last few misses on extracted wires to the repair after it, and the
# stages count the router's violations themselves.
CTS_CHECKS = placement power_grid setup hold limits
ROUTE_CHECKS = placement power_grid routed
ECO_CHECKS = placement power_grid routed setup hold limits
$(eval $(call layout_stage,5_cts,flow/cts.tcl,$(LAYOUT_DIR)/4_place.odb,$(BACKEND_COMMON),$(CTS_CHECKS)))
$(eval $(call layout_stage,6_route,flow/route.tcl,$(LAYOUT_DIR)/5_cts.odb,$(BACKEND_COMMON),$(ROUTE_CHECKS)))
$(eval $(call layout_stage,7_1_eco_shift,flow/eco_shift.tcl,$(LAYOUT_DIR)/6_route.odb,flow/eco.tcl $(BACKEND_COMMON) $(SHIFT_SDC),$(ECO_CHECKS)))
$(eval $(call layout_stage,7_eco,flow/eco.tcl,$(LAYOUT_DIR)/7_1_eco_shift.odb,$(BACKEND_COMMON),$(ECO_CHECKS)))

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
eco: $(ROUTED_STAGE).odb

# Density and congestion maps
# The density map is drawn from the global placement, and the congestion
# map from a global route of the tree stage's database, as the routing
# stage starts it. The maps and their figures go to LAYOUT_DIR/maps.
MAPS_DIR = $(LAYOUT_DIR)/maps
$(MAPS_DIR)/route.segments: $(LAYOUT_DIR)/5_cts.odb flow/maps.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	@rm -f $@
	$(LAYOUT_ENV) $(call run_layout,flow/maps.tcl,$(MAPS_DIR)/route.log,placement) \
		|| { tail -20 $(MAPS_DIR)/route.log; exit 1; }
	@mv $(LAYOUT_DIR)/maps.segments $@

$(MAPS_DIR)/maps.log: $(MAPS_DIR)/route.segments $(LAYOUT_DIR)/5_cts.odb flow/maps.py
	python3 flow/maps.py --placed $(LAYOUT_DIR)/4_1_global.def --routed $(LAYOUT_DIR)/5_cts.def \
		--segments $< --density-png $(MAPS_DIR)/density.png --congestion-png $(MAPS_DIR)/congestion.png \
		> $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

maps: $(MAPS_DIR)/maps.log

# Stream the layout
# The stream is merged by KLayout from the DEF, the kit's cell layouts and
# its layer map.
$(GDS_FILE): $(ROUTED_STAGE).odb flow/gds.py
	@echo "gds: streaming $(ROUTED_STAGE).def"
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def_file=$(ROUTED_STAGE).def -rd gds_file=$@ \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/gds.log

gds: $(GDS_FILE)

# Check the clock tree
# The check times the routed layout in OpenROAD of its own accord, apart
# from the router's timer. Rev E keeps 15 ps of the 80 ps skew limit with
# the SRAM clock pins counted.
CLOCK_CHECK_SKEW = $(if $(filter reve,$(GRADE)),65)
clock_check = CHECK_DEF=$(ROUTED_STAGE).def CHECK_SPEF=$(ROUTED_STAGE).spef CHECK_SDC=$(FUNC_SDC) CLOCK_CHECK_SKEW_PS=$(1) \
	openroad -exit -no_splash -threads $(THREADS) scripts/clock_tree_check.tcl
CLOCK_CHECK = $(call clock_check,$(CLOCK_CHECK_SKEW))

clock-tree-check: $(ROUTED_STAGE).odb scripts/clock_tree_check.tcl
	@echo "clock tree check: $(ROUTED_STAGE)"
	$(CLOCK_CHECK) > $(LAYOUT_DIR)/clock_tree_check.log 2>&1 || { grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/clock_tree_check.log; tail -1 $(LAYOUT_DIR)/clock_tree_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/clock_tree_check.log
	@tail -1 $(LAYOUT_DIR)/clock_tree_check.log

# The same check with a skew limit of 5 ps must fail on skew
clock-tree-check-negative: $(ROUTED_STAGE).odb scripts/clock_tree_check.tcl
	@echo "clock tree check: negative test with a skew limit of 5 ps"
	@if $(call clock_check,5) > $(LAYOUT_DIR)/clock_tree_check_negative.log 2>&1; then \
		echo "clock tree check: passed on a 5 ps skew limit"; exit 1; fi
	@grep -q '^FAIL skew slow' $(LAYOUT_DIR)/clock_tree_check_negative.log \
		|| { echo "clock tree check: failed, but not on skew"; tail -5 $(LAYOUT_DIR)/clock_tree_check_negative.log; exit 1; }
	@echo "clock tree check: failed on skew as it must"

# Report the SRAMs' clock arrivals with the setup and hold margins at their pins
SRAM_CLOCK_REPORT = $(LAYOUT_DIR)/sram_clocks.txt
sram-clock-report: $(ROUTED_STAGE).odb scripts/sram_clock_report.tcl
	@echo "sram clocks: $(ROUTED_STAGE)"
	$(subst scripts/clock_tree_check.tcl,scripts/sram_clock_report.tcl,$(CLOCK_CHECK)) > $(SRAM_CLOCK_REPORT).log 2>&1 \
		|| { grep 'sram clocks:' $(SRAM_CLOCK_REPORT).log; tail -3 $(SRAM_CLOCK_REPORT).log; exit 1; }
	@grep '^sram clocks:' $(SRAM_CLOCK_REPORT).log | tee $(SRAM_CLOCK_REPORT)

# Print the figures of every stage side by side
LAYOUT_SUMMARIES = 5_cts 6_1_groute 6_route 7_1_eco_shift 7_eco
layout-summary:
	@cd $(LAYOUT_DIR) && for stage in $(LAYOUT_SUMMARIES); do \
		test -f $$stage.summary || { echo "layout summary: $$stage.summary is missing"; exit 1; }; \
	done
	@cd $(LAYOUT_DIR) && awk -F ' = ' 'FNR == 1 { stage[++count] = FILENAME } \
		{ sub(/\.summary$$/, "", stage[count]); if (count == 1) keys[++rows] = $$1; value[$$1, count] = $$2 } \
		END { printf "%-26s", "figure"; for (i = 1; i <= count; i++) printf "%14s", stage[i]; print ""; \
		for (r = 1; r <= rows; r++) { printf "%-26s", keys[r]; for (i = 1; i <= count; i++) printf "%14s", value[keys[r], i]; print "" } }' \
		$(addsuffix .summary,$(LAYOUT_SUMMARIES))

# Setup slack by unit on the routed layout
# The run records quote it. Another constraints file or threshold can be
# given, such as the grade's constraints on rev A's layout:
# make unit-slack UNIT_SDC=constraints/seille_eq_func_fast.sdc UNIT_THRESHOLD_PS=0
UNIT_SDC = $(FUNC_SDC)
UNIT_THRESHOLD_PS = 50
unit-slack:
	@UNIT_DEF=$(ROUTED_STAGE).def UNIT_SPEF=$(ROUTED_STAGE).spef UNIT_SDC=$(UNIT_SDC) UNIT_THRESHOLD_PS=$(UNIT_THRESHOLD_PS) \
		LAYOUT_DIR=$(LAYOUT_DIR)/unit_slack openroad -exit -no_splash -threads $(THREADS) scripts/unit_slack.tcl \
		> $(LAYOUT_DIR)/unit_slack.log 2>&1 || { tail -5 $(LAYOUT_DIR)/unit_slack.log; exit 1; }
	@grep '^unit slack' $(LAYOUT_DIR)/unit_slack.log

backend: $(GDS_FILE) clock-tree-check layout-summary
