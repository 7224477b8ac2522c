# IR maps of both levels, drawn from sign-off's static drop of each supply net

PICTURES := doc/pictures
IR_SUPPLY ?= 0.7
# The derivative's maps take its name: ir_array_w64_*.png.
IR_TOP := $(PICTURES)/ir_array$(subst wight_array,,$(TOP_NAME))
IR_MAPS := $(PICTURES)/ir_tile_vdd.png $(PICTURES)/ir_tile_vss.png $(IR_TOP)_vdd.png \
  $(IR_TOP)_vdd_arr.png $(IR_TOP)_vss.png
.PHONY: ir-maps ir-maps-selftest

# $(call ir_map,net,nominal volts,options), with the voltage file first and the layout second
ir_map = $(PYTHON) scripts/ir_map.py $< $@ --def $(word 2,$^) --net $(1) --nominal $(2) --supply $(IR_SUPPLY) $(3)

# The top's maps fill each macro's outline and mark the bumps' feed points. The LEFs give
# only those outlines, so they are no prerequisite: the tile's is a target of the flow.
IR_TOP_OPTIONS := --lef $(TOP_TILE_LEF) --lef $(SRAM_LEF) --sources $(TOP_CONFIG)

ir-maps: $(IR_MAPS)

$(PICTURES)/ir_tile_vdd.png: $(TILE_SIGNOFF)/ir/VDD.voltage.csv $(TILE_SIGNOFF)/layout/final.def scripts/ir_map.py
	$(call ir_map,VDD,$(IR_SUPPLY))

$(PICTURES)/ir_tile_vss.png: $(TILE_SIGNOFF)/ir/VSS.voltage.csv $(TILE_SIGNOFF)/layout/final.def scripts/ir_map.py
	$(call ir_map,VSS,0)

$(IR_TOP)_vdd.png: $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(TOP_SIGNOFF)/layout/final.def scripts/ir_map.py \
  $(TOP_CONFIG)
	$(call ir_map,VDD,$(IR_SUPPLY),$(IR_TOP_OPTIONS))

$(IR_TOP)_vdd_arr.png: $(TOP_SIGNOFF)/ir/VDD_ARR.voltage.csv $(TOP_SIGNOFF)/layout/final.def scripts/ir_map.py \
  $(TOP_CONFIG)
	$(call ir_map,VDD_ARR,$(IR_SUPPLY),$(IR_TOP_OPTIONS))

$(IR_TOP)_vss.png: $(TOP_SIGNOFF)/ir/VSS.voltage.csv $(TOP_SIGNOFF)/layout/final.def scripts/ir_map.py \
  $(TOP_CONFIG)
	$(call ir_map,VSS,0,$(IR_TOP_OPTIONS))

# bad voltage files
# Each must stop the script with a message that names it, and so must a file that is not
# there. The layout is read after the voltages, so the tile's serves every case.
IR_MAP_CASES := $(sort $(wildcard tests/cases/ir_map_*.csv)) $(CHECKS)/ir_map/missing.voltage.csv

ir-maps-selftest:
	@mkdir -p $(CHECKS)/ir_map
	@for case in $(IR_MAP_CASES); do \
	  if $(PYTHON) scripts/ir_map.py $$case $(CHECKS)/ir_map/case.png --def $(TILE_SIGNOFF)/layout/final.def \
	    --net VDD --nominal $(IR_SUPPLY) 2> $(CHECKS)/ir_map/case.err; then echo "FAIL: $$case was drawn"; exit 1; fi; \
	  cat $(CHECKS)/ir_map/case.err; \
	  grep -q -F "$$case" $(CHECKS)/ir_map/case.err || { echo "FAIL: no message on $$case"; exit 1; }; \
	done
	@echo "PASS: $(words $(IR_MAP_CASES)) bad voltage files refused"
