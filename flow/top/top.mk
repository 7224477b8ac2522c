# wight_array: synthesis and layout steps of the top, included by the Makefile

# The released top, or with VARIANT=w64 the derivative wight_array_w64, whose context
# memories are each two 256x64 halves, with its own build folder, outline, grid and
# sign-off configuration. Its strip is 49.8 um tall, the most that keeps utilization
# within 2 points of 52%, since the strip's traffic can cross a half on M6 alone, and
# the router is told that M6 over the halves, which holds no pins there, is nearly
# free. With one row of bumps over the strip, its M8 straps are 1.96 um wide every 6 um.
# The derivative has the registers of its own patches (flow/top/derivative.mk), and its tiles
# are the spare tile (spares/spares.mk).
VARIANT ?=
include flow/top/derivative.mk
ifeq ($(VARIANT),w64)
TOP_NAME := wight_array_w64
TOP := $(BUILD)/top_w64
TOP_SRAM := fakeram_256x64
TOP_DEFINES := WIGHT_CTX_W64
TOP_LAYOUT := STRIP_HEIGHT=49.8 STRIP_M8_WIDTH=1.96 STRIP_M8_PITCH=6.0 M6_ADJUSTMENT=0.10
TOP_GRID_POWER := STRIP_POWER_MW=23.3 SRAM_POWER_MW=3.0
TOP_RTL := $(W64_TOP_RTL)
TOP_SOURCES_STAMP := $(W64_SRC)/patched
TOP_TILE_VIEWS ?= $(BUILD)/tile_spares
TOP_TILE_GDS := $(BUILD)/tile_spares/6_final.gds
TOP_TILE_SIGNOFF := $(BUILD)/tile_spares/signoff_full
TOP_SIM_TILE_RTL := $(W64_TILE_RTL)
else
TOP_NAME := wight_array
TOP := $(BUILD)/top
TOP_SRAM := fakeram_256x128
TOP_DEFINES :=
TOP_LAYOUT :=
TOP_GRID_POWER :=
TOP_RTL := rtl/wight_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SOURCES_STAMP :=
TOP_TILE_GDS := $(TILE)/6_final.gds
TOP_TILE_SIGNOFF := $(TILE_SIGNOFF)
TOP_SIM_TILE_RTL := $(TILE_RTL)
endif
TOP_CONFIG := signoff/$(TOP_NAME).toml
TOP_SDC := constraints/wight_array/func.sdc
TOP_SDCS := $(wildcard constraints/wight_array/*.sdc)
TOP_SRAM_LIB := $(LIB_DIR)/$(TOP_SRAM).lib
TOP_SRAM_LEF := $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef
TOP_PICTURE := doc/pictures/$(TOP_NAME).png

# The tile's abstract and timing views come from the tile's build, or from a copy of them
# that holds still while the tile is rebuilt (TOP_TILE_VIEWS=$(TOP)/tile_views). Stand-ins
# written from its port list (make tile-abstract-top) serve with TOP_TILE_VIEWS=$(TOP).
TOP_TILE_VIEWS ?= $(TILE)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/wight_tile.lef
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/wight_tile_slow.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_VIEWS)/wight_tile_fast.lib
TOP_TILE_LIBS := $(foreach corner,slow fast typical,$(TOP_TILE_VIEWS)/wight_tile_$(corner).lib)
TOP_TILE_LATENCY := $(foreach corner,slow fast,$(TOP_TILE_VIEWS)/wight_tile_$(corner).latency)
TOP_TILE_SIZE ?= 80

TOP_SETTINGS := DONT_USE=$(DONT_USE) VTS=$(VTS) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) SRAM=$(TOP_SRAM) \
  DEFINES=$(TOP_DEFINES) $(TOP_LAYOUT)
TOP_ENV := OUT_DIR=$(TOP) TILE_LEF=$(TOP_TILE_LEF) TILE_VIEWS=$(TOP_TILE_VIEWS) SRAM_MACRO=$(TOP_SRAM) $(TOP_LAYOUT)
TOP_FLOW := flow/top/setup.tcl flow/top/snap.tcl flow/top/constraints.tcl
TOP_HOOKS := $(wildcard $(addprefix tools/hooks/,cts.tcl eco.tcl repair.tcl hold.tcl))

.PHONY: tile-abstract-top synth-top floorplan-top pdn-top place-top cts-top route-top eco-top gds-top early-top check-top \
  check-top-routed picture-top signoff-top sram-trial-top grid-ir-top clean-top

tile-abstract-top: $(TOP)/wight_tile.lef
synth-top: $(TOP)/synth/wight_array.v
floorplan-top: $(TOP)/2_floorplan.def
pdn-top: $(TOP)/2_pdn.def
place-top: $(TOP)/3_place.def
cts-top: $(TOP)/4_cts.def
route-top: $(TOP)/5_route.def
eco-top: $(TOP)/6_final.def
gds-top: $(TOP)/6_final.gds

# Runs of the top are pinned to four threads.
$(TOP)/% sram-trial-top grid-ir-top early-top check-top check-top-routed picture-top signoff-top \
  $(TOP_PICTURE): THREADS = 4

$(TOP)/wight_tile.lef $(TOP)/wight_tile_slow.lib: flow/top/tile_abstract.tcl
	$(call layout,flow/top/tile_abstract.tcl,$(TOP)/logs/tile_abstract.log,TILE_LEF=$(TOP)/wight_tile.lef TILE_SIZE=$(TOP_TILE_SIZE))

# Synthesis, with the tile and the SRAM as macros of their Liberty views
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDCS) $(TOP_TILE_LIB) tools/synth.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/synth/wight_array.v: private SLOW_LIBS += $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
$(TOP)/synth/wight_array.v: private SYNTH_DEFINES := $(TOP_DEFINES)
$(TOP)/synth/wight_array.v: $(TOP)/synth.stamp
	$(call synthesize,wight_array,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL))

# Floorplan and power grid
$(TOP)/floorplan.stamp: $(TOP)/synth/wight_array.v $(TOP_TILE_LEF) $(TOP_FLOW) flow/top/floorplan.tcl \
    flow/common/scan_swap.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/2_floorplan.def: $(TOP)/floorplan.stamp
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV) NETLIST=$(TOP)/synth/wight_array.v)

$(TOP)/2_pdn.def: $(TOP)/2_floorplan.def flow/top/pdn.tcl
	$(call layout,flow/top/pdn.tcl,$(TOP)/logs/2_pdn.log,$(TOP_ENV))

# Placement at the slow corner
$(TOP)/place.stamp: $(TOP)/2_pdn.def $(TOP_SDCS) $(TOP_FLOW) flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/3_place.def: $(TOP)/place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log,$(TOP_ENV) SDC=$(TOP_SDC))

# Clock structure, leaf trees and repair at both corners
$(TOP)/cts.stamp: $(TOP)/3_place.def $(TOP_TILE_FAST_LIB) $(TOP_TILE_LATENCY) $(TOP_SDCS) $(TOP_FLOW) flow/top/cts.tcl flow/top/clock_report.tcl $(TOP_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/4_cts.def: $(TOP)/cts.stamp
	$(call layout,flow/top/cts.tcl,$(TOP)/logs/4_cts.log,$(TOP_ENV) SDC=$(TOP_SDC))

# Global route, repair, fill and detailed route
$(TOP)/route.stamp: $(TOP)/4_cts.def $(TOP_TILE_FAST_LIB) $(TOP_TILE_LATENCY) $(TOP_SDCS) $(TOP_FLOW) flow/top/route.tcl $(TOP_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/5_route.def: $(TOP)/route.stamp
	$(call layout,flow/top/route.tcl,$(TOP)/logs/5_route.log,$(TOP_ENV) SDC=$(TOP_SDC))

# sign-off's parasitics of the routed top, which the ECO reads
TOP_ROUTE_SPEF := $(TOP)/signoff_route/parasitics
$(TOP_ROUTE_SPEF)/SS.spef: $(TOP)/5_route.def $(TOP_TILE_LIBS) $(TOP_TILE_LEF) $(TOP_CONFIG)
	@mkdir -p $(TOP)/logs
	signoff run $(TOP_CONFIG) --only parasitics -D stage=5_route -D tile_views=$(TOP_TILE_VIEWS) \
	  --out $(TOP)/signoff_route -j $(THREADS) > $(TOP)/logs/signoff_route.log 2>&1 || { tail -20 $(TOP)/logs/signoff_route.log; exit 1; }

# ECO on the routed database
$(TOP)/eco.stamp: $(TOP)/5_route.def $(TOP_ROUTE_SPEF)/SS.spef $(TOP_TILE_FAST_LIB) $(TOP_TILE_LATENCY) $(TOP_SDCS) $(TOP_FLOW) flow/top/eco.tcl flow/top/clock_report.tcl \
    $(TOP_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/6_final.def: $(TOP)/eco.stamp
	$(call layout,flow/top/eco.tcl,$(TOP)/logs/6_eco.log,$(TOP_ENV) SDC=$(TOP_SDC) SPEF_DIR=$(TOP_ROUTE_SPEF))

# GDS: the kit's cells, the tile's own GDS, and the SRAM, which the kit ships as an
# abstract only
$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_SRAM_LEF) $(abspath $(TOP_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TOP_TILE_GDS) flow/top/merge_gds.py
	klayout -zz -rd design=wight_array -rd in_def=$< -rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TOP_TILE_GDS) \
	  -rd empty_ok='fakeram_.*' -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	  -r flow/top/merge_gds.py > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }

# layout picture, drawn by OpenROAD's own viewer
picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP)/6_final.def $(TOP_TILE_LEF) flow/top/picture.tcl
	mkdir -p $(dir $@) $(TOP)/logs
	DEF=$< PICTURE=$@ MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# whole sign-off of the top
# It reads the tile's views at every corner, its GDS, and the report of the tile's own run,
# whose verdict the levels check takes.
TOP_SIGNOFF := $(TOP)/signoff_full
TOP_SIGNOFF_INPUTS := $(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/synth/wight_array.v $(TOP_TILE_LIBS) $(TOP_TILE_LEF) \
  $(TOP_TILE_GDS) $(TOP_TILE_SIGNOFF)/report.json $(TOP_SDCS) $(TOP_CONFIG) signoff/$(TOP_NAME).limits.toml \
  designs/$(TOP_NAME).json doc/spec.rst $(SIGNOFF_SOURCES) $(TOP_SOURCES_STAMP)

$(TOP)/signoff.stamp: $(TOP_SIGNOFF_INPUTS) FORCE
	$(call stamp,TILE_VIEWS=$(TOP_TILE_VIEWS))

$(TOP_SIGNOFF)/report.json: $(TOP)/signoff.stamp
	signoff run $(TOP_CONFIG) -D tile_views=$(TOP_TILE_VIEWS) -j $(THREADS) --out $(TOP_SIGNOFF)

signoff-top: $(TOP_SIGNOFF)/report.json

$(TOP_SIGNOFF)/%: | $(TOP_SIGNOFF)/report.json
	@test -f $@ || { echo "CANNOT RUN: the top's sign-off wrote no $@"; exit 2; }

# Constraints and taps of the placed top
early-top: $(TOP)/3_place.def $(TOP_TILE_LIBS) $(TOP_TILE_LEF)
	signoff run $(TOP_CONFIG) --early $< -D tile_views=$(TOP_TILE_VIEWS) --out $(TOP)/signoff_early -j $(THREADS)

# Floorplan, pin, clamp and scan check of the placed and of the final top
check-top: $(TOP)/3_place.def $(TOP_TILE_LEF)
	$(call layout,scripts/top_check.tcl,$(TOP)/logs/check_placed.log,DEF=$< MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
	  SRAM_MACRO=$(TOP_SRAM))

check-top-routed: $(TOP)/6_final.def $(TOP_TILE_LEF)
	$(call layout,scripts/top_check.tcl,$(TOP)/logs/check_routed.log,DEF=$< MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
	  SRAM_MACRO=$(TOP_SRAM))

# Decisions before the outline: the turned-SRAM route and the grid-only IR
# A trial is named ORIENT or ORIENT_ACCESS (router, stub or via) and runs in
# $(SRAM_TRIAL_DIR)/sram_trial_NAME.
SRAM_TRIALS ?= R270 MY R270_stub R270_via
SRAM_TRIAL_DIR ?= $(TOP)

define sram_trial
$(call layout,flow/top/sram_trial.tcl,$(SRAM_TRIAL_DIR)/sram_trial_$(1)/layout.log,OUT_DIR=$(SRAM_TRIAL_DIR)/sram_trial_$(1) \
  SRAM_ORIENT=$(word 1,$(subst _, ,$(1))) SRAM_ACCESS=$(or $(word 2,$(subst _, ,$(1))),router))

endef

sram-trial-top:
	$(foreach trial,$(SRAM_TRIALS),$(call sram_trial,$(trial)))

grid-ir-top: $(TOP_TILE_LEF)
	$(call layout,flow/top/grid_ir.tcl,$(TOP)/logs/grid_ir.log,OUT_DIR=$(TOP)/grid_ir TILE_LEF=$(TOP_TILE_LEF) \
	  SRAM_MACRO=$(TOP_SRAM) $(TOP_LAYOUT) $(TOP_GRID_POWER))

clean-top:
	rm -rf $(TOP)
