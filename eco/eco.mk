# Functional ECO of wight_array_w64 (release 1.2): ECC_ADDR, on the derivative's signed-off
# database. The derivative's own sources and build stay as they are; the ECO patches a copy.

ECO := $(BUILD)/eco
ECO_BASE := $(BUILD)/top_w64
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/interface.patch $(wildcard eco/bench.patch)
ECO_CONFIG := signoff/wight_array_w64_eco.toml
ECO_DESIGN := eco/wight_array_w64_eco.json
ECO_DEFINES := WIGHT_CTX_W64
ECO_SRAM := fakeram_256x64
ECO_SRAM_LIB := $(LIB_DIR)/$(ECO_SRAM).lib
ECO_SRAM_LEF := $(PLATFORM_DIR)/lef/$(ECO_SRAM).lef
ECO_TILE_LIB := $(TILE)/wight_tile_slow.lib
ECO_TILE_LEF := $(TILE)/wight_tile.lef
ECO_SDC := constraints/wight_array/func.sdc
ECO_SDCS := $(wildcard constraints/wight_array/*.sdc)
ECO_PICTURE := doc/pictures/wight_array_w64_eco.png

# the patched copy of the sources, benches, model and the two documents that the design names
# or the patch changes
ECO_TREES := rtl tb model
ECO_DOCS := doc/spec.rst doc/interface.rst
ECO_TREE_FILES := $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f 2>/dev/null)) $(ECO_DOCS))
ECO_TOP_RTL := rtl/wight_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_TOP_RTL))

.PHONY: eco-sources synth-eco route-eco eco-eco gds-eco signoff-eco checks-eco handoff-eco picture-eco clean-eco

$(ECO)/src.stamp: $(ECO_TREE_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc
	cp -r $(ECO_TREES) $(ECO_SRC)/
	cp $(ECO_DOCS) $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# The patched files change with the stamp, which names the content of the originals and
# the patches.
$(ECO_RTL): $(ECO_SRC)/patched
	@test -f $@

eco-sources: $(ECO_SRC)/patched

# synthesis of the patched RTL, the ECO's reference netlist
$(ECO)/synth.stamp: $(ECO_RTL) $(ECO_SDCS) $(ECO_TILE_LIB) tools/synth.tcl FORCE
	$(call stamp,DONT_USE=$(DONT_USE) VTS=$(VTS) DEFINES=$(ECO_DEFINES) SRAM=$(ECO_SRAM))

$(ECO)/synth/wight_array.v: private SLOW_LIBS += $(ECO_SRAM_LIB) $(ECO_TILE_LIB)
$(ECO)/synth/wight_array.v: private SYNTH_DEFINES := $(ECO_DEFINES)
$(ECO)/synth/wight_array.v: private THREADS = 4
$(ECO)/synth/wight_array.v: $(ECO)/synth.stamp
	$(call synthesize,wight_array,$(ECO)/synth,$(ECO_SDC),$(ECO_RTL))

synth-eco: $(ECO)/synth/wight_array.v

# The layout steps, on the derivative's signed-off database. Runs are pinned to four threads.
$(ECO)/%: THREADS = 4

# the signed-off layout's netlist, against which the patch is computed
$(ECO)/base.v: $(ECO_BASE)/6_final.odb eco/base_netlist.tcl
	$(call layout,eco/base_netlist.tcl,$(ECO)/logs/base_netlist.log,BASE_DB=$(ECO_BASE)/6_final.odb NETLIST=$@)

# The patch: the new netlist's cones of every register, clock gate, macro pin and output
# whose function differs, down to the nets that the layout already has. The simulation
# draws the AHB address and the bridge's address from the register map, and AHB transfers
# as single words, so that the decode of each register is exercised.
ECO_LIBS := $(SLOW_LIBS) $(ECO_SRAM_LIB) $(ECO_TILE_LIB)
ECO_REGISTER_MAP := 0x000,0x004,0x010,0x014,0x018,0x01C,0x020,0x024,0x028,0x02C,0x030,0x034,0x038,0x03C,0x040,\
0x044,0x048,0x04C,0x050,0x054,0x058,0x060,0x064,0x068,0x070,0x074,0x078,0x07C
ECO_PATCH_OPTIONS := --hold scan_en --hold test_mode --inserted scan_out \
  --values 'u_ahb_slave\.bridge_addr=$(ECO_REGISTER_MAP)' --values 'ahb_haddr=$(ECO_REGISTER_MAP)' \
  --values 'ahb_hsize=2' --values 'ahb_htrans=2,3' --values 'u_ahb_slave\.state=0'

$(ECO)/patch.tcl: $(ECO)/base.v $(ECO)/synth/wight_array.v eco/cone_patch.py $(ECO_TILE_LIB)
	$(PYTHON) eco/cone_patch.py --base $(ECO)/base.v --new $(ECO)/synth/wight_array.v --liberty $(ECO_LIBS) \
	  $(ECO_PATCH_OPTIONS) --report $(ECO)/patch.txt --tcl $@

# patch, placement, scan, clock and route
ECO_ENV := OUT_DIR=$(ECO) BASE_DB=$(ECO_BASE)/6_final.odb TILE_VIEWS=$(TILE) SRAM_MACRO=$(ECO_SRAM) SDC=$(ECO_SDC)
ECO_FLOW := flow/top/setup.tcl flow/top/constraints.tcl

$(ECO)/route.stamp: $(ECO)/patch.tcl $(ECO_BASE)/6_final.odb $(ECO_SDCS) $(ECO_FLOW) eco/place_route.tcl FORCE
	$(call stamp,)

$(ECO)/5_route.def: $(ECO)/route.stamp
	$(call layout,eco/place_route.tcl,$(ECO)/logs/5_route.log,$(ECO_ENV) PATCH=$(ECO)/patch.tcl)

route-eco: $(ECO)/5_route.def

# sign-off's parasitics of the patched layout, which the repair reads
ECO_ROUTE_SPEF := $(ECO)/signoff_route/parasitics
$(ECO_ROUTE_SPEF)/SS.spef: $(ECO)/5_route.def $(ECO_CONFIG) $(TILE)/wight_tile.lef
	signoff run $(ECO_CONFIG) --only parasitics -D stage=5_route --out $(ECO)/signoff_route -j $(THREADS) \
	  > $(ECO)/logs/signoff_route.log 2>&1 || { tail -20 $(ECO)/logs/signoff_route.log; exit 1; }

# repair only where that extraction misses, fill, and the final database
$(ECO)/eco.stamp: $(ECO)/5_route.def $(ECO_ROUTE_SPEF)/SS.spef $(TILE)/wight_tile_fast.lib $(TILE)/wight_tile_slow.latency \
    $(TILE)/wight_tile_fast.latency $(ECO_SDCS) $(ECO_FLOW) flow/top/clock_report.tcl eco/repair.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call stamp,)

$(ECO)/6_final.def: $(ECO)/eco.stamp
	$(call layout,eco/repair.tcl,$(ECO)/logs/6_eco.log,$(ECO_ENV) SPEF_DIR=$(ECO_ROUTE_SPEF))

eco-eco: $(ECO)/6_final.def

# GDS, as the derivative's: the kit's cells, the tile's GDS and the SRAM halves' abstract
$(ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_TILE_LEF)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_SRAM_LEF) $(abspath $(ECO_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(ECO)/6_final.gds: $(ECO)/6_final.def $(ECO)/klayout.lyt $(TILE)/6_final.gds flow/top/merge_gds.py
	klayout -zz -rd design=wight_array -rd in_def=$< -rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TILE)/6_final.gds \
	  -rd empty_ok='fakeram_.*' -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	  -r flow/top/merge_gds.py > $(ECO)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO)/logs/6_final_gds.log; exit 1; }

gds-eco: $(ECO)/6_final.gds

# The configuration's [frozen] exceptions are exactly the patch's removed gates and new
# flip-flops; the case in tests/cases/eco_except must fail.
.PHONY: check-eco-except
check-eco-except: $(ECO)/patch.tcl
	$(PYTHON) eco/check_except.py $(ECO_CONFIG) $(ECO)/patch.txt
	! $(PYTHON) eco/check_except.py $(ECO_CONFIG) tests/cases/eco_except/bad_report.txt > $(ECO)/check_except_bad.log
	grep -q "MISS removed by the patch but not excepted: _99999_" $(ECO)/check_except_bad.log

# The final layout's netlist against the new one, endpoint by endpoint over the same random
# patterns as the patch; sign-off's equivalence check is the proof.
.PHONY: check-eco-patch
$(ECO)/final.v: $(ECO)/6_final.def eco/base_netlist.tcl
	$(call layout,eco/base_netlist.tcl,$(ECO)/logs/final_netlist.log,BASE_DB=$(ECO)/6_final.odb NETLIST=$@)

# The unpatched layout must differ.
check-eco-patch: $(ECO)/final.v $(ECO)/base.v $(ECO)/synth/wight_array.v
	$(PYTHON) eco/cone_patch.py --base $(ECO)/final.v --new $(ECO)/synth/wight_array.v --liberty $(ECO_LIBS) \
	  $(ECO_PATCH_OPTIONS) --report $(ECO)/final_compare.txt --compare-only
	! $(PYTHON) eco/cone_patch.py --base $(ECO)/base.v --new $(ECO)/synth/wight_array.v --liberty $(ECO_LIBS) \
	  $(ECO_PATCH_OPTIONS) --report $(ECO)/base_compare.txt --compare-only > /dev/null
	grep -q "^changed: [1-9]" $(ECO)/base_compare.txt

# whole sign-off of the ECO's layout
# It reads the tile's views and whole run, the patched sources, benches and model, and the
# derivative's signed-off layout, against which [frozen] compares.
ECO_SIGNOFF := $(ECO)/signoff_full
ECO_SIGNOFF_INPUTS := $(ECO)/6_final.gds $(ECO)/6_final.def $(ECO)/synth/wight_array.v $(ECO_BASE)/6_final.def \
  $(foreach corner,slow fast typical,$(TILE)/wight_tile_$(corner).lib) $(ECO_TILE_LEF) $(TILE)/6_final.gds \
  $(TILE_SIGNOFF)/report.json $(ECO_SDCS) $(ECO_CONFIG) signoff/wight_array_w64.limits.toml $(ECO_DESIGN) \
  $(ECO_SRC)/patched

$(ECO)/signoff.stamp: $(ECO_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(ECO_SIGNOFF)/report.json: $(ECO)/signoff.stamp
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF)

# Every level from a clean checkout: the tile, the derivative, and the ECO on it
signoff-eco:
	$(MAKE) signoff-tile
	$(MAKE) VARIANT=w64 gds-top
	$(MAKE) $(ECO_SIGNOFF)/report.json

# The project's checks on the ECO's final layout, as on the derivative's, with the patched RTL
# where a check simulates the RTL. The sign-off run is made first and then held as it is.
ECO_CHECK_TARGETS := check-flat-timing check-clock check-utilization check-slvt check-clamps sim-array-off sim-scan \
  sim-bist-halves
ECO_CHECKS := $(BUILD)/checks_w64_eco
ECO_OVERRIDES := VARIANT=w64 TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS=$(ECO_CHECKS) TOP_RTL="$(ECO_RTL)" \
  TILE_RTL="$(addprefix $(ECO_SRC)/,$(TILE_RTL))" \
  HANDOFF=$(BUILD)/handoff_w64_eco HANDOFF_TOP_GDS=$(ECO)/6_final.gds -o $(ECO_SIGNOFF)/report.json

checks-eco: $(ECO_SIGNOFF)/report.json
	$(MAKE) $(ECO_OVERRIDES) -k $(ECO_CHECK_TARGETS)

# hand-off views of the ECO's layout, read back
handoff-eco: $(ECO_SIGNOFF)/report.json
	$(MAKE) $(ECO_OVERRIDES) handoff

# Picture of the strip with the ECO's added cells in red. The whole array looks as the
# derivative's does, so the README shows the derivative's picture.
picture-eco: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO)/6_final.def eco/picture.py $(ECO_TILE_LEF)
	$(PYTHON) eco/picture.py $< $(ECO)/reports/eco_cells.txt $@ $(CELL_LEFS) $(ECO_SRAM_LEF) $(ECO_TILE_LEF)

clean-eco:
	rm -rf $(ECO) $(ECO_CHECKS)
