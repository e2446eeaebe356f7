# ============================================================================
# compact.mk : release 3.0, the compact derivative of release 2.1
# ============================================================================
# Release 3.0 is release 2.1 in smaller outlines. Its RTL change is a fourth
# patch in eco/, applied after the three others to a copy under
# build/compact/src, so that releases 1.0 to 2.1 keep building as they
# were. make GRADE=compact builds its levels by the rules of grade.mk.

.PHONY: compact-src compact-patch check-lp check-compact

COMPACT_PATCH := eco/area_recovery.patch
COMPACT_SRC   := build/compact/src
COMPACT_BASE  := build/compact/base

# sha256 of the DEFs that the release 2.1 sign-off runs read, from a clean
# make signoff of the commit after the release
RELEASE_LP_TILE_SHA := 4eb0bf6db536c7c149becbd661f6f29e0c8d4904028d8fc66537c95de1ce8422
RELEASE_LP_TOP_SHA  := f7a4ee90628b34b013aed8fdf64823b04344d918651b882348467b6932547795

# sha256 of the DEFs of the release 3.0 run, from a clean make signoff of
# commit 4e76ac3
RELEASE_COMPACT_TILE_SHA := 0cb1fe15018ed243233e5d926bb845f0385d23e87ae7633679da51fa979e156d
RELEASE_COMPACT_TOP_SHA  := b01d00cec1f538e379275adc49cd940869dc959c24851948744c954e1c94ede1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
build/compact/src.hash: build/lp/src.stamp FORCE
	$(call content_hash,$(COMPACT_PATCH) $(shell find $(LP_SRC) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort))

build/compact/src.stamp: build/compact/src.hash
	rm -rf $(COMPACT_SRC) $(COMPACT_BASE)
	mkdir -p $(COMPACT_SRC) $(COMPACT_BASE)
	for dir in $(ECO_DIRS); do cp -r $(LP_SRC)/$$dir $(COMPACT_SRC)/ && cp -r $(LP_SRC)/$$dir $(COMPACT_BASE)/; done
	find $(COMPACT_SRC) $(COMPACT_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	patch -p1 -d $(COMPACT_SRC) --no-backup-if-mismatch < $(COMPACT_PATCH)
	@touch $@

compact-src: build/compact/src.stamp

# Writes the patch back from an edited copy
compact-patch:
	@test -d $(COMPACT_SRC) && test -d $(COMPACT_BASE)
	find $(COMPACT_SRC) $(COMPACT_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	cd build/compact && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(COMPACT_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(COMPACT_PATCH): $$(grep -c '^+++ ' $(COMPACT_PATCH)) files"

# ----------------------------------------------------------------------------
# Release 3.0 RTL
# ----------------------------------------------------------------------------
# Both levels from the patched copy, in the order of the 1.0 lists, so that
# a file that the patch adds is read too.
compact_rtl          = $(sort $(shell find $(COMPACT_SRC)/rtl/$(1) -maxdepth 1 -name '*.sv' 2> /dev/null))
RTL_COMMON_compact   = $(COMPACT_SRC)/rtl/common/bdm_pkg.sv $(filter-out $(COMPACT_SRC)/rtl/common/bdm_pkg.sv,$(call compact_rtl,common))
RTL_bdm_tile_cp      = $(RTL_COMMON_compact) $(call compact_rtl,tile)
RTL_bdm_top_cp       = $(RTL_COMMON_compact) $(call compact_rtl,top) $(call compact_rtl,tile)

# ----------------------------------------------------------------------------
# Released layouts of 2.1 and 3.0
# ----------------------------------------------------------------------------
# Release 3.0 shares the grade's rules with 2.0 and 2.1, whose layouts must
# still rebuild as their sign-off read them, byte for byte.
check-lp: build/bdm_tile_160lp/final.def build/bdm_top_160lp/final.def
	scripts/check_sha256.sh build/bdm_tile_160lp/final.def $(RELEASE_LP_TILE_SHA) \
	  build/bdm_top_160lp/final.def $(RELEASE_LP_TOP_SHA)

check-compact: build/bdm_tile_compact/final.def build/bdm_top_compact/final.def
	scripts/check_sha256.sh build/bdm_tile_compact/final.def $(RELEASE_COMPACT_TILE_SHA) \
	  build/bdm_top_compact/final.def $(RELEASE_COMPACT_TOP_SHA)

# ----------------------------------------------------------------------------
# Latch array units against 2.1
# ----------------------------------------------------------------------------
.PHONY: equiv-latch-units equiv-latch-units-negative

equiv-latch-units: build/lp/src.stamp build/compact/src.stamp
	formal/latch_units/prove.sh -j 2

# Each negative unit must end in a failed assertion, not in a missing tool
# or a time-out.
equiv-latch-units-negative: build/lp/src.stamp build/compact/src.stamp
	@formal/latch_units/prove.sh -j 2 --negative > build/latch_units_negative.log 2>&1; \
	  cat build/latch_units_negative.log; \
	  for unit in finish_negative accumulator_negative; do \
	    grep -q "^FAIL $$unit .*Assert failed" build/latch_units_negative.log \
	      || { echo "LATCH PROOFS NEGATIVE FAIL: $$unit did not end in a counterexample"; exit 1; }; \
	  done; \
	  echo "LATCH PROOFS NEGATIVE PASS: both altered units fail their proofs"
