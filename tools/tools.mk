# The programs behind the Makefile's steps

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Thread counts stay pinned so that runs repeat.
THREADS ?= 8

# Synthesis of one level, with the defines in SYNTH_DEFINES.
# $(call synthesize,top,out_dir,sdc,sources)
define synthesize
rm -rf $(2) && mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
SYNTH_DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# One layout step: an OpenROAD script, with the step's hooks in reach.
# $(call layout,script,log,environment)
define layout
mkdir -p $(dir $(2))
$(3) LAYOUT_HOOKS=tools/hooks $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of a netlist with the RTL, guided by the synthesis stages. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the real folder.
# $(call prove,top,folder,netlist,sources,clock,stages,held inputs,removed ports)
define prove
rm -rf $(2) && mkdir -p $(2)/in
cp $(3) $(2)/in/net.v
cp -r $(6) $(2)/in/stages
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['$(5)']"; \
  echo "constants: {$(7)}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; } > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
endef
comma := ,
