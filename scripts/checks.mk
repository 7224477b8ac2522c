# The project's own checks across levels, beside sign-off

include tools/sim.mk

CHECKS ?= $(BUILD)/checks$(subst wight_array,,$(TOP_NAME))
PYTHON ?= python3

# final views of both levels, as sign-off wrote and extracted them
TILE_SIGNOFF ?= $(TILE)/signoff_full
TOP_SIGNOFF ?= $(TOP)/signoff_full
TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TILE_DEF ?= $(TILE_SIGNOFF)/layout/final.def
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
TILE_SPEF_DIR ?= $(TILE_SIGNOFF)/parasitics
TOP_SPEF_DIR ?= $(TOP_SIGNOFF)/parasitics
CHECK_TILE_LEF ?= $(TOP_TILE_LEF)
SRAM_LEF := $(TOP_SRAM_LEF)
SRAM_LIB := $(TOP_SRAM_LIB)
SRAM_MODEL := tb/$(TOP_SRAM).sv
# The derivative's define reaches every simulation, the RTL's in particular.
SIM_DEFINES := $(TOP_DEFINES)

# limits
# The specification gives the insertion delay and the utilizations as targets alone, and
# the tolerances around them are ours.
CLOCK_SKEW_LIMIT ?= 100
CLOCK_INSERTION_TARGET ?= 600
CLOCK_INSERTION_TOLERANCE ?= 30
NEIGHBOUR_SKEW_LIMIT ?= 20
TILE_UTILIZATION_TARGET ?= 56
TOP_UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 2
CHANNEL_LIMIT ?= 12
SLVT_LIMIT ?= 32
CLAMP_DISTANCE ?= 5
HEALTH_FLOPS ?= 144

# The derivative's BIST is judged half by half.
CHECK_BIST := $(if $(filter w64,$(VARIANT)),sim-bist-halves,sim-bist)
CHECK_TARGETS := check-flat-timing check-clock check-utilization check-slvt check-clamps sim-array-off sim-scan \
  $(CHECK_BIST)
.PHONY: $(CHECK_TARGETS) checks check-selftest

# Runs of the checks are pinned to four threads.
$(CHECK_TARGETS) checks check-selftest $(CHECKS)/%: THREADS = 4

# Each check writes 'key value' lines to $(CHECKS)/NAME.txt and holds them to its limits.
judge = $(PYTHON) scripts/check_limits.py $(1) -- $(2)

define require
@for file in $(1); do test -f $$file || { echo "CANNOT RUN: $$file is missing"; exit 2; }; done
endef

# Every check reads the outputs of both levels' whole sign-off runs, which the set of checks
# makes first where they are missing or out of date. A check run alone reads what is there.
.PHONY: signoff-reports
signoff-reports: $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

checks: signoff-reports $(CHECK_TARGETS)

# flat timing
# One session for each mode at each corner: the top's netlist with the tile's netlist under
# each of the eight instances, each level's parasitics, and the mode's constraints.
FLAT := $(CHECKS)/flat
FLAT_MODES ?= func array_off scan_shift
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode).ss.txt $(FLAT)/$(mode).ff.txt)
FLAT_INPUTS := $(TILE_NETLIST) $(TOP_NETLIST) $(TILE_SPEF_DIR)/SS.spef $(TILE_SPEF_DIR)/FF.spef \
  $(TOP_SPEF_DIR)/SS.spef $(TOP_SPEF_DIR)/FF.spef

# A clock gate held open by case analysis would pass no rising edge, because the kit's
# falling arc through it carries a condition that disables the default arc. Sign-off
# reads the kit's sequential libraries without that condition, and so do we.
LIBERTY := $(BUILD)/checks/liberty
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(LIBERTY)/$(notdir $(lib)),$(lib))) $(SRAM_LIB)
LIBS_ss := $(call flat_libs,$(SLOW_LIBS))
LIBS_ff := $(call flat_libs,$(FAST_LIBS))
SPEF_ss := SS.spef
SPEF_ff := FF.spef

