# ============================================================================
# top.mk : tile abstract and layout stages of the top
# ============================================================================

.PHONY: abstract-tile floorplan-top place-top image-top

TILE_VIEWS := build/bdm_tile/views
TILE_LEF   := $(TILE_VIEWS)/bdm_tile.lef
TILE_LIB   := $(TILE_VIEWS)/bdm_tile_slow.lib
TOP_COMMON := $(FLOW_COMMON) flow/top_common.tcl

abstract-tile: $(TILE_LEF) $(TILE_LIB)
floorplan-top: build/bdm_top/4_pdn.odb
place-top:     build/bdm_top/5_place.odb
image-top:     build/bdm_top/reports/placed.png

# ----------------------------------------------------------------------------
# Tile abstract and timing view
# ----------------------------------------------------------------------------
# Written from the tile's placed database, one corner in the session.
build/bdm_tile/6_abstract.hash: build/bdm_tile/5_place.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/tile_abstract.tcl constraints/bdm_tile.func.sdc)

$(TILE_LEF) $(TILE_LIB) &: build/bdm_tile/6_abstract.hash
	@mkdir -p build/bdm_tile/logs
	LEVEL=bdm_tile BUILD_DIR=build/bdm_tile $(PNR) -exit -no_init -no_splash -threads 4 \
	  -log build/bdm_tile/logs/6_abstract.log flow/tile_abstract.tcl
	@test -s $(TILE_LEF) && test -s $(TILE_LIB)

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# The scan swap is the tile's own stage; floorplan, grid and placement are
# the top's.
build/bdm_top/2_floorplan.hash: build/%/2_floorplan.hash: build/%/1_synth.v $(TILE_LEF) $(TILE_LIB) FORCE
	$(call content_hash,$< $(TILE_LEF) $(TILE_LIB) $(TOP_COMMON) flow/top_floorplan.tcl constraints/$*.func.sdc)

build/bdm_top/2_floorplan.odb: build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call layout_stage,top_floorplan)

build/bdm_top/4_pdn.hash: build/%/4_pdn.hash: build/%/3_scan.odb FORCE
	$(call content_hash,$< $(TOP_COMMON) flow/top_pdn.tcl)

build/bdm_top/4_pdn.odb: build/%/4_pdn.odb: build/%/4_pdn.hash
	$(call layout_stage,top_pdn)

build/bdm_top/5_place.hash: build/%/5_place.hash: build/%/4_pdn.odb FORCE
	$(call content_hash,$< $(TILE_LIB) $(TOP_COMMON) flow/top_place.tcl flow/top_scan_stitch.tcl constraints/$*.func.sdc)

build/bdm_top/5_place.odb: build/%/5_place.odb: build/%/5_place.hash
	$(call layout_stage,top_place)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by the open OpenROAD from the placed DEF and the tile abstract.
build/bdm_top/reports/placed.png: build/bdm_top/5_place.odb $(TILE_LEF) flow/top_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/bdm_top STAGE=5_place PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/top_image.tcl > build/bdm_top/logs/image.log 2>&1
	@test -s $@
