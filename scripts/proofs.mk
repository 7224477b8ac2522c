# Formal proofs on the RTL

PROOFS ?= $(BUILD)/proofs
PYTHON ?= python3
SEQUENCER_CASE := tests/cases/sequencer_count_mutant
SEQUENCER_SOURCES := rtl/wight_pkg.sv rtl/common/wight_sync.sv rtl/top/wight_sequencer.sv

# The survivor of the top's mutant check is count[1] of the sequencer. Inverting bit 0
# changes the outputs, so that run must end with a counterexample or the proof shows nothing.
MUTANT_BIT ?= 1
CONTROL_BIT := 0

.PHONY: prove-sequencer-mutant

# $(call prove_count_mutant,bit,status that both tasks must end with)
# The status files decide, since sby exits nonzero on the expected counterexample too. abc
# can hang when TMPDIR is a long path, so the solver runs with /tmp.
define prove_count_mutant
rm -rf $(PROOFS)/sequencer_bit$(1)
$(PYTHON) $(SEQUENCER_CASE)/mutate.py rtl/top/wight_sequencer.sv $(PROOFS)/sequencer_bit$(1)/mutant.sv --bit $(1)
SEQUENCER_MUTANT=$(PROOFS)/sequencer_bit$(1)/mutant.sv TMPDIR=/tmp sby -f -j 2 --prefix $(PROOFS)/sequencer_bit$(1)/miter \
  $(SEQUENCER_CASE)/miter.sby > $(PROOFS)/sequencer_bit$(1)/sby.log 2>&1 || true
@for task in sampled async; do \
  work=$(PROOFS)/sequencer_bit$(1)/miter_$$task; \
  status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
  grep -h "asserted in frame\|Property proved\|Elapsed clock" $$work/logfile.txt 2>/dev/null | sed 's/^SBY *[0-9:]* //'; \
  if [ "$$status" != "$(2)" ]; then \
    echo "FAIL: count[$(1)] $$task ended with $${status:-no status}, not $(2); see $(PROOFS)/sequencer_bit$(1)/sby.log"; \
    exit 1; \
  fi; \
  if [ "$(2)" = FAIL ] && [ ! -s $$work/engine_0/trace.vcd ]; then \
    echo "FAIL: count[$(1)] $$task failed without a counterexample trace"; \
    exit 1; \
  fi; \
  echo "count[$(1)] $$task: $$status"; \
done
endef

prove-sequencer-mutant: $(SEQUENCER_SOURCES) $(SEQUENCER_CASE)/mutate.py $(SEQUENCER_CASE)/miter.sv $(SEQUENCER_CASE)/miter.sby
	$(call prove_count_mutant,$(MUTANT_BIT),PASS)
	$(call prove_count_mutant,$(CONTROL_BIT),FAIL)
	@echo "PASS: count[$(MUTANT_BIT)] changes no sequencer output, and count[$(CONTROL_BIT)] gives a counterexample"

# The tile's survivor is the reset value of dem_mask_q with bit 0 inverted, proved by
# k-induction on a miter of two tiles. The control inverts the same bit where the register
# loads ctl_dem_mask, which changes the outputs, so bounded model checking of the whole tiles
# must find a counterexample. MASK_BRANCH=load runs the proof on the control, which must
# then fail.
TILE_MASK_CASE := tests/cases/tile_mask_mutant
TILE_MASK_SOURCES := rtl/wight_pkg.sv rtl/common/wight_icg.sv $(sort $(wildcard rtl/tile/*.sv))
MASK_BRANCH ?= reset
CONTROL_BRANCH := load

.PHONY: prove-tile-mask-mutant

# $(call prove_mask_mutant,branch,task,status that the task must end with)
define prove_mask_mutant
rm -rf $(PROOFS)/tile_mask_$(1)_$(2)
$(PYTHON) $(TILE_MASK_CASE)/mutate.py rtl/tile/wight_tile.sv $(PROOFS)/tile_mask_$(1)_$(2)/mutant.sv --bit 0 --branch $(1)
TILE_MUTANT=$(PROOFS)/tile_mask_$(1)_$(2)/mutant.sv TMPDIR=/tmp sby -f -j 1 --prefix $(PROOFS)/tile_mask_$(1)_$(2)/miter \
  $(TILE_MASK_CASE)/miter.sby $(2) > $(PROOFS)/tile_mask_$(1)_$(2)/sby.log 2>&1 || true
@work=$(PROOFS)/tile_mask_$(1)_$(2)/miter_$(2); \
status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
grep -h "summary: \(successful\|  failed assertion\|Elapsed clock\)" $(PROOFS)/tile_mask_$(1)_$(2)/sby.log | sed 's/^.*summary: *//'; \
if [ "$$status" != "$(3)" ]; then \
  echo "FAIL: dem_mask_q[0] in the $(1) branch, $(2) task, ended with $${status:-no status}, not $(3); see $(PROOFS)/tile_mask_$(1)_$(2)/sby.log"; \
  exit 1; \
fi; \
if [ "$(3)" = FAIL ] && [ ! -s $$work/engine_0/trace.vcd ]; then \
  echo "FAIL: dem_mask_q[0] in the $(1) branch failed without a counterexample trace"; \
  exit 1; \
fi; \
echo "dem_mask_q[0] $(1) branch, $(2): $$status"
endef

prove-tile-mask-mutant: $(TILE_MASK_SOURCES) $(TILE_MASK_CASE)/mutate.py $(TILE_MASK_CASE)/clock_gate.sv \
    $(TILE_MASK_CASE)/miter.sby
	$(call prove_mask_mutant,$(MASK_BRANCH),proof,PASS)
	$(call prove_mask_mutant,$(CONTROL_BRANCH),control,FAIL)
	@echo "PASS: the reset value of dem_mask_q[0] changes no tile output, and its load gives a counterexample"
