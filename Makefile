# Marcy-RFDAC build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD := build

include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := RVT LVT SLVT
KIT_LIBS     := $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LIBS   := $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SIGNOFF_SDC_DIR := /opt/signoff

# Cells kept out of synthesis
# Weak cells crowd the pins (the kit's own list); DFFHQx4 has no scan twin;
# scan flops, latches and other flop sizes are placed by the scan steps only.
# The full adder and majority cells are slow at SS with their weak outputs, and
# carry chains built of them missed the placed clock by 60 ps.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* \
	DFFLQNx2* DFFLQNx3* SDF* DHL* DLL* FAx1* MAJ*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

CHANNEL_FILES := $(call design_files,designs/rfdac_channel.json)
TOP_FILES     := $(call design_files,designs/rfdac_top.json)
TOP_OWN_FILES := $(filter-out $(CHANNEL_FILES),$(TOP_FILES))

.PHONY: all synth-channel place-channel synth-top place-top channel-taps \
	signoff-early check check-floorplan clean

all: place-channel

# Channel partition

CHANNEL_SYNTH   := $(BUILD)/rfdac_channel/synth
CHANNEL_PLACE   ?= $(BUILD)/rfdac_channel/place
CHANNEL_NETLIST ?= $(CHANNEL_SYNTH)/rfdac_channel.v

synth-channel: $(CHANNEL_SYNTH)/rfdac_channel.v

$(CHANNEL_SYNTH)/rfdac_channel.v: $(CHANNEL_FILES) constraints/rfdac_channel_func.sdc tools/synth.tcl
	$(call synthesize,rfdac_channel,$(CHANNEL_FILES),constraints/rfdac_channel_func.sdc,$(CHANNEL_SYNTH),,,$(MACRO_LIBS))

place-channel: $(CHANNEL_PLACE)/rfdac_channel.def

$(CHANNEL_PLACE)/rfdac_channel.def: $(CHANNEL_NETLIST) constraints/rfdac_channel_func.sdc \
		flow/rfdac_channel.tcl $(wildcard flow/*.tcl)
	mkdir -p $(CHANNEL_PLACE)
	FLOW_LEVEL=rfdac_channel FLOW_NETLIST=$< FLOW_OUT=$(CHANNEL_PLACE) \
	FLOW_SDC=constraints/rfdac_channel_func.sdc \
	KIT_LIBS='$(KIT_LIBS)' KIT_LEFS='$(KIT_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' \
	FLOW_DONT_USE='$(LAYOUT_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout,flow/place.tcl,$(CHANNEL_PLACE)/place.log)

# Cell counts over the sizing parameter
# Each count synthesizes a wrapper made in the build folder, so the RTL keeps its default.
TAPS_VALUES := 1 2 3 4

channel-taps: $(foreach taps,$(TAPS_VALUES),$(BUILD)/rfdac_channel/taps$(taps)/cell_usage.txt)
	@for taps in $(TAPS_VALUES); do \
		printf 'TAPS %s: ' $$taps; \
		grep -m1 '^cells' $(BUILD)/rfdac_channel/taps$$taps/results.txt; \
	done

$(BUILD)/rfdac_channel/taps%/cell_usage.txt: $(CHANNEL_FILES) constraints/rfdac_channel_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	mkdir -p $(@D)/wrapper
	python3 scripts/taps_wrapper.py $* $(@D)/wrapper/rfdac_channel_taps$*.v
	$(call synthesize,rfdac_channel_taps$*,$(CHANNEL_FILES) $(@D)/wrapper/rfdac_channel_taps$*.v,constraints/rfdac_channel_func.sdc,$(@D),,,$(MACRO_LIBS))

# Top level

TOP_SYNTH := $(BUILD)/rfdac_top/synth
TOP_PLACE := $(BUILD)/rfdac_top/place

# The partition is a hardened block: synthesis keeps it as an instance and
# times its pins by the block's timing view where one is built, else by guess.
CHANNEL_VIEW ?= $(wildcard $(BUILD)/rfdac_channel/views/rfdac_channel_ss.lib)

synth-top: $(TOP_SYNTH)/rfdac_top.v

$(TOP_SYNTH)/rfdac_top.v: $(TOP_FILES) constraints/rfdac_top_func.sdc tools/synth.tcl $(CHANNEL_VIEW)
	$(call synthesize,rfdac_top,$(TOP_FILES),constraints/rfdac_top_func.sdc,$(TOP_SYNTH),,rfdac_channel,$(MACRO_LIBS) $(CHANNEL_VIEW))

# Checks

check: check-floorplan signoff-early

check-floorplan: $(CHANNEL_PLACE)/rfdac_channel.def
	FLOW_LEVEL=rfdac_channel CHECK_DEF=$< KIT_LEFS='$(KIT_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

signoff-early: $(CHANNEL_PLACE)/rfdac_channel.def $(TOP_SYNTH)/rfdac_top.v
	signoff run signoff/rfdac_channel.toml --early $(CHANNEL_PLACE)/rfdac_channel.def
	signoff run signoff/rfdac_top.toml --early $(TOP_SYNTH)/rfdac_top.v

clean:
	rm -rf $(BUILD)/rfdac_channel $(BUILD)/rfdac_top
