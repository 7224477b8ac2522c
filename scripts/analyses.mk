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

# Random starts of the top's bench
# The bench runs on the RTL from random register values, one draw for each seed, and every run
# must pass with no assertion failing. The self-test takes the first-reset qualification out of
# the stream output's checks in a copy of the RTL, and the runs must then fail there.
RANDOM_START := $(CHECKS)/random_start
RANDOM_START_SEEDS ?= $(shell seq 1 20)
RANDOM_START_TEST ?= resets
RANDOM_START_RTL_DIR ?= rtl
RANDOM_START_RTL := $(patsubst rtl/%,$(RANDOM_START_RTL_DIR)/%,$(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL)))
RANDOM_START_BENCH := model/wight_model_pkg.sv tb/wight_tb_pkg.sv tb/wight_bench_if.sv tb/wight_bench_pkg.sv \
  tb/wight_ahb_checker.sv tb/wight_axis_checker.sv $(SRAM_MODEL) tb/wight_array_tb.sv
RANDOM_START_OPTIONS = +test=$(RANDOM_START_TEST) $(SIM_TIMESCALE) $(call sim_random_start,wight_array,$*)
RANDOM_START_PASSES := $(foreach seed,$(RANDOM_START_SEEDS),$(RANDOM_START)/seed$(seed).passed)
RANDOM_START_CASE := tests/cases/stream_out_random_start/unqualified.patch
RANDOM_START_COPY := $(CHECKS)/random_start_selftest
.PHONY: sim-random-start sim-random-start-selftest

sim-random-start: $(SIM_LIBRARIES)
	@test -n "$(SIM_TIMESCALE)" -a -n "$(call sim_random_start,wight_array,1)" \
	  || { echo "CANNOT RUN: tools/sim.mk gives no time unit or random start for the bench"; exit 2; }
	@rm -rf $(RANDOM_START)
	-$(MAKE) --no-print-directory -k -j 4 $(RANDOM_START_PASSES)
	@{ echo "random_start_runs $(words $(RANDOM_START_SEEDS))"; \
	  echo "random_start_passed $$(ls $(RANDOM_START)/*.passed 2> /dev/null | wc -l)"; \
	  for source in $(notdir $(RANDOM_START_RTL)); do \
	    runs=$$(grep -l -F "$$source:" $(RANDOM_START)/*.log 2> /dev/null | wc -l); \
	    if [ $$runs -gt 0 ]; then echo "random_start_failed_in_$${source%.sv} $$runs"; fi; \
	  done; } > $(CHECKS)/random_start.txt
	@cat $(CHECKS)/random_start.txt
	$(call judge,$(CHECKS)/random_start.txt,'random_start_runs>=1' 'random_start_passed==$(words $(RANDOM_START_SEEDS))')

# One run for each seed, on one thread, four at a time. A run counts only with the bench's own
# verdict in its log.
$(RANDOM_START)/%: THREADS = 1
$(RANDOM_START)/seed%.passed: $(SIM_LIBRARIES)
	$(call simulate,wight_array_tb,$(@:.passed=.log),$(RANDOM_START_RTL) $(RANDOM_START_BENCH),$(SIM_LIBRARIES),,$(RANDOM_START_OPTIONS))
	grep -q '^BENCH PASS' $(@:.passed=.log)
	@touch $@

sim-random-start-selftest: $(SIM_LIBRARIES)
	@rm -rf $(RANDOM_START_COPY)
	@mkdir -p $(RANDOM_START_COPY)
	cp -r $(RANDOM_START_RTL_DIR) $(RANDOM_START_COPY)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(RANDOM_START_COPY) < $(RANDOM_START_CASE)
	@if $(MAKE) --no-print-directory sim-random-start CHECKS=$(RANDOM_START_COPY) \
	  RANDOM_START_RTL_DIR=$(RANDOM_START_COPY)/rtl; then \
	  echo "FAIL: the random starts passed without the first-reset qualification"; exit 1; fi
	@grep -q '^random_start_failed_in_wight_stream_out [1-9]' $(RANDOM_START_COPY)/random_start.txt \
	  || { echo "FAIL: no run failed in wight_stream_out without the qualification"; exit 1; }
	@echo "PASS: the random starts failed in wight_stream_out without the first-reset qualification"
