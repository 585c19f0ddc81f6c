# Equivalence checker commands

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
.PHONY: eqcheck eqcheck-channel eqcheck-top
eqcheck: equivalence
eqcheck-channel: equivalence-channel
eqcheck-top: equivalence-top
