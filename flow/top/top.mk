# wight_array: synthesis and layout steps of the top, included by the Makefile

TOP := $(BUILD)/top
TOP_RTL := rtl/wight_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/wight_array/func.sdc
TOP_SDCS := $(wildcard constraints/wight_array/*.sdc)
TOP_SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

# The tile's abstract and slow timing view come from the tile's build. Stand-ins
# written from its port list (make tile-abstract-top) serve with TOP_TILE_VIEWS=$(TOP).
TOP_TILE_VIEWS ?= $(TILE)
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/wight_tile.lef
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/wight_tile_slow.lib
TOP_TILE_SIZE ?= 80

TOP_SETTINGS := DONT_USE=$(DONT_USE) VTS=$(VTS) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_ENV := OUT_DIR=$(TOP) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_FLOW := flow/top/setup.tcl flow/top/snap.tcl

.PHONY: tile-abstract-top synth-top floorplan-top pdn-top place-top early-top check-top sram-trial-top grid-ir-top clean-top

tile-abstract-top: $(TOP)/wight_tile.lef
synth-top: $(TOP)/synth/wight_array.v
floorplan-top: $(TOP)/2_floorplan.def
pdn-top: $(TOP)/2_pdn.def
place-top: $(TOP)/3_place.def

# Runs of the top are pinned to four threads.
$(TOP)/% sram-trial-top grid-ir-top early-top check-top: THREADS = 4

$(TOP)/wight_tile.lef $(TOP)/wight_tile_slow.lib: flow/top/tile_abstract.tcl
	$(call layout,flow/top/tile_abstract.tcl,$(TOP)/logs/tile_abstract.log,TILE_LEF=$(TOP)/wight_tile.lef TILE_SIZE=$(TOP_TILE_SIZE))

# Synthesis, with the tile and the SRAM as macros of their Liberty views
$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDCS) $(TOP_TILE_LIB) tools/synth.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/synth/wight_array.v: SLOW_LIBS += $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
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
$(TOP)/place.stamp: $(TOP)/2_pdn.def $(TOP_SDCS) $(TOP_FLOW) flow/top/place.tcl flow/top/scan_stitch.tcl FORCE
	$(call stamp,$(TOP_SETTINGS))

$(TOP)/3_place.def: $(TOP)/place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log,$(TOP_ENV) SDC=$(TOP_SDC))

# Constraints and taps of the placed top
early-top: $(TOP)/3_place.def
	signoff run signoff/wight_array.toml --early $< -D tile_views=$(TOP_TILE_VIEWS) --out $(TOP)/signoff_early -j $(THREADS)

# Floorplan, pin, clamp and scan check of the placed top
check-top: $(TOP)/3_place.def
	$(call layout,scripts/top_check.tcl,$(TOP)/logs/check_placed.log,DEF=$< MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)")

# Decisions before the outline: the turned-SRAM route and the grid-only IR
sram-trial-top:
	$(call layout,flow/top/sram_trial.tcl,$(TOP)/logs/sram_trial_R270.log,OUT_DIR=$(TOP)/sram_trial_R270 SRAM_ORIENT=R270)
	$(call layout,flow/top/sram_trial.tcl,$(TOP)/logs/sram_trial_MY.log,OUT_DIR=$(TOP)/sram_trial_MY SRAM_ORIENT=MY)

grid-ir-top: $(TOP_TILE_LEF)
	$(call layout,flow/top/grid_ir.tcl,$(TOP)/logs/grid_ir.log,OUT_DIR=$(TOP)/grid_ir TILE_LEF=$(TOP_TILE_LEF))

clean-top:
	rm -rf $(TOP)
