# Spare cells of release 1.3 on the signed-off tile. The spare tile is a build of its own,
# and the derivative's top takes its views.

PYTHON ?= python3
SPARE_MIX := spares/mix.txt
SPARE_LEFS := $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))

# wight_tile with spares
TILE_SPARES := $(BUILD)/tile_spares
TILE_SPARES_CONFIG := signoff/wight_tile_spares.toml
TILE_SPARES_PICTURE := doc/pictures/wight_tile_spares.png

.PHONY: sites-tile-spares route-tile-spares eco-tile-spares gds-tile-spares views-tile-spares signoff-tile-spares \
  picture-tile-spares clean-tile-spares

# Sites on a 4 by 4 lattice over the tile's cells, every one a full cluster. The radius leaves
# 6 um of the 30 um for the spread of a cluster's cells.
$(TILE_SPARES)/sites.txt: $(TILE)/6_final.def spares/sites.py
	@mkdir -p $(@D)
	$(PYTHON) spares/sites.py --def $< $(SPARE_LEFS) --pitch 21.5 21.5 --dense 100 --radius 24 --room 20 --flops 2 \
	  --lattice-cluster full --mended-cluster full --out $@

sites-tile-spares: $(TILE_SPARES)/sites.txt

$(TILE_SPARES)/route.stamp: $(TILE_SPARES)/sites.txt $(SPARE_MIX) $(TILE)/6_final.def $(TILE_SDCS) $(TILE_FLOW) \
    spares/place_route.tcl FORCE
	$(call stamp,)

$(TILE_SPARES)/5_route.def: THREADS = 4
$(TILE_SPARES)/5_route.def: $(TILE_SPARES)/route.stamp
	$(call layout,spares/place_route.tcl,$(TILE_SPARES)/logs/5_route.log,LEVEL=tile OUT_DIR=$(TILE_SPARES) \
	  BASE_DB=$(TILE)/6_final.odb SITES=$(TILE_SPARES)/sites.txt MIX=$(SPARE_MIX) SDC=$(TILE_SDC))

route-tile-spares: $(TILE_SPARES)/5_route.def

# sign-off's parasitics of the layout with spares, which the repair reads
TILE_SPARES_SPEF := $(TILE_SPARES)/signoff_route/parasitics
$(TILE_SPARES_SPEF)/SS.spef: $(TILE_SPARES)/5_route.def $(TILE_SPARES_CONFIG)
	signoff run $(TILE_SPARES_CONFIG) --only parasitics -D stage=5_route --out $(TILE_SPARES)/signoff_route -j 4 \
	  > $(TILE_SPARES)/logs/signoff_route.log 2>&1 || { tail -20 $(TILE_SPARES)/logs/signoff_route.log; exit 1; }

$(TILE_SPARES)/eco.stamp: $(TILE_SPARES)/5_route.def $(TILE_SPARES_SPEF)/SS.spef $(TILE_SDCS) $(TILE_FLOW) spares/repair.tcl \
    $(TILE_HOOKS) FORCE
	$(call stamp,)

$(TILE_SPARES)/6_final.def: THREADS = 4
$(TILE_SPARES)/6_final.def: $(TILE_SPARES)/eco.stamp
	$(call layout,spares/repair.tcl,$(TILE_SPARES)/logs/6_eco.log,LEVEL=tile OUT_DIR=$(TILE_SPARES) SDC=$(TILE_SDC) \
	  SPEF_DIR=$(TILE_SPARES_SPEF))

eco-tile-spares: $(TILE_SPARES)/6_final.def

$(TILE_SPARES)/klayout.lyt: $(TILE)/klayout.lyt
	cp $< $@

$(TILE_SPARES)/6_final.gds: $(TILE_SPARES)/6_final.def $(TILE_SPARES)/klayout.lyt
	klayout -zz -rd design_name=wight_tile -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE_SPARES)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_SPARES)/logs/6_final_gds.log 2>&1 || { tail -20 $(TILE_SPARES)/logs/6_final_gds.log; exit 1; }

gds-tile-spares: $(TILE_SPARES)/6_final.gds

# timing views and abstract of the spare tile, one session per corner, for the strip
TILE_SPARES_VIEWS := $(foreach corner,slow fast typical,$(TILE_SPARES)/wight_tile_$(corner).lib)
views-tile-spares: $(TILE_SPARES_VIEWS) $(TILE_SPARES)/wight_tile.lef

$(TILE_SPARES)/wight_tile_%.lib: $(TILE_SPARES)/6_final.def constraints/wight_tile/views.sdc flow/tile/abstract.tcl
	$(call layout,flow/tile/abstract.tcl,$(TILE_SPARES)/logs/views_$*.log,OUT_DIR=$(TILE_SPARES) CORNER=$*)

$(TILE_SPARES)/wight_tile_%.latency: $(TILE_SPARES)/wight_tile_%.lib
	@test -f $@

$(TILE_SPARES)/wight_tile.lef $(TILE_SPARES)/wight_tile.v: $(TILE_SPARES)/wight_tile_slow.lib
	@test -f $@

# whole sign-off of the spare tile
TILE_SPARES_SIGNOFF := $(TILE_SPARES)/signoff_full
TILE_SPARES_SIGNOFF_INPUTS := $(TILE_SPARES)/6_final.gds $(TILE_SPARES)/6_final.def $(TILE)/6_final.def \
  $(TILE)/synth/wight_tile.v $(TILE_SDCS) $(TILE_SPARES_CONFIG) signoff/wight_tile.limits.toml designs/wight_tile.json \
  doc/spec.rst $(SIGNOFF_SOURCES)

$(TILE_SPARES)/signoff.stamp: $(TILE_SPARES_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(TILE_SPARES_SIGNOFF)/report.json: $(TILE_SPARES)/signoff.stamp
	signoff run $(TILE_SPARES_CONFIG) -j $(THREADS) --out $(TILE_SPARES_SIGNOFF)

signoff-tile-spares: $(TILE_SPARES_SIGNOFF)/report.json

# Spare coverage of the spare tile's final layout: every kind within 30 um of every standard
# cell
SPARE_COVERAGE := $(BUILD)/checks_spares
.PHONY: check-spares-tile

check-spares-tile: $(TILE_SPARES_SIGNOFF)/report.json
	@mkdir -p $(SPARE_COVERAGE)
	$(PYTHON) scripts/check_spares.py --def $(TILE_SPARES)/6_final.def $(SPARE_LEFS) --mix $(SPARE_MIX) --max-distance 30 \
	  --report $(SPARE_COVERAGE)/tile.txt

# picture with the spares in red
picture-tile-spares: $(TILE_SPARES_PICTURE)

$(TILE_SPARES_PICTURE): $(TILE_SPARES)/6_final.def spares/picture.py
	$(PYTHON) spares/picture.py $< $@ --width 600 $(addprefix --lef ,$(CELL_LEFS))

clean-tile-spares:
	rm -rf $(TILE_SPARES)
