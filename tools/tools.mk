# Tool commands of the build

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
FORMAL_TOOL := sby

# Threads are fixed, so that runs repeat and share the machine predictably.
SYNTH_THREADS  := 8
LAYOUT_THREADS := 8
SYNTH_EFFORT   := medium

# Synthesis
# $(call synthesize,TOP,FILES,SDC,OUT,PARAMETERS,BLACKBOXES,MACRO_LIBS)
synthesize = mkdir -p $(4) && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBS='$(7)' \
	SYNTH_LIBS='$(KIT_LIBS)' SYNTH_LEFS='$(KIT_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(4)/synth.log

# Cell count line of a synthesis run's results
# $(call synth_cells,OUT)
synth_cells = grep -m1 '^cells' $(1)/results.txt

# Cell counts of a netlist
# $(call count_cells,TOP,NETLIST,OUT)
count_cells = $(SYNTH_TOOL) counts $(foreach lib,$(KIT_LIBS),--lib $(lib)) \
	$(foreach lib,$(MACRO_LIBS),--macro-lib $(lib)) --top $(1) -o $(3) $(2)

# Layout
# $(call layout,SCRIPT,LOG): the script reads its inputs from FLOW_* variables.
layout = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit -log $(2) $(1)
# $(call layout_hooked,SCRIPT,LOG): as layout, with the hooks that give the
# layout tool's own options to the stages after placement.
layout_hooked = LAYOUT_HOOKS=tools/layout_hooks.tcl $(call layout,$(1),$(2))

# Version lines for the run records
tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; \
	$(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Layout of the top level after placement
# Each run takes six threads and the top's own hooks.
TOP_LAYOUT_THREADS := 6
# $(call layout_top,SCRIPT,LOG)
layout_top = LAYOUT_HOOKS=tools/top_layout_hooks.tcl \
	$(LAYOUT_TOOL) -threads $(TOP_LAYOUT_THREADS) -no_init -exit -log $(2) $(1)

# Equivalence

EQUIV_THREADS := 4
# A level's proof took seconds on the routed netlists; ten minutes leave room
# for a harder design and still keep CI within its half hour.
EQUIV_WALL_S  := 600

# $(call prove_equal,TOP,FILES,NETLIST,STAGES,CLOCKS,BLACKBOXES,LIBS,OUT)
prove_equal = EQUIV_TOP='$(1)' EQUIV_FILES='$(2)' EQUIV_NETLIST='$(3)' EQUIV_STAGES='$(4)' \
	EQUIV_CLOCKS='$(5)' EQUIV_BLACKBOXES='$(6)' EQUIV_LIBS='$(7)' EQUIV_OUT='$(8)' \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_REF_TOOL=$(SYNTH_TOOL) EQUIV_CHECK_TOOL=$(EQUIV_TOOL) bash tools/eqcheck.sh

# Targets under the checker's name
# The Makefile includes this file before its first target, so the default goal
# is put back after these.
tools_default_goal := $(.DEFAULT_GOAL)
.PHONY: eqcheck eqcheck-channel eqcheck-top
eqcheck: equivalence
eqcheck-channel: equivalence-channel
eqcheck-top: equivalence-top
.DEFAULT_GOAL := $(tools_default_goal)
