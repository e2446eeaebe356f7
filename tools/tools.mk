# ============================================================================
# tools.mk : tool command lines and the rules that run them
# ============================================================================

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn SCRIPT LEVEL RESULTS SOURCES...
build/%/1_synth.v: build/%/1_synth.hash
	@mkdir -p $(@D)/logs
	$(SYNTH) $(SYNTH_SCRIPT) $* $(@D) $(RTL_$*) 2>&1 | tee $(@D)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage is an OpenROAD Tcl script run by the layout tool.
define layout_stage
	@mkdir -p $(@D)/logs
	LEVEL=$* BUILD_DIR=$(@D) $(PNR) -exit -no_init -no_splash -threads 4 \
	  -log $(@D)/logs/$(basename $(@F)).log flow/$(1).tcl
endef

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call layout_stage,floorplan)

build/%/3_scan.odb: build/%/3_scan.hash
	$(call layout_stage,scan)

build/%/4_pdn.odb: build/%/4_pdn.hash
	$(call layout_stage,pdn)

build/%/5_place.odb: build/%/5_place.hash
	$(call layout_stage,place)
