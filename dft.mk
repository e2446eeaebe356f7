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

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------
# Both ECOs start from the routed 3.0 levels, which make GRADE=compact
# builds and check-compact holds to the release 3.0 DEFs.
DFT_START_TILE := build/bdm_tile_compact
DFT_START_TOP  := build/bdm_top_compact
DFT_LAYERS     := METAL_BOTTOM_LAYER=Metal2 METAL_TOP_LAYER=Metal4
DFT_CONSTRAINTS_bdm_tile := constraints/bdm_tile_dft.func.sdc constraints/bdm_tile_160.func.sdc constraints/bdm_tile.func_case.sdc
DFT_CONSTRAINTS_bdm_top  := constraints/bdm_top_dft.func.sdc constraints/bdm_top_160.func.sdc constraints/bdm_top.func_case.sdc
DFT_SETTINGS   := flow/grade_dft.tcl flow/grade_compact.tcl flow/grade_160lp.tcl flow/grade_160.tcl

dft_missing = { echo "$(1) is missing: make GRADE=compact $(2) builds it"; exit 1; }

# ----------------------------------------------------------------------------
# Release 3.2 tile
# ----------------------------------------------------------------------------
# Test enables moved onto the scan_en tree, touched nets without wires
$(DFT_TILE)/9_rewire.hash: FORCE
	@test -s $(DFT_START_TILE)/final.odb || $(call dft_missing,$(DFT_START_TILE)/final.odb,grade-tile)
	$(call content_hash,$(DFT_START_TILE)/final.def $(FLOW_COMMON) $(DFT_SETTINGS) flow/eco_common.tcl flow/scan_enable_eco.tcl)

$(DFT_TILE)/9_rewire.odb: $(DFT_TILE)/9_rewire.hash
	$(call dft_stage,bdm_tile,scan_enable_eco,9_rewire,START_DB=$(DFT_START_TILE)/final.odb ECO_APPLY=1)

# Touched nets routed beside the held wires, spliced and read back
$(DFT_TILE)/9_metal.hash: $(DFT_TILE)/9_rewire.odb FORCE
	$(call content_hash,$(DFT_TILE)/9_rewire.def $(FLOW_COMMON) $(DFT_SETTINGS) flow/eco_common.tcl \
	  flow/top_metal_route.tcl flow/top_metal_load.tcl scripts/splice_def.py)

$(DFT_TILE)/9_metal.odb: $(DFT_TILE)/9_metal.hash
	$(call dft_stage,bdm_tile,top_metal_route,9_metal_route,$(DFT_LAYERS))
	python3 scripts/splice_def.py --base $(@D)/9_rewire.def --routed $(@D)/9_metal_scratch.def \
	  --nets $(@D)/metal_eco_touched.txt --out $(@D)/9_metal_spliced.def
	$(call dft_stage,bdm_tile,top_metal_load,9_metal)

# Final database, netlist, parasitics and reports
$(DFT_TILE)/8_finish.hash: $(DFT_TILE)/9_metal.odb FORCE
	$(call content_hash,$(DFT_TILE)/9_metal.def $(FLOW_COMMON) $(DFT_SETTINGS) flow/finish.tcl $(DFT_CONSTRAINTS_bdm_tile))

$(DFT_TILE)/final.odb: $(DFT_TILE)/8_finish.hash
	$(call dft_stage,bdm_tile,finish,final,FINISH_STAGE=9_metal)

$(DFT_TILE)/8_gds.hash: $(DFT_TILE)/final.odb FORCE
	$(call content_hash,$(DFT_TILE)/final.def flow/merge_gds.py)

$(DFT_TILE)/final.gds: $(DFT_TILE)/8_gds.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/merge_gds.py --def $(@D)/final.def --top bdm_tile --out $@ \
	  --report $(@D)/reports/final_gds.rpt 2>&1 | tee $(@D)/logs/8_gds.log
	@test -s $@

# Timing views, one corner to a session, and the abstract
$(DFT_TILE)/9_views.hash: $(DFT_TILE)/final.odb FORCE
	$(call content_hash,$(DFT_TILE)/final.def $(FLOW_COMMON) $(DFT_SETTINGS) flow/views.tcl $(DFT_CONSTRAINTS_bdm_tile))

