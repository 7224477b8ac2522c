# Hand-off views for chip integration: GDS, LEF, Liberty, netlists, parasitics, SDC and UPF

.PHONY: handoff handoff-tile handoff-top handoff-read-tile-views handoff-read-tile-gds handoff-read-tile-upf \
  handoff-read-top-views handoff-read-top-gds handoff-read-top-upf

HANDOFF ?= $(BUILD)/handoff$(subst wight_array,,$(TOP_NAME))
HANDOFF_TILE := $(HANDOFF)/wight_tile
HANDOFF_TOP := $(HANDOFF)/wight_array
HANDOFF_LOGS := $(HANDOFF)/logs
CHECKS ?= $(BUILD)/checks$(subst wight_array,,$(TOP_NAME))
CASES ?= $(CHECKS)/cases
PYTHON ?= python3

# Runs of the hand-off are pinned to four threads, as the top's are.
$(HANDOFF)/% handoff-read-%: THREADS = 4

# sources
# The layouts after the ECO, and the netlists, DEFs and parasitics of the whole sign-off
# run of each level
TILE_SIGNOFF ?= $(TILE)/signoff_full
TOP_SIGNOFF ?= $(TOP)/signoff_full
HANDOFF_TILE_GDS ?= $(TILE)/6_final.gds
HANDOFF_TOP_GDS ?= $(TOP)/6_final.gds
HANDOFF_SRAM_LEF := $(TOP_SRAM_LEF)
HANDOFF_SRAM_LIB := $(TOP_SRAM_LIB)

# corners, as sign-off names its parasitics
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS_SS := $(SLOW_LIBS)
HANDOFF_LIBS_TT := $(TYPICAL_LIBS)
HANDOFF_LIBS_FF := $(FAST_LIBS)

# Every cell but the top cell takes the prefix, so that no name meets one of the SoC's. The
# tile keeps its name, which carries the prefix already, in both GDS files.
HANDOFF_PREFIX ?= wight_

# supply pins of each level, as its UPF names them, and their layer
HANDOFF_TILE_SUPPLIES := VDD:POWER VSS:GROUND
HANDOFF_TOP_SUPPLIES := VDD:POWER VDD_ARR:POWER VSS:GROUND
HANDOFF_TILE_SUPPLY_LAYER := M6
HANDOFF_TOP_SUPPLY_LAYER := M9

HANDOFF_TOP_NOTE := Estimate: the context SRAMs ($(TOP_SRAM)) are timed from a typical-only model at every corner.

# $(call handoff_gds,input,output,kept cells,log)
define handoff_gds
@mkdir -p $(dir $(2)) $(HANDOFF_LOGS)
klayout -zz -rd in_gds=$(1) -rd out_gds=$(2) -rd prefix=$(HANDOFF_PREFIX) -rd keep="$(3)" -r flow/handoff/rename_gds.py \
  > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

define handoff_copy
@mkdir -p $(dir $(2))
cp $(1) $(2)
endef

# wight_tile
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/wight_tile,.gds .v .pg.v .lef .upf _func.sdc _scan_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
TILE_FINAL_DEF := $(TILE_SIGNOFF)/layout/final.def

$(HANDOFF_TILE)/wight_tile.gds: $(HANDOFF_TILE_GDS) flow/handoff/rename_gds.py
	$(call handoff_gds,$<,$@,,$(HANDOFF_LOGS)/wight_tile_gds.log)

$(HANDOFF_TILE)/wight_tile.v: $(TILE_SIGNOFF)/layout/final.v
	$(call handoff_copy,$<,$@)

$(HANDOFF_TILE)/wight_tile_%.spef: $(TILE_SIGNOFF)/parasitics/%.spef
	$(call handoff_copy,$<,$@)

$(HANDOFF_TILE)/wight_tile.upf: upf/wight_tile.upf
	$(call handoff_copy,$<,$@)

# The abstract's session also writes the supply netlist.
$(HANDOFF_TILE)/wight_tile.lef: $(TILE_FINAL_DEF) flow/handoff/abstract.tcl flow/handoff/supply_ports.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/wight_tile_abstract.log,DEF=$< MACRO_LEFS= \
	  SUPPLIES="$(HANDOFF_TILE_SUPPLIES)" SUPPLY_LAYER=$(HANDOFF_TILE_SUPPLY_LAYER) LEF=$@ \
	  SUPPLY_NETLIST=$(HANDOFF_TILE)/wight_tile.pg.v)

