# ============================================================================
# eco2.mk : release 1.2 metal-only change of the 1.1 top
# ============================================================================
# Release 1.2 is made on the 1.1 layouts, which make still builds from the
# 1.0 scripts and the 1.1 ECO stages. Its RTL, model and bench changes are a
# second patch in eco/, applied after the 1.1 patch to a copy under
# build/eco2/src.

.PHONY: eco2-src eco2-patch check-start-eco check-eco2

ECO2_PATCH := eco/drops_clear.patch
ECO2_SRC   := build/eco2/src
ECO2_BASE  := build/eco2/base

# sha256 of the release 1.1 DEFs, from a clean build of the release commit
START_ECO_TOP_SHA  := 45c5687ae601bce1f57dfbb64e5a8a206bb1e95f18fc53eeacfe1c824229df16
START_ECO_TILE_SHA := 788f86410a86b04cc2294d867ff1845200d471095909104fe30172e60747541b

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
build/eco2/src.hash: build/eco/src.stamp FORCE
	$(call content_hash,$(ECO2_PATCH) $(shell find $(ECO_SRC) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | sort))

build/eco2/src.stamp: build/eco2/src.hash
	rm -rf $(ECO2_SRC) $(ECO2_BASE)
	mkdir -p $(ECO2_SRC) $(ECO2_BASE)
	for dir in $(ECO_DIRS); do cp -r $(ECO_SRC)/$$dir $(ECO2_SRC)/ && cp -r $(ECO_SRC)/$$dir $(ECO2_BASE)/; done
	find $(ECO2_SRC) $(ECO2_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_PATCH)
	@touch $@

eco2-src: build/eco2/src.stamp

# Writes the patch back from an edited copy
eco2-patch:
	@test -d $(ECO2_SRC) && test -d $(ECO2_BASE)
	find $(ECO2_SRC) $(ECO2_BASE) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	cd build/eco2 && diff -ruN base src | sed -E "s/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/" > $(abspath $(ECO2_PATCH)); test $${PIPESTATUS[0]} -le 1
	@echo "$(ECO2_PATCH): $$(grep -c '^+++ ' $(ECO2_PATCH)) files"

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------
# The change starts from the 1.1 layouts, which must be the DEFs of a clean
# build of the release 1.1 commit, byte for byte.
check-start-eco: $(ECO_TOP)/final.def $(TILE_ECO)/final.def
	scripts/check_sha256.sh $(ECO_TOP)/final.def $(START_ECO_TOP_SHA) $(TILE_ECO)/final.def $(START_ECO_TILE_SHA)

# ----------------------------------------------------------------------------
# Release 1.2 top
# ----------------------------------------------------------------------------
RTL_bdm_top_eco2 = $(subst rtl/top/,$(ECO2_SRC)/rtl/top/,$(RTL_bdm_top))
ECO2_TOP        := build/bdm_top_eco2
ECO2_START_DB  := $(ECO_TOP)/final.odb
ECO2_LIBERTY   := $(ECO_LIBERTY)
ECO2_LAYERS    := METAL_BOTTOM_LAYER=Metal2 METAL_TOP_LAYER=Metal3

define eco2_stage
	@mkdir -p $(@D)/logs
	LEVEL=bdm_top BUILD_DIR=$(@D) START_DB=$(ECO2_START_DB) TILE_VIEWS=$(ECO_TILE_VIEWS) $(ECO2_LAYERS) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/$(2).log flow/$(1).tcl
endef

# Gatings, spares and rewiring, from the netlists of the 1.1 and 1.2 RTL
# and the 1.1 layout
$(ECO2_TOP)/metal_eco.hash: $(ECO2_TOP)/1_synth.v FORCE
	@test -s $(ECO_TOP)/final.v || { echo "$(ECO_TOP)/final.v is missing: make eco-top builds it"; exit 1; }
	$(call content_hash,$(ECO_TOP)/1_synth.v $(ECO2_TOP)/1_synth.v $(ECO_TOP)/final.v $(ECO_TOP)/final.def \
	  scripts/metal_eco.py scripts/eco_cones.py)