$(DFT_TILE)/views/views.stamp: $(DFT_TILE)/9_views.hash
	$(call dft_views)
	@for view in bdm_tile.lef bdm_tile_slow.lib bdm_tile_typ.lib bdm_tile_fast.lib; do test -s $(@D)/$$view || exit 1; done
	@touch $@

.PHONY: dft-tile dft-top dft-plan
dft-tile: $(DFT_TILE)/1_synth.v $(DFT_TILE)/final.gds $(DFT_TILE)/views/views.stamp

# ----------------------------------------------------------------------------
# Release 3.2 top
# ----------------------------------------------------------------------------
DFT_TILE_VIEWS := $(DFT_TILE)/views
DFT_TILE_LIBS  := $(DFT_TILE_VIEWS)/bdm_tile_slow.lib $(DFT_TILE_VIEWS)/bdm_tile_fast.lib

$(DFT_TOP)/9_rewire.hash: FORCE
	@test -s $(DFT_START_TOP)/final.odb || $(call dft_missing,$(DFT_START_TOP)/final.odb,grade-top)
	$(call content_hash,$(DFT_START_TOP)/final.def $(TOP_COMMON) $(DFT_SETTINGS) flow/eco_common.tcl flow/scan_enable_eco.tcl)

$(DFT_TOP)/9_rewire.odb: $(DFT_TOP)/9_rewire.hash
	$(call dft_stage,bdm_top,scan_enable_eco,9_rewire,START_DB=$(DFT_START_TOP)/final.odb ECO_APPLY=1)

$(DFT_TOP)/9_metal.hash: $(DFT_TOP)/9_rewire.odb $(DFT_TILE)/views/views.stamp FORCE
	$(call content_hash,$(DFT_TOP)/9_rewire.def $(DFT_TILE_VIEWS)/bdm_tile.lef $(TOP_COMMON) $(DFT_SETTINGS) \
	  flow/eco_common.tcl flow/top_metal_route.tcl flow/top_metal_load.tcl scripts/splice_def.py)

$(DFT_TOP)/9_metal.odb: $(DFT_TOP)/9_metal.hash
	$(call dft_stage,bdm_top,top_metal_route,9_metal_route,$(DFT_LAYERS))
	python3 scripts/splice_def.py --base $(@D)/9_rewire.def --routed $(@D)/9_metal_scratch.def \
	  --nets $(@D)/metal_eco_touched.txt --out $(@D)/9_metal_spliced.def
	$(call dft_stage,bdm_top,top_metal_load,9_metal)

$(DFT_TOP)/8_finish.hash: $(DFT_TOP)/9_metal.odb FORCE
	$(call content_hash,$(DFT_TOP)/9_metal.def $(DFT_TILE_LIBS) $(TOP_COMMON) $(DFT_SETTINGS) flow/top_finish.tcl \
	  $(DFT_CONSTRAINTS_bdm_top))

$(DFT_TOP)/final.odb: $(DFT_TOP)/8_finish.hash
	$(call dft_stage,bdm_top,top_finish,final,FINISH_STAGE=9_metal)

$(DFT_TOP)/8_gds.hash: $(DFT_TOP)/final.odb $(DFT_TILE)/final.gds FORCE
	$(call content_hash,$(DFT_TOP)/final.def $(DFT_TILE_VIEWS)/bdm_tile.lef $(DFT_TILE)/final.gds flow/top_merge_gds.py)

$(DFT_TOP)/final.gds: $(DFT_TOP)/8_gds.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/top_merge_gds.py --def $(@D)/final.def --top bdm_top --tile-lef $(DFT_TILE_VIEWS)/bdm_tile.lef \
	  --tile-gds $(DFT_TILE)/final.gds --out $@ --report $(@D)/reports/final_gds.rpt 2>&1 | tee $(@D)/logs/8_gds.log
	@test -s $@

dft-top: $(DFT_TOP)/1_synth.v $(DFT_TOP)/final.gds

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The gates and the moves of both levels from the 3.0 databases, written
# without any change
DFT_PLAN := build/dft/plan