$(HANDOFF_TILE)/wight_tile.pg.v: $(HANDOFF_TILE)/wight_tile.lef
	@test -f $@

$(HANDOFF_TILE)/wight_tile_%.lib: $(TILE_FINAL_DEF) $(TILE_SIGNOFF)/parasitics/%.spef constraints/wight_tile/views.sdc \
    flow/handoff/timing_view.tcl flow/handoff/supply_ports.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/timing_view.tcl,$(HANDOFF_LOGS)/wight_tile_$*.log,DEF=$< SPEF=$(word 2,$^) \
	  LIBS="$(HANDOFF_LIBS_$*)" MACRO_LEFS= SUPPLIES="$(HANDOFF_TILE_SUPPLIES)" SUPPLY_LAYER=$(HANDOFF_TILE_SUPPLY_LAYER) \
	  VIEWS_SDC=constraints/wight_tile/views.sdc LIBRARY=wight_tile_$* LIBERTY=$@)

$(HANDOFF_TILE)/wight_tile_%.sdc: $(TILE_FINAL_DEF) $(TILE_SIGNOFF)/parasitics/SS.spef constraints/wight_tile/%.sdc \
    constraints/wight_tile/ports.sdc flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/mode_sdc.tcl,$(HANDOFF_LOGS)/wight_tile_$*_sdc.log,DEF=$< SPEF=$(word 2,$^) \
	  LIBS="$(SLOW_LIBS)" MACRO_LEFS= MODE_SDC=constraints/wight_tile/$*.sdc SDC=$@)

# wight_array
# Its layout holds the tile by the tile's hand-off abstract, and its timing takes the
# tile's hand-off Liberty of the same corner.
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/wight_array,.gds .v .pg.v .lef .upf _func.sdc _array_off.sdc \
  _scan_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
TOP_FINAL_DEF := $(TOP_SIGNOFF)/layout/final.def
HANDOFF_TOP_LEFS := $(HANDOFF_SRAM_LEF) $(HANDOFF_TILE)/wight_tile.lef

$(HANDOFF_TOP)/wight_array.gds: $(HANDOFF_TOP_GDS) flow/handoff/rename_gds.py
	$(call handoff_gds,$<,$@,wight_tile,$(HANDOFF_LOGS)/wight_array_gds.log)

$(HANDOFF_TOP)/wight_array.v: $(TOP_SIGNOFF)/layout/final.v
	$(call handoff_copy,$<,$@)

$(HANDOFF_TOP)/wight_array_%.spef: $(TOP_SIGNOFF)/parasitics/%.spef
	$(call handoff_copy,$<,$@)

$(HANDOFF_TOP)/wight_array.upf: upf/wight_array.upf
	$(call handoff_copy,$<,$@)

$(HANDOFF_TOP)/wight_array.lef: $(TOP_FINAL_DEF) $(HANDOFF_TOP_LEFS) flow/handoff/abstract.tcl flow/handoff/supply_ports.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/wight_array_abstract.log,DEF=$< \
	  MACRO_LEFS="$(HANDOFF_TOP_LEFS)" SUPPLIES="$(HANDOFF_TOP_SUPPLIES)" SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) LEF=$@ \
	  SUPPLY_NETLIST=$(HANDOFF_TOP)/wight_array.pg.v)

$(HANDOFF_TOP)/wight_array.pg.v: $(HANDOFF_TOP)/wight_array.lef
	@test -f $@

$(HANDOFF_TOP)/wight_array_%.lib: $(TOP_FINAL_DEF) $(TOP_SIGNOFF)/parasitics/%.spef $(HANDOFF_TILE)/wight_tile_%.lib \
    $(HANDOFF_TOP_LEFS) flow/handoff/wight_array_views.sdc flow/handoff/timing_view.tcl flow/handoff/supply_ports.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/timing_view.tcl,$(HANDOFF_LOGS)/wight_array_$*.log,DEF=$< SPEF=$(word 2,$^) \
	  LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE)/wight_tile_$*.lib" MACRO_LEFS="$(HANDOFF_TOP_LEFS)" \
	  SUPPLIES="$(HANDOFF_TOP_SUPPLIES)" SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) VIEWS_SDC=flow/handoff/wight_array_views.sdc \
	  LIBRARY=wight_array_$* LIBERTY=$@ NOTE="$(HANDOFF_TOP_NOTE)")

