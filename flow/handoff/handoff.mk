# Hand-off views for chip integration: GDS, LEF, Liberty, netlists, parasitics, SDC and UPF

.PHONY: handoff

HANDOFF := $(BUILD)/handoff

handoff: $(TILE)/6_final.gds $(TOP)/6_final.gds views-tile
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/wight_tile $(HANDOFF)/wight_array
	cp $(TILE)/6_final.gds $(HANDOFF)/wight_tile/wight_tile.gds
	cp $(TILE)/wight_tile.lef $(TILE)/wight_tile_slow.lib $(TILE)/wight_tile_typical.lib $(TILE)/wight_tile_fast.lib $(HANDOFF)/wight_tile/
	cp $(TILE_SIGNOFF)/layout/final.v $(HANDOFF)/wight_tile/wight_tile.v
	cp $(TILE_SIGNOFF)/parasitics/*.spef $(HANDOFF)/wight_tile/
	cp constraints/wight_tile/*.sdc upf/wight_tile.upf $(HANDOFF)/wight_tile/
	cp $(TOP)/6_final.gds $(HANDOFF)/wight_array/wight_array.gds
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/wight_array/wight_array.v
	cp $(TOP_SIGNOFF)/parasitics/*.spef $(HANDOFF)/wight_array/
	cp constraints/wight_array/*.sdc upf/wight_array.upf $(HANDOFF)/wight_array/
	@ls -R $(HANDOFF)