$(ECO2_TOP)/metal_eco.tcl: $(ECO2_TOP)/metal_eco.hash
	@mkdir -p $(@D)/reports
	python3 scripts/metal_eco.py --old $(ECO_TOP)/1_synth.v --new $(ECO2_TOP)/1_synth.v --start $(ECO_TOP)/final.v \
	  --def $(ECO_TOP)/final.def --liberty $(ECO2_LIBERTY) --out $@ --report $(@D)/reports/metal_eco.rpt \
	  --used $(@D)/spares_used.txt

# The rewired database, with the touched nets' wires removed
$(ECO2_TOP)/9_rewire.hash: $(ECO2_TOP)/metal_eco.tcl FORCE
	$(call content_hash,$< $(ECO2_START_DB) $(TOP_COMMON) flow/eco_common.tcl flow/top_metal_eco.tcl)

$(ECO2_TOP)/9_rewire.odb: $(ECO2_TOP)/9_rewire.hash
	$(call eco2_stage,top_metal_eco,9_rewire)

# The touched nets routed beside the held wires, spliced into the rewired
# DEF and read back
$(ECO2_TOP)/9_metal.hash: $(ECO2_TOP)/9_rewire.odb FORCE
	$(call content_hash,$< $(TOP_COMMON) flow/eco_common.tcl flow/top_metal_route.tcl flow/top_metal_load.tcl scripts/splice_def.py)

$(ECO2_TOP)/9_metal.odb: $(ECO2_TOP)/9_metal.hash
	$(call eco2_stage,top_metal_route,9_metal_route)
	python3 scripts/splice_def.py --base $(@D)/9_rewire.def --routed $(@D)/9_metal_scratch.def \
	  --nets $(@D)/metal_eco_touched.txt --out $(@D)/9_metal_spliced.def
	$(call eco2_stage,top_metal_load,9_metal)

# Final database, netlist, parasitics and reports, as for 1.0 and 1.1
$(ECO2_TOP)/8_finish.hash: $(ECO2_TOP)/9_metal.odb FORCE
	$(call content_hash,$< $(TOP_COMMON) flow/top_finish.tcl)

$(ECO2_TOP)/final.odb: $(ECO2_TOP)/8_finish.hash
	@mkdir -p $(@D)/logs
	LEVEL=bdm_top BUILD_DIR=$(@D) FINISH_STAGE=9_metal TILE_VIEWS=$(ECO_TILE_VIEWS) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/final.log flow/top_finish.tcl

# GDS with the release 1.1 tile
$(ECO2_TOP)/8_gds.hash: $(ECO2_TOP)/final.odb FORCE
	$(call content_hash,$(ECO2_TOP)/final.def $(ECO_TILE_LEF) $(ECO_TILE_GDS) flow/top_merge_gds.py)

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/8_gds.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/top_merge_gds.py --def $(ECO2_TOP)/final.def --top bdm_top --tile-lef $(ECO_TILE_LEF) \
	  --tile-gds $(ECO_TILE_GDS) --out $@ --report $(@D)/reports/final_gds.rpt 2>&1 | tee $(@D)/logs/8_gds.log
	@test -s $@

.PHONY: eco2-top
eco2-top: $(ECO2_TOP)/final.gds

# The release 1.2 top must rebuild as the clean build of the release commit
# made it, byte for byte; its tile is that of 1.1.
RELEASE_ECO2_TOP_SHA := 7d38544cc1b4d8cdfd6ff31c259bace4697c94695a14553a84fcb387ca004ab6

check-eco2: $(ECO2_TOP)/final.def
	scripts/check_sha256.sh $(ECO2_TOP)/final.def $(RELEASE_ECO2_TOP_SHA)

# ----------------------------------------------------------------------------
# Spare table after the change
# ----------------------------------------------------------------------------
# The tile's spares are those of 1.1; the top's used ones come from the
# rewiring stage's list.
ECO2_SPARES   := doc/tables/spares_1_2.csv
ECO2_REACH    := doc/tables/spare_reach_1_2.csv

build/spares/table_1_2.hash: $(ECO2_TOP)/final.odb FORCE
	$(call content_hash,$(TILE_ECO)/final.def $(ECO2_TOP)/final.def $(ECO2_TOP)/spares_used.txt scripts/spare_table.py)

$(ECO2_SPARES): build/spares/table_1_2.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py --level bdm_tile=$(TILE_ECO)/final.def --level bdm_top=$(ECO2_TOP)/final.def \
	  --used bdm_top=$(ECO2_TOP)/spares_used.txt --out $@ --findings $(ECO2_REACH)