$(HANDOFF_TOP)/wight_array_%.sdc: $(TOP_FINAL_DEF) $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TILE)/wight_tile_SS.lib \
    $(HANDOFF_TOP_LEFS) constraints/wight_array/%.sdc constraints/wight_array/ports.sdc flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D)
	$(call layout,flow/handoff/mode_sdc.tcl,$(HANDOFF_LOGS)/wight_array_$*_sdc.log,DEF=$< SPEF=$(word 2,$^) \
	  LIBS="$(SLOW_LIBS) $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE)/wight_tile_SS.lib" MACRO_LEFS="$(HANDOFF_TOP_LEFS)" \
	  MODE_SDC=constraints/wight_array/$*.sdc SDC=$@)

# read-backs
# Each view is read once by the tool that the SoC team loads it into, from the folder
# HANDOFF_READ_TILE or HANDOFF_READ_TOP (the hand-off's own unless a test names another).
# Figures go to $(CHECKS), as for the project's other checks, and a miss fails the target.
HANDOFF_READ_TILE ?= $(HANDOFF_TILE)
HANDOFF_READ_TOP ?= $(HANDOFF_TOP)
READ_BACK := $(CHECKS)/handoff
handoff_judge = $(PYTHON) scripts/check_limits.py $(CHECKS)/$(1).txt -- $(2)

# $(call open_read_back,script,log,environment)
define open_read_back
mkdir -p $(dir $(2))
$(3) openroad -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call read_views,top,level,folder,supplies,supply layer,clocks)
define read_views
@mkdir -p $(READ_BACK)
$(PYTHON) flow/handoff/harness.py $(3)/$(1).v $(1) $(READ_BACK)/$(1)_harness.v
$(call open_read_back,flow/handoff/check_views.tcl,$(READ_BACK)/$(1)_views.log,TOP=$(1) LEVEL=$(2) VIEWS=$(3) \
  LEF=$(3)/$(1).lef HARNESS=$(READ_BACK)/$(1)_harness.v CORNERS="$(HANDOFF_CORNERS)" SUPPLIES="$(4)" SUPPLY_LAYER=$(5) \
  CLOCKS="$(6)" FIGURES=$(CHECKS)/handoff_$(2)_views.txt)
$(call handoff_judge,handoff_$(2)_views,'handoff_$(2)_link_errors==0' 'handoff_$(2)_*misses*==0' \
  'handoff_$(2)_lef_open_layers==0' 'handoff_$(2)_*_paths_*>=1')
endef

# $(call read_gds,top,level,folder,block GDS,limits)
define read_gds
@mkdir -p $(READ_BACK)
klayout -zz -rd gds=$(3)/$(1).gds -rd level=$(2) -rd prefix=$(HANDOFF_PREFIX) -rd 'empty_ok=$(HANDOFF_PREFIX)fakeram_.*' \
  -rd block_gds=$(4) -rd figures=$(CHECKS)/handoff_$(2)_gds.txt -r flow/handoff/check_gds.py \
  > $(READ_BACK)/$(1)_gds.log 2>&1 || { tail -20 $(READ_BACK)/$(1)_gds.log; exit 1; }
$(call handoff_judge,handoff_$(2)_gds,'handoff_$(2)_gds_top_cells==1' 'handoff_$(2)_gds_empty_cells==0' \
  'handoff_$(2)_gds_duplicate_names==0' 'handoff_$(2)_gds_unprefixed_cells==0' $(5))
endef

# OpenROAD's own read_upf (26Q2) stops at set_scope: it has no commands for supply ports,
# supply nets or power states. The UPF is therefore read by the layout tool's read_upf,
# which takes OpenROAD's command and runs the whole file.
# $(call read_upf,top,level,folder,macro LEFs,supplies,switched masters,domains)
define read_upf
$(call layout,flow/handoff/check_upf.tcl,$(READ_BACK)/$(1)_upf.log,TOP=$(1) LEVEL=$(2) UPF=$(3)/$(1).upf \
  NETLIST=$(3)/$(1).pg.v MACRO_LEFS="$(4)" SUPPLIES="$(5)" POWER=VDD GROUND=VSS SWITCHED="$(6)" \
  FIGURES=$(CHECKS)/handoff_$(2)_upf.txt)
$(call handoff_judge,handoff_$(2)_upf,'handoff_$(2)_upf_errors==0' 'handoff_$(2)_upf_domains==$(7)' \
  'handoff_$(2)_upf_missing_elements==0' 'handoff_$(2)_supply_port_mismatches==0' 'handoff_$(2)_supply_pin_misses==0')
