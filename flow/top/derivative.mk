# Sources of the derivative wight_array_w64, included by flow/top/top.mk

# The derivative's RTL, bench, model and the two documents that its design names are the
# project's own with its patches on top: ECC_ADDR (eco/) and then ECC_ADDR_CLEAR with the
# ECC_OVERRUN interrupt (mfix/). The copy is made again when the content of an original or
# a patch changes.
W64_SRC := $(BUILD)/w64/src
W64_PATCHES := eco/rtl.patch eco/interface.patch eco/bench.patch mfix/rtl.patch mfix/interface.patch mfix/bench.patch
W64_TREES := rtl tb model
W64_DOCS := doc/spec.rst doc/interface.rst
W64_TREE_FILES := $(sort $(foreach tree,$(W64_TREES),$(shell find $(tree) -type f 2>/dev/null)) $(W64_DOCS))
W64_TOP_RTL := $(addprefix $(W64_SRC)/,rtl/wight_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
W64_TILE_RTL := $(addprefix $(W64_SRC)/,$(TILE_RTL))

.PHONY: w64-sources

$(BUILD)/w64/src.stamp: $(W64_TREE_FILES) $(W64_PATCHES) FORCE
	$(call stamp,)

$(W64_SRC)/patched: $(BUILD)/w64/src.stamp
	rm -rf $(W64_SRC) && mkdir -p $(W64_SRC)/doc
	cp -r $(W64_TREES) $(W64_SRC)/
	cp $(W64_DOCS) $(W64_SRC)/doc/
	for patch in $(W64_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(W64_SRC) < $$patch || exit 1; done
	cp $< $@

$(sort $(W64_TOP_RTL) $(W64_TILE_RTL)): $(W64_SRC)/patched
	@test -f $@

w64-sources: $(W64_SRC)/patched
