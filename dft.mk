# ============================================================================
# dft.mk : release 3.2, scan enable as clock gate test enable
# ============================================================================
# Release 3.2 is a metal-only change of the routed 3.0 databases. Its RTL
# is a fifth patch in eco/, applied after the four others to a copy under
# build/dft/src, so that releases 1.0 to 3.0 keep building as they were.

.PHONY: dft-src dft-patch

DFT_PATCH := eco/scan_test_enable.patch
DFT_SRC   := build/dft/src
DFT_BASE  := build/dft/base

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
build/dft/src.hash: build/compact/src.stamp FORCE
	$(call content_hash,$(DFT_PATCH) $(shell find $(COMPACT_SRC) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort))

build/dft/src.stamp: build/dft/src.hash
	rm -rf $(DFT_SRC) $(DFT_BASE)
	mkdir -p $(DFT_SRC) $(DFT_BASE)
	for dir in $(ECO_DIRS); do cp -r $(COMPACT_SRC)/$$dir $(DFT_SRC)/ && cp -r $(COMPACT_SRC)/$$dir $(DFT_BASE)/; done
	find $(DFT_SRC) $(DFT_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	patch -p1 -d $(DFT_SRC) --no-backup-if-mismatch < $(DFT_PATCH)
	@touch $@

dft-src: build/dft/src.stamp

# Writes the patch back from an edited copy
dft-patch:
	@test -d $(DFT_SRC) && test -d $(DFT_BASE)
	find $(DFT_SRC) $(DFT_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	cd build/dft && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(DFT_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(DFT_PATCH): $$(grep -c '^+++ ' $(DFT_PATCH)) files"

# ----------------------------------------------------------------------------
# Release 3.2 RTL
# ----------------------------------------------------------------------------
dft_rtl        = $(sort $(shell find $(DFT_SRC)/rtl/$(1) -maxdepth 1 -name '*.sv' 2> /dev/null))
RTL_COMMON_dft = $(DFT_SRC)/rtl/common/bdm_pkg.sv $(filter-out $(DFT_SRC)/rtl/common/bdm_pkg.sv,$(call dft_rtl,common))
RTL_bdm_tile_dft = $(RTL_COMMON_dft) $(call dft_rtl,tile)
RTL_bdm_top_dft  = $(RTL_COMMON_dft) $(call dft_rtl,top) $(call dft_rtl,tile)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched RTL, synthesized as 3.0 was, is the sign-off's reference for
# the equivalence of each ECO netlist.
DFT_TILE := build/bdm_tile_dft
DFT_TOP  := build/bdm_top_dft
DFT_LEVEL_bdm_tile_dft := bdm_tile
DFT_LEVEL_bdm_top_dft  := bdm_top

$(DFT_TILE)/1_synth.hash: build/dft/src.stamp FORCE
	$(call content_hash,$(RTL_bdm_tile_dft) $(SYNTH_SCRIPT) constraints/bdm_tile_160.func.sdc)

$(DFT_TOP)/1_synth.hash: build/dft/src.stamp FORCE
	$(call content_hash,$(RTL_bdm_top_dft) $(SYNTH_SCRIPT) constraints/bdm_top_160.func.sdc)