dft-plan:
	@test -s $(DFT_START_TILE)/final.odb || $(call dft_missing,$(DFT_START_TILE)/final.odb,grade-tile)
	@test -s $(DFT_START_TOP)/final.odb || $(call dft_missing,$(DFT_START_TOP)/final.odb,grade-top)
	@mkdir -p $(DFT_PLAN)/bdm_tile/logs $(DFT_PLAN)/bdm_top/logs
	$(call dft_plan,bdm_tile,$(DFT_START_TILE))
	$(call dft_plan,bdm_top,$(DFT_START_TOP))
	cat $(DFT_PLAN)/bdm_tile/reports/scan_enable_eco.rpt $(DFT_PLAN)/bdm_top/reports/scan_enable_eco.rpt

# ----------------------------------------------------------------------------
# Checks of release 3.2
# ----------------------------------------------------------------------------
# The checks of 3.0 on the 3.2 layouts and RTL. The chains are those of
# 3.0, since the ECO moved no register. Layouts and patched sources are
# read as they stand and never made from here.
.PHONY: scan-sim-dft reset-x-dft check-targets-dft antenna-strict-dft flat-timing-dft spare-table-dft \
        mask-list-dft handoff-dft

DFT_SIGNOFF_TILE := build/signoff/bdm_tile_dft
DFT_SIGNOFF_TOP  := build/signoff/bdm_top_dft
DFT_TILE_NETLIST := $(CHECKS_DIR)/netlists/bdm_tile_dft/final.v
DFT_TOP_NETLIST  := $(CHECKS_DIR)/netlists/bdm_top_dft/final.v
DFT_TABLES       := 3_2

$(CHECKS_DIR)/netlists/bdm_tile_dft/%.v: FORCE
	@test -s $(DFT_TILE)/$*.odb || { echo "$(DFT_TILE)/$*.odb is missing: make dft-tile builds it"; exit 1; }
	$(call dft_netlist,$(DFT_TILE))

$(CHECKS_DIR)/netlists/bdm_top_dft/%.v: FORCE
	@test -s $(DFT_TOP)/$*.odb || { echo "$(DFT_TOP)/$*.odb is missing: make dft-top builds it"; exit 1; }
	$(call dft_netlist,$(DFT_TOP))

scan-sim-dft: $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_top --netlist $(DFT_TOP_NETLIST) --tile-netlist $(DFT_TILE_NETLIST) \
	  --report $(DFT_START_TOP)/reports/scan_chains.rpt --tile-report $(DFT_START_TILE)/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_top_dft --simulator '$(SCAN_SIMULATOR)' --spares 'spare_*'

reset-x-dft: $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)
	@test -f build/dft/src.stamp || { echo "build/dft/src is missing: make dft-src builds it"; exit 1; }
	python3 tests/reset_x/run_reset_x.py rtl --design-file designs/bdm_top_dft.json \
	  --out $(CHECKS_DIR)/reset_x_dft --simulator '$(RESET_X_SIMULATOR)'
	python3 tests/reset_x/run_reset_x.py top-netlist --netlist $(DFT_TOP_NETLIST) --tile-netlist $(DFT_TILE_NETLIST) \
	  --out $(CHECKS_DIR)/reset_x_top_dft --simulator '$(SCAN_SIMULATOR)'

check-targets-dft:
	GRADE_SETTINGS=flow/grade_dft.tcl python3 scripts/check_targets.py --grade dft \
	  --tile-def $(DFT_TILE)/final.def --tile-floorplan-def $(DFT_START_TILE)/3_scan.def \
	  --tile-database $(DFT_TILE)/final.odb --tile-lef $(DFT_TILE_VIEWS)/bdm_tile.lef \
	  --tile-view $(DFT_TILE_VIEWS)/bdm_tile_slow.lib \
	  --top-def $(DFT_TOP)/final.def --top-database $(DFT_TOP)/final.odb \
	  --tile-signoff $(DFT_SIGNOFF_TILE)/report.json --top-signoff $(DFT_SIGNOFF_TOP)/report.json \
	  --out $(CHECKS_DIR)/targets_dft --timer '$(TARGETS_TIMER)'

