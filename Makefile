# Marcy-RFDAC build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD ?= build

include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := RVT LVT SLVT
# $(call kit_libs,CORNER) with CORNER one of SS, TT and FF
kit_libs      = $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_LIBS     := $(call kit_libs,SS)
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LIBS   := $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CORES   := 8
SIGNOFF_RUN_FLAGS ?=

# Cells kept out of synthesis
# Weak cells crowd the pins (the kit's own list); DFFHQx4 has no scan twin;
# scan flops, latches and other flop sizes are placed by the scan steps only.
# The alignment buffers' latches are instantiated in their wrapper, which
# synthesis keeps with a warning, so the list stays the same for both levels.
# The full adder and majority cells are slow at SS with their weak outputs, and
# carry chains built of them missed the placed clock by 60 ps.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* \
	DFFLQNx2* DFFLQNx3* SDF* DHL* DLL* FAx1* MAJ*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

CHANNEL_FILES := $(call design_files,designs/rfdac_channel.json)
TOP_FILES     := $(call design_files,designs/rfdac_top.json)
TOP_OWN_FILES := $(filter-out $(CHANNEL_FILES),$(TOP_FILES))

.PHONY: all synth-channel place-channel channel-views synth-top place-top channel-taps \
	pictures signoff-early signoff-early-channel signoff-early-top check check-floorplan \
	check-floorplan-channel check-floorplan-channel-routed check-floorplan-top ci-flow clean FORCE

all: place-top pictures

# Content stamps
# Each stage depends on a stamp that holds the hashes of its input files and
# of its settings. The stamp is written again only when one of them changes,
# so a stage is redone for new content, and a file that is only touched
# redoes nothing.
STAMPS := $(BUILD)/stamps
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)' | sha256sum; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) has new inputs"; fi

# Channel partition

CHANNEL_SYNTH   := $(BUILD)/rfdac_channel/synth
CHANNEL_PLACE   ?= $(BUILD)/rfdac_channel/place
CHANNEL_NETLIST ?= $(CHANNEL_SYNTH)/rfdac_channel.v
CHANNEL_VIEWS   := $(BUILD)/rfdac_channel/views

synth-channel: $(CHANNEL_SYNTH)/rfdac_channel.v

CHANNEL_SYNTH_INPUTS := $(CHANNEL_FILES) constraints/rfdac_channel_func.sdc tools/synth.tcl tools/tools.mk
CHANNEL_SYNTH_SETTINGS := $(CHANNEL_SYNTH) $(SYNTH_DONT_USE) $(KIT_LIBS) $(MACRO_LIBS)

$(STAMPS)/synth-channel: FORCE
	@$(call stamp,$(CHANNEL_SYNTH_INPUTS),$(CHANNEL_SYNTH_SETTINGS))

$(CHANNEL_SYNTH)/rfdac_channel.v: $(STAMPS)/synth-channel
	$(call synthesize,rfdac_channel,$(CHANNEL_FILES),constraints/rfdac_channel_func.sdc,$(CHANNEL_SYNTH),,,$(MACRO_LIBS))

place-channel: $(CHANNEL_PLACE)/rfdac_channel.def