$(LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

flat_corner = $(subst .,,$(suffix $(1)))

$(FLAT)/%.txt: scripts/check_flat_timing.tcl $(filter $(LIBERTY)/%,$(LIBS_ss) $(LIBS_ff)) FORCE
	$(call require,$(FLAT_INPUTS))
	$(call layout,scripts/check_flat_timing.tcl,$(FLAT)/$*.log,MODE=$(basename $*) CORNER=$(call flat_corner,$*) \
	  FIGURES=$@ LIBS="$(LIBS_$(call flat_corner,$*))" TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  TILE_SPEF=$(TILE_SPEF_DIR)/$(SPEF_$(call flat_corner,$*)) TOP_SPEF=$(TOP_SPEF_DIR)/$(SPEF_$(call flat_corner,$*)) \
	  $(if $(filter func.ss,$*),CLOCK_PINS=$(FLAT)/clock_arrivals.tsv))

check-flat-timing: $(FLAT_RUNS)
	cat $^ > $(CHECKS)/flat_timing.txt
	awk '$$1 ~ /^flat_setup_slack_ps_/ && (worst == "" || $$2 < worst) { worst = $$2 } END { print "flat_setup_slack_ps", worst }' $^ >> $(CHECKS)/flat_timing.txt
	awk '$$1 ~ /^flat_hold_slack_ps_/ && (worst == "" || $$2 < worst) { worst = $$2 } END { print "flat_hold_slack_ps", worst }' $^ >> $(CHECKS)/flat_timing.txt
	$(call judge,$(CHECKS)/flat_timing.txt,'flat_*slack_ps*>=0' 'flat_unannotated_nets_*==0')

# clk_core from the flat session of the main mode at SS
check-clock: $(FLAT)/func.ss.txt
	$(PYTHON) scripts/check_clock.py $(FLAT)/clock_arrivals.tsv $(CHECKS)/clock.txt
	$(call judge,$(CHECKS)/clock.txt,'clock_skew_ps<=$(CLOCK_SKEW_LIMIT)' \
	  'clock_insertion_ps=$(CLOCK_INSERTION_TARGET)+-$(CLOCK_INSERTION_TOLERANCE)' 'neighbour_skew_ps<=$(NEIGHBOUR_SKEW_LIMIT)')

# utilization of both routed levels, and the channels between the tiles
check-utilization:
	$(call require,$(TILE_DEF) $(TOP_DEF) $(CHECK_TILE_LEF))
	$(call layout,scripts/check_utilization.tcl,$(CHECKS)/utilization_tile.log,LEVEL=tile DEF=$(TILE_DEF) \
	  MACRO_LEFS= FIGURES=$(CHECKS)/utilization_tile.txt)
	$(call layout,scripts/check_utilization.tcl,$(CHECKS)/utilization_top.log,LEVEL=top DEF=$(TOP_DEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(CHECK_TILE_LEF)" FIGURES=$(CHECKS)/utilization_top.txt)
	cat $(CHECKS)/utilization_tile.txt $(CHECKS)/utilization_top.txt > $(CHECKS)/utilization.txt
	$(call judge,$(CHECKS)/utilization.txt,'tile_utilization_pct=$(TILE_UTILIZATION_TARGET)+-$(UTILIZATION_TOLERANCE)' \
	  'top_utilization_pct=$(TOP_UTILIZATION_TARGET)+-$(UTILIZATION_TOLERANCE)' 'channel_width_um<=$(CHANNEL_LIMIT)')

# SLVT share of each level and of the whole array
check-slvt:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_slvt.py $(TILE_NETLIST) $(TOP_NETLIST) $(CHECKS)/slvt.txt
	$(call judge,$(CHECKS)/slvt.txt,'slvt_pct*<=$(SLVT_LIMIT)')

# clamps, links and the health table in the top's final layout
check-clamps:
	$(call require,$(TOP_DEF) $(CHECK_TILE_LEF))
	$(call layout,scripts/check_clamps.tcl,$(CHECKS)/clamps.log,DEF=$(TOP_DEF) \
	  MACRO_LEFS="$(SRAM_LEF) $(CHECK_TILE_LEF)" CLAMP_DISTANCE=$(CLAMP_DISTANCE) FIGURES=$(CHECKS)/clamps.txt)
	$(call judge,$(CHECKS)/clamps.txt,'unclamped_nets==0' 'link_cells==0' 'clamp_misses==0' 'health_flops==$(HEALTH_FLOPS)')

# cell models for the simulations
# The kit models its RVT cells alone. The LVT and SLVT cells behave alike, so the runs
# read wrappers of the RVT models under their names, written in the build folder.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_FLAVOURS := $(BUILD)/checks/cells/flavours.v
SIM_LIBRARIES := $(KIT_MODELS) $(SIM_FLAVOURS)

$(SIM_FLAVOURS): $(KIT_MODELS) scripts/check_sim_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_sim_models.py --flavours $(KIT_MODELS) $@

# array off: the top's netlist with every tile output unknown, against a run with them at 0
# Then VDD_ARR is cut in each sequencer state, with the tile's netlist (and then its RTL)
# running until the cut and every tile output unknown or 0 from then on.
ARRAY_OFF := $(CHECKS)/array_off
ARRAY_OFF_TOPS := array_off_tb array_off_registers
ARRAY_OFF_SOURCES := tb/array_off_tb.sv $(SRAM_MODEL) $(ARRAY_OFF)/wight_tile_off.v \
  $(ARRAY_OFF)/registers.sv $(TOP_NETLIST)
ARRAY_CUT_STATES ?= off power_up reset load run drain clamp
ARRAY_CUT_TOPS := array_cut_tb array_cut_registers
ARRAY_CUT_SOURCES := tb/array_cut_tb.sv $(SRAM_MODEL) $(ARRAY_OFF)/wight_tile_cut.v \
  $(ARRAY_OFF)/cut_registers.sv $(TOP_NETLIST)
ARRAY_CUT_RTL_SOURCES := $(TOP_RTL) $(filter-out $(TOP_RTL) %rtl/tile/wight_tile.sv,$(TOP_SIM_TILE_RTL)) tb/array_cut_tb.sv \
  tb/array_cut_rtl_probes.sv $(SRAM_MODEL) $(ARRAY_OFF)/wight_tile_cut_rtl.v
ARRAY_CUT_RUNS := $(foreach level,cut cut_rtl,$(foreach state,$(ARRAY_CUT_STATES),\
  $(ARRAY_OFF)/$(level)_$(state)_unknown.log $(ARRAY_OFF)/$(level)_$(state)_zero.log))

sim-array-off: $(SIM_LIBRARIES)
	@mkdir -p $(ARRAY_OFF)
	$(PYTHON) scripts/check_sim_models.py --tile-off $(TILE_NETLIST) $(ARRAY_OFF)/wight_tile_off.v \
	  --probes $(TOP_NETLIST) $(ARRAY_OFF)/registers.sv --tile-cut $(TILE_NETLIST) $(ARRAY_OFF)/wight_tile_cut.v \
	  --cut-probes $(TOP_NETLIST) $(ARRAY_OFF)/cut_registers.sv
	$(PYTHON) scripts/check_sim_models.py --tile-cut rtl/tile/wight_tile.sv $(ARRAY_OFF)/wight_tile_cut_rtl.v
	$(call simulate,$(ARRAY_OFF_TOPS),$(ARRAY_OFF)/unknown.log,$(ARRAY_OFF_SOURCES),$(SIM_LIBRARIES),,+unknown_registers=$(ARRAY_OFF)/unknown.registers)
	$(call simulate,$(ARRAY_OFF_TOPS),$(ARRAY_OFF)/zero.log,$(ARRAY_OFF_SOURCES),$(SIM_LIBRARIES),,+unknown_registers=$(ARRAY_OFF)/zero.registers +tile_outputs_zero)
	$(MAKE) --no-print-directory -j 4 $(ARRAY_CUT_RUNS)
	$(PYTHON) scripts/check_array_off.py $(ARRAY_OFF) $(CHECKS)/array_off.txt $(ARRAY_CUT_STATES)
	$(call judge,$(CHECKS)/array_off.txt,'array_off_unknown_outputs==0' 'array_off_unknown_registers==0' \
	  'array_off_unknown_control==0' 'array_off_cut_*_unknown_outputs==0' 'array_off_cut_*_unknown_registers==0' \
	  'array_off_cut_*_unknown_signals==0' 'array_off_cut_*_unknown_control==0' 'array_off_cut_*_state_at_end==0' \
	  'array_off_cut_states==$(words $(ARRAY_CUT_STATES))' 'array_off_cut_rtl_states==$(words $(ARRAY_CUT_STATES))')

# One cut run per state, tile level and tile output value. The rule above runs them four at a
# time, so each gets one thread.
cut_plusargs = +cut_state=$(word 1,$(subst _unknown, ,$(subst _zero, ,$(1)))) $(if $(filter %_zero,$(1)),+tile_outputs_zero)

$(ARRAY_OFF)/cut_%.log: THREADS = 1
$(ARRAY_OFF)/cut_rtl_%.log: FORCE
	$(call simulate,$(ARRAY_CUT_TOPS),$@,$(ARRAY_CUT_RTL_SOURCES),$(SIM_LIBRARIES),,$(call cut_plusargs,$*) +dump=$(@:.log=.vcd))

$(ARRAY_OFF)/cut_%.log: FORCE
	$(call simulate,$(ARRAY_CUT_TOPS),$@,$(ARRAY_CUT_SOURCES),$(SIM_LIBRARIES),,$(call cut_plusargs,$*) +unknown_registers=$(@:.log=.registers))

# scan shift through the tile's four chains and the array's eight
# Each run shifts for longer than its longest possible chain: every scan flip-flop of the run.
SCAN := $(CHECKS)/scan
SCAN_TILE_SOURCES := tb/scan_chain_check.sv tb/scan_shift_tb.sv $(TILE_NETLIST)
SCAN_TOP_SOURCES := tb/scan_chain_check.sv tb/scan_shift_tb.sv $(SRAM_MODEL) $(TILE_NETLIST) $(TOP_NETLIST)
scan_flops = $(shell grep -c -E '^\s*SDF\w+_ASAP7_75t_' $(1) 2>/dev/null)
SCAN_TILE_CYCLES = $(shell echo $$(($(call scan_flops,$(TILE_NETLIST)) + 128)))
SCAN_TOP_CYCLES = $(shell echo $$((8 * $(call scan_flops,$(TILE_NETLIST)) + $(call scan_flops,$(TOP_NETLIST)) + 128)))

sim-scan: $(SIM_LIBRARIES)
	$(call require,$(TILE_NETLIST) $(TOP_NETLIST))
	$(call simulate,scan_shift_tb,$(SCAN)/tile.log,$(SCAN_TILE_SOURCES),$(SIM_LIBRARIES),WHOLE_ARRAY=0,+cycles=$(SCAN_TILE_CYCLES))
	$(call simulate,scan_shift_tb,$(SCAN)/top.log,$(SCAN_TOP_SOURCES),$(SIM_LIBRARIES),WHOLE_ARRAY=1,+cycles=$(SCAN_TOP_CYCLES))
	$(PYTHON) scripts/check_scan.py $(SCAN)/tile.log $(SCAN)/top.log $(TILE_NETLIST) $(TOP_NETLIST) $(CHECKS)/scan.txt
	$(call judge,$(CHECKS)/scan.txt,'scan_chains_ok==12' 'scan_flops_unchained==0' 'scan_misses==0')

# March C- BIST through AHB-Lite, on the RTL and on the top's netlist, first with fault-free
# SRAMs and then with one cell of one SRAM model stuck. The tiles are the bench's stand-in.
BIST := $(CHECKS)/bist
BIST_BENCH := tb/fakeram_256x128.sv tb/bist_tb.sv
BIST_RTL_SOURCES := $(TOP_RTL) $(BIST_BENCH)
BIST_NETLIST_SOURCES := rtl/wight_pkg.sv $(BIST_BENCH) $(TOP_NETLIST)
# The march itself takes 2,560 cycles. The bench counts from the end of the command's
# transfer to the interrupt, which adds the hold, the tail and the crossings to hclk.
BIST_CYCLES_MIN ?= 2560
BIST_CYCLES_MAX ?= 2600

# stuck cells as SRAM:word:bit:value, one of each polarity
BIST_RTL_STUCK ?= 2:77:93:1
BIST_NETLIST_STUCK ?= 1:200:6:0
stuck_field = $(word $(2),$(subst :, ,$(1)))
stuck_plusargs = +stuck_sram=u_ctx_mem_$(call stuck_field,$(1),1) +stuck_address=$(call stuck_field,$(1),2) \
  +stuck_bit=$(call stuck_field,$(1),3) +stuck_value=$(call stuck_field,$(1),4)

# Plusargs of both fault-free runs. The self-test plants a cell through them.
BIST_CLEAR_PLUSARGS ?=

sim-bist: $(SIM_LIBRARIES)
	$(call require,$(TOP_NETLIST))
	$(call simulate,bist_tb,$(BIST)/rtl_clear.log,$(BIST_RTL_SOURCES),$(SIM_LIBRARIES),,$(BIST_CLEAR_PLUSARGS))
	$(call simulate,bist_tb,$(BIST)/rtl_stuck.log,$(BIST_RTL_SOURCES),$(SIM_LIBRARIES),,$(call stuck_plusargs,$(BIST_RTL_STUCK)))
	$(call simulate,bist_tb,$(BIST)/netlist_clear.log,$(BIST_NETLIST_SOURCES),$(SIM_LIBRARIES),,$(BIST_CLEAR_PLUSARGS))
	$(call simulate,bist_tb,$(BIST)/netlist_stuck.log,$(BIST_NETLIST_SOURCES),$(SIM_LIBRARIES),,$(call stuck_plusargs,$(BIST_NETLIST_STUCK)))
	$(PYTHON) scripts/check_bist.py $(CHECKS)/bist.txt --run rtl_clear $(BIST)/rtl_clear.log none \
	  --run rtl_stuck $(BIST)/rtl_stuck.log $(call stuck_field,$(BIST_RTL_STUCK),1) \
	  --run netlist_clear $(BIST)/netlist_clear.log none \
	  --run netlist_stuck $(BIST)/netlist_stuck.log $(call stuck_field,$(BIST_NETLIST_STUCK),1)
	$(call judge,$(CHECKS)/bist.txt,'bist_rtl_clear_misses==0' 'bist_rtl_stuck_misses==0' \
	  'bist_netlist_clear_misses==0' 'bist_netlist_stuck_misses==0' \
	  'bist_*_cycles>=$(BIST_CYCLES_MIN)' 'bist_*_cycles<=$(BIST_CYCLES_MAX)')

# bad inputs
# Each case of tests/cases makes a bad input from the current builds, and one check must
# fail on it for that input's fault. scripts/check_selftest.sh runs them.
CASES := $(CHECKS)/cases

check-selftest:
	CHECKS=$(CHECKS) MAKE="$(MAKE)" bash scripts/check_selftest.sh

$(CASES)/heavy_link/SS.spef: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bad_inputs.py link-spef $(TOP_SPEF_DIR)/SS.spef $@
	cp $(TOP_SPEF_DIR)/FF.spef $(@D)/FF.spef

$(CASES)/wide_channel/top.def: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bad_inputs.py move-tiles $(TOP_DEF) $@

$(CASES)/all_slvt/tile.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bad_inputs.py all-slvt $(TILE_NETLIST) $@

# The clamp taken out is the first that the good build's run found good.
$(CASES)/unclamped_output/top.def: FORCE
	$(call layout,tests/cases/remove_clamp.tcl,$@.log,DEF=$(TOP_DEF) OUTPUT=$@ \
	  CLAMPED=$(@D)/good/clamps.clamped MACRO_LEFS="$(SRAM_LEF) $(CHECK_TILE_LEF)")

$(CASES)/leaking_tile/top.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bad_inputs.py unclamp $(TOP_NETLIST) $@

# The clamp release that a low pm_arr_pgood no longer clears, so a cut leaks until the
# sequencer has seen it
$(CASES)/late_clamp/top.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/late_clamp.py $(TOP_NETLIST) $@

$(CASES)/cut_chain/tile.v: FORCE
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bad_inputs.py cut-chain $(TILE_NETLIST) $@


# the derivative's BIST, half by half
include scripts/checks_w64.mk

# analyses of the final databases
-include scripts/analyses.mk
