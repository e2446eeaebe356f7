# ============================================================================
# Makefile : synthesis and layout of the tile and the top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth-tile floorplan-tile place-tile image-tile synth-top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_COMMON   := rtl/common/bdm_pkg.sv $(filter-out rtl/common/bdm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_bdm_tile := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_bdm_top  := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

FLOW_COMMON  := flow/common.tcl

include tools/tools.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth-tile:     build/bdm_tile/1_synth.v
floorplan-tile: build/bdm_tile/4_pdn.odb
place-tile:     build/bdm_tile/5_place.odb
image-tile:     doc/images/bdm_tile_placed.png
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

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by the open OpenROAD from the placed DEF, offscreen.
doc/images/%_placed.png: build/%/5_place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/$* STAGE=5_place PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/image.tcl > build/$*/logs/image.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci model

# The checks run on every landing
ci:
	scripts/ci.sh

# Protocol models, outside continuous integration
model:
	formal/run_models.sh
include flow/top.mk
