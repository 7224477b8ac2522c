# BIST of the derivative wight_array_w64, whose context memories are each two 256x64 halves

# March C- through AHB-Lite with the same bench as sim-bist: one fault-free run, then one run
# per half with one cell of that half stuck. Half h is the low (even h) or the high half of
# context memory h / 2. The RTL runs by default, and W64_NETLIST names a netlist to run instead.
W64_DEFINES := WIGHT_CTX_W64
W64_TOP_RTL := $(TOP_RTL)
W64_BENCH := tb/fakeram_256x64.sv tb/bist_tb.sv
W64_NETLIST ?=
W64_LEVEL := $(if $(W64_NETLIST),netlist,rtl)
W64_RTL_SOURCES := $(W64_TOP_RTL) $(W64_BENCH)
W64_NETLIST_SOURCES := rtl/wight_pkg.sv $(W64_BENCH) $(W64_NETLIST)
W64_SOURCES := $(if $(W64_NETLIST),$(W64_NETLIST_SOURCES),$(W64_RTL_SOURCES))

W64 := $(CHECKS)/bist_w64/$(W64_LEVEL)
W64_FIGURES := $(CHECKS)/bist_w64_$(W64_LEVEL).txt
W64_HALVES := 0 1 2 3 4 5 6 7
W64_HALF_PATHS := $(foreach memory,0 1 2 3,u_ctx_mem_$(memory).u_half_lo u_ctx_mem_$(memory).u_half_hi)
W64_RUNS := $(W64)/clear.log $(foreach half,$(W64_HALVES),$(W64)/half$(half).log)

# stuck cells as word:bit:value, one for each half in order
# Both polarities appear, and bits 0 and 63 of a half are among them, so that a swap of
# the halves or a lane lost at the split of the word shows.
W64_STUCK ?= 3:0:1 250:63:0 77:61:0 128:2:1 255:63:1 0:0:0 200:33:0 31:30:1

# The half that each run plants its cell in. A run is always judged against its own half,
# so the self-test moves a cell here to judge a run against the wrong half.
W64_PLANTED ?= $(W64_HALVES)

# Plusargs of the fault-free run. The self-test plants a cell through them.
W64_CLEAR_PLUSARGS ?=

# the entry of a list for half $(2)
w64_entry = $(word $(words 0 $(wordlist 1,$(2),$(W64_HALVES))),$(1))
w64_cell = $(subst :, ,$(call w64_entry,$(W64_STUCK),$(1)))
w64_plusargs = +stuck_sram=$(call w64_entry,$(W64_HALF_PATHS),$(call w64_entry,$(W64_PLANTED),$(1))) \
  +stuck_address=$(word 1,$(call w64_cell,$(1))) +stuck_bit=$(word 2,$(call w64_cell,$(1))) \
  +stuck_value=$(word 3,$(call w64_cell,$(1)))

.PHONY: sim-bist-w64 sim-bist-halves

sim-bist-w64 $(W64)/%.log: THREADS = 4
sim-bist-w64 $(W64)/%.log: SIM_DEFINES = $(W64_DEFINES)

# the RTL and then the derivative's final netlist
sim-bist-halves:
	$(MAKE) --no-print-directory sim-bist-w64
	$(MAKE) --no-print-directory sim-bist-w64 W64_NETLIST=$(TOP_NETLIST)

$(W64)/clear.log: $(SIM_LIBRARIES) FORCE
	$(if $(W64_NETLIST),$(call require,$(W64_NETLIST)))
	$(call simulate,bist_tb,$@,$(W64_SOURCES),$(SIM_LIBRARIES),,$(W64_CLEAR_PLUSARGS))

$(W64)/half%.log: $(SIM_LIBRARIES) FORCE
	$(if $(W64_NETLIST),$(call require,$(W64_NETLIST)))
	@test $(words $(W64_STUCK)) -eq 8 -a $(words $(W64_PLANTED)) -eq 8 \
	  || { echo "CANNOT RUN: W64_STUCK and W64_PLANTED need one entry for each of the 8 halves"; exit 2; }
	$(call simulate,bist_tb,$@,$(W64_SOURCES),$(SIM_LIBRARIES),,$(call w64_plusargs,$*))

sim-bist-w64: $(W64_RUNS)
	$(PYTHON) scripts/check_bist.py $(W64_FIGURES) --halves --run w64_$(W64_LEVEL)_clear $(W64)/clear.log none \
	  $(foreach half,$(W64_HALVES),--run w64_$(W64_LEVEL)_half$(half) $(W64)/half$(half).log $(half))
	$(call judge,$(W64_FIGURES),'bist_w64_*_misses==0' \
	  'bist_w64_*_cycles>=$(BIST_CYCLES_MIN)' 'bist_w64_*_cycles<=$(BIST_CYCLES_MAX)')
