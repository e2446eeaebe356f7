# ============================================================================
# top.mk : layout stages of the top
# ============================================================================

.PHONY: floorplan-top place-top cts-top route-top finish-top image-top

# The tile's abstract and timing views are written by its own views stage
# from its routed database. The top reads them as they stand and never
# rebuilds the tile.
TILE_VIEWS     := build/bdm_tile/views
TILE_LEF       := $(TILE_VIEWS)/bdm_tile.lef
TILE_LIB       := $(TILE_VIEWS)/bdm_tile_slow.lib
TILE_LIBS      := $(TILE_VIEWS)/bdm_tile_slow.lib $(TILE_VIEWS)/bdm_tile_fast.lib
TILE_GDS       := build/bdm_tile/final.gds
TOP_COMMON     := $(FLOW_COMMON) flow/top_common.tcl

floorplan-top: build/bdm_top/4_pdn.odb
place-top:     build/bdm_top/5_place.odb
cts-top:       build/bdm_top/6_cts.odb
route-top:     build/bdm_top/7_route.odb
finish-top:    build/bdm_top/final.gds
image-top:     build/bdm_top/reports/placed.png doc/images/bdm_top_routed.png

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# The scan swap is the tile's own stage; floorplan, grid and placement are
# the top's.
build/bdm_top/2_floorplan.hash: build/%/2_floorplan.hash: build/%/1_synth.v FORCE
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

build/bdm_top/6_cts.hash: build/%/6_cts.hash: build/%/5_place.odb FORCE
	$(call content_hash,$< $(TILE_LIBS) $(TOP_COMMON) flow/top_cts.tcl constraints/$*.func.sdc)

build/bdm_top/6_cts.odb: build/%/6_cts.odb: build/%/6_cts.hash
	$(call layout_stage,top_cts)

build/bdm_top/7_route.hash: build/%/7_route.hash: build/%/6_cts.odb FORCE
	$(call content_hash,$< $(TILE_LIBS) $(TOP_COMMON) flow/top_route.tcl constraints/$*.func.sdc)

build/bdm_top/7_route.odb: build/%/7_route.odb: build/%/7_route.hash
	$(call layout_stage,top_route)

build/bdm_top/8_finish.hash: build/%/8_finish.hash: build/%/7_route.odb FORCE
	$(call content_hash,$< $(TILE_LIBS) $(TOP_COMMON) flow/top_finish.tcl constraints/$*.func.sdc)

build/bdm_top/final.odb: build/%/final.odb: build/%/8_finish.hash
	$(call layout_stage,top_finish)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Streamed by KLayout from the final DEF, with the kit's cell and SRAM
# layouts and the tile's own GDS for its four instances.
build/bdm_top/8_gds.hash: build/%/8_gds.hash: build/%/final.odb FORCE
	$(call content_hash,build/$*/final.def $(TILE_LEF) $(TILE_GDS) flow/top_merge_gds.py)

build/bdm_top/final.gds: build/%/final.gds: build/%/8_gds.hash
	@mkdir -p build/$*/reports build/$*/logs
	$(PYTHON) flow/top_merge_gds.py --def build/$*/final.def --top $* --tile-lef $(TILE_LEF) --tile-gds $(TILE_GDS) \
	  --out $@ --report build/$*/reports/final_gds.rpt 2>&1 | tee build/$*/logs/8_gds.log
	@test -s $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by the open OpenROAD from the placed DEF and the tile abstract.
build/bdm_top/reports/placed.png: build/bdm_top/5_place.odb $(TILE_LEF) flow/top_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/bdm_top STAGE=5_place PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/top_image.tcl > build/bdm_top/logs/image.log 2>&1
	@test -s $@

doc/images/bdm_top_routed.png: build/bdm_top/final.odb $(TILE_LEF) flow/top_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/bdm_top STAGE=final ROUTED=1 PICTURE=$(abspath $@) \
	  ARM_PICTURE=$(abspath doc/images/bdm_top_arm.png) \
	  openroad -gui -exit -no_init flow/top_image.tcl > build/bdm_top/logs/image_routed.log 2>&1
	@test -s $@