endef

handoff-read-tile-views: $(addprefix $(HANDOFF_READ_TILE)/wight_tile,.v .lef $(HANDOFF_CORNERS:%=_%.lib))
	$(call read_views,wight_tile,tile,$(HANDOFF_READ_TILE),$(HANDOFF_TILE_SUPPLIES),$(HANDOFF_TILE_SUPPLY_LAYER),clk_core:943)

handoff-read-tile-gds: $(HANDOFF_READ_TILE)/wight_tile.gds
	$(call read_gds,wight_tile,tile,$(HANDOFF_READ_TILE),)

handoff-read-tile-upf: $(HANDOFF_READ_TILE)/wight_tile.upf $(HANDOFF_READ_TILE)/wight_tile.pg.v
	$(call read_upf,wight_tile,tile,$(HANDOFF_READ_TILE),,$(HANDOFF_TILE_SUPPLIES),,1)

handoff-read-top-views: $(addprefix $(HANDOFF_READ_TOP)/wight_array,.v .lef $(HANDOFF_CORNERS:%=_%.lib))
	$(call read_views,wight_array,array,$(HANDOFF_READ_TOP),$(HANDOFF_TOP_SUPPLIES),$(HANDOFF_TOP_SUPPLY_LAYER),clk_core:943 hclk:2500)

# The tile in the array's GDS must be the tile's own hand-off GDS, once in each of the
# eight places.
HANDOFF_TOP_GDS_LIMITS := 'handoff_array_gds_block_differences==0' 'handoff_array_gds_block_instances==8'

handoff-read-top-gds: $(HANDOFF_READ_TOP)/wight_array.gds $(HANDOFF_TILE)/wight_tile.gds
	$(call read_gds,wight_array,array,$(HANDOFF_READ_TOP),$(HANDOFF_TILE)/wight_tile.gds,$(HANDOFF_TOP_GDS_LIMITS))

handoff-read-top-upf: $(HANDOFF_READ_TOP)/wight_array.upf $(HANDOFF_READ_TOP)/wight_array.pg.v $(HANDOFF_TOP_LEFS)
	$(call read_upf,wight_array,array,$(HANDOFF_READ_TOP),$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_SUPPLIES),wight_tile:VDD_ARR,2)

handoff-tile: $(HANDOFF_TILE_VIEWS) handoff-read-tile-views handoff-read-tile-gds handoff-read-tile-upf

handoff-top: $(HANDOFF_TOP_VIEWS) handoff-read-top-views handoff-read-top-gds handoff-read-top-upf

handoff: handoff-tile handoff-top
	@ls -l $(HANDOFF_TILE) $(HANDOFF_TOP)

# bad inputs for the read-backs, which scripts/check_selftest.sh runs
$(CASES)/handoff_lib_pin/views/wight_tile_FF.lib: $(addprefix $(HANDOFF_TILE)/wight_tile,.v .lef $(HANDOFF_CORNERS:%=_%.lib)) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(HANDOFF_TILE)/wight_tile,.v .lef _SS.lib _TT.lib) $(@D)
	$(PYTHON) tests/cases/handoff/bad_views.py drop-liberty-pin $(HANDOFF_TILE)/wight_tile_FF.lib $@

$(CASES)/handoff_lef_supply/views/wight_tile.lef: $(addprefix $(HANDOFF_TILE)/wight_tile,.v .lef $(HANDOFF_CORNERS:%=_%.lib)) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(HANDOFF_TILE)/wight_tile,.v $(HANDOFF_CORNERS:%=_%.lib)) $(@D)
	$(PYTHON) tests/cases/handoff/bad_views.py drop-lef-supply $(HANDOFF_TILE)/wight_tile.lef $@

$(CASES)/handoff_stray_cell/views/wight_tile.gds: $(HANDOFF_TILE)/wight_tile.gds FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	klayout -zz -rd in_gds=$< -rd out_gds=$@ -rd name=$(HANDOFF_PREFIX)stray -r tests/cases/handoff/stray_cell.py

$(CASES)/handoff_upf_element/views/wight_tile.upf: tests/cases/handoff/missing_element.upf $(HANDOFF_TILE)/wight_tile.pg.v FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(HANDOFF_TILE)/wight_tile.pg.v $(@D)
	cp $< $@
