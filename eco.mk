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
	find $(ECO_SRC) $(ECO_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	cd build/eco && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(ECO_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(ECO_PATCH): $$(grep -c '^+++ ' $(ECO_PATCH)) files"

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------
# Both ECOs start from the 1.0 layouts that make builds from the unchanged
# scripts; these must be the release 1.0 run's DEFs, byte for byte.
check-start: build/bdm_top/final.def build/bdm_tile/final.def
	scripts/check_sha256.sh build/bdm_top/final.def $(START_TOP_SHA) build/bdm_tile/final.def $(START_TILE_SHA)

# ----------------------------------------------------------------------------
# Release 1.1 top
# ----------------------------------------------------------------------------
RTL_bdm_top_eco = $(subst rtl/top/,$(ECO_SRC)/rtl/top/,$(RTL_bdm_top))
ECO_TOP        := build/bdm_top_eco
ECO_START_DB   := build/bdm_top/final.odb
ECO_TILE_VIEWS ?= build/bdm_tile_eco/views
ECO_LIBERTY    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FLOW       := $(TOP_COMMON) flow/buffer_tree.tcl flow/spares.tcl constraints/bdm_top.func.sdc \
                  $(ECO_TILE_VIEWS)/bdm_tile_slow.lib $(ECO_TILE_VIEWS)/bdm_tile_fast.lib

define eco_stage
	@mkdir -p $(@D)/logs
	LEVEL=bdm_top BUILD_DIR=$(@D) START_DB=$(ECO_START_DB) TILE_VIEWS=$(ECO_TILE_VIEWS) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/$(basename $(@F)).log flow/$(1).tcl
endef

# Cones of the changed registers, from the netlists of the 1.0 and 1.1 RTL
$(ECO_TOP)/eco_patch.tcl: build/bdm_top/1_synth.v $(ECO_TOP)/1_synth.v build/bdm_top/final.v scripts/eco_cones.py
	@mkdir -p $(@D)/reports
	python3 scripts/eco_cones.py --old build/bdm_top/1_synth.v --new $(ECO_TOP)/1_synth.v --start build/bdm_top/final.v \
	  --liberty $(ECO_LIBERTY) --out $@ --report $(@D)/reports/eco_cones.rpt --work $(@D)/proofs

# The patch, its placement, leaves, chains and spares, globally routed
$(ECO_TOP)/8_eco_grt.hash: $(ECO_TOP)/eco_patch.tcl FORCE
	$(call content_hash,$< $(ECO_START_DB) $(ECO_FLOW) flow/top_eco.tcl)

$(ECO_TOP)/8_eco_grt.odb: $(ECO_TOP)/8_eco_grt.hash
	$(call eco_stage,top_eco)

# Detailed route, antennas and fill
$(ECO_TOP)/8_eco.hash: $(ECO_TOP)/8_eco_grt.odb FORCE
	$(call content_hash,$< $(ECO_FLOW) flow/top_eco_route.tcl)

$(ECO_TOP)/8_eco.odb: $(ECO_TOP)/8_eco.hash
	$(call eco_stage,top_eco_route)

# Final database, netlist, parasitics and reports, as for the 1.0 top
$(ECO_TOP)/8_finish.hash: $(ECO_TOP)/8_eco.odb FORCE
	$(call content_hash,$< $(ECO_FLOW) flow/top_finish.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/8_finish.hash
	@mkdir -p $(@D)/logs
	LEVEL=bdm_top BUILD_DIR=$(@D) FINISH_STAGE=8_eco TILE_VIEWS=$(ECO_TILE_VIEWS) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/final.log flow/top_finish.tcl

# GDS with the release 1.1 tile
ECO_TILE_LEF := $(ECO_TILE_VIEWS)/bdm_tile.lef
ECO_TILE_GDS := build/bdm_tile_eco/final.gds

$(ECO_TOP)/8_gds.hash: $(ECO_TOP)/final.odb FORCE
	$(call content_hash,$(ECO_TOP)/final.def $(ECO_TILE_LEF) $(ECO_TILE_GDS) flow/top_merge_gds.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/8_gds.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/top_merge_gds.py --def $(ECO_TOP)/final.def --top bdm_top --tile-lef $(ECO_TILE_LEF) \
	  --tile-gds $(ECO_TILE_GDS) --out $@ --report $(@D)/reports/final_gds.rpt 2>&1 | tee $(@D)/logs/8_gds.log
	@test -s $@

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.gds

# ----------------------------------------------------------------------------
# Frozen table of the top's sign-off
# ----------------------------------------------------------------------------
# The start cells that the ECO removed are the only exceptions to the kept
# placement. The table is committed; check-frozen-table holds it to the
# ECO just built.
.PHONY: frozen-table check-frozen-table
FROZEN_TABLE := signoff/bdm_top_eco.frozen.toml
FROZEN_ARGS   = --removed $(ECO_TOP)/reports/eco_removed.txt --start build/bdm_top/final.def \
  --keep pins pin_order outline placement \
  --reason "gates of the 1.0 cones that no register reads after the patch, removed by the ECO's sweep of dead logic" \
  --out $(FROZEN_TABLE)

frozen-table: $(ECO_TOP)/8_eco_grt.odb
	python3 scripts/frozen_table.py $(FROZEN_ARGS)

check-frozen-table: $(ECO_TOP)/8_eco_grt.odb
	python3 scripts/frozen_table.py $(FROZEN_ARGS) --check

# ----------------------------------------------------------------------------
# Checks of release 1.1
# ----------------------------------------------------------------------------
# The same scan, reset, target, antenna and flat timing checks as for 1.0,
# on the ECO layouts and the patched RTL. The tile's chains are those of
# 1.0, since its spare flops join none.
.PHONY: scan-sim-eco scan-sim-tile-eco reset-x-eco reset-x-tile-eco check-targets-eco \
        antenna-strict-eco flat-timing-eco

ECO_TOP_NETLIST  := $(CHECKS_DIR)/netlists/bdm_top_eco/final.v
ECO_TILE_NETLIST := $(CHECKS_DIR)/netlists/bdm_tile_eco/final.v

scan-sim-eco: $(ECO_TOP_NETLIST) $(ECO_TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_top --netlist $(ECO_TOP_NETLIST) --tile-netlist $(ECO_TILE_NETLIST) \
	  --report $(ECO_TOP)/reports/scan_chains.rpt --tile-report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_top_eco --simulator '$(SCAN_SIMULATOR)' --spares 'spare_*'

scan-sim-tile-eco: $(ECO_TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_tile --netlist $(ECO_TILE_NETLIST) \
	  --report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_tile_eco --simulator '$(SCAN_SIMULATOR)' --spares 'spare_*'

reset-x-eco: build/eco/src.stamp
	python3 tests/reset_x/run_reset_x.py rtl --design-file eco/design.json --out $(CHECKS_DIR)/reset_x_eco \
	  --simulator '$(RESET_X_SIMULATOR)'

reset-x-tile-eco: $(ECO_TILE_NETLIST)
	python3 tests/reset_x/run_reset_x.py tile-netlist --netlist $(ECO_TILE_NETLIST) \
	  --out $(CHECKS_DIR)/reset_x_tile_eco --simulator '$(SCAN_SIMULATOR)'

check-targets-eco:
	python3 scripts/check_targets.py \
	  --tile-def build/bdm_tile_eco/final.def --tile-floorplan-def build/bdm_tile/3_scan.def \
	  --tile-database build/bdm_tile_eco/final.odb \
	  --top-def $(ECO_TOP)/final.def --top-database $(ECO_TOP)/final.odb \
	  --tile-signoff build/signoff/bdm_tile_eco/report.json --top-signoff build/signoff/bdm_top_eco/report.json \
	  --out $(CHECKS_DIR)/targets_eco --timer '$(TARGETS_TIMER)'

antenna-strict-eco:
	scripts/antenna_strict.sh $(ECO_TOP)/final.gds bdm_top $(CHECKS_DIR)/antenna_top_eco

flat-timing-eco:
	$(MAKE) flat-timing FLAT_DIR=build/flat_eco FLAT_TILE_RUN=build/signoff/bdm_tile_eco \
	  FLAT_TOP_RUN=build/signoff/bdm_top_eco FLAT_BUDGETS=signoff/bdm_tile_eco.toml

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------
# The hand-off of 1.0, built from the ECO layouts and sign-off runs. The
# top's abstract must keep every pin of 1.0, whose abstract is written here
# from the start database for the comparison.
.PHONY: handoff-eco
HANDOFF_ECO := build/handoff_eco

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_ECO) \
	  HANDOFF_TILE_RUN=build/signoff/bdm_tile_eco HANDOFF_TOP_RUN=build/signoff/bdm_top_eco \
	  HANDOFF_BUILD_bdm_tile=build/bdm_tile_eco HANDOFF_BUILD_bdm_top=$(ECO_TOP) \
	  HANDOFF_GDS_HASH_bdm_tile=9_gds.hash HANDOFF_BUDGETS=signoff/bdm_tile_eco.toml
	rm -rf $(HANDOFF_ECO)/start && mkdir -p $(HANDOFF_ECO)/start/views
	LEVEL=bdm_top BUILD_DIR=$(HANDOFF_ECO)/start VIEW_CORNER=slow TILE_VIEWS=build/bdm_tile/views \
	  HANDOFF_LAYOUT=build/bdm_top/final.odb HANDOFF_VIEWS=$(HANDOFF_ECO)/start/views \
	  $(HANDOFF_SESSION) -log $(HANDOFF_ECO)/start/views.log flow/handoff_views.tcl > /dev/null
	python3 scripts/lef_pins.py bdm_top $(HANDOFF_ECO)/start/views/bdm_top.lef $(HANDOFF_ECO)/bdm_top/views/bdm_top.lef \
	  | tee $(HANDOFF_ECO)/top_pins.rpt

# ----------------------------------------------------------------------------
# Picture of release 1.1
# ----------------------------------------------------------------------------
.PHONY: image-eco
image-eco: doc/images/bdm_top_eco_routed.png

doc/images/bdm_top_eco_routed.png: $(ECO_TOP)/final.odb $(ECO_TILE_LEF) flow/top_image.tcl
	@mkdir -p $(@D) $(ECO_TOP)/logs
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_TOP) STAGE=final ROUTED=1 PICTURE=$(abspath $@) \
	  TILE_VIEWS=$(ECO_TILE_VIEWS) openroad -gui -exit -no_init flow/top_image.tcl > $(ECO_TOP)/logs/image_routed.log 2>&1
	@test -s $@
