# ============================================================================
# eco.mk : release 1.1 changes on the frozen 1.0 design
# ============================================================================
# The 1.0 RTL, benches and layout scripts stay as released, so make still
# rebuilds both 1.0 databases. Release 1.1 is made on them: its RTL, model
# and bench changes are the patch in eco/, applied to a copy under
# build/eco/src, and its layouts come from ECO stages on the 1.0 databases.

.PHONY: eco-src eco-patch check-start

ECO_PATCH := eco/beamlet_enable.patch
ECO_DIRS  := rtl tb model tests
ECO_SRC   := build/eco/src
ECO_BASE  := build/eco/base

# sha256 of the DEFs that the release 1.0 run signed off
START_TOP_SHA  := 6615c9e80a086faba4f4f53867a86daf7764f21f7baccd929144c04f46a609d5
START_TILE_SHA := 26bf96c514b2e5d16ab10d67c42c2b4c0be1ceaaf24860baf15da97e4c1a27df

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The copy is made again whenever the patch or a patched tree changes.
build/eco/src.hash: FORCE
	$(call content_hash,$(ECO_PATCH) $(shell find $(ECO_DIRS) -type f -not -path '*/__pycache__/*' | sort))

build/eco/src.stamp: build/eco/src.hash
	rm -rf $(ECO_SRC) $(ECO_BASE)
	mkdir -p $(ECO_SRC) $(ECO_BASE)
	for dir in $(ECO_DIRS); do cp -r $$dir $(ECO_SRC)/ && cp -r $$dir $(ECO_BASE)/; done
	find $(ECO_SRC) $(ECO_BASE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

eco-src: build/eco/src.stamp

# Writes the patch back from an edited copy
eco-patch:
	@test -d $(ECO_SRC) && test -d $(ECO_BASE)
	find $(ECO_SRC) $(ECO_BASE) -name __pycache__ -prune -exec rm -rf {} +
	cd build/eco && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(ECO_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(ECO_PATCH): $$(grep -c '^+++ ' $(ECO_PATCH)) files"

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------
# Both ECOs start from the 1.0 layouts that make builds from the unchanged
# scripts; these must be the release 1.0 run's DEFs, byte for byte.
check-start: build/bdm_top/final.def build/bdm_tile/final.def
	scripts/check_sha256.sh build/bdm_top/final.def $(START_TOP_SHA) build/bdm_tile/final.def $(START_TILE_SHA)
