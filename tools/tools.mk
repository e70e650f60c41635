# Tool commands

# Synthesis
# Add SLVT to SYNTH_EXTRA_VT only while the SLVT share stays within 32%.
SYNTH_EXTRA_VT ?=
run_synthesis = SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" LINEAR_TAPS=$(LINEAR_TAPS) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1

# Layout
# Stop at anything dropped or guessed, such as a constraint that matches
# nothing. The two resets are the only inputs without an input delay, because
# they are bounded by set_max_delay. The detailed router's note that it
# checks no density rule (DRT-9890) passes too: the kit has none.
LAYOUT_ALLOW = --allow 'STA-9760:2 input port(s) missing set_input_delay' --allow DRT-9890
run_layout = LAYOUT_SCRIPT=$(1) LAYOUT_CHECKS="$(3)" laypnr --no-guess $(LAYOUT_ALLOW) \
	-exit -no_splash -threads $(THREADS) -log $(2) tools/layout_stage.tcl > /dev/null

# Views
# The timing model leaves out exceptions with -through or -to, which makes
# it tighter than the block, never looser (LPN-0006). The session ends on
# the checks of a timed layout; htrans[0] is unread, so it has no endpoint.
run_views = LAYOUT_SCRIPT=$(1) LAYOUT_CHECKS="placement setup hold" laypnr --no-guess $(LAYOUT_ALLOW) --allow LPN-0006 \
	-exit -no_splash -threads $(THREADS) -log $(2) tools/layout_stage.tcl > /dev/null

# Simulation
run_simulation = poppy sim --threads $(THREADS) --seed 1 --top $(1) $(2)

# Equivalence
run_equivalence = TOP=$(TOP) THREADS=$(THREADS) bash tools/equiv.sh $(1) $(2) $(3) $(RTL)

# Versions
tool_versions = gatesyn --version && laypnr -version && poppy --version && eqcheck --version