.PHONY: spare-table-eco2
spare-table-eco2: $(ECO2_SPARES)

# ----------------------------------------------------------------------------
# Masks of the change
# ----------------------------------------------------------------------------
# Every mask layer whose shapes differ between the 1.1 and 1.2 GDS of the
# top. The tile's GDS is that of 1.1.
ECO2_MASKS := doc/tables/masks_1_2.csv
ECO2_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

build/spares/masks_1_2.hash: $(ECO2_TOP)/final.gds FORCE
	$(call content_hash,$(ECO_TOP)/final.gds $(ECO2_TOP)/final.gds scripts/gds_layer_diff.py)

$(ECO2_MASKS): build/spares/masks_1_2.hash
	$(PYTHON) scripts/gds_layer_diff.py --old $(ECO_TOP)/final.gds --new $(ECO2_TOP)/final.gds --top bdm_top \
	  --layer-names $(ECO2_LAYER_NAMES) --out $@

.PHONY: mask-list-eco2
mask-list-eco2: $(ECO2_MASKS)

# ----------------------------------------------------------------------------
# Checks of release 1.2
# ----------------------------------------------------------------------------
# The same scan, reset, target, antenna and flat timing checks as for 1.1,
# on the 1.2 top, the 1.1 tile and the RTL with both patches. The chains
# are those of 1.1.
.PHONY: scan-sim-eco2 reset-x-eco2 check-targets-eco2 antenna-strict-eco2 flat-timing-eco2 slack-eco2

ECO2_TOP_NETLIST := $(CHECKS_DIR)/netlists/bdm_top_eco2/final.v

scan-sim-eco2: $(ECO2_TOP_NETLIST) $(ECO_TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_top --netlist $(ECO2_TOP_NETLIST) --tile-netlist $(ECO_TILE_NETLIST) \
	  --report $(ECO_TOP)/reports/scan_chains.rpt --tile-report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_top_eco2 --simulator '$(SCAN_SIMULATOR)' --spares 'spare_*'

reset-x-eco2: build/eco2/src.stamp $(ECO2_TOP_NETLIST) $(ECO_TILE_NETLIST)
	python3 tests/reset_x/run_reset_x.py rtl --design-file eco/drops_clear.json --out $(CHECKS_DIR)/reset_x_eco2 \
	  --simulator '$(RESET_X_SIMULATOR)'
	python3 tests/reset_x/run_reset_x.py top-netlist --netlist $(ECO2_TOP_NETLIST) --tile-netlist $(ECO_TILE_NETLIST) \
	  --out $(CHECKS_DIR)/reset_x_top_eco2 --simulator '$(SCAN_SIMULATOR)'

check-targets-eco2:
	python3 scripts/check_targets.py \
	  --tile-def $(TILE_ECO)/final.def --tile-floorplan-def build/bdm_tile/3_scan.def \
	  --tile-database $(TILE_ECO)/final.odb \
	  --top-def $(ECO2_TOP)/final.def --top-database $(ECO2_TOP)/final.odb \
	  --tile-signoff build/signoff/bdm_tile_eco/report.json --top-signoff build/signoff/bdm_top_eco2/report.json \
	  --out $(CHECKS_DIR)/targets_eco2 --timer '$(TARGETS_TIMER)'

antenna-strict-eco2:
	scripts/antenna_strict.sh $(ECO2_TOP)/final.gds bdm_top $(CHECKS_DIR)/antenna_top_eco2

flat-timing-eco2:
	$(MAKE) flat-timing FLAT_DIR=build/flat_eco2 FLAT_TILE_RUN=build/signoff/bdm_tile_eco \
	  FLAT_TOP_RUN=build/signoff/bdm_top_eco2 FLAT_BUDGETS=signoff/bdm_tile_eco.toml

# Extracted slack through every net that the change gated or tapped, in
# the 1.1 and the 1.2 layout
ECO2_SLACK_NETS = $$(sed -n 's/^  gated    \([^ ]*\) .*select tapped on \([^ ]*\)$$/\1 \2/p' $(ECO2_TOP)/reports/metal_eco.rpt | tr ' ' '\n' | sort -u)
ECO2_NEW_NETS   = $$(sed -n 's/^  drive    [^ ]* onto //p' $(ECO2_TOP)/reports/metal_eco.rpt)

slack-eco2: $(ECO2_TOP)/final.odb
	LEVEL=bdm_top BUILD_DIR=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE_VIEWS) SLACK_STAGE=final SLACK_NETS="$(ECO2_SLACK_NETS)" \
	  SLACK_REPORT=$(ECO2_TOP)/reports/metal_slack_before.rpt \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(ECO2_TOP)/logs/slack_before.log flow/top_metal_slack.tcl > /dev/null
	LEVEL=bdm_top BUILD_DIR=$(ECO2_TOP) TILE_VIEWS=$(ECO_TILE_VIEWS) SLACK_STAGE=final \
	  SLACK_NETS="$(ECO2_SLACK_NETS) $(ECO2_NEW_NETS)" SLACK_REPORT=$(ECO2_TOP)/reports/metal_slack_after.rpt \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(ECO2_TOP)/logs/slack_after.log flow/top_metal_slack.tcl > /dev/null
	cat $(ECO2_TOP)/reports/metal_slack_before.rpt $(ECO2_TOP)/reports/metal_slack_after.rpt