CHANNEL_PLACE_INPUTS := $(CHANNEL_NETLIST) constraints/rfdac_channel_func.sdc $(wildcard flow/*.tcl) tools/tools.mk
CHANNEL_PLACE_SETTINGS := $(CHANNEL_PLACE) $(LAYOUT_DONT_USE) $(KIT_LIBS) $(KIT_LEFS) $(MACRO_LIBS) $(MACRO_LEFS)

$(STAMPS)/place-channel: $(CHANNEL_NETLIST) FORCE
	@$(call stamp,$(CHANNEL_PLACE_INPUTS),$(CHANNEL_PLACE_SETTINGS))

$(CHANNEL_PLACE)/rfdac_channel.def: $(STAMPS)/place-channel
	mkdir -p $(CHANNEL_PLACE)
	FLOW_LEVEL=rfdac_channel FLOW_NETLIST=$(CHANNEL_NETLIST) FLOW_OUT=$(CHANNEL_PLACE) \
	FLOW_SDC=constraints/rfdac_channel_func.sdc \
	KIT_LIBS='$(KIT_LIBS)' KIT_LEFS='$(KIT_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' \
	FLOW_DONT_USE='$(LAYOUT_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/place.tcl,$(CHANNEL_PLACE)/place.log)

# Channel views for the top
# The abstract and one timing model a corner come from the placed partition.
# The models' constraints are the functional ones without the input drivers,
# which the model would count into every arc, and without the case analysis
# on scan_en, so that the top's capture mode times it into the partition.
# test_mode stays held at 0: without it the reset's test bypass gives
# core_rst_n a setup time of most of a period, which is false in the
# functional modes. The reset's check is then raised to what flat timing
# bounds (reset_arcs.py, see block_views.tcl).
VIEW_CORNERS := ss tt ff
VIEW_RESET_ARCS = python3 flow/top/reset_arcs.py --lib $(1) --measures $(1).reset --pins '$(2)'
corner_name   = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

channel-views: $(CHANNEL_VIEWS)/rfdac_channel.lef \
	$(foreach corner,$(VIEW_CORNERS),$(CHANNEL_VIEWS)/rfdac_channel_$(corner).lib)

# The file is written again only when its content changes, so that an edit
# elsewhere in this Makefile does not rebuild the views and the stages after
# them.
$(CHANNEL_VIEWS)/rfdac_channel_views.sdc: constraints/rfdac_channel_func.sdc Makefile
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

CHANNEL_VIEW_INPUTS := $(CHANNEL_PLACE)/rfdac_channel.odb $(CHANNEL_VIEWS)/rfdac_channel_views.sdc \
	flow/top/block_views.tcl flow/top/reset_arcs.py tools/tools.mk
CHANNEL_VIEW_SETTINGS := $(CHANNEL_VIEWS) $(VIEW_CORNERS) $(MACRO_LIBS)

$(STAMPS)/channel-views: $(CHANNEL_PLACE)/rfdac_channel.def $(CHANNEL_VIEWS)/rfdac_channel_views.sdc FORCE
	@$(call stamp,$(CHANNEL_VIEW_INPUTS),$(CHANNEL_VIEW_SETTINGS))

$(CHANNEL_VIEWS)/rfdac_channel.lef: $(STAMPS)/channel-views
	VIEW_TOP=rfdac_channel VIEW_DB=$(CHANNEL_PLACE)/rfdac_channel.odb VIEW_LEF=$@ \
	KIT_LIBS= MACRO_LIBS= PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(CHANNEL_VIEWS)/rfdac_channel_lef.log)

$(CHANNEL_VIEWS)/rfdac_channel_%.lib: $(STAMPS)/channel-views
	VIEW_TOP=rfdac_channel VIEW_DB=$(CHANNEL_PLACE)/rfdac_channel.odb VIEW_LIB=$@ VIEW_CORNER=$* \
	VIEW_SDC=$(CHANNEL_VIEWS)/rfdac_channel_views.sdc VIEW_RESET_PINS=core_rst_n \
	KIT_LIBS='$(call kit_libs,$(call corner_name,$*))' MACRO_LIBS='$(MACRO_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(CHANNEL_VIEWS)/rfdac_channel_$*.log)
	$(call VIEW_RESET_ARCS,$@,core_rst_n)

# Cell counts over the sizing parameter
# Each count synthesizes a wrapper made in the build folder, so the RTL keeps its default.
TAPS_VALUES := 1 2 3 4

channel-taps: $(foreach taps,$(TAPS_VALUES),$(BUILD)/rfdac_channel/taps$(taps)/cell_usage.txt)
	@for taps in $(TAPS_VALUES); do \
		printf 'TAPS %s: ' $$taps; \
		$(call synth_cells,$(BUILD)/rfdac_channel/taps$$taps); \
	done

$(BUILD)/rfdac_channel/taps%/cell_usage.txt: $(CHANNEL_FILES) constraints/rfdac_channel_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	mkdir -p $(@D)/wrapper
	python3 scripts/taps_wrapper.py $* $(@D)/wrapper/rfdac_channel_taps$*.v
	$(call synthesize,rfdac_channel_taps$*,$(CHANNEL_FILES) $(@D)/wrapper/rfdac_channel_taps$*.v,constraints/rfdac_channel_func.sdc,$(@D),,,$(MACRO_LIBS))

# Channel partition after placement
# Clock tree and repair, routing with fill, the post-route ECO, the GDS merge
# and the views of the routed partition. The layout stages hold the slow and
# fast corners in one session, so that hold is repaired at both. The ECO
# stage's folder holds the routed layout that GDS, the views and sign-off read.
CHANNEL_CTS    := $(BUILD)/rfdac_channel/cts
CHANNEL_ROUTING := $(BUILD)/rfdac_channel/route
CHANNEL_ROUTE  := $(BUILD)/rfdac_channel/eco
CHANNEL_ROUTED_VIEWS := $(BUILD)/rfdac_channel/views_routed
FAST_LIBS      := $(call kit_libs,FF)
STAGE_SCRIPTS  := flow/route/load.tcl flow/route/report.tcl flow/route/rfdac_channel.tcl flow/rfdac_channel.tcl
KIT_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout of its memory macros, which stay empty in the GDS.
GDS_ALLOW_EMPTY := fakeram7_.*

.PHONY: cts-channel detail-route-channel route-channel eco-channel gds-channel channel-views-routed

# $(call channel_stage,SCRIPT,DATABASE,OUT)
channel_stage = mkdir -p $(3) && \
	FLOW_LEVEL=rfdac_channel FLOW_DB=$(2) FLOW_OUT=$(3) FLOW_SDC=constraints/rfdac_channel_func.sdc \
	FLOW_SHIFT_SDC=constraints/rfdac_channel_shift.sdc FLOW_CAPTURE_SDC=constraints/rfdac_channel_capture.sdc \
	SLOW_LIBS='$(KIT_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
	FLOW_DONT_USE='$(LAYOUT_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_hooked,$(1),$(3)/$(notdir $(basename $(1))).log)

cts-channel: $(CHANNEL_CTS)/rfdac_channel.odb

CHANNEL_CTS_INPUTS := $(CHANNEL_PLACE)/rfdac_channel.odb constraints/rfdac_channel_func.sdc \
	constraints/rfdac_channel_shift.sdc constraints/rfdac_channel_capture.sdc \
	flow/route/cts.tcl $(STAGE_SCRIPTS) tools/tools.mk tools/layout_hooks.tcl
CHANNEL_CTS_SETTINGS := $(CHANNEL_CTS) $(LAYOUT_DONT_USE) $(KIT_LIBS) $(FAST_LIBS) $(MACRO_LIBS)

$(STAMPS)/cts-channel: $(CHANNEL_PLACE)/rfdac_channel.def FORCE
	@$(call stamp,$(CHANNEL_CTS_INPUTS),$(CHANNEL_CTS_SETTINGS))

$(CHANNEL_CTS)/rfdac_channel.odb: $(STAMPS)/cts-channel
	$(call channel_stage,flow/route/cts.tcl,$(CHANNEL_PLACE)/rfdac_channel.odb,$(CHANNEL_CTS))

detail-route-channel: $(CHANNEL_ROUTING)/rfdac_channel.def

CHANNEL_ROUTE_INPUTS := $(CHANNEL_CTS)/rfdac_channel.odb constraints/rfdac_channel_func.sdc \
	constraints/rfdac_channel_shift.sdc constraints/rfdac_channel_capture.sdc \
	flow/route/route.tcl $(STAGE_SCRIPTS) tools/tools.mk tools/layout_hooks.tcl
CHANNEL_ROUTE_SETTINGS := $(CHANNEL_ROUTING) $(LAYOUT_DONT_USE) $(KIT_LIBS) $(FAST_LIBS) $(MACRO_LIBS)

$(STAMPS)/route-channel: $(CHANNEL_CTS)/rfdac_channel.odb FORCE
	@$(call stamp,$(CHANNEL_ROUTE_INPUTS),$(CHANNEL_ROUTE_SETTINGS))

$(CHANNEL_ROUTING)/rfdac_channel.def: $(STAMPS)/route-channel
	$(call channel_stage,flow/route/route.tcl,$(CHANNEL_CTS)/rfdac_channel.odb,$(CHANNEL_ROUTING))

# Post-route ECO
# The routed partition is timed on its extraction in every mode at both
# corners and repaired where it misses; with nothing to repair it is kept.
route-channel eco-channel: $(CHANNEL_ROUTE)/rfdac_channel.def

CHANNEL_ECO_INPUTS := $(CHANNEL_ROUTING)/rfdac_channel.odb $(CHANNEL_ROUTING)/rfdac_channel.spef \
	constraints/rfdac_channel_func.sdc constraints/rfdac_channel_shift.sdc constraints/rfdac_channel_capture.sdc \
	flow/route/eco.tcl flow/route/eco_steps.tcl $(STAGE_SCRIPTS) tools/tools.mk tools/layout_hooks.tcl
CHANNEL_ECO_SETTINGS := $(CHANNEL_ROUTE) $(LAYOUT_DONT_USE) $(KIT_LIBS) $(FAST_LIBS) $(MACRO_LIBS)

$(STAMPS)/eco-channel: $(CHANNEL_ROUTING)/rfdac_channel.def FORCE
	@$(call stamp,$(CHANNEL_ECO_INPUTS),$(CHANNEL_ECO_SETTINGS))

$(CHANNEL_ROUTE)/rfdac_channel.def: $(STAMPS)/eco-channel
	export FLOW_SPEF=$(CHANNEL_ROUTING)/rfdac_channel.spef; \
	$(call channel_stage,flow/route/eco.tcl,$(CHANNEL_ROUTING)/rfdac_channel.odb,$(CHANNEL_ROUTE))

gds-channel: $(CHANNEL_ROUTE)/rfdac_channel.gds

$(CHANNEL_ROUTE)/rfdac_channel.gds: $(CHANNEL_ROUTE)/rfdac_channel.def flow/route/merge_gds.py
	klayout -zz -r flow/route/merge_gds.py -rd design_def=$< -rd out_gds=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(KIT_LEFS) $(MACRO_LEFS)' \
		-rd cell_gds='$(KIT_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(CHANNEL_ROUTE)/merge_gds.log

# Views of the routed partition
# As for the placed partition, with the routed database and its extracted
# wires.
channel-views-routed: $(CHANNEL_ROUTED_VIEWS)/rfdac_channel.lef \
	$(foreach corner,$(VIEW_CORNERS),$(CHANNEL_ROUTED_VIEWS)/rfdac_channel_$(corner).lib)

$(CHANNEL_ROUTED_VIEWS)/rfdac_channel.lef: $(CHANNEL_ROUTE)/rfdac_channel.def flow/top/block_views.tcl
	mkdir -p $(@D)
	VIEW_TOP=rfdac_channel VIEW_DB=$(CHANNEL_ROUTE)/rfdac_channel.odb VIEW_LEF=$@ \
	KIT_LIBS= MACRO_LIBS= PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(CHANNEL_ROUTED_VIEWS)/rfdac_channel_lef.log)

$(CHANNEL_ROUTED_VIEWS)/rfdac_channel_%.lib: $(CHANNEL_ROUTE)/rfdac_channel.def \
	$(CHANNEL_VIEWS)/rfdac_channel_views.sdc flow/top/block_views.tcl flow/top/reset_arcs.py
	mkdir -p $(@D)
	VIEW_TOP=rfdac_channel VIEW_DB=$(CHANNEL_ROUTE)/rfdac_channel.odb VIEW_LIB=$@ VIEW_CORNER=$* \
	VIEW_SDC=$(CHANNEL_VIEWS)/rfdac_channel_views.sdc VIEW_SPEF=$(CHANNEL_ROUTE)/rfdac_channel.spef \
	VIEW_RESET_PINS=core_rst_n \
	KIT_LIBS='$(call kit_libs,$(call corner_name,$*))' MACRO_LIBS='$(MACRO_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(CHANNEL_ROUTED_VIEWS)/rfdac_channel_$*.log)
	$(call VIEW_RESET_ARCS,$@,core_rst_n)

# Top level

TOP_SYNTH   := $(BUILD)/rfdac_top/synth
TOP_PLACE   := $(BUILD)/rfdac_top/place
CHANNEL_LEF := $(CHANNEL_VIEWS)/rfdac_channel.lef
CHANNEL_LIB := $(CHANNEL_VIEWS)/rfdac_channel_ss.lib

# The partition is a hardened block: synthesis keeps it as an instance and
# times its pins by the slow view of the placed partition.
synth-top: $(TOP_SYNTH)/rfdac_top.v

TOP_SYNTH_INPUTS := $(TOP_FILES) $(CHANNEL_LIB) constraints/rfdac_top_func.sdc tools/synth.tcl tools/tools.mk
TOP_SYNTH_SETTINGS := $(TOP_SYNTH) $(SYNTH_DONT_USE) $(KIT_LIBS)

$(STAMPS)/synth-top: $(CHANNEL_LIB) FORCE
	@$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_SETTINGS))

$(TOP_SYNTH)/rfdac_top.v: $(STAMPS)/synth-top
	$(call synthesize,rfdac_top,$(TOP_FILES),constraints/rfdac_top_func.sdc,$(TOP_SYNTH),,rfdac_channel,$(CHANNEL_LIB))

place-top: $(TOP_PLACE)/rfdac_top.def

TOP_PLACE_INPUTS := $(TOP_SYNTH)/rfdac_top.v $(CHANNEL_LEF) $(CHANNEL_LIB) constraints/rfdac_top_func.sdc \
	$(filter-out flow/top/block_views.tcl,$(wildcard flow/top/*.tcl)) flow/scan_swap.tcl tools/tools.mk
TOP_PLACE_SETTINGS := $(TOP_PLACE) $(LAYOUT_DONT_USE) $(KIT_LIBS) $(KIT_LEFS)

$(STAMPS)/place-top: $(TOP_SYNTH)/rfdac_top.v $(CHANNEL_LEF) $(CHANNEL_LIB) FORCE
	@$(call stamp,$(TOP_PLACE_INPUTS),$(TOP_PLACE_SETTINGS))

$(TOP_PLACE)/rfdac_top.def: $(STAMPS)/place-top
	mkdir -p $(TOP_PLACE)
	FLOW_NETLIST=$(TOP_SYNTH)/rfdac_top.v FLOW_OUT=$(TOP_PLACE) FLOW_SDC=constraints/rfdac_top_func.sdc \
	KIT_LIBS='$(KIT_LIBS)' KIT_LEFS='$(KIT_LEFS)' MACRO_LIBS=$(CHANNEL_LIB) MACRO_LEFS=$(CHANNEL_LEF) \
	FLOW_DONT_USE='$(LAYOUT_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SCAN_SWAP=flow/top/scan_swap.tcl FLOW_SCAN_STITCH=flow/top/scan_stitch.tcl \
	$(call layout,flow/top/run.tcl,$(TOP_PLACE)/place.log)

# Layout pictures
pictures: $(CHANNEL_PLACE)/rfdac_channel.png $(TOP_PLACE)/rfdac_top.png

$(CHANNEL_PLACE)/rfdac_channel.png: $(CHANNEL_PLACE)/rfdac_channel.def scripts/layout_picture.tcl
	KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl

$(TOP_PLACE)/rfdac_top.png: $(TOP_PLACE)/rfdac_top.def scripts/layout_picture.tcl
	KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS=$(CHANNEL_LEF) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Checks

check: check-floorplan signoff-early

check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel: $(CHANNEL_PLACE)/rfdac_channel.def
	FLOW_LEVEL=rfdac_channel CHECK_DEF=$< KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The routed partition's utilization, with the cells as they stand
check-floorplan-channel-routed: $(CHANNEL_ROUTE)/rfdac_channel.def
	FLOW_LEVEL=rfdac_channel CHECK_STAGE=routed CHECK_DEF=$< KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_PLACE)/rfdac_top.def $(CHANNEL_PLACE)/rfdac_channel.def
	FLOW_LEVEL=rfdac_top CHECK_DEF=$< KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS=$(CHANNEL_LEF) \
	CHECK_PARTITION_CHAINS=$(CHANNEL_PLACE)/scan_chains.txt \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Early sign-off on each placed level
# The top reads the partition's views from this build folder.
signoff-early: signoff-early-channel signoff-early-top

signoff-early-channel: $(CHANNEL_PLACE)/rfdac_channel.def
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_channel.toml --early $< \
		--out $(BUILD)/signoff/rfdac_channel.early

signoff-early-top: $(TOP_PLACE)/rfdac_top.def channel-views
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_top.toml --early $< \
		--out $(BUILD)/signoff/rfdac_top.early

# Continuous integration of the flow
# Both levels are synthesized and placed, the partition's views written, and
# the floorplan checks and early sign-off run on each placed level. Make takes
# the prerequisites in this order.
ci-flow: place-channel channel-views place-top pictures check-floorplan signoff-early

clean:
	rm -rf $(BUILD)/rfdac_channel $(BUILD)/rfdac_top $(STAMPS)

# Scan shift and four-state reset checks
# Both call the simulator through the script in tools/. The scan check shifts
# through every chain of the placed netlists, the partitions' included in the
# top's; the four-state check runs the RTL and the synthesized netlists of
# both levels from an unknown state.
.PHONY: check-scan check-fourstate

SIMULATE      ?= tools/simulate.sh
SIM_THREADS   ?= 4
SCAN_OUT      ?= $(BUILD)/scan
FOURSTATE_OUT ?= $(BUILD)/fourstate
SIM_CHECK_ENV  = SIMULATE='$(SIMULATE)' SIM_THREADS=$(SIM_THREADS) KIT_VERILOG=$(PLATFORM_DIR)/verilog/stdcell

check-scan: $(CHANNEL_PLACE)/rfdac_channel.def $(TOP_PLACE)/rfdac_top.def
	$(SIM_CHECK_ENV) python3 tests/scan/run_scan.py \
		--channel-netlist $(CHANNEL_PLACE)/rfdac_channel.v --channel-chains $(CHANNEL_PLACE)/scan_chains.txt \
		--top-netlist $(TOP_PLACE)/rfdac_top.v --top-chains $(TOP_PLACE)/scan_chains.txt \
		--out $(SCAN_OUT)

check-fourstate: $(CHANNEL_NETLIST) $(TOP_SYNTH)/rfdac_top.v
	$(SIM_CHECK_ENV) python3 tests/fourstate/run_fourstate.py \
		--channel-netlist $(CHANNEL_NETLIST) --top-netlist $(TOP_SYNTH)/rfdac_top.v \
		--out $(FOURSTATE_OUT)

# Top level after placement
# The placed top is read over the routed partition's abstract and timed by
# its views, one a corner. The clock trees, timing repair, routing with fill,
# the post-route ECO and the GDS merge follow; the merge takes the
# partitions' own GDS. Each layout stage holds the slow and fast corners in
# one session. The ECO stage's folder holds the routed layout.
TOP_CTS            := $(BUILD)/rfdac_top/cts
TOP_ROUTING        := $(BUILD)/rfdac_top/route
TOP_ROUTE          := $(BUILD)/rfdac_top/eco
TOP_PLACED_DEF     ?= $(TOP_PLACE)/rfdac_top.def
TOP_CHANNEL_VIEWS  ?= $(CHANNEL_ROUTED_VIEWS)
TOP_CHANNEL_GDS    ?= $(CHANNEL_ROUTE)/rfdac_channel.gds
TOP_CHANNEL_FILES  := $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef $(TOP_CHANNEL_VIEWS)/rfdac_channel_ss.lib \
	$(TOP_CHANNEL_VIEWS)/rfdac_channel_ff.lib
TOP_SDCS           := constraints/rfdac_top_func.sdc constraints/rfdac_top_shift.sdc constraints/rfdac_top_capture.sdc
TOP_STAGE_SCRIPTS  := flow/top/load.tcl flow/top/route_settings.tcl flow/top/settings.tcl flow/top/geometry.tcl \
	flow/top/clock_report.tcl flow/route/report.tcl tools/tools.mk tools/top_layout_hooks.tcl tools/layout_hooks.tcl
TOP_STAGE_SETTINGS := $(LAYOUT_DONT_USE) $(KIT_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(TOP_CHANNEL_VIEWS)

.PHONY: cts-top detail-route-top route-top eco-top gds-top

# $(call top_stage,SCRIPT,INPUT,OUT) with INPUT as FLOW_DEF=FILE or FLOW_DB=FILE
top_stage = mkdir -p $(3) && \
	FLOW_OUT=$(3) $(2) FLOW_SDC=constraints/rfdac_top_func.sdc \
	FLOW_SHIFT_SDC=constraints/rfdac_top_shift.sdc FLOW_CAPTURE_SDC=constraints/rfdac_top_capture.sdc \
	SLOW_LIBS='$(KIT_LIBS)' FAST_LIBS='$(FAST_LIBS)' KIT_LEFS='$(KIT_LEFS)' \
	PARTITION_LEF=$(TOP_CHANNEL_VIEWS)/rfdac_channel.lef \
	PARTITION_SLOW_LIB=$(TOP_CHANNEL_VIEWS)/rfdac_channel_ss.lib \
	PARTITION_FAST_LIB=$(TOP_CHANNEL_VIEWS)/rfdac_channel_ff.lib \
	FLOW_DONT_USE='$(LAYOUT_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_top,$(1),$(3)/$(notdir $(basename $(1))).log)

cts-top: $(TOP_CTS)/rfdac_top.odb

TOP_CTS_INPUTS := $(TOP_PLACED_DEF) $(TOP_CHANNEL_FILES) $(TOP_SDCS) flow/top/cts.tcl flow/top/clock_tree.tcl \
	$(TOP_STAGE_SCRIPTS)

$(STAMPS)/cts-top: $(TOP_PLACED_DEF) $(TOP_CHANNEL_FILES) FORCE
	@$(call stamp,$(TOP_CTS_INPUTS),$(TOP_CTS) $(TOP_STAGE_SETTINGS))

$(TOP_CTS)/rfdac_top.odb: $(STAMPS)/cts-top
	$(call top_stage,flow/top/cts.tcl,FLOW_DEF=$(TOP_PLACED_DEF),$(TOP_CTS))

detail-route-top: $(TOP_ROUTING)/rfdac_top.def

TOP_ROUTE_INPUTS := $(TOP_CTS)/rfdac_top.odb $(TOP_CHANNEL_FILES) $(TOP_SDCS) flow/top/route.tcl $(TOP_STAGE_SCRIPTS)

$(STAMPS)/route-top: $(TOP_CTS)/rfdac_top.odb FORCE
	@$(call stamp,$(TOP_ROUTE_INPUTS),$(TOP_ROUTING) $(TOP_STAGE_SETTINGS))

$(TOP_ROUTING)/rfdac_top.def: $(STAMPS)/route-top
	$(call top_stage,flow/top/route.tcl,FLOW_DB=$(TOP_CTS)/rfdac_top.odb,$(TOP_ROUTING))

# Post-route ECO of the top
route-top eco-top: $(TOP_ROUTE)/rfdac_top.def

TOP_ECO_INPUTS := $(TOP_ROUTING)/rfdac_top.odb $(TOP_ROUTING)/rfdac_top.spef $(TOP_CHANNEL_FILES) $(TOP_SDCS) \
	flow/top/eco.tcl flow/route/eco_steps.tcl $(TOP_STAGE_SCRIPTS)

$(STAMPS)/eco-top: $(TOP_ROUTING)/rfdac_top.def FORCE
	@$(call stamp,$(TOP_ECO_INPUTS),$(TOP_ROUTE) $(TOP_STAGE_SETTINGS))

$(TOP_ROUTE)/rfdac_top.def: $(STAMPS)/eco-top
	export FLOW_SPEF=$(TOP_ROUTING)/rfdac_top.spef; \
	$(call top_stage,flow/top/eco.tcl,FLOW_DB=$(TOP_ROUTING)/rfdac_top.odb,$(TOP_ROUTE))

gds-top: $(TOP_ROUTE)/rfdac_top.gds

$(TOP_ROUTE)/rfdac_top.gds: $(TOP_ROUTE)/rfdac_top.def $(TOP_CHANNEL_GDS) $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef \
	flow/top/merge_gds.py
	klayout -zz -r flow/top/merge_gds.py -rd design_def=$< -rd out_gds=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files='$(KIT_LEFS) $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef' \
		-rd cell_gds='$(KIT_GDS)' -rd block_gds='$(TOP_CHANNEL_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		2>&1 | tee $(TOP_ROUTE)/merge_gds.log

# Pictures of the routed levels
.PHONY: pictures-routed

pictures-routed: $(CHANNEL_ROUTE)/rfdac_channel.png $(TOP_ROUTE)/rfdac_top.png

$(CHANNEL_ROUTE)/rfdac_channel.png: $(CHANNEL_ROUTE)/rfdac_channel.def scripts/layout_picture.tcl
	KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl

$(TOP_ROUTE)/rfdac_top.png: $(TOP_ROUTE)/rfdac_top.def scripts/layout_picture.tcl
	KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS=$(TOP_CHANNEL_VIEWS)/rfdac_channel.lef PICTURE_DEF=$< PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Continuous integration
# The test command. The flow runs first, because the top's sign-off
# configuration reads the bump list that the placed top writes. The routed
# levels are held to no router violation and no negative slack that
# signoff/pending doesn't list.
# The function checks take about half an hour, mostly the top's mutants, and
# read nothing that the later steps write, so they run in a second make
# beside the routing and the netlist checks. Their log is shown at the end.
.PHONY: ci ci-model ci-route ci-function ci-checks

ci: ci-model ci-flow
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-checks || status=1; \
	wait $$function || { status=1; echo "ci: ci-function failed"; }; \
	echo "ci: ci-function log"; cat $(BUILD)/ci_function.log; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: every step passed"

ci-checks: ci-route check-scan check-fourstate

ci-model:
	python3 model/test_model.py
	python3 tests/route/test_check_route.py
	python3 atpg/engine/tests/run_tests.py --engine $(ATPG_ENGINE)

ci-route: route-channel gds-channel channel-views-routed route-top check-floorplan-channel-routed
	python3 scripts/check_route.py --level rfdac_channel --log $(CHANNEL_ROUTING)/route.log --log $(CHANNEL_ROUTE)/eco.log
	python3 scripts/check_route.py --level rfdac_top --log $(TOP_ROUTING)/route.log --log $(TOP_ROUTE)/eco.log

ci-function:
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_channel.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/rfdac_channel.function
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_top.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/rfdac_top.function

# Equivalence of each level's last netlist
# The routed netlist of each level is proved equal to its RTL, with scan held
# off. The top holds the partition as a black box, compared at its pins. Its
# synthesis stages name the partition without defining it, so the top's proof
# runs without them as hints. Set EQUIV_CHANNEL_NETLIST or EQUIV_TOP_NETLIST
# to prove another netlist, such as a frozen run.

.PHONY: equivalence equivalence-channel equivalence-top

EQUIV_OUT             ?= $(BUILD)/equivalence
EQUIV_CHANNEL_NETLIST ?= $(CHANNEL_ROUTE)/rfdac_channel.v
EQUIV_TOP_NETLIST     ?= $(TOP_ROUTE)/rfdac_top.v

# The routed netlists are written with the routed databases.
$(CHANNEL_ROUTE)/rfdac_channel.v: $(CHANNEL_ROUTE)/rfdac_channel.def ;
$(TOP_ROUTE)/rfdac_top.v: $(TOP_ROUTE)/rfdac_top.def ;

# March C- through the TAP on the routed netlists
# The SVF files are written from the TAP's registers, and the bench replays
# them: every macro sound, then one bit of one macro held at 0, which must
# fail alone, then the stuck run's file on sound macros, which must differ in
# that fail bit alone. Polling runs measure when the result can be read, and
# the file's wait must be 1.5 times that.
.PHONY: check-mbist mbist-svf

MBIST_OUT         ?= $(BUILD)/mbist
MBIST_FAULT_MACRO := u_ch5.u_lut.u_ram_a1
MBIST_FAULT_BIT   := 3

mbist-svf: $(MBIST_OUT)/rfdac_mbist.svf

$(MBIST_OUT)/rfdac_mbist.svf: tests/mbist/write_svf.py
	python3 tests/mbist/write_svf.py --out $@

$(MBIST_OUT)/rfdac_mbist_stuck.svf: tests/mbist/write_svf.py Makefile
	python3 tests/mbist/write_svf.py --failing $(MBIST_FAULT_MACRO) --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

check-mbist: $(TOP_ROUTE)/rfdac_top.v $(CHANNEL_ROUTE)/rfdac_channel.v \
		$(MBIST_OUT)/rfdac_mbist.svf $(MBIST_OUT)/rfdac_mbist_stuck.svf
	$(SIM_CHECK_ENV) python3 tests/mbist/run_mbist.py \
		--top-netlist $(TOP_ROUTE)/rfdac_top.v --channel-netlist $(CHANNEL_ROUTE)/rfdac_channel.v \
		--svf $(MBIST_OUT)/rfdac_mbist.svf --stuck-svf $(MBIST_OUT)/rfdac_mbist_stuck.svf \
		--fault $(MBIST_FAULT_MACRO).u_macro:$(MBIST_FAULT_BIT) --out $(MBIST_OUT)

# Scan description and capture simulation
# The description traces every chain of the last netlists from its scan_in
# port to its scan_out port and lists the 36 chains as the top's ports see
# them. The capture check loads a pattern through the description, pulses
# core_clk twice so that an alignment entry written in the first capture is
# read in the second, and unloads. It runs the sound top, copies with a
# stuck latch and a stuck entry gate, and the same with one capture. The
# reset runs assert core_rst_n between two such patterns with the clocks
# stopped around its edges, and check the state that the second load shifts
# out against a cycle simulation of the RTL's reset, the sound top and a copy
# with one flop that the reset does not reach.
.PHONY: scan-description check-scan-capture

SCAN_DESCRIPTION := $(SCAN_OUT)/scan_description.json
SCAN_CAPTURE_OUT ?= $(SCAN_OUT)/capture

$(TOP_PLACE)/scan_chains.txt: $(TOP_PLACE)/rfdac_top.def ;
$(CHANNEL_PLACE)/scan_chains.txt: $(CHANNEL_PLACE)/rfdac_channel.def ;

scan-description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(TOP_ROUTE)/rfdac_top.v $(CHANNEL_ROUTE)/rfdac_channel.v $(TOP_PLACE)/scan_chains.txt \
		$(CHANNEL_PLACE)/scan_chains.txt scripts/scan_description.py
	python3 scripts/scan_description.py --top-netlist $(TOP_ROUTE)/rfdac_top.v \
		--top-chains $(TOP_PLACE)/scan_chains.txt --channel-netlist $(CHANNEL_ROUTE)/rfdac_channel.v \
		--channel-chains $(CHANNEL_PLACE)/scan_chains.txt --out $(SCAN_OUT)

check-scan-capture: $(SCAN_DESCRIPTION)
	$(SIM_CHECK_ENV) python3 tests/scan/run_scan_capture.py --description $(SCAN_DESCRIPTION) \
		--top-netlist $(TOP_ROUTE)/rfdac_top.v --channel-netlist $(CHANNEL_ROUTE)/rfdac_channel.v \
		--out $(SCAN_CAPTURE_OUT)

# Placement legality of the routed top
# Sign-off's placement check stops on the top, whose rows stop under the
# partitions, so this check stands in for it there: every row cell on a row,
# on the site grid and in the row's orientation, no overlap, and nothing
# under a partition.
.PHONY: check-placement-top

check-placement-top: $(TOP_ROUTE)/rfdac_top.def
	CHECK_LEFS='$(KIT_LEFS) $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef' CHECK_DEF=$< \
		$(call layout,scripts/check_placement.tcl,$(BUILD)/rfdac_top/check_placement.log)

# Flat timing across the hierarchy
# The routed top is timed with the routed partition in each of its copies,
# each copy by the partition's own parasitics, in every mode at SS and FF.
# Each mode and corner has a session of its own, so that no clock latency
# mixes two corners.
.PHONY: check-flat-timing

FLAT_TIMING_OUT ?= $(BUILD)/flat_timing

check-flat-timing: private LAYOUT_THREADS = 4
check-flat-timing: $(TOP_ROUTE)/rfdac_top.def $(CHANNEL_ROUTE)/rfdac_channel.def
	python3 scripts/flat_timing.py \
		--top-netlist $(TOP_ROUTE)/rfdac_top.v --top-spef $(TOP_ROUTE)/rfdac_top.spef \
		--top-log $(TOP_ROUTE)/eco.log \
		--partition-netlist $(CHANNEL_ROUTE)/rfdac_channel.v --partition-spef $(CHANNEL_ROUTE)/rfdac_channel.spef \
		--partition-log $(CHANNEL_ROUTE)/eco.log \
		--corner ss '$(KIT_LIBS) $(MACRO_LIBS)' --corner ff '$(FAST_LIBS) $(MACRO_LIBS)' \
		--session '$(call layout,scripts/flat_timing.tcl,{log})' \
		--out $(FLAT_TIMING_OUT)

# Scan enable timing of each level
# Each routed level is timed alone in capture, the top on the partition's
# views, at SS and FF, for the worst slack at the scan flops' and clock
# gates' enables and the tree's slew. check-flat-timing gives the same
# figures across the hierarchy.
.PHONY: report-scan-enable

SCAN_ENABLE_OUT ?= $(BUILD)/scan_enable

# $(call scan_enable,LEVEL,DATABASE,SPEF,SDC,CORNER,LIBS)
scan_enable = SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_DB=$(strip $(2)) SCAN_ENABLE_SPEF=$(strip $(3)) SCAN_ENABLE_SDC=$(strip $(4)) \
	SCAN_ENABLE_CORNER=$(strip $(5)) SCAN_ENABLE_LIBS='$(strip $(6))' SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT)/$(1)_$(strip $(5)).txt \
	$(call layout,scripts/scan_enable_level.tcl,$(SCAN_ENABLE_OUT)/$(1)_$(strip $(5)).log)

report-scan-enable: private LAYOUT_THREADS = 4
report-scan-enable: $(CHANNEL_ROUTE)/rfdac_channel.def $(TOP_ROUTE)/rfdac_top.def channel-views-routed
	mkdir -p $(SCAN_ENABLE_OUT)
	$(foreach corner,ss ff,$(call scan_enable,rfdac_channel,$(CHANNEL_ROUTE)/rfdac_channel.odb,\
		$(CHANNEL_ROUTE)/rfdac_channel.spef,constraints/rfdac_channel_capture.sdc,$(corner),\
		$(call kit_libs,$(call corner_name,$(corner))) $(MACRO_LIBS)) && \
	$(call scan_enable,rfdac_top,$(TOP_ROUTE)/rfdac_top.odb,$(TOP_ROUTE)/rfdac_top.spef,\
		constraints/rfdac_top_capture.sdc,$(corner),\
		$(call kit_libs,$(call corner_name,$(corner))) $(TOP_CHANNEL_VIEWS)/rfdac_channel_$(corner).lib) && ) true
	cat $(SCAN_ENABLE_OUT)/*.txt

# Time borrowed by the alignment latches
# A latch that borrows reads a setup slack of 0 at its data pin, so the
# report gives the time borrowed and the slack of the paths that continue
# from the latches, at SS and FF.
.PHONY: report-latches

report-latches: $(TOP_ROUTE)/rfdac_top.def
	export FLOW_SPEF=$(TOP_ROUTE)/rfdac_top.spef; \
	$(call top_stage,scripts/latch_report.tcl,FLOW_DB=$(TOP_ROUTE)/rfdac_top.odb,$(BUILD)/rfdac_top/latches)

# Static IR drop at the heavier load
# Both levels are analyzed at 1.25 times the full functional load and at
# 1.25 times the MBIST load, the top with each partition drawn at its supply
# pins, and the drops of the two levels are added. The powers are the
# sign-off runs' typical-corner figures, so the supply is the typical 0.7 V.
.PHONY: check-ir

IR_OUT         ?= $(BUILD)/ir_drop
IR_CHANNEL_RUN ?= $(BUILD)/signoff/rfdac_channel
IR_TOP_RUN     ?= $(BUILD)/signoff/rfdac_top
IR_CHANNEL_DB  ?= $(CHANNEL_ROUTE)/rfdac_channel.odb
IR_TOP_DB      ?= $(TOP_ROUTE)/rfdac_top.odb
IR_SCALE       ?= 1.25
IR_VOLTS       := 0.7
IR_LIMIT_PCT   := 3.0
IR_MACRO_MW    := 1.2

# $(call ir_level,LEVEL,DATABASE,POWER,SOURCES,PARTITION_LOADS,BIST_CELLS)
ir_level = IR_LEVEL=$(1) IR_DB=$(2) IR_POWER=$(3) IR_SOURCES=$(4) IR_PARTITION_LOADS=$(5) \
	IR_BIST_CELLS='$(6)' IR_OUT=$(IR_OUT)/$(1) IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) \
	IR_MACRO_MW=$(IR_MACRO_MW) IR_PARTITION=rfdac_channel PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,scripts/ir_drop.tcl,$(IR_OUT)/$(1).log)

check-ir: LAYOUT_THREADS := 4
check-ir:
	rm -rf $(IR_OUT)
	mkdir -p $(IR_OUT)
	python3 scripts/ir_drop.py prepare --channel-run $(IR_CHANNEL_RUN) --channel-def $(CHANNEL_ROUTE)/rfdac_channel.def \
		--top-run $(IR_TOP_RUN) --top-def $(TOP_ROUTE)/rfdac_top.def \
		--sources $(TOP_PLACE)/power_sources.toml --out $(IR_OUT)
	$(call ir_level,rfdac_channel,$(IR_CHANNEL_DB),$(IR_CHANNEL_RUN)/power/instances.tsv,,,u_lut.u_collar.* u_lut.u_ram_*.u_icg.*)
	$(call ir_level,rfdac_top,$(IR_TOP_DB),$(IR_TOP_RUN)/power/instances.tsv,$(IR_OUT)/sources,$(IR_OUT)/rfdac_channel/loads.tsv,u_mbist.* u_bist_stage*)
	python3 scripts/ir_drop.py report --out $(IR_OUT) --volts $(IR_VOLTS) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT)

equivalence: equivalence-channel equivalence-top

equivalence-channel: $(EQUIV_CHANNEL_NETLIST) $(CHANNEL_SYNTH)/rfdac_channel.v
	$(call prove_equal,rfdac_channel,$(CHANNEL_FILES),$(EQUIV_CHANNEL_NETLIST),$(CHANNEL_SYNTH)/stages,core_clk,,$(KIT_LIBS) $(MACRO_LIBS),$(EQUIV_OUT)/rfdac_channel)

equivalence-top: $(EQUIV_TOP_NETLIST)
	$(call prove_equal,rfdac_top,$(TOP_FILES),$(EQUIV_TOP_NETLIST),,core_clk pclk tck,rfdac_channel,$(KIT_LIBS),$(EQUIV_OUT)/rfdac_top)

# The proofs, the MBIST and scan capture runs on the routed netlists and the
# hand-off views close CI, after the flow has routed both levels.
ci-checks: equivalence check-mbist check-placement-top check-bridge-mutant check-scan-capture handoff check-handoff-negative \
	ci-eco check-atpg-partition eco-bench-negative

# Proof that top mutant 21 is equivalent in the interface's use
# Sign-off's mutants check leaves top mutant 21 (the bridge's outstanding_q
# set when no command is taken) alive. The proof runs the configuration path
# of the RTL in the interface's clocks and reset lengths, with a witness that
# the path works there and a control without the reset lengths, which must
# fail (tests/formal). Two more jobs let pclk run slower and prove the core
# reset's bound of three pclk edges: at three no access outlives the reset,
# and at two one must. The witness holds the clocks to one pattern that the
# interface allows and searches by bounded model checking, which ends in
# seconds, where a free clock phase let its search run past its limit. Three
# jobs run at a time, each within its own limit.
.PHONY: check-bridge-mutant

check-bridge-mutant:
	rm -rf $(BUILD)/formal/bridge_mutant
	python3 tests/formal/run_bridge_mutant.py --prover $(FORMAL_TOOL) --out $(BUILD)/formal/bridge_mutant

# Sign-off
# Rebuilds both levels to GDS from the committed files, runs the whole
# sign-off at the partition and then at the top, whose levels check reads the
# partition's run, and then the project's own checks. Release 1.2's ECO then
# runs on those layouts, with its own sign-off runs and checks. It runs
# outside CI. With SIGNOFF_RUN_FLAGS=--release every whole run applies the
# release bars. Every step runs even after a failure, and the target fails
# if any did.
.PHONY: signoff signoff-channel signoff-top

SIGNOFF_STEPS := signoff-channel signoff-top check-floorplan ci-route check-placement-top check-scan check-fourstate \
	check-scan-capture check-mbist check-flat-timing equivalence check-ir check-bridge-mutant \
	handoff check-models report-scan-enable signoff-eco

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-channel: gds-channel channel-views-routed
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_channel.toml $(SIGNOFF_RUN_FLAGS) \
		--out $(BUILD)/signoff/rfdac_channel

signoff-top: gds-top
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_top.toml $(SIGNOFF_RUN_FLAGS) \
		--out $(BUILD)/signoff/rfdac_top

# Hand-off views
# The routed top's views for chip integration go into one folder, with the
# partition's views that the top uses. The top's timing models are written
# as the partition's are, one session a corner with that corner's Liberty
# and the partition's model of the same corner, from the functional
# constraints without the input drivers. The extraction rules have one
# corner, so the top has one SPEF. Every view is then read back and compared
# with the routed DEF, and check-handoff-negative shows the checks failing
# on damaged copies.
.PHONY: handoff check-handoff-negative

HANDOFF           ?= $(BUILD)/handoff
HANDOFF_WORK      := $(BUILD)/rfdac_top/handoff
HANDOFF_PARTITION := $(HANDOFF)/rfdac_channel
HANDOFF_MODES     := func mbist shift capture
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDCS      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	$(HANDOFF)/rfdac_top_$(mode)_$(corner).sdc))
HANDOFF_VIEWS     := $(addprefix $(HANDOFF)/,rfdac_top.gds rfdac_top.lef rfdac_top.v rfdac_top_physical.v \
	rfdac_top.spef pin_order.csv) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/rfdac_top_$(corner).lib) \
	$(HANDOFF_SDCS) \
	$(addprefix $(HANDOFF_PARTITION)/,rfdac_channel.lef rfdac_channel.v rfdac_channel.spef) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PARTITION)/rfdac_channel_$(corner).lib)
HANDOFF_CHECK     := openroad -no_init -no_splash -exit
HANDOFF_CHECK_ENV  = CHECK_VIEWS=$(HANDOFF) CHECK_WORK=$(HANDOFF_WORK)/check CHECK_DEF=$(TOP_ROUTE)/rfdac_top.def \
	KIT_LEFS='$(KIT_LEFS)' KIT_LIBS='$(KIT_LIBS)' CHECK_MODES='$(HANDOFF_MODES)' CHECK_CORNERS='$(VIEW_CORNERS)' \
	CHECK_SDC_CORNERS='$(HANDOFF_SDC_CORNERS)'

handoff: $(HANDOFF_WORK)/checked

# Copy the routed files and the partition's views
$(HANDOFF)/rfdac_top.gds: $(TOP_ROUTE)/rfdac_top.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rfdac_top.spef: $(TOP_ROUTE)/rfdac_top.def
	mkdir -p $(@D)
	cp $(TOP_ROUTE)/rfdac_top.spef $@

$(HANDOFF_PARTITION)/rfdac_channel.lef: $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PARTITION)/rfdac_channel_%.lib: $(TOP_CHANNEL_VIEWS)/rfdac_channel_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PARTITION)/rfdac_channel.v $(HANDOFF_PARTITION)/rfdac_channel.spef: $(CHANNEL_ROUTE)/rfdac_channel.def
	mkdir -p $(@D)
	cp $(CHANNEL_ROUTE)/$(@F) $@

# Write the abstract and both netlists
$(HANDOFF)/rfdac_top.lef $(HANDOFF)/rfdac_top.v $(HANDOFF)/rfdac_top_physical.v &: $(TOP_ROUTE)/rfdac_top.def \
	flow/handoff/views.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	VIEW_DB=$(TOP_ROUTE)/rfdac_top.odb VIEW_LEF=$(HANDOFF)/rfdac_top.lef VIEW_NETLIST=$(HANDOFF)/rfdac_top.v \
	VIEW_PHYSICAL_NETLIST=$(HANDOFF)/rfdac_top_physical.v \
	$(call layout,flow/handoff/views.tcl,$(HANDOFF_WORK)/views.log)

# Write the plain constraints, one file a mode and corner
# The project's files take each port budget against a register's clock
# arrival from the sign-off helper, which an integrator's timer lacks. Each
# session loads the routed top as the check below does, reads the project's
# file with the helper and writes every budget as a figure against its
# clock, which holds that corner's clock latency.
HANDOFF_SDC_INPUTS := $(HANDOFF)/rfdac_top.v $(HANDOFF)/rfdac_top.spef $(HANDOFF_PARTITION)/rfdac_channel.lef \
	flow/handoff/plain_sdc.tcl

# $(call plain_sdc_rule,CORNER)
define plain_sdc_rule
$(HANDOFF)/rfdac_top_%_$(1).sdc: constraints/rfdac_top_%.sdc $(HANDOFF_PARTITION)/rfdac_channel_$(1).lib \
	$(HANDOFF_SDC_INPUTS)
	mkdir -p $(HANDOFF_WORK)/sdc
	SDC_PROJECT=$$< SDC_CORNER=$(1) SDC_OUT=$$@ SDC_NETLIST=$(HANDOFF)/rfdac_top.v SDC_SPEF=$(HANDOFF)/rfdac_top.spef \
	SDC_LEFS='$(KIT_LEFS) $(HANDOFF_PARTITION)/rfdac_channel.lef' \
	SDC_LIBS='$(call kit_libs,$(call corner_name,$(1))) $(HANDOFF_PARTITION)/rfdac_channel_$(1).lib' \
	$(HANDOFF_CHECK) flow/handoff/plain_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc/$$(notdir $$(basename $$@)).log
endef
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call plain_sdc_rule,$(corner))))

# Compare the plain constraints with the project's
# Each plain file and the project's file of its mode are read in two
# sessions, the first without the helper, and the worst setup and hold slack
# at every port must agree within 1 ps.
$(HANDOFF_WORK)/sdc_checked: $(HANDOFF_SDCS) $(foreach mode,$(HANDOFF_MODES),constraints/rfdac_top_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_PARTITION)/rfdac_channel_$(corner).lib) \
	$(HANDOFF_SDC_INPUTS) scripts/check_handoff_sdc.py scripts/check_handoff_sdc.tcl
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/check_handoff_sdc.py --views $(HANDOFF) --modes $(HANDOFF_MODES) \
		$(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner) '$(call kit_libs,$(call corner_name,$(corner)))') \
		--lefs '$(KIT_LEFS)' --openroad '$(HANDOFF_CHECK)' --jobs 3 --out $(HANDOFF_WORK)/sdc_compare \
		2>&1 | tee $(HANDOFF_WORK)/check_sdc.log
	touch $@

# Write one timing model a corner
# Each reset is bounded from its port without clock latency, but the model's
# check at the reset port counts the top's own clock latency, which made the
# model up to 441 ps looser than flat timing. Its checks are raised by that
# latency and by the paths that case analysis stops. Each input's hold checks
# are raised by how much slower its driving cell is into the model's lumped
# pin than into the routed net (driver_arcs.py).
TOP_RESET_PINS := core_rst_n presetn trst_n

$(HANDOFF_WORK)/rfdac_top_views.sdc: constraints/rfdac_top_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/rfdac_top_%.lib: $(TOP_ROUTE)/rfdac_top.def $(HANDOFF_WORK)/rfdac_top_views.sdc \
	constraints/rfdac_top_func.sdc $(TOP_CHANNEL_VIEWS)/rfdac_channel_%.lib flow/top/block_views.tcl \
	flow/top/reset_arcs.py flow/top/driver_arcs.py
	mkdir -p $(@D)
	VIEW_TOP=rfdac_top VIEW_DB=$(TOP_ROUTE)/rfdac_top.odb VIEW_LIB=$@ VIEW_CORNER=$* \
	VIEW_SDC=$(HANDOFF_WORK)/rfdac_top_views.sdc VIEW_SPEF=$(TOP_ROUTE)/rfdac_top.spef \
	KIT_LIBS='$(call kit_libs,$(call corner_name,$*))' MACRO_LIBS=$(TOP_CHANNEL_VIEWS)/rfdac_channel_$*.lib \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_RESET_PINS='$(TOP_RESET_PINS)' VIEW_DRIVER_SDC=constraints/rfdac_top_func.sdc \
	$(call layout,flow/top/block_views.tcl,$(HANDOFF_WORK)/rfdac_top_$*.log)
	python3 flow/top/reset_arcs.py --lib $@ --measures $@.reset --pins '$(TOP_RESET_PINS)'
	python3 flow/top/driver_arcs.py --lib $@ --measures $@.drivers

# Write the test modes' timing models
# As the functional ones, each from its mode's constraints without the input
# drivers, at SS and FF. The library is named after the mode and corner.
TEST_MODEL_MODES   := shift capture mbist
TEST_MODEL_CORNERS := ss ff
TEST_MODELS        := $(foreach mode,$(TEST_MODEL_MODES),$(foreach corner,$(TEST_MODEL_CORNERS), \
	$(HANDOFF)/rfdac_top_$(mode)_$(corner).lib))
HANDOFF_VIEWS      += $(TEST_MODELS)

$(HANDOFF_WORK)/rfdac_top_%_views.sdc: constraints/rfdac_top_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call test_model_rule,MODE)
define test_model_rule
$(HANDOFF)/rfdac_top_$(1)_%.lib: $(TOP_ROUTE)/rfdac_top.def $(HANDOFF_WORK)/rfdac_top_$(1)_views.sdc \
	constraints/rfdac_top_$(1).sdc $(TOP_CHANNEL_VIEWS)/rfdac_channel_%.lib flow/top/block_views.tcl \
	flow/top/reset_arcs.py flow/top/driver_arcs.py
	mkdir -p $$(@D)
	VIEW_TOP=rfdac_top VIEW_DB=$(TOP_ROUTE)/rfdac_top.odb VIEW_LIB=$$@ VIEW_CORNER=$(1)_$$* \
	VIEW_SDC=$(HANDOFF_WORK)/rfdac_top_$(1)_views.sdc VIEW_SPEF=$(TOP_ROUTE)/rfdac_top.spef \
	KIT_LIBS='$$(call kit_libs,$$(call corner_name,$$*))' MACRO_LIBS=$(TOP_CHANNEL_VIEWS)/rfdac_channel_$$*.lib \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_RESET_PINS='$(TOP_RESET_PINS)' VIEW_DRIVER_SDC=constraints/rfdac_top_$(1).sdc \
	$$(call layout,flow/top/block_views.tcl,$(HANDOFF_WORK)/rfdac_top_$(1)_$$*.log)
	python3 flow/top/reset_arcs.py --lib $$@ --measures $$@.reset --pins '$(TOP_RESET_PINS)'
	python3 flow/top/driver_arcs.py --lib $$@ --measures $$@.drivers
endef
$(foreach mode,$(TEST_MODEL_MODES),$(eval $(call test_model_rule,$(mode))))

# Compare the models with flat timing
# The partition's views serve every mode of the top, and each top model its
# own mode. Each is timed against the routed top with its partitions flat,
# with the same constraints, and the worst slack through every pin is
# compared, setup at SS and hold at FF. A model may be tighter than flat
# timing and at most 5 ps looser. The check runs in make signoff, outside
# CI, to keep CI within its time.
.PHONY: check-models

MODELS_OUT ?= $(HANDOFF_WORK)/models

CHECK_MODELS_ARGUMENTS = \
		--top-netlist $(TOP_ROUTE)/rfdac_top.v --top-spef $(TOP_ROUTE)/rfdac_top.spef \
		--partition-netlist $(CHANNEL_ROUTE)/rfdac_channel.v --partition-spef $(CHANNEL_ROUTE)/rfdac_channel.spef \
		--partition-view '$(TOP_CHANNEL_VIEWS)/rfdac_channel_{corner}.lib' \
		--top-model func '$(HANDOFF)/rfdac_top_{corner}.lib' \
		$(foreach mode,$(TEST_MODEL_MODES),--top-model $(mode) '$(HANDOFF)/rfdac_top_$(mode)_{corner}.lib') \
		--corner ss '$(KIT_LIBS) $(MACRO_LIBS)' --corner ff '$(FAST_LIBS) $(MACRO_LIBS)' \
		--session '$(call layout,scripts/model_timing.tcl,{log})' --jobs 3

check-models: $(HANDOFF_WORK)/models_checked

$(HANDOFF_WORK)/models_checked: private LAYOUT_THREADS = 1
$(HANDOFF_WORK)/models_checked: $(TOP_ROUTE)/rfdac_top.def $(CHANNEL_ROUTE)/rfdac_channel.def \
	$(foreach corner,$(TEST_MODEL_CORNERS),$(TOP_CHANNEL_VIEWS)/rfdac_channel_$(corner).lib \
	$(HANDOFF)/rfdac_top_$(corner).lib) $(TEST_MODELS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/rfdac_top_$(mode).sdc constraints/rfdac_channel_$(mode).sdc) \
	scripts/check_models.py scripts/model_timing.tcl
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/check_models.py $(CHECK_MODELS_ARGUMENTS) --out $(MODELS_OUT) \
		2>&1 | tee $(HANDOFF_WORK)/check_models.log
	touch $@

# Write the code pin order from the routed DEF
$(HANDOFF)/pin_order.csv: $(TOP_ROUTE)/rfdac_top.def $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef flow/handoff/pin_order.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW_LEFS='$(KIT_LEFS) $(TOP_CHANNEL_VIEWS)/rfdac_channel.lef' VIEW_DEF=$< VIEW_PIN_ORDER=$@ \
	$(call layout,flow/handoff/pin_order.tcl,$(HANDOFF_WORK)/pin_order.log)

# Read every view back
# The abstract and the pin order against the routed DEF, each netlist
# against the routed ports and cells, each mode's constraints, the SPEF and
# each timing model against the netlist without physical cells, and the GDS
# against the routed die and partition places.
$(HANDOFF_WORK)/checked: private HANDOFF_CHECK_ENV += \
	CHECK_TEST_MODELS='$(patsubst rfdac_top_%,%,$(notdir $(basename $(TEST_MODELS))))'
$(HANDOFF_WORK)/checked: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/sdc_checked \
	scripts/check_handoff.tcl scripts/check_handoff_gds.py
	rm -f $@
	$(HANDOFF_CHECK_ENV) CHECK_STEP=layout $(HANDOFF_CHECK) scripts/check_handoff.tcl \
		2>&1 | tee $(HANDOFF_WORK)/check_layout.log
	$(HANDOFF_CHECK_ENV) CHECK_STEP=netlist CHECK_NETLIST=$(HANDOFF)/rfdac_top.v CHECK_PHYSICAL=0 CHECK_TIMING=1 \
		$(HANDOFF_CHECK) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/check_netlist.log
	$(HANDOFF_CHECK_ENV) CHECK_STEP=netlist CHECK_NETLIST=$(HANDOFF)/rfdac_top_physical.v CHECK_PHYSICAL=1 \
		CHECK_TIMING=0 $(HANDOFF_CHECK) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/check_physical.log
	python3 scripts/check_handoff_gds.py --gds $(HANDOFF)/rfdac_top.gds --def $(TOP_ROUTE)/rfdac_top.def \
		2>&1 | tee $(HANDOFF_WORK)/check_gds.log
	touch $@

# Show the checks failing on damaged views
# A copy of the abstract with one pin moved, of the netlist and of the slow
# model with one port renamed, and of the placed top with two code pins
# swapped, which the floorplan check must catch, and of the slow model with
# one setup check 10 ps smaller, which the model comparison must catch, and
# of the slow functional constraints with the samples' input delay 5 ps
# larger, which the comparison with the project's constraints must catch.
# The damaged model's case reuses the comparison's arguments, written alone
# here, since the comparison itself runs outside CI.
$(MODELS_OUT)/arguments.json: private LAYOUT_THREADS = 1
$(MODELS_OUT)/arguments.json: Makefile
	python3 scripts/check_models.py $(CHECK_MODELS_ARGUMENTS) --out $(MODELS_OUT) --arguments-only

check-handoff-negative: $(HANDOFF_WORK)/checked $(TOP_PLACE)/rfdac_top.def $(MODELS_OUT)/arguments.json
	$(HANDOFF_CHECK_ENV) MACRO_LEFS=$(CHANNEL_LEF) CHECK_PARTITION_CHAINS=$(CHANNEL_PLACE)/scan_chains.txt \
	python3 scripts/check_handoff_negative.py --views $(HANDOFF) --check-work $(HANDOFF_WORK)/check \
		--placed-def $(TOP_PLACE)/rfdac_top.def --openroad '$(HANDOFF_CHECK)' --out $(HANDOFF_WORK)/negative \
		--models $(MODELS_OUT)

# Release 1.2 sources
# The release's changes to the RTL, model and bench are patches in eco/, so
# the released files stay as they are. The patches are applied in a fixed
# order to a fresh copy, with no fuzz, and a reject or a patch outside the
# order fails the target. The copy is made again when a patch or a copied
# file changes.
.PHONY: eco-source eco-lint

ECO_SOURCE       := $(BUILD)/eco/source
ECO_PATCH_ORDER  := rtl model tb
ECO_PATCHES      := $(foreach name,$(ECO_PATCH_ORDER),$(wildcard eco/$(name).patch))
ECO_SOURCE_FILES := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

eco-source: $(ECO_SOURCE)/patches.txt

$(STAMPS)/eco-source: FORCE
	@$(call stamp,$(ECO_SOURCE_FILES) $(wildcard eco/*.patch),$(ECO_PATCH_ORDER))

# Copy the released files and apply the patches
$(ECO_SOURCE)/patches.txt: $(STAMPS)/eco-source
	@unordered='$(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))'; \
	if [ -n "$$unordered" ]; then echo "eco-source: $$unordered not in the order $(ECO_PATCH_ORDER)"; exit 1; fi; \
	if [ ! -f eco/rtl.patch ]; then echo "eco-source: no eco/rtl.patch"; exit 1; fi
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	@echo "eco-source: copying $(words $(ECO_SOURCE_FILES)) files of rtl, model, tb and tests"
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)
	$(foreach patch,$(ECO_PATCHES),echo "eco-source: applying $(patch)" && \
		patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(patch)) < /dev/null && ) true
	sha256sum $(ECO_PATCHES) > $@

# Parse the patched partition
# The simulator elaborates the partition alone, with the bench's models of the
# clock gate cell and the memory macro, so that a broken patch fails before
# synthesis.
ECO_CHANNEL_FILES := $(addprefix $(ECO_SOURCE)/,$(CHANNEL_FILES))
ECO_LINT          := $(BUILD)/eco/lint
ECO_LINT_FILES    := $(abspath $(ECO_CHANNEL_FILES) \
	$(addprefix $(ECO_SOURCE)/tb/models/,ICGx1_ASAP7_75t_R.v fakeram7_256x32.v))

eco-lint: $(ECO_LINT)/rfdac_channel.log

$(ECO_LINT)/rfdac_channel.log: $(ECO_SOURCE)/patches.txt
	mkdir -p $(@D)
	printf '%s\n' $(ECO_LINT_FILES) > $(@D)/rfdac_channel.f
	@echo "eco-lint: elaborating the patched rfdac_channel"
	SIM_THREADS=1 $(SIMULATE) $(@D)/rfdac_channel.f rfdac_channel 2>&1 | tee $@
	@echo "eco-lint: rfdac_channel elaborated"

# Release 1.2 benches
# The patched benches run on the patched RTL from the root of the patched
# copy, where they find their vectors. Each run passes when the simulator
# exits 0 and its last line is BENCH PASS. Every run goes on after another
# fails, and the target fails if any did. The top's latches take the kit's
# sequential cell models, which also hold the clock gate. ECO_BENCH_SOURCE
# runs the benches on another copy, such as one with a broken RTL change.
.PHONY: eco-bench-channel eco-bench-top

ECO_BENCH         ?= $(BUILD)/eco/bench
ECO_BENCH_SOURCE  ?= $(ECO_SOURCE)
ECO_BENCH_JOBS    ?= 3
ECO_BENCH_LIMIT_S := 600
ECO_CHANNEL_RUNS  ?= +test=workload,+test=reset,+test=config,+test=table,+test=bist,\
	+test=bist_stuck +stuck_ram=u_ram_b2 +stuck_bit=5,+test=overload,+test=rounding,+test=mute,+test=mute_reset
ECO_TOP_RUNS      ?= +test=workload,+test=reset_core,+test=reset_apb,+test=reset_tap,+test=bridge,+test=mapdelay,\
	+test=mbist,+test=mbist_fault +stuck_ram=u_ch5.u_lut.u_ram_a1 +stuck_bit=3,+test=tap,\
	+test=mbist_fault +stuck_ram=u_lut.u_ram +stuck_bit=30,+test=mute,+test=reset_apb_held
ECO_KIT_SEQUENTIAL = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

bench_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

ECO_CHANNEL_BENCH_FILES := $(addprefix $(abspath $(ECO_BENCH_SOURCE))/,$(CHANNEL_FILES) \
	$(call bench_files,designs/rfdac_channel.json) tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_256x32.v)
ECO_TOP_BENCH_FILES      = $(addprefix $(abspath $(ECO_BENCH_SOURCE))/,$(TOP_FILES) \
	$(call bench_files,designs/rfdac_top.json) tb/models/fakeram7_256x32.v) $(ECO_KIT_SEQUENTIAL)

# $(call eco_bench,OUT,TOP,RUNS) with the runs separated by commas
eco_bench = out=$(abspath $(1)); IFS=',' read -ra runs <<< '$(strip $(3))'; runs=("$${runs[@]\# }"); \
	cd $(ECO_BENCH_SOURCE); \
	for index in $${!runs[@]}; do \
		while [ $$(jobs -rp | wc -l) -ge $(ECO_BENCH_JOBS) ]; do wait -n || true; done; \
		echo "eco-bench: $(2) run $$index started: $${runs[$$index]}"; \
		( SIM_THREADS=1 timeout $(ECO_BENCH_LIMIT_S) $(abspath $(SIMULATE)) $$out/files.f $(2) $${runs[$$index]} \
			> $$out/run$$index.log 2>&1; echo $$? > $$out/run$$index.status; \
			echo "eco-bench: $(2) run $$index ended: $$(tail -n 1 $$out/run$$index.log)" ) & \
	done; \
	wait; \
	for index in $${!runs[@]}; do \
		log=$$out/run$$index.log; result=FAIL; \
		if [ "$$(cat $$out/run$$index.status)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && \
			! grep -q 'BENCH FAIL' $$log; then result=PASS; fi; \
		echo "$$result $${runs[$$index]} $$log"; \
	done > $$out/results.txt; \
	cat $$out/results.txt; \
	if grep -q '^FAIL' $$out/results.txt; then echo "eco-bench: $(2) failed"; exit 1; fi; \
	echo "eco-bench: every run of $(2) passed"

eco-bench-channel: $(ECO_BENCH)/rfdac_channel/passed

$(ECO_BENCH)/rfdac_channel/passed: $(ECO_SOURCE)/patches.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_CHANNEL_BENCH_FILES) > $(@D)/files.f
	@$(call eco_bench,$(@D),rfdac_channel_tb,$(ECO_CHANNEL_RUNS))
	touch $@

eco-bench-top: $(ECO_BENCH)/rfdac_top/passed

$(ECO_BENCH)/rfdac_top/passed: $(ECO_SOURCE)/patches.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_BENCH_FILES) > $(@D)/files.f
	@$(call eco_bench,$(@D),rfdac_top_tb,$(ECO_TOP_RUNS))
	touch $@

# The held-access run on the bank without release 1.4's mend
# The patched copy with release 1.1's rfdac_apb_regs.v, where a CFG_DATA
# access that a host holds through presetn is never answered: the run must
# fail, and on the hang.
.PHONY: eco-bench-negative

ECO_NEGATIVE := $(BUILD)/eco/bench_negative

eco-bench-negative: $(ECO_SOURCE)/patches.txt
	rm -rf $(ECO_NEGATIVE)
	mkdir -p $(ECO_NEGATIVE)/run
	cp -r $(ECO_SOURCE) $(ECO_NEGATIVE)/source
	cp rtl/rfdac_apb_regs.v $(ECO_NEGATIVE)/source/rtl/rfdac_apb_regs.v
	! cmp -s rtl/rfdac_apb_regs.v $(ECO_SOURCE)/rtl/rfdac_apb_regs.v
	@$(MAKE) --no-print-directory ECO_BENCH=$(ECO_NEGATIVE)/run ECO_BENCH_SOURCE=$(ECO_NEGATIVE)/source \
		ECO_TOP_RUNS=+test=reset_apb_held $(ECO_NEGATIVE)/run/rfdac_top/passed -o $(ECO_SOURCE)/patches.txt \
		> $(ECO_NEGATIVE)/run.log 2>&1 && { echo "eco-bench-negative: the run passed without the mend"; exit 1; } || true
	grep -q 'the transfer was still open' $(ECO_NEGATIVE)/run/rfdac_top/run0.log
	@echo "eco-bench-negative: without the mend the held-access run fails on the open transfer, as it must"

# ECO layouts of releases 1.2 and 1.4
# The functional ECO starts from release 1.1's routed databases. Each
# patched level is synthesized as the released one is, its changed cones are
# copied into its routed database, and it gets the post-route repair with
# every released cell held, and its GDS. The partition then gets its views,
# and the top is timed on them and merged with the new partition's GDS.
.PHONY: picture-eco eco eco-synth-channel eco-patch-channel eco-channel-views eco-synth-top eco-patch-top \
	signoff-eco handoff-eco

ECO                := $(BUILD)/eco
ECO_CHANNEL        := $(ECO)/rfdac_channel
ECO_CHANNEL_SYNTH  := $(ECO_CHANNEL)/synth
ECO_CHANNEL_EDIT   := $(ECO_CHANNEL)/edit
ECO_CHANNEL_ROUTE  := $(ECO_CHANNEL)/eco
ECO_CHANNEL_VIEWS  := $(ECO_CHANNEL)/views_routed
ECO_TOP_ROUTE      := $(ECO)/rfdac_top/eco
ECO_HANDOFF        := $(ECO)/handoff
ECO_THREADS        := 4

eco: $(ECO_CHANNEL_ROUTE)/rfdac_channel.gds eco-channel-views $(ECO_TOP_ROUTE)/rfdac_top.gds

# Synthesize the patched partition
eco-synth-channel: $(ECO_CHANNEL_SYNTH)/rfdac_channel.v

$(ECO_CHANNEL_SYNTH)/rfdac_channel.v: $(ECO_SOURCE)/patches.txt constraints/rfdac_channel_func.sdc \
	tools/synth.tcl tools/tools.mk
	$(call synthesize,rfdac_channel,$(addprefix $(ECO_SOURCE)/,$(CHANNEL_FILES)),constraints/rfdac_channel_func.sdc,$(ECO_CHANNEL_SYNTH),,,$(MACRO_LIBS))

# Find the changed cones
# The released and patched netlists are simulated side by side to find the
# registers whose next state changed, and each changed cone is mapped onto
# the routed netlist, reusing its nets of the same function.
$(ECO_CHANNEL)/patch.tcl: $(ECO_CHANNEL_SYNTH)/rfdac_channel.v $(CHANNEL_SYNTH)/rfdac_channel.v \
	$(CHANNEL_ROUTE)/rfdac_channel.v flow/eco/cones.py
	mkdir -p $(@D)
	python3 flow/eco/cones.py --released $(CHANNEL_SYNTH)/rfdac_channel.v \
		--released-registers $(CHANNEL_SYNTH)/registers.txt --patched $(ECO_CHANNEL_SYNTH)/rfdac_channel.v \
		--patched-registers $(ECO_CHANNEL_SYNTH)/registers.txt --layout $(CHANNEL_ROUTE)/rfdac_channel.v \
		$(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),--lib $(lib)) --out $@ 2>&1 | tee $(ECO_CHANNEL)/cones.log

# Patch, place, stitch, buffer and route the partition
eco-patch-channel: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def

$(ECO_CHANNEL_EDIT)/rfdac_channel.def: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_CHANNEL_EDIT)/rfdac_channel.def: $(ECO_CHANNEL)/patch.tcl $(CHANNEL_ROUTE)/rfdac_channel.def \
	$(CHANNEL_PLACE)/scan_chains.txt flow/eco/channel.tcl flow/eco/settings.tcl $(STAGE_SCRIPTS) \
	constraints/rfdac_channel_shift.sdc constraints/rfdac_channel_capture.sdc tools/layout_hooks.tcl
	export FLOW_SPEF=$(CHANNEL_ROUTE)/rfdac_channel.spef FLOW_CHAINS=$(CHANNEL_PLACE)/scan_chains.txt \
		ECO_PATCH=$(ECO_CHANNEL)/patch.tcl; \
	$(call channel_stage,flow/eco/channel.tcl,$(CHANNEL_ROUTE)/rfdac_channel.odb,$(ECO_CHANNEL_EDIT))

# Repair after the route
# As the released post-route ECO, with every released cell held.
$(ECO_CHANNEL_ROUTE)/rfdac_channel.def: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_CHANNEL_ROUTE)/rfdac_channel.def: $(ECO_CHANNEL_EDIT)/rfdac_channel.def flow/eco/repair.tcl \
	flow/route/eco_steps.tcl
	export FLOW_SPEF=$(ECO_CHANNEL_EDIT)/rfdac_channel.spef ECO_RELEASED_CELLS=$(ECO_CHANNEL_EDIT)/released_cells.txt; \
	$(call channel_stage,flow/eco/repair.tcl,$(ECO_CHANNEL_EDIT)/rfdac_channel.odb,$(ECO_CHANNEL_ROUTE))
	cp $(ECO_CHANNEL_EDIT)/scan_chains.txt $(ECO_CHANNEL_ROUTE)/scan_chains.txt

$(ECO_CHANNEL_ROUTE)/rfdac_channel.v $(ECO_CHANNEL_ROUTE)/scan_chains.txt: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def ;

$(ECO_CHANNEL_ROUTE)/rfdac_channel.gds: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def flow/route/merge_gds.py
	klayout -zz -r flow/route/merge_gds.py -rd design_def=$< -rd out_gds=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(KIT_LEFS) $(MACRO_LEFS)' \
		-rd cell_gds='$(KIT_GDS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(ECO_CHANNEL_ROUTE)/merge_gds.log

# Write the partition's views
# As the released routed views, one session a corner.
eco-channel-views: $(ECO_CHANNEL_VIEWS)/rfdac_channel.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_CHANNEL_VIEWS)/rfdac_channel_$(corner).lib)

$(ECO_CHANNEL_VIEWS)/rfdac_channel.lef: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_CHANNEL_VIEWS)/rfdac_channel.lef: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def flow/top/block_views.tcl
	mkdir -p $(@D)
	VIEW_TOP=rfdac_channel VIEW_DB=$(ECO_CHANNEL_ROUTE)/rfdac_channel.odb VIEW_LEF=$@ \
	KIT_LIBS= MACRO_LIBS= PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(ECO_CHANNEL_VIEWS)/rfdac_channel_lef.log)

$(ECO_CHANNEL_VIEWS)/rfdac_channel_%.lib: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_CHANNEL_VIEWS)/rfdac_channel_%.lib: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def \
	$(CHANNEL_VIEWS)/rfdac_channel_views.sdc flow/top/block_views.tcl flow/top/reset_arcs.py
	mkdir -p $(@D)
	VIEW_TOP=rfdac_channel VIEW_DB=$(ECO_CHANNEL_ROUTE)/rfdac_channel.odb VIEW_LIB=$@ VIEW_CORNER=$* \
	VIEW_SDC=$(CHANNEL_VIEWS)/rfdac_channel_views.sdc VIEW_SPEF=$(ECO_CHANNEL_ROUTE)/rfdac_channel.spef \
	VIEW_RESET_PINS=core_rst_n \
	KIT_LIBS='$(call kit_libs,$(call corner_name,$*))' MACRO_LIBS='$(MACRO_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/top/block_views.tcl,$(ECO_CHANNEL_VIEWS)/rfdac_channel_$*.log)
	$(call VIEW_RESET_ARCS,$@,core_rst_n)

# Synthesize the patched top
# As the released top, with the partition a black box timed by the placed
# partition's slow view, so that the two netlists differ by the patch alone.
ECO_TOP       := $(ECO)/rfdac_top
ECO_TOP_SYNTH := $(ECO_TOP)/synth
ECO_TOP_EDIT  := $(ECO_TOP)/edit

eco-synth-top: $(ECO_TOP_SYNTH)/rfdac_top.v

$(ECO_TOP_SYNTH)/rfdac_top.v: $(ECO_SOURCE)/patches.txt $(CHANNEL_LIB) constraints/rfdac_top_func.sdc \
	tools/synth.tcl tools/tools.mk
	$(call synthesize,rfdac_top,$(addprefix $(ECO_SOURCE)/,$(TOP_FILES)),constraints/rfdac_top_func.sdc,$(ECO_TOP_SYNTH),,rfdac_channel,$(CHANNEL_LIB))

# Find the top's changed cones
# As the partition's, with the partition a cell whose pins end the cones.
$(ECO_TOP)/patch.tcl: $(ECO_TOP_SYNTH)/rfdac_top.v $(TOP_SYNTH)/rfdac_top.v $(TOP_ROUTE)/rfdac_top.v \
	$(CHANNEL_LIB) flow/eco/cones.py
	mkdir -p $(@D)
	python3 flow/eco/cones.py --released $(TOP_SYNTH)/rfdac_top.v \
		--released-registers $(TOP_SYNTH)/registers.txt --patched $(ECO_TOP_SYNTH)/rfdac_top.v \
		--patched-registers $(ECO_TOP_SYNTH)/registers.txt --layout $(TOP_ROUTE)/rfdac_top.v \
		$(foreach lib,$(KIT_LIBS) $(CHANNEL_LIB),--lib $(lib)) --out $@ 2>&1 | tee $(ECO_TOP)/cones.log

# Patch, place and route the top on the new views
# The top's patch adds no register, so its chains stay as released.
eco-patch-top: $(ECO_TOP_ROUTE)/rfdac_top.def

$(ECO_TOP_EDIT)/rfdac_top.def: private TOP_CHANNEL_VIEWS = $(ECO_CHANNEL_VIEWS)
$(ECO_TOP_EDIT)/rfdac_top.def: private TOP_LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_TOP_EDIT)/rfdac_top.def: $(ECO_TOP)/patch.tcl $(TOP_ROUTE)/rfdac_top.def $(TOP_PLACE)/scan_chains.txt \
	$(ECO_CHANNEL_VIEWS)/rfdac_channel.lef $(ECO_CHANNEL_VIEWS)/rfdac_channel_ss.lib \
	$(ECO_CHANNEL_VIEWS)/rfdac_channel_ff.lib flow/eco/top_patch.tcl flow/eco/edit.tcl flow/eco/settings.tcl \
	$(TOP_SDCS) $(TOP_STAGE_SCRIPTS)
	export FLOW_SPEF=$(TOP_ROUTE)/rfdac_top.spef FLOW_CHAINS=$(TOP_PLACE)/scan_chains.txt \
		ECO_PATCH=$(ECO_TOP)/patch.tcl; \
	$(call top_stage,flow/eco/top_patch.tcl,FLOW_DB=$(TOP_ROUTE)/rfdac_top.odb,$(ECO_TOP_EDIT))
	cmp $(TOP_PLACE)/scan_chains.txt $(ECO_TOP_EDIT)/scan_chains.txt

# Repair the top after the route
# As the released post-route ECO, with every released cell held.
$(ECO_TOP_ROUTE)/rfdac_top.def: private TOP_CHANNEL_VIEWS = $(ECO_CHANNEL_VIEWS)
$(ECO_TOP_ROUTE)/rfdac_top.def: private TOP_LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_TOP_ROUTE)/rfdac_top.def: $(ECO_TOP_EDIT)/rfdac_top.def flow/eco/top_repair.tcl flow/route/eco_steps.tcl
	export FLOW_SPEF=$(ECO_TOP_EDIT)/rfdac_top.spef ECO_RELEASED_CELLS=$(ECO_TOP_EDIT)/released_cells.txt; \
	$(call top_stage,flow/eco/top_repair.tcl,FLOW_DB=$(ECO_TOP_EDIT)/rfdac_top.odb,$(ECO_TOP_ROUTE))
	cp $(ECO_TOP_EDIT)/scan_chains.txt $(ECO_TOP_ROUTE)/scan_chains.txt

$(ECO_TOP_ROUTE)/rfdac_top.v $(ECO_TOP_ROUTE)/scan_chains.txt: $(ECO_TOP_ROUTE)/rfdac_top.def ;

# Start of the top's frozen check
# Release 1.1's routed DEF, read into the database format that sign-off
# reads (scripts/def_to_odb.tcl says why).
ECO_TOP_START := $(ECO)/rfdac_top/start/rfdac_top.odb

$(ECO_TOP_START): $(TOP_ROUTE)/rfdac_top.def $(CHANNEL_ROUTED_VIEWS)/rfdac_channel.lef scripts/def_to_odb.tcl
	mkdir -p $(@D)
	KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS=$(CHANNEL_ROUTED_VIEWS)/rfdac_channel.lef START_DEF=$< START_ODB=$@ \
	openroad -no_init -no_splash -exit scripts/def_to_odb.tcl 2>&1 | tee $(@D)/start.log
	test -s $@

$(ECO_TOP_ROUTE)/rfdac_top.gds: $(ECO_TOP_ROUTE)/rfdac_top.def $(ECO_CHANNEL_ROUTE)/rfdac_channel.gds \
	$(ECO_CHANNEL_VIEWS)/rfdac_channel.lef flow/top/merge_gds.py
	klayout -zz -r flow/top/merge_gds.py -rd design_def=$< -rd out_gds=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files='$(KIT_LEFS) $(ECO_CHANNEL_VIEWS)/rfdac_channel.lef' \
		-rd cell_gds='$(KIT_GDS)' -rd block_gds='$(ECO_CHANNEL_ROUTE)/rfdac_channel.gds' \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(ECO_TOP_ROUTE)/merge_gds.log

# Draw the ECO levels with their new cells marked
picture-eco: $(ECO_CHANNEL_ROUTE)/rfdac_channel_eco.svg $(ECO_TOP_ROUTE)/rfdac_top_eco.svg

$(ECO_TOP_ROUTE)/rfdac_top_eco.svg: $(ECO_TOP_ROUTE)/rfdac_top.def $(ECO_CHANNEL_VIEWS)/rfdac_channel.lef \
	scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(KIT_LEFS) $(ECO_CHANNEL_VIEWS)/rfdac_channel.lef,--lef $(lef)) \
		--mark 'eco_*' --title 'rfdac_top, release 1.4:' --out $@

$(ECO_CHANNEL_ROUTE)/rfdac_channel_eco.svg: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(KIT_LEFS) $(MACRO_LEFS),--lef $(lef)) \
		--mark 'eco_*' --mark 'u_regs.mute_q*' --title 'rfdac_channel, release 1.2:' --out $@

# Describe the patched designs for sign-off
# Each names the patched RTL and bench and the patched bench's runs.
$(ECO)/designs/rfdac_channel.json: designs/rfdac_channel.json $(ECO_SOURCE)/patches.txt flow/eco/design.py
	mkdir -p $(@D)
	python3 flow/eco/design.py --design $< --source $(ECO_SOURCE) --runs '$(ECO_CHANNEL_RUNS)' --out $@

$(ECO)/designs/rfdac_top.json: designs/rfdac_top.json $(ECO_SOURCE)/patches.txt flow/eco/design.py
	mkdir -p $(@D)
	python3 flow/eco/design.py --design $< --source $(ECO_SOURCE) --runs '$(ECO_TOP_RUNS)' --out $@

# Sign off both levels
# The partition first, since the top's levels check reads its run, and then
# the project's own checks, whose IR drop check reads both runs. Every step
# runs even after a failure, and the target fails if any did.
.PHONY: signoff-eco-channel signoff-eco-top

SIGNOFF_ECO_STEPS := signoff-eco-channel signoff-eco-top eco-bench-negative check-eco atpg check-atpg check-models-eco

signoff-eco:
	@failed=""; \
	for step in $(SIGNOFF_ECO_STEPS); do \
		echo "signoff-eco: make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every step passed"

signoff-eco-channel: $(ECO_CHANNEL_ROUTE)/rfdac_channel.gds eco-channel-views $(ECO)/designs/rfdac_channel.json
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_channel_eco.toml $(SIGNOFF_RUN_FLAGS) \
		--out $(BUILD)/signoff/rfdac_channel_eco

signoff-eco-top: $(ECO_TOP_ROUTE)/rfdac_top.gds $(ECO)/designs/rfdac_top.json $(ECO_TOP_START)
	signoff run -j $(SIGNOFF_CORES) -D build=$(BUILD) signoff/rfdac_top_eco.toml $(SIGNOFF_RUN_FLAGS) \
		--out $(BUILD)/signoff/rfdac_top_eco

# Write release 1.2's hand-off views
# The hand-off rules run again on the ECO's layouts, which this make brings
# up to date first. They read them through links in a folder of their own,
# where no rule of the ECO reaches, and with the released stages' stamps
# held, so that the rules that built release 1.1's layouts never rebuild
# the ECO's.
ECO_HANDOFF_INPUTS := $(ECO)/handoff_inputs

handoff-eco: $(ECO_TOP_ROUTE)/rfdac_top.gds $(ECO_CHANNEL_ROUTE)/rfdac_channel.gds eco-channel-views
	mkdir -p $(ECO_HANDOFF_INPUTS)/rfdac_top $(ECO_HANDOFF_INPUTS)/rfdac_channel $(ECO_HANDOFF_INPUTS)/views
	$(foreach suffix,odb def v spef gds, \
		ln -sf $(abspath $(ECO_TOP_ROUTE)/rfdac_top.$(suffix)) $(ECO_HANDOFF_INPUTS)/rfdac_top/ && \
		ln -sf $(abspath $(ECO_CHANNEL_ROUTE)/rfdac_channel.$(suffix)) $(ECO_HANDOFF_INPUTS)/rfdac_channel/ && ) true
	$(foreach view,rfdac_channel.lef $(foreach corner,$(VIEW_CORNERS),rfdac_channel_$(corner).lib), \
		ln -sf $(abspath $(ECO_CHANNEL_VIEWS)/$(view)) $(ECO_HANDOFF_INPUTS)/views/ && ) true
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO)/rfdac_top/handoff \
		TOP_ROUTE=$(ECO_HANDOFF_INPUTS)/rfdac_top CHANNEL_ROUTE=$(ECO_HANDOFF_INPUTS)/rfdac_channel \
		TOP_CHANNEL_VIEWS=$(ECO_HANDOFF_INPUTS)/views LAYOUT_THREADS=$(ECO_THREADS) \
		-o $(STAMPS)/eco-top -o $(STAMPS)/eco-channel
	$(MAKE) --no-print-directory handoff-atpg

# The ECO stage in CI
# CI routes release 1.1 at both levels, so it builds the ECO layouts from
# there as make eco does, and holds the ECO's logs to the released route
# checks: no router or antenna violation and no negative slack in any mode.
# The ECO's sign-off runs and checks run in make signoff-eco only.
.PHONY: ci-eco

ci-eco: eco
	python3 scripts/check_route.py --level rfdac_channel --log $(ECO_CHANNEL_EDIT)/channel.log \
		--log $(ECO_CHANNEL_ROUTE)/repair.log
	python3 scripts/check_route.py --level rfdac_top --log $(ECO_TOP_EDIT)/top_patch.log \
		--log $(ECO_TOP_ROUTE)/top_repair.log

# Compare release 1.2's models with flat timing
# The released comparison runs again on the same links as the hand-off:
# the ECO partition's views against the routed top with the ECO partitions
# flat, and release 1.2's top models against the same, with the same bar of
# 5 ps looser.
.PHONY: check-models-eco

check-models-eco: handoff-eco
	$(MAKE) --no-print-directory check-models HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO)/rfdac_top/handoff \
		TOP_ROUTE=$(ECO_HANDOFF_INPUTS)/rfdac_top CHANNEL_ROUTE=$(ECO_HANDOFF_INPUTS)/rfdac_channel \
		TOP_CHANNEL_VIEWS=$(ECO_HANDOFF_INPUTS)/views \
		-o $(STAMPS)/eco-top -o $(STAMPS)/eco-channel

# Checks of the ECO layouts
# The project's own checks run again on the ECO's layouts. A second make
# runs each released rule on links in folders of their own, one for each
# stage that the rule names, with the linked netlists and layouts held, so
# that no layout rule runs there. Each level's files are the ECO's, with its
# own chain file. Scan shift and the four-state simulation run on the routed
# netlists too, and the proofs take the patched RTL. The released
# four-state, scan capture and bridge proof rules read the RTL of the
# repository, so those three scripts are run here with the patched RTL.
# Every check runs after another fails, and the target fails if any did.
.PHONY: check-eco check-eco-fourstate check-eco-scan-capture check-eco-bridge-mutant

ECO_CHECKS              := $(ECO)/checks
ECO_CHECK_INPUTS        := $(ECO_CHECKS)/inputs
ECO_CHECK_CHANNEL_ROUTE := $(ECO_CHECK_INPUTS)/channel_route
ECO_CHECK_CHANNEL_PLACE := $(ECO_CHECK_INPUTS)/channel_place
ECO_CHECK_TOP_ROUTE     := $(ECO_CHECK_INPUTS)/top_route
ECO_CHECK_TOP_PLACE     := $(ECO_CHECK_INPUTS)/top_place
ECO_CHECK_SYNTH         := $(ECO_CHECK_INPUTS)/channel_synth
ECO_IR_CHANNEL_RUN      ?= $(BUILD)/signoff/rfdac_channel_eco
ECO_IR_TOP_RUN          ?= $(BUILD)/signoff/rfdac_top_eco
ECO_CHECK_RTL           := $(call design_files,designs/rfdac_top.json)
ECO_CHECK_STEPS         := check-scan scan-description check-eco-scan-capture check-mbist check-eco-fourstate \
	equivalence check-flat-timing check-ir check-eco-bridge-mutant
ECO_CHECK_HELD          := $(addprefix $(ECO_CHECK_CHANNEL_ROUTE)/rfdac_channel.,def v) \
	$(addprefix $(ECO_CHECK_CHANNEL_PLACE)/rfdac_channel.,def v) $(ECO_CHECK_CHANNEL_PLACE)/scan_chains.txt \
	$(addprefix $(ECO_CHECK_TOP_ROUTE)/rfdac_top.,def v) $(addprefix $(ECO_CHECK_TOP_PLACE)/rfdac_top.,def v) \
	$(ECO_CHECK_TOP_PLACE)/scan_chains.txt $(ECO_CHECK_SYNTH)/rfdac_channel.v
ECO_CHECK_OVERRIDES     = \
	CHANNEL_PLACE=$(ECO_CHECK_CHANNEL_PLACE) CHANNEL_ROUTE=$(ECO_CHECK_CHANNEL_ROUTE) \
	CHANNEL_SYNTH=$(ECO_CHECK_SYNTH) TOP_PLACE=$(ECO_CHECK_TOP_PLACE) TOP_ROUTE=$(ECO_CHECK_TOP_ROUTE) \
	CHANNEL_FILES='$(ECO_CHANNEL_FILES)' TOP_FILES='$(addprefix $(ECO_SOURCE)/,$(TOP_FILES))' \
	SCAN_OUT=$(ECO_CHECKS)/scan MBIST_OUT=$(ECO_CHECKS)/mbist EQUIV_OUT=$(ECO_CHECKS)/equivalence \
	FLAT_TIMING_OUT=$(ECO_CHECKS)/flat_timing IR_OUT=$(ECO_CHECKS)/ir_drop \
	IR_CHANNEL_RUN=$(ECO_IR_CHANNEL_RUN) IR_TOP_RUN=$(ECO_IR_TOP_RUN) $(addprefix -o ,$(ECO_CHECK_HELD))

# The shift and four-state benches have no models of the fill, decap and tap
# cells, which the routed netlists hold, so they read copies without them.
# $(call eco_check_logic,NETLIST,COPY)
eco_check_logic = grep -v -E '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +[^ ]+ *\( *\); *$$' $(1) > $(2)

check-eco: $(ECO_CHANNEL_ROUTE)/rfdac_channel.def $(ECO_TOP_ROUTE)/rfdac_top.def \
	$(ECO_CHANNEL_SYNTH)/rfdac_channel.v $(ECO_SOURCE)/patches.txt $(TOP_PLACE)/rfdac_top.def
	rm -rf $(ECO_CHECKS)
	mkdir -p $(ECO_CHECK_CHANNEL_ROUTE) $(ECO_CHECK_CHANNEL_PLACE) $(ECO_CHECK_TOP_ROUTE) $(ECO_CHECK_TOP_PLACE) \
		$(ECO_CHECK_SYNTH)
	ln -s $(abspath $(addprefix $(ECO_CHANNEL_ROUTE)/rfdac_channel.,odb def v spef)) $(ECO_CHECK_CHANNEL_ROUTE)/
	ln -s $(abspath $(ECO_CHANNEL_ROUTE)/repair.log) $(ECO_CHECK_CHANNEL_ROUTE)/eco.log
	ln -s $(abspath $(addprefix $(ECO_CHANNEL_ROUTE)/,rfdac_channel.def scan_chains.txt)) $(ECO_CHECK_CHANNEL_PLACE)/
	ln -s $(abspath $(addprefix $(ECO_TOP_ROUTE)/rfdac_top.,odb def v spef)) $(ECO_CHECK_TOP_ROUTE)/
	ln -s $(abspath $(ECO_TOP_ROUTE)/top_repair.log) $(ECO_CHECK_TOP_ROUTE)/eco.log
	ln -s $(abspath $(ECO_TOP_ROUTE)/rfdac_top.def) $(ECO_CHECK_TOP_PLACE)/
	$(call eco_check_logic,$(ECO_CHANNEL_ROUTE)/rfdac_channel.v,$(ECO_CHECK_CHANNEL_PLACE)/rfdac_channel.v)
	$(call eco_check_logic,$(ECO_TOP_ROUTE)/rfdac_top.v,$(ECO_CHECK_TOP_PLACE)/rfdac_top.v)
	ln -s $(abspath $(ECO_TOP_ROUTE)/scan_chains.txt $(TOP_PLACE)/power_sources.toml) $(ECO_CHECK_TOP_PLACE)/
	ln -s $(abspath $(ECO_CHANNEL_SYNTH)/rfdac_channel.v $(ECO_CHANNEL_SYNTH)/stages) $(ECO_CHECK_SYNTH)/
	@failed=""; \
	for step in $(ECO_CHECK_STEPS); do \
		echo "check-eco: make $$step"; \
		$(MAKE) --no-print-directory $(ECO_CHECK_OVERRIDES) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-eco: failed:$$failed"; exit 1; fi; \
	echo "check-eco: every check passed"

# Simulate from an unknown state with the patched RTL
check-eco-fourstate: $(ECO_CHECK_CHANNEL_PLACE)/rfdac_channel.v $(ECO_CHECK_TOP_PLACE)/rfdac_top.v
	$(SIM_CHECK_ENV) python3 tests/fourstate/run_fourstate.py \
		--channel-netlist $(ECO_CHECK_CHANNEL_PLACE)/rfdac_channel.v \
		--top-netlist $(ECO_CHECK_TOP_PLACE)/rfdac_top.v \
		$(foreach file,$(ECO_CHECK_RTL),--override $(file)=$(ECO_SOURCE)/$(file)) --out $(ECO_CHECKS)/fourstate

# Prove top mutant 21 and the core reset's bound on the patched RTL
check-eco-bridge-mutant: $(ECO_SOURCE)/patches.txt
	rm -rf $(ECO_CHECKS)/bridge_mutant
	python3 tests/formal/run_bridge_mutant.py --prover $(FORMAL_TOOL) --rtl $(ECO_SOURCE)/rtl \
		--out $(ECO_CHECKS)/bridge_mutant

# Simulate scan capture with the patched RTL's reset
check-eco-scan-capture: $(ECO_CHECKS)/scan/scan_description.json
	$(SIM_CHECK_ENV) python3 tests/scan/run_scan_capture.py --description $< \
		--top-netlist $(ECO_CHECK_TOP_ROUTE)/rfdac_top.v \
		--channel-netlist $(ECO_CHECK_CHANNEL_ROUTE)/rfdac_channel.v --rtl $(abspath $(ECO_SOURCE)/rtl) --out $(ECO_CHECKS)/scan/capture

# Stuck-at patterns of release 1.3
# The pattern generator reads release 1.2's routed netlists flat, with the
# scan description traced through them, and writes the patterns, the fault
# report and the STIL file of the tester. Its core is compiled here. The
# seed and thread count are fixed, so that a run repeats exactly. The
# partition's own run is the one CI makes.
.PHONY: atpg atpg-partition check-atpg check-atpg-partition

ATPG             := $(BUILD)/atpg
ATPG_ENGINE      := $(ATPG)/bin/atpg
ATPG_THREADS     := 8
ATPG_SEED        := 1
ATPG_SIM_JOBS    := 3
ATPG_LIBERTY     := $(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_RVT_TT_nldm_220122.lib.gz \
	SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
	SEQ_RVT_TT_nldm_220123.lib)
ATPG_DESCRIPTION := $(ATPG)/scan/scan_description.json
ATPG_NETLISTS    := $(ECO_TOP_ROUTE)/rfdac_top.v $(ECO_CHANNEL_ROUTE)/rfdac_channel.v
ATPG_SCRIPTS     := atpg/circuit.py atpg/run_atpg.py atpg/stil_write.py
atpg_inputs       = --channel-netlist $(ECO_CHANNEL_ROUTE)/rfdac_channel.v --description $(ATPG_DESCRIPTION) \
	--liberty $(ATPG_LIBERTY) --engine $(ATPG_ENGINE) --threads $(ATPG_THREADS) --seed $(ATPG_SEED)
atpg_netlists     = --top-netlist $(ECO_TOP_ROUTE)/rfdac_top.v --channel-netlist $(ECO_CHANNEL_ROUTE)/rfdac_channel.v

atpg: $(ATPG)/top/patterns.stil
atpg-partition: $(ATPG)/partition/patterns.stil
ci-model: $(ATPG_ENGINE)

# Compile the generator's core
$(ATPG_ENGINE): $(wildcard atpg/engine/*.cpp atpg/engine/*.h)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^)

# Trace the chains of release 1.2
$(ATPG_DESCRIPTION): $(ATPG_NETLISTS) $(TOP_PLACE)/scan_chains.txt $(ECO_CHANNEL_ROUTE)/scan_chains.txt \
	scripts/scan_description.py
	python3 scripts/scan_description.py --top-netlist $(ECO_TOP_ROUTE)/rfdac_top.v \
		--top-chains $(TOP_PLACE)/scan_chains.txt --channel-netlist $(ECO_CHANNEL_ROUTE)/rfdac_channel.v \
		--channel-chains $(ECO_CHANNEL_ROUTE)/scan_chains.txt --out $(@D)

# Generate the patterns of each level
$(STAMPS)/atpg-%: FORCE $(ATPG_DESCRIPTION) $(ATPG_ENGINE)
	@$(call stamp,$(ATPG_NETLISTS) $(ATPG_DESCRIPTION) $(ATPG_ENGINE) $(ATPG_SCRIPTS),$* $(ATPG_THREADS) $(ATPG_SEED))

$(ATPG)/top/patterns.txt: $(STAMPS)/atpg-top
	python3 atpg/run_atpg.py --level top --top-netlist $(ECO_TOP_ROUTE)/rfdac_top.v $(atpg_inputs) --out $(@D)

$(ATPG)/partition/patterns.txt: $(STAMPS)/atpg-partition
	python3 atpg/run_atpg.py --level partition $(atpg_inputs) --out $(@D)

$(ATPG)/top/patterns.stil: $(ATPG)/top/patterns.txt
	python3 atpg/stil_write.py --level top --patterns $< --description $(ATPG_DESCRIPTION) \
		--netlist $(ECO_TOP_ROUTE)/rfdac_top.v --out $@

$(ATPG)/partition/patterns.stil: $(ATPG)/partition/patterns.txt
	python3 atpg/stil_write.py --level partition --patterns $< --description $(ATPG_DESCRIPTION) \
		--netlist $(ECO_CHANNEL_ROUTE)/rfdac_channel.v --out $@

# Check the patterns
# The generator's self-test compares it with an exhaustive analysis of a
# small circuit. Every pattern is then simulated on the routed netlists with
# its load forced into the flops, a sample is shifted through the ports from
# the test setup on, and faults planted in copies of the netlists must fail
# at the pattern and flop that the generator names. Each check is also run
# on a damaged input and must fail there. Every check runs after another
# fails, and the target fails if any did.
ATPG_FORCED_JOBS := 4
ATPG_PLANTED_JOBS := 3
ATPG_SIM_THREADS := 2
# $(call atpg_checks,LEVEL)
# The planted faults' simulations run beside the forced-load simulation, with
# their output in planted.log, which is printed when they end.
atpg_checks = failed=""; \
	$(MAKE) --no-print-directory check-atpg-small || failed="$$failed small"; \
	$(SIM_CHECK_ENV) python3 tests/atpg/run_planted.py --level $(1) --faults $(ATPG)/$(1)/faults.txt \
		--cells $(ATPG)/$(1)/scan_cells.txt --patterns-file $(ATPG)/$(1)/patterns.txt \
		--stil $(ATPG)/$(1)/patterns.stil $(atpg_netlists) --jobs $(ATPG_PLANTED_JOBS) \
		--out $(ATPG)/$(1)/planted > $(ATPG)/$(1)/planted.log 2>&1 & planted=$$!; \
	$(SIM_CHECK_ENV) python3 tests/atpg/run_forced.py --level $(1) --stil $(ATPG)/$(1)/patterns.stil $(atpg_netlists) \
		--jobs $(ATPG_FORCED_JOBS) --threads $(ATPG_SIM_THREADS) --out $(ATPG)/$(1)/forced || failed="$$failed forced"; \
	$(SIM_CHECK_ENV) python3 tests/atpg/run_serial.py --level $(1) --stil $(ATPG)/$(1)/patterns.stil $(atpg_netlists) \
		--jobs 3 --threads $(ATPG_SIM_THREADS) --out $(ATPG)/$(1)/serial || failed="$$failed serial"; \
	$(SIM_CHECK_ENV) python3 tests/atpg/run_negative.py --level $(1) --stil $(ATPG)/$(1)/patterns.stil $(atpg_netlists) \
		--threads $(ATPG_SIM_THREADS) --out $(ATPG)/$(1)/negative || failed="$$failed negative"; \
	wait $$planted || failed="$$failed planted"; \
	cat $(ATPG)/$(1)/planted.log; \
	if [ -n "$$failed" ]; then echo "check-atpg: $(1): failed:$$failed"; exit 1; fi; \
	echo "check-atpg: $(1): every check passed"

check-atpg: $(ATPG)/top/patterns.stil $(ATPG_ENGINE)
	@$(call atpg_checks,top)

check-atpg-partition: $(ATPG)/partition/patterns.stil $(ATPG_ENGINE)
	@$(call atpg_checks,partition)
	$(SIM_CHECK_ENV) python3 tests/atpg/run_planted.py --level partition --faults $(ATPG)/partition/faults.txt \
		--cells $(ATPG)/partition/scan_cells.txt --patterns-file $(ATPG)/partition/patterns.txt \
		--stil $(ATPG)/partition/patterns.stil $(atpg_netlists) --jobs $(ATPG_FORCED_JOBS) \
		--out $(ATPG)/partition/planted_negative --negative

# Add release 1.3's patterns to the hand-off
.PHONY: handoff-atpg

handoff-atpg: $(ATPG)/top/patterns.stil
	mkdir -p $(ECO_HANDOFF)/test
	cp $(ATPG)/top/patterns.stil $(ECO_HANDOFF)/test/rfdac_top_stuck_at.stil
	cp $(ATPG)/top/fault_report.txt $(ECO_HANDOFF)/test/rfdac_top_fault_report.txt
	cp $(ATPG_DESCRIPTION) $(ATPG)/scan/scan_description.txt $(ECO_HANDOFF)/test/

.PHONY: check-atpg-small
check-atpg-small: $(ATPG_ENGINE)
	python3 tests/atpg/run_small.py --engine $(ATPG_ENGINE) --out $(ATPG)/small
	python3 tests/atpg/run_small.py --engine $(ATPG_ENGINE) --out $(ATPG)/small_negative --negative

# Coverage studies of test points on patched copies of the top's circuit
# (tck-scan, macro-bypass, align-gates, reset-control; see atpg/circuit.py),
# with generator options of a study (ATPG_STUDY_OPTIONS, such as
# --shut-groups 1). The patterns of a study are not release 1.3's and no
# simulation checks them; each study writes a folder of its own.
.PHONY: atpg-study
comma := ,
ATPG_STUDY_PATCH   := tck-scan,align-gates,macro-bypass
ATPG_STUDY_OPTIONS := --shut-groups 1
ATPG_STUDY_NAME     = $(or $(subst $(comma),_,$(ATPG_STUDY_PATCH)),none)$(if $(ATPG_STUDY_OPTIONS),_options)
atpg-study: $(ATPG_DESCRIPTION) $(ATPG_ENGINE)
	python3 atpg/run_atpg.py --level top --top-netlist $(ECO_TOP_ROUTE)/rfdac_top.v $(atpg_inputs) \
		--patch "$(ATPG_STUDY_PATCH)" --engine-options "$(ATPG_STUDY_OPTIONS)" --out $(ATPG)/study/$(ATPG_STUDY_NAME)