antenna-strict-dft:
	@test -s $(DFT_TOP)/final.gds || { echo "$(DFT_TOP)/final.gds is missing: make dft-top builds it"; exit 1; }
	scripts/antenna_strict.sh $(DFT_TOP)/final.gds bdm_top $(CHECKS_DIR)/antenna_top_dft

# Functional sessions hold test_mode at 0 as the sign-off does; the shift
# sessions read the 3.2 constraints, in which scan_en is free.
DFT_FLAT_DIR := build/flat_dft

flat-timing-dft:
	FLAT_GRADE=dft $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(DFT_FLAT_DIR) \
	  FLAT_CASE_SDC=constraints/bdm_top.func_case.sdc \
	  FLAT_TILE_RUN=$(DFT_SIGNOFF_TILE) FLAT_TOP_RUN=$(DFT_SIGNOFF_TOP) FLAT_BUDGETS=signoff/bdm_tile_dft.toml \
	  FLAT_JUDGE='python3 scripts/flat_report.py --flat-dir $(DFT_FLAT_DIR) --top-def $(DFT_SIGNOFF_TOP)/layout/final.def --period func=6.25'

# ----------------------------------------------------------------------------
# Spares and masks of the change
# ----------------------------------------------------------------------------
DFT_SPARES := doc/tables/spares_$(DFT_TABLES).csv
DFT_REACH  := doc/tables/spare_reach_$(DFT_TABLES).csv
DFT_MASKS  := doc/tables/masks_$(DFT_TABLES).csv

# A level whose change used no spare has an empty list and no --used.
spare-table-dft:
	@test -s $(DFT_TOP)/final.def || { echo "$(DFT_TOP)/final.def is missing: make dft-top builds it"; exit 1; }
	@mkdir -p $(dir $(DFT_SPARES))
	rm -f $(DFT_SPARES) $(DFT_REACH)
	$(PYTHON) scripts/spare_table.py --level bdm_tile=$(DFT_TILE)/final.def --level bdm_top=$(DFT_TOP)/final.def \
	  $$(for level in bdm_tile bdm_top; do list=build/$${level}_dft/spares_used.txt; \
	     grep -q . $$list && echo --used $$level=$$list; done) \
	  --flop-clock clk --out $(DFT_SPARES) --reach-out $(DFT_REACH)

