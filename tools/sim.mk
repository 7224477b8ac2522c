# The simulator's command line for the project's own gate-level runs (Poppy)

# A four-state run that compiles and runs at once. The kit's cell models are read as
# libraries, so that only the cells in use are elaborated. Specify blocks are off and the
# run has no delays. Poppy settles a clock edge through the whole tree, clock gates
# included, before the data that the edge launches moves, so the flip-flops need none.
# The defines in SIM_DEFINES apply to every source.
# $(call simulate,tops,log,sources,libraries,parameters,plusargs)
define simulate
mkdir -p $(dir $(2))
$(SIM_TOOL) sim $(foreach top,$(1),--top $(top)) $(foreach parameter,$(5),-G $(parameter)) \
  $(foreach define,$(SIM_DEFINES),-D $(define)) \
  --threads $(THREADS) --build-threads $(THREADS) -nospecify \
  $(3) $(foreach library,$(4),-v $(library)) $(6) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The top's bench gives no time unit, so its runs take sign-off's.
SIM_TIMESCALE := --timescale 1ns/1ps

# A start from random register values in every instance of one module, one draw for each seed
# $(call sim_random_start,module,seed)
sim_random_start = --two-state=random:$(2) --two-state-module $(1)
