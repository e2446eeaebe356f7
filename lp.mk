# ============================================================================
# lp.mk : release 2.1 clock gating of the 160 MHz grade
# ============================================================================
# Release 2.1 is the 160 MHz grade with clock gating for power. Its RTL
# change is a third patch in eco/, applied after the 1.1 and 1.2 patches to
# a copy under build/lp/src, so that releases 1.0 to 2.0 keep building as
# they were. make GRADE=160lp builds its levels by the rules of grade.mk.

.PHONY: lp-src lp-patch check-grade

LP_PATCH := eco/power_recovery.patch
LP_SRC   := build/lp/src
LP_BASE  := build/lp/base

# sha256 of the DEFs that the release 2.0 sign-off runs read
RELEASE_GRADE_TILE_SHA := 8c69111db9cc9ab0b704af223251aefcf860290272584d1cd9ebce3aaf3bb666
RELEASE_GRADE_TOP_SHA  := 05008d88687dafe1589735c9746a4a507e9af52dab98e04db00d1b88befc8e3a

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# An empty patch leaves the copy as the 1.2 sources.
build/lp/src.hash: build/eco2/src.stamp FORCE
	$(call content_hash,$(LP_PATCH) $(shell find $(ECO2_SRC) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort))

build/lp/src.stamp: build/lp/src.hash
	rm -rf $(LP_SRC) $(LP_BASE)
	mkdir -p $(LP_SRC) $(LP_BASE)
	for dir in $(ECO_DIRS); do cp -r $(ECO2_SRC)/$$dir $(LP_SRC)/ && cp -r $(ECO2_SRC)/$$dir $(LP_BASE)/; done
	find $(LP_SRC) $(LP_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	patch -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	@touch $@

lp-src: build/lp/src.stamp

# Writes the patch back from an edited copy
lp-patch:
	@test -d $(LP_SRC) && test -d $(LP_BASE)
	find $(LP_SRC) $(LP_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	cd build/lp && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(LP_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(LP_PATCH): $$(grep -c '^+++ ' $(LP_PATCH)) files"

# ----------------------------------------------------------------------------
# Release 2.1 RTL
# ----------------------------------------------------------------------------
# Both levels from the patched copy, in the order of the 1.0 lists, so that
# a file that the patch adds is read too. The folders are listed when a rule
# runs, after the copy is made.
lp_rtl          = $(sort $(shell find $(LP_SRC)/rtl/$(1) -maxdepth 1 -name '*.sv' 2> /dev/null))
RTL_COMMON_lp   = $(LP_SRC)/rtl/common/bdm_pkg.sv $(filter-out $(LP_SRC)/rtl/common/bdm_pkg.sv,$(call lp_rtl,common))
RTL_bdm_tile_lp = $(RTL_COMMON_lp) $(call lp_rtl,tile)
RTL_bdm_top_lp  = $(RTL_COMMON_lp) $(call lp_rtl,top) $(call lp_rtl,tile)

# ----------------------------------------------------------------------------
# Release 2.0 layouts
# ----------------------------------------------------------------------------
# Release 2.1 shares the grade's rules with 2.0, whose layouts must still
# rebuild as its sign-off read them, byte for byte.
check-grade: build/bdm_tile_160/final.def build/bdm_top_160/final.def
	scripts/check_sha256.sh build/bdm_tile_160/final.def $(RELEASE_GRADE_TILE_SHA) \
	  build/bdm_top_160/final.def $(RELEASE_GRADE_TOP_SHA)