# ----------------------------------------------------------------------------
# Hand-off of release 1.2
# ----------------------------------------------------------------------------
# The tile is that of 1.1; the top's abstract must keep every pin of 1.1,
# whose abstract is written here from the 1.1 database.
.PHONY: handoff-eco2
HANDOFF_ECO2 := build/handoff_eco2

handoff-eco2:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_ECO2) \
	  HANDOFF_TILE_RUN=build/signoff/bdm_tile_eco HANDOFF_TOP_RUN=build/signoff/bdm_top_eco2 \
	  HANDOFF_BUILD_bdm_tile=$(TILE_ECO) HANDOFF_BUILD_bdm_top=$(ECO2_TOP) \
	  HANDOFF_GDS_HASH_bdm_tile=9_gds.hash HANDOFF_BUDGETS=signoff/bdm_tile_eco.toml
	rm -rf $(HANDOFF_ECO2)/start && mkdir -p $(HANDOFF_ECO2)/start/views
	LEVEL=bdm_top BUILD_DIR=$(HANDOFF_ECO2)/start VIEW_CORNER=slow TILE_VIEWS=$(ECO_TILE_VIEWS) \
	  HANDOFF_LAYOUT=$(ECO_TOP)/final.odb HANDOFF_VIEWS=$(HANDOFF_ECO2)/start/views \
	  $(HANDOFF_SESSION) -log $(HANDOFF_ECO2)/start/views.log flow/handoff_views.tcl > /dev/null
	python3 scripts/lef_pins.py bdm_top $(HANDOFF_ECO2)/start/views/bdm_top.lef $(HANDOFF_ECO2)/bdm_top/views/bdm_top.lef \
	  | tee $(HANDOFF_ECO2)/top_pins.rpt

# ----------------------------------------------------------------------------
# Picture of release 1.2
# ----------------------------------------------------------------------------
.PHONY: image-eco2
image-eco2: doc/images/bdm_top_eco2_change.png doc/images/bdm_top_eco2_routed.png

doc/images/bdm_top_eco2_routed.png: $(ECO2_TOP)/final.odb $(ECO_TILE_LEF) flow/top_image.tcl
	@mkdir -p $(@D) $(ECO2_TOP)/logs
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO2_TOP) STAGE=final ROUTED=1 PICTURE=$(abspath $@) \
	  TILE_VIEWS=$(ECO_TILE_VIEWS) openroad -gui -exit -no_init flow/top_image.tcl > $(ECO2_TOP)/logs/image_routed.log 2>&1
	@test -s $@

doc/images/bdm_top_eco2_change.png: $(ECO2_TOP)/final.odb flow/metal_eco_image.tcl
	@mkdir -p $(@D) $(ECO2_TOP)/logs
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO2_TOP) TILE_VIEWS=$(ECO_TILE_VIEWS) PICTURE=$(abspath $@) \
	  NETS="$$(cat $(ECO2_TOP)/metal_eco_touched.txt | tr '\n' ' ')" \
	  openroad -gui -exit -no_init flow/metal_eco_image.tcl > $(ECO2_TOP)/logs/image_change.log 2>&1
	@test -s $@
