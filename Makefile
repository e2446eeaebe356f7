# ============================================================================
# Makefile : synthesis and layout of the tile and the top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth-tile floorplan-tile place-tile cts-tile route-tile finish-tile views-tile image-tile synth-top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_COMMON   := rtl/common/bdm_pkg.sv $(filter-out rtl/common/bdm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_bdm_tile := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_bdm_top  := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

FLOW_COMMON  := flow/common.tcl

# Speed grade built beside the releases. Release 2.1 (160lp) reads the
# constraint files of release 2.0, since its timing targets are the same.
GRADE           := 160
GRADE_TILE      := build/bdm_tile_$(GRADE)
GRADE_TOP       := build/bdm_top_$(GRADE)
SDC_GRADE_160lp := 160
SDC_GRADE_compact := 160
SDC_GRADE       := $(or $(SDC_GRADE_$(GRADE)),$(GRADE))
PYTHON          ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
include tools/equiv.mk
include checks.mk
include capture.mk
include flat.mk
include tools/handoff.mk
include tools/mutant_equiv.mk
include tools/diffsim.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth-tile:     build/bdm_tile/1_synth.v
floorplan-tile: build/bdm_tile/4_pdn.odb
place-tile:     build/bdm_tile/5_place.odb
cts-tile:       build/bdm_tile/6_cts.odb
route-tile:     build/bdm_tile/7_route.odb
finish-tile:    build/bdm_tile/final.gds
views-tile:     build/bdm_tile/views/views.stamp
image-tile:     doc/images/bdm_tile_placed.png doc/images/bdm_tile_routed.png
synth-top:      build/bdm_top/1_synth.v

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage depends on the hash of its inputs' contents, and the hash file is
# rewritten only when that changes, so a stage reruns on a changed input
# and never on a newer date alone.
define content_hash
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

build/%/1_synth.hash: FORCE
	$(call content_hash,$(RTL_$*) $(SYNTH_SCRIPT) constraints/$*.func.sdc)

build/%/2_floorplan.hash: build/%/1_synth.v FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/floorplan.tcl constraints/$*.func.sdc)

build/%/3_scan.hash: build/%/2_floorplan.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/scan.tcl)

build/%/4_pdn.hash: build/%/3_scan.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/pdn.tcl)

build/%/5_place.hash: build/%/4_pdn.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl constraints/$*.func.sdc)

build/%/6_cts.hash: build/%/5_place.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/cts.tcl constraints/$*.func.sdc)

build/%/7_route.hash: build/%/6_cts.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/route.tcl constraints/$*.func.sdc)

build/%/8_finish.hash: build/%/7_route.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/finish.tcl constraints/$*.func.sdc)

build/%/8_gds.hash: build/%/final.odb FORCE
	$(call content_hash,build/$*/final.def flow/merge_gds.py)

build/%/9_views.hash: build/%/final.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/views.tcl constraints/$*.func.sdc)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Streamed by KLayout from the final DEF, with the kit's cell and SRAM
# layouts.
build/%/final.gds: build/%/8_gds.hash
	@mkdir -p build/$*/reports
	$(PYTHON) flow/merge_gds.py --def build/$*/final.def --top $* --out $@ \
	  --report build/$*/reports/final_gds.rpt 2>&1 | tee build/$*/logs/8_gds.log
	@test -s $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by the open OpenROAD from the placed DEF, offscreen.
doc/images/bdm_tile_routed.png: build/bdm_tile/final.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/bdm_tile STAGE=final ROUTED=1 PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/image.tcl > build/bdm_tile/logs/image_routed.log 2>&1
	@test -s $@

doc/images/%_placed.png: build/%/5_place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/$* STAGE=5_place PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/image.tcl > build/$*/logs/image.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci model signoff

# The checks run on every landing
ci:
	scripts/ci.sh

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks, outside continuous integration
signoff:
	scripts/signoff_all.sh

# Protocol models, outside continuous integration
model:
	formal/run_models.sh
include flow/top.mk
include eco.mk
include flow/spares.mk
include eco2.mk
include grade.mk
include grade_checks.mk
include lp.mk
include compact.mk
include dft.mk
