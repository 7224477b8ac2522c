# Wight-CGRA build by level and step; tools/tools.mk names the programs

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
include tools/tools.mk

# ASAP7 views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)
TYPICAL_LIBS := $(call kit_libs,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# The platform's sparse-pin cells, and DFFHQx4, which has no scan twin. Scan flip-flops and
# clock gates come only from the scan swap and the RTL's own gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

export PLATFORM_DIR TECH_LEF CELL_LEFS RC_TCL DONT_USE SLOW_LIBS FAST_LIBS TYPICAL_LIBS

# Content stamps
# A step reruns when the content of its inputs or its settings change, not their dates.
# Its stamp lists their hashes and is rewritten only when that list differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# wight_tile
TILE := $(BUILD)/tile
TILE_RTL := rtl/wight_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/wight_tile/func.sdc
TILE_SDCS := $(filter-out %/views.sdc,$(wildcard constraints/wight_tile/*.sdc))
# The outline, fixed from the eight-context synthesis; left empty, the floorplan sizes the
# tile afresh from the synthesis area.
TILE_SIDE ?= 85.86
TILE_SETTINGS := DONT_USE=$(DONT_USE) VTS=$(VTS) TILE_SIDE=$(TILE_SIDE)
TILE_FLOW := flow/common/setup.tcl flow/tile/constraints.tcl
# hooks that the tile's steps call
TILE_HOOKS := $(wildcard $(addprefix tools/hooks/,floorplan.tcl place.tcl cts.tcl eco.tcl))

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile gds-tile early-tile check-tile check-tile-routed ir-tile views-tile equiv-tile picture-tile signoff-tile clean-tile

synth-tile: $(TILE)/synth/wight_tile.v
floorplan-tile: $(TILE)/2_floorplan.def
place-tile: $(TILE)/3_place.def
cts-tile: $(TILE)/4_cts.def
route-tile: $(TILE)/5_route.def
eco-tile: $(TILE)/6_final.def
gds-tile: $(TILE)/6_final.gds

$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/synth/wight_tile.v: $(TILE)/synth.stamp
	$(call synthesize,wight_tile,$(TILE)/synth,$(TILE_SDC),$(TILE_RTL))

$(TILE)/floorplan.stamp: $(TILE)/synth/wight_tile.v $(TILE_SDCS) $(TILE_FLOW) flow/tile/floorplan.tcl \
    flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/scan_swap.tcl FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/2_floorplan.def: $(TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log,OUT_DIR=$(TILE) NETLIST=$(TILE)/synth/wight_tile.v SDC=$(TILE_SDC) TILE_SIDE=$(TILE_SIDE))

$(TILE)/place.stamp: $(TILE)/2_floorplan.def $(TILE_SDCS) $(TILE_FLOW) flow/tile/place.tcl \
    flow/common/scan_stitch.tcl $(TILE_HOOKS) FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/3_place.def: $(TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(TILE)/logs/3_place.log,OUT_DIR=$(TILE) SDC=$(TILE_SDC))

$(TILE)/cts.stamp: $(TILE)/3_place.def $(TILE_SDCS) $(TILE_FLOW) flow/tile/cts.tcl $(TILE_HOOKS) FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/4_cts.def: $(TILE)/cts.stamp
	$(call layout,flow/tile/cts.tcl,$(TILE)/logs/4_cts.log,OUT_DIR=$(TILE) SDC=$(TILE_SDC))

$(TILE)/route.stamp: $(TILE)/4_cts.def $(TILE_SDCS) $(TILE_FLOW) flow/tile/route.tcl $(TILE_HOOKS) FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/5_route.def: $(TILE)/route.stamp
	$(call layout,flow/tile/route.tcl,$(TILE)/logs/5_route.log,OUT_DIR=$(TILE) SDC=$(TILE_SDC))

# sign-off's parasitics of the routed tile, which the ECO reads
TILE_ROUTE_SPEF := $(TILE)/signoff_route/parasitics
$(TILE_ROUTE_SPEF)/SS.spef: $(TILE)/5_route.def
	@mkdir -p $(TILE)/logs
	signoff run signoff/wight_tile.toml --only parasitics -D stage=5_route --out $(TILE)/signoff_route -j $(THREADS) \
	  > $(TILE)/logs/signoff_route.log 2>&1 || { tail -20 $(TILE)/logs/signoff_route.log; exit 1; }

$(TILE)/eco.stamp: $(TILE)/5_route.def $(TILE_ROUTE_SPEF)/SS.spef $(TILE_SDCS) $(TILE_FLOW) flow/tile/eco.tcl \
    $(TILE_HOOKS) FORCE
	$(call stamp,$(TILE_SETTINGS))

$(TILE)/6_final.def: $(TILE)/eco.stamp
	$(call layout,flow/tile/eco.tcl,$(TILE)/logs/6_eco.log,OUT_DIR=$(TILE) SDC=$(TILE_SDC) SPEF_DIR=$(TILE_ROUTE_SPEF))

# timing views and abstract, one session per corner
TILE_VIEWS := $(foreach corner,slow fast typical,$(TILE)/wight_tile_$(corner).lib)
views-tile: $(TILE_VIEWS) $(TILE)/wight_tile.lef

$(TILE)/wight_tile_%.lib: $(TILE)/6_final.def constraints/wight_tile/views.sdc flow/tile/abstract.tcl
	$(call layout,flow/tile/abstract.tcl,$(TILE)/logs/views_$*.log,OUT_DIR=$(TILE) CORNER=$*)

# Each session also writes the registers' mean clock latency, and the slow corner's the
# abstract LEF and the netlist.
$(TILE)/wight_tile_%.latency: $(TILE)/wight_tile_%.lib
	@test -f $@

$(TILE)/wight_tile.lef $(TILE)/wight_tile.v: $(TILE)/wight_tile_slow.lib
	@test -f $@

# GDS merge in KLayout, whose technology file must name the LEFs by absolute path
$(TILE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The technology file's layer map is the platform's, and the kit's cells stay instances.
$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/klayout.lyt
	klayout -zz -rd design_name=wight_tile -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_final_gds.log 2>&1 || { tail -20 $(TILE)/logs/6_final_gds.log; exit 1; }

# checks of the placed tile
early-tile: $(TILE)/3_place.def
	signoff run signoff/wight_tile.toml --early $< --out $(TILE)/signoff_early -j $(THREADS)

check-tile: $(TILE)/3_place.def
	$(call layout,scripts/check_tile.tcl,$(TILE)/logs/check_placed.log,DEF=$< STAGE=placed)

check-tile-routed: $(TILE)/6_final.def
	$(call layout,scripts/check_tile.tcl,$(TILE)/logs/check_routed.log,DEF=$< STAGE=routed)

$(TILE)/3_place_equiv.v: $(TILE)/3_place.def flow/tile/equiv_netlist.tcl
	$(call layout,flow/tile/equiv_netlist.tcl,$(TILE)/logs/3_place_equiv.log,OUT_DIR=$(TILE))

# The placed netlist against the RTL in functional mode, scan_en low
equiv-tile: $(TILE)/3_place_equiv.v
	$(call prove,wight_tile,$(TILE)/equiv,$<,$(TILE_RTL),clk_core,$(TILE)/synth/stages,scan_en: 0,scan_out)

ir-tile: $(TILE)/3_place.def
	$(call layout,flow/tile/ir_estimate.tcl,$(TILE)/logs/ir_estimate.log,OUT_DIR=$(TILE) SDC=$(TILE_SDC))

# layout picture, drawn by OpenROAD's own viewer
picture-tile: doc/pictures/wight_tile.png

doc/pictures/wight_tile.png: $(TILE)/6_final.def flow/tile/picture.tcl
	mkdir -p $(dir $@) $(TILE)/logs
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/tile/picture.tcl > $(TILE)/logs/picture.log 2>&1 || { tail -20 $(TILE)/logs/picture.log; exit 1; }

# whole sign-off of the tile
# It runs again when the content of what it reads changes: the layout and netlists, the
# sources, benches and model, the constraints and the configuration. Its outputs are read
# by the top's sign-off, the checks and the hand-off, which reach them through this rule.
TILE_SIGNOFF := $(TILE)/signoff_full
SIGNOFF_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.sh model/*.sv))
TILE_SIGNOFF_INPUTS := $(TILE)/6_final.gds $(TILE)/6_final.def $(TILE)/synth/wight_tile.v $(TILE_SDCS) \
  signoff/wight_tile.toml signoff/wight_tile.limits.toml designs/wight_tile.json doc/spec.rst $(SIGNOFF_SOURCES)

$(TILE)/signoff.stamp: $(TILE_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(TILE_SIGNOFF)/report.json: $(TILE)/signoff.stamp
	signoff run signoff/wight_tile.toml -j $(THREADS) --out $(TILE_SIGNOFF)

signoff-tile: $(TILE_SIGNOFF)/report.json

$(TILE_SIGNOFF)/%: | $(TILE_SIGNOFF)/report.json
	@test -f $@ || { echo "CANNOT RUN: the tile's sign-off wrote no $@"; exit 2; }

clean-tile:
	rm -rf $(TILE)

# The top's steps, when present
-include flow/top/top.mk

# The project's own checks across levels, and formal proofs on the RTL
-include scripts/checks.mk
-include scripts/proofs.mk
-include scripts/spares.mk

# Gates on a placed level: no constraint that matches nothing, every supply pin on its net,
# every macro legal
gate-tile: $(TILE)/3_place.def
	tools/log_gate.sh $(TILE)/logs/2_floorplan.log $(TILE)/logs/3_place.log
	$(call layout,flow/common/check_supplies.tcl,$(TILE)/logs/check_supplies.log,DB=$(TILE)/3_place.odb)
	@grep "supply pins off their net" $(TILE)/logs/check_supplies.log

gate-top: $(TOP)/3_place.def
	tools/log_gate.sh $(TOP)/logs/2_floorplan.log $(TOP)/logs/3_place.log
	$(call layout,flow/common/check_supplies.tcl,$(TOP)/logs/check_supplies.log,DB=$(TOP)/3_place.odb)
	@grep "supply pins off their net" $(TOP)/logs/check_supplies.log

# The gates seen to fail on bad inputs
gate-selftest: $(TILE)/3_place.def
	! tools/log_gate.sh tests/cases/gate/unmatched_constraint.log
	$(call layout,tests/cases/gate/break_supply.tcl,$(TILE)/logs/break_supply.log,DB=$(TILE)/3_place.odb BAD_DB=$(TILE)/3_place_bad.odb)
	DB=$(TILE)/3_place_bad.odb $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(TILE)/logs/check_supplies_bad.log flow/common/check_supplies.tcl > /dev/null 2>&1; test $$? -ne 0
	grep "unconnected supply pin" $(TILE)/logs/check_supplies_bad.log

# The checks that run on every landing (the README's test command)
# Make starts the prerequisites of ci in the order listed, so the four function checks,
# the longest jobs, take the four slots at once, and the tile's flow, the top's early
# check, the model's self-test and the two mutant proofs follow each other in the first slot
# that frees. No slot runs more than four threads, so CI asks for sixteen threads on the
# fifteen cores.
CI := $(BUILD)/ci
SIGNOFF_CORES ?= 4

.PHONY: ci ci-model ci-function-tile ci-function-array ci-function-w64 ci-flow ci-top ci-spares

ci: ci-function-array ci-function-tile ci-function-w64 ci-flow ci-top ci-model \
    prove-sequencer-mutant prove-tile-mask-mutant ci-spares sim-random-start sim-random-start-selftest \
    check-spares-selftest check-scan-spares-selftest
	@echo "ci: every check passed"

ci-function-array:
	signoff run signoff/wight_array.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/signoff_array

ci-function-tile:
	signoff run signoff/wight_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/signoff_tile

# the derivative's patched sources, bench and model
ci-function-w64: w64-sources
	signoff run signoff/wight_array_w64.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI)/signoff_w64

# The spare tile reads the tile's sources, whose bench, mutants and coverage run above, so
# here its configuration is read and its design checked.
ci-spares:
	signoff run signoff/wight_tile_spares.toml --only lock,design -j $(SIGNOFF_CORES) --out $(CI)/signoff_tile_spares

# the tile through placement with its gates, checks and proof
ci-flow: early-tile equiv-tile gate-tile gate-selftest check-tile

# The top is synthesized against views of the placed tile, in a folder of its own, so it
# waits for no tile route and leaves the top's own build as it is.
CI_TOP := $(CI)/top
CI_TILE_VIEWS := $(CI)/tile_views

$(CI_TILE_VIEWS)/wight_tile_%.lib: $(TILE)/3_place.def constraints/wight_tile/views.sdc flow/tile/abstract.tcl
	$(call layout,flow/tile/abstract.tcl,$(CI_TILE_VIEWS)/views_$*.log,OUT_DIR=$(TILE) STAGE=3_place VIEWS_DIR=$(CI_TILE_VIEWS) CORNER=$*)

ci-top: $(foreach corner,slow fast typical,$(CI_TILE_VIEWS)/wight_tile_$(corner).lib)
	$(MAKE) TOP=$(CI_TOP) TOP_TILE_VIEWS=$(CI_TILE_VIEWS) synth-top
	signoff run signoff/wight_array.toml --early $(CI_TOP)/synth/wight_array.v -D tile_views=$(CI_TILE_VIEWS) -j $(THREADS) \
	  --out $(CI)/early_array

ci-model:
	bash tests/model/run.sh

# Every level from a clean checkout to GDS, the whole sign-off of each, and the own checks,
# for the released top on the tile, and for the derivative wight_array_w64 on the spare tile
.PHONY: signoff signoff-w64 checks-w64 handoff-w64

signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) -k checks

signoff-w64:
	$(MAKE) signoff-tile
	$(MAKE) signoff-tile-spares
	$(MAKE) VARIANT=w64 signoff-top
	$(MAKE) -k checks-w64

# The derivative's checks and hand-off read the spare tile's sign-off, which is made first and
# then held as it is, like the top's.
W64_OVERRIDES := VARIANT=w64 TILE_SIGNOFF=$(BUILD)/tile_spares/signoff_full HANDOFF_TILE_GDS=$(BUILD)/tile_spares/6_final.gds \
  -o $(BUILD)/tile_spares/signoff_full/report.json -o $(BUILD)/top_w64/signoff_full/report.json

checks-w64:
	$(MAKE) signoff-tile-spares
	$(MAKE) VARIANT=w64 signoff-top
	$(MAKE) $(W64_OVERRIDES) -k checks check-spares-tile

handoff-w64:
	$(MAKE) signoff-tile-spares
	$(MAKE) VARIANT=w64 signoff-top
	$(MAKE) $(W64_OVERRIDES) handoff

# Hand-off views for chip integration
-include flow/handoff/handoff.mk

# Spare cells on the tile, release 1.3
-include spares/spares.mk