# Every mask layer whose shapes differ between the 3.0 and 3.2 GDS, by
# level; the top's table counts the tiles' changes too.
mask-list-dft:
	@test -s $(DFT_TOP)/final.gds || { echo "$(DFT_TOP)/final.gds is missing: make dft-top builds it"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/masks_dft
	$(PYTHON) scripts/gds_layer_diff.py --old $(DFT_START_TILE)/final.gds --new $(DFT_TILE)/final.gds --top bdm_tile \
	  --layer-names $(ECO2_LAYER_NAMES) --out $(CHECKS_DIR)/masks_dft/bdm_tile.csv
	$(PYTHON) scripts/gds_layer_diff.py --old $(DFT_START_TOP)/final.gds --new $(DFT_TOP)/final.gds --top bdm_top \
	  --layer-names $(ECO2_LAYER_NAMES) --out $(CHECKS_DIR)/masks_dft/bdm_top.csv
	{ echo "# Generated by make mask-list-dft (scripts/gds_layer_diff.py); do not edit."; \
	  for level in bdm_tile bdm_top; do sed -e '/^#/d' -e "s/^/$$level,/" $(CHECKS_DIR)/masks_dft/$$level.csv; done; } > $(DFT_MASKS)
	cat $(DFT_MASKS)

# ----------------------------------------------------------------------------
# Hand-off of release 3.2
# ----------------------------------------------------------------------------
DFT_HANDOFF := build/handoff_dft

handoff-dft:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(DFT_HANDOFF) \
	  HANDOFF_TILE_RUN=$(DFT_SIGNOFF_TILE) HANDOFF_TOP_RUN=$(DFT_SIGNOFF_TOP) \
	  HANDOFF_BUILD_bdm_tile=$(DFT_TILE) HANDOFF_BUILD_bdm_top=$(DFT_TOP) HANDOFF_BUDGETS=signoff/bdm_tile_dft.toml \
	  HANDOFF_GRADE=dft HANDOFF_SDC_GRADE=dft HANDOFF_SETTINGS='$(DFT_SETTINGS)' HANDOFF_PERIODS=func=6.25 \
	  HANDOFF_PIN_DOC=doc/tables/bdm_tile_pins_$(DFT_TABLES).csv FLAT_CASE_SDC=constraints/bdm_top.func_case.sdc

# ----------------------------------------------------------------------------
# Tile views against 3.0
# ----------------------------------------------------------------------------
# Every pin figure of the 3.2 tile's timing views that moved from 3.0, with
# the test controls always listed
.PHONY: view-compare-dft
DFT_VIEW_COMPARE := $(CHECKS_DIR)/views_dft

view-compare-dft:
	@mkdir -p $(DFT_VIEW_COMPARE)
	for corner in slow typ fast; do \
	  python3 scripts/view_compare.py --old $(DFT_START_TILE)/views/bdm_tile_$$corner.lib \
	    --new $(DFT_TILE_VIEWS)/bdm_tile_$$corner.lib --pin scan_en --pin test_mode \
	    > $(DFT_VIEW_COMPARE)/$$corner.rpt || exit 1; \
	  grep -E '^(pin|scan_en|test_mode) |pins differ' $(DFT_VIEW_COMPARE)/$$corner.rpt; \
	  paste -d ' ' $(DFT_START_TILE)/views/bdm_tile_$${corner}_port_registers.txt $(DFT_TILE_VIEWS)/bdm_tile_$${corner}_port_registers.txt \
	    | awk -v corner=$$corner '{ printf "%s: mean port register clock %.4f -> %.4f ns\n", corner, $$1, $$3 }'; \
	done

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# Every net that the ECO did not touch keeps its 3.0 routing, and so do
# the supply nets. The negative case moves one held wire by a track in a
# copy of the 3.2 tile's DEF, which must fail.
.PHONY: held-wires-dft held-wires-dft-negative
DFT_HELD_NEGATIVE := $(CHECKS_DIR)/held_wires_negative

held-wires-dft:
	python3 scripts/held_wires.py --old $(DFT_START_TILE)/final.def --new $(DFT_TILE)/final.def \
	  --touched $(DFT_TILE)/metal_eco_touched.txt
	python3 scripts/held_wires.py --old $(DFT_START_TOP)/final.def --new $(DFT_TOP)/final.def \
	  --touched $(DFT_TOP)/metal_eco_touched.txt

held-wires-dft-negative:
	@mkdir -p $(DFT_HELD_NEGATIVE)
	awk '/^NETS /{ nets = 1 } nets && !done && /ROUTED Metal2 \( [0-9]+ [0-9]+ \)/ { \
	       match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	       sub(/\( [0-9]+ /, "( " x + 480 " "); done = 1 } { print }' \
	  $(DFT_TILE)/final.def > $(DFT_HELD_NEGATIVE)/final.def
	@test "$$(diff $(DFT_TILE)/final.def $(DFT_HELD_NEGATIVE)/final.def | grep -c '^>')" = 1 || \
	  { echo "held wires negative: the copy does not differ in exactly one line"; exit 1; }
	python3 scripts/held_wires.py --old $(DFT_START_TILE)/final.def --new $(DFT_HELD_NEGATIVE)/final.def \
	  --touched $(DFT_TILE)/metal_eco_touched.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "held wires negative: exit $$status where a moved wire must give 1"; exit 1; fi; \
	  echo "held wires negative: failed, as it must"

# ----------------------------------------------------------------------------
# Scan capture in continuous integration
# ----------------------------------------------------------------------------
# CI builds no routed layout, so the placed 3.0 tile and the same tile
# with the ECO's rewiring stand in for the routed netlists. Placement
# stitches the chains, so both have the chains of the routed tile.
.PHONY: scan-capture-ci-placed
CAPTURE_CI_DIR := $(CHECKS_DIR)/capture_ci

scan-capture-ci-placed:
	@test -s $(DFT_START_TILE)/5_place.odb || { echo "$(DFT_START_TILE)/5_place.odb is missing: make GRADE=compact place-grade-tile builds it"; exit 1; }
	rm -rf $(CAPTURE_CI_DIR)
	$(call dft_rewire,$(CAPTURE_CI_DIR),$(DFT_START_TILE)/5_place.odb)
	$(call dft_write_netlist,$(DFT_START_TILE),5_place,$(CAPTURE_CI_DIR)/placed_3_0.v)
	$(call dft_write_netlist,$(CAPTURE_CI_DIR),9_rewire,$(CAPTURE_CI_DIR)/placed_3_2.v)
	$(MAKE) --no-print-directory scan-capture-ci CAPTURE_DFT_TILE=$(CAPTURE_CI_DIR)/placed_3_2.v \
	  CAPTURE_COMPACT_TILE=$(CAPTURE_CI_DIR)/placed_3_0.v

# The tile pin table that the integration notes quote, and the top's pins
# held to those of 3.0 by name, direction, use, layer and position. The
# 3.0 abstract is written here from its database.
.PHONY: pin-table-dft top-pins-dft
DFT_PREVIOUS := $(DFT_HANDOFF)/release_3_0

pin-table-dft:
	$(MAKE) --no-print-directory pin-table HANDOFF_DIR=$(DFT_HANDOFF) HANDOFF_TILE_RUN=$(DFT_SIGNOFF_TILE) \
	  HANDOFF_TOP_RUN=$(DFT_SIGNOFF_TOP) HANDOFF_BUILD_bdm_tile=$(DFT_TILE) HANDOFF_BUILD_bdm_top=$(DFT_TOP) \
	  HANDOFF_BUDGETS=signoff/bdm_tile_dft.toml HANDOFF_GRADE=dft HANDOFF_SDC_GRADE=dft HANDOFF_SETTINGS='$(DFT_SETTINGS)' \
	  HANDOFF_PERIODS=func=6.25 HANDOFF_PIN_DOC=doc/tables/bdm_tile_pins_$(DFT_TABLES).csv \
	  FLAT_CASE_SDC=constraints/bdm_top.func_case.sdc

top-pins-dft:
	@test -s $(DFT_HANDOFF)/bdm_top/views/bdm_top.lef || { echo "$(DFT_HANDOFF)/bdm_top/views/bdm_top.lef is missing: make handoff-dft writes it"; exit 1; }
	rm -rf $(DFT_PREVIOUS) && mkdir -p $(DFT_PREVIOUS)/views
	GRADE=160 LEVEL=bdm_top BUILD_DIR=$(DFT_PREVIOUS) VIEW_CORNER=slow TILE_VIEWS=$(DFT_START_TILE)/views \
	  HANDOFF_LAYOUT=$(DFT_START_TOP)/final.odb HANDOFF_VIEWS=$(DFT_PREVIOUS)/views \
	  $(HANDOFF_SESSION) -log $(DFT_PREVIOUS)/views.log flow/handoff_views.tcl > /dev/null
	python3 scripts/lef_pins.py --positions bdm_top $(DFT_PREVIOUS)/views/bdm_top.lef \
	  $(DFT_HANDOFF)/bdm_top/views/bdm_top.lef | tee $(DFT_HANDOFF)/top_pins.rpt
	@grep -q '^PINS SAME ' $(DFT_HANDOFF)/top_pins.rpt || { echo "HANDOFF FAIL: the 3.2 top's pins left those of 3.0"; exit 1; }

# ----------------------------------------------------------------------------
# Pictures of the change
# ----------------------------------------------------------------------------
.PHONY: image-dft
image-dft: doc/images/bdm_tile_dft_change.png doc/images/bdm_top_dft_change.png

doc/images/bdm_%_dft_change.png: build/bdm_%_dft/final.def flow/metal_eco_image.tcl
	@mkdir -p $(@D) build/bdm_$*_dft/logs
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/bdm_$*_dft TILE_VIEWS=$(DFT_TILE_VIEWS) PICTURE=$(abspath $@) \
	  NETS="$$(cat build/bdm_$*_dft/metal_eco_touched.txt | tr '\n' ' ')" \
	  openroad -gui -exit -no_init flow/metal_eco_image.tcl > build/bdm_$*_dft/logs/image_change.log 2>&1
	@test -s $@
