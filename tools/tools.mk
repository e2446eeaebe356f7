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

build/%/6_cts.odb: build/%/6_cts.hash
	$(call layout_stage,cts)

build/%/7_route.odb: build/%/7_route.hash
	$(call layout_stage,route)

build/%/final.odb: build/%/8_finish.hash
	$(call layout_stage,finish)

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------
# One session a corner; the slow one also writes the LEF abstract.
build/%/views/views.stamp: build/%/9_views.hash
	@mkdir -p $(@D) build/$*/logs
	for corner in slow typ fast; do \
	  LEVEL=$* BUILD_DIR=build/$* VIEW_CORNER=$$corner $(PNR) -exit -no_init -no_splash -threads 4 \
	    -log build/$*/logs/9_views_$$corner.log flow/views.tcl || exit 1; \
	done
	@test -s $(@D)/$*.lef && test -s $(@D)/$*_slow.lib && test -s $(@D)/$*_typ.lib && test -s $(@D)/$*_fast.lib
	@touch $@

# ----------------------------------------------------------------------------
# Release 1.1 top
# ----------------------------------------------------------------------------
# The top's patched RTL from the copy that eco.mk makes, synthesized as the
# 1.0 top is.
build/bdm_top_eco/1_synth.hash: build/eco/src.stamp FORCE
	$(call content_hash,$(RTL_bdm_top_eco) $(SYNTH_SCRIPT) constraints/bdm_top.func.sdc)

build/bdm_top_eco/1_synth.v: build/bdm_top_eco/1_synth.hash
	@mkdir -p $(@D)/logs
	$(SYNTH) $(SYNTH_SCRIPT) bdm_top $(@D) $(RTL_bdm_top_eco) 2>&1 | tee $(@D)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Release 1.2 top
# ----------------------------------------------------------------------------
# The RTL with both patches, synthesized as the 1.0 and 1.1 tops are
build/bdm_top_eco2/1_synth.hash: build/eco2/src.stamp FORCE
	$(call content_hash,$(RTL_bdm_top_eco2) $(SYNTH_SCRIPT) constraints/bdm_top.func.sdc)

build/bdm_top_eco2/1_synth.v: build/bdm_top_eco2/1_synth.hash
	@mkdir -p $(@D)/logs
	$(SYNTH) $(SYNTH_SCRIPT) bdm_top $(@D) $(RTL_bdm_top_eco2) 2>&1 | tee $(@D)/logs/1_synth.log

# Release 3.2 levels, from the patched 3.0 RTL with the grade's constraints
build/bdm_tile_dft/1_synth.v build/bdm_top_dft/1_synth.v: %/1_synth.v: %/1_synth.hash
	@mkdir -p $(@D)/logs
	GRADE=160 $(SYNTH) $(SYNTH_SCRIPT) $(DFT_LEVEL_$(notdir $*)) $(@D) $(RTL_$(notdir $*)) 2>&1 | tee $(@D)/logs/1_synth.log

# dft_stage LEVEL SCRIPT LOG SETTINGS: one ECO stage of a release 3.2 level
define dft_stage
	@mkdir -p $(@D)/logs
	LEVEL=$(1) GRADE=dft BUILD_DIR=$(@D) TILE_VIEWS=$(DFT_TILE)/views $(4) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/$(3).log flow/$(2).tcl
endef

# dft_views: the 3.2 tile's views, one session a corner
define dft_views
	@mkdir -p $(@D) $(DFT_TILE)/logs
	for corner in slow typ fast; do \
	  LEVEL=bdm_tile GRADE=dft BUILD_DIR=$(DFT_TILE) VIEW_CORNER=$$corner $(PNR) -exit -no_init -no_splash -threads 4 \
	    -log $(DFT_TILE)/logs/9_views_$$corner.log flow/views.tcl || exit 1; \
	done
endef

# dft_plan LEVEL START: the 3.2 ECO's query of a 3.0 level, with no change
dft_plan = LEVEL=$(1) BUILD_DIR=$(DFT_PLAN)/$(1) START_DB=$(2)/final.odb \
  $(PNR) -exit -no_init -no_splash -threads 4 -log $(DFT_PLAN)/$(1)/logs/plan.log flow/scan_enable_eco.tcl > /dev/null

# dft_netlist BUILD: a stage database of a release 3.2 level as Verilog
define dft_netlist
	@mkdir -p $(@D)
	BUILD_DIR=$(1) STAGE=$* NETLIST=$@ $(PNR) -exit -no_init -no_splash -threads 1 -log $(@:.v=.log) flow/write_netlist.tcl > /dev/null
	@test -s $@
endef

# dft_rewire BUILD START: the 3.2 ECO's rewiring of a tile database alone;
# dft_write_netlist BUILD STAGE OUT: a stage database as Verilog
dft_rewire = mkdir -p $(1)/logs && LEVEL=bdm_tile BUILD_DIR=$(1) START_DB=$(2) ECO_APPLY=1 \
  $(PNR) -exit -no_init -no_splash -threads 4 -log $(1)/logs/9_rewire.log flow/scan_enable_eco.tcl > /dev/null
dft_write_netlist = BUILD_DIR=$(1) STAGE=$(2) NETLIST=$(3) \
  $(PNR) -exit -no_init -no_splash -threads 1 -log $(3:.v=.log) flow/write_netlist.tcl > /dev/null && test -s $(3)

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# A grade's level is built in a folder of its own (build/LEVEL_GRADE) from
# the grade's constraints and settings; the module keeps its name. Both
# scripts pick the constraint files by GRADE, so a grade that shares those
# of another (SDC_GRADE) runs under that one's name, with its own settings.
$(GRADE_TILE)/1_synth.v $(GRADE_TOP)/1_synth.v: %/1_synth.v: %/1_synth.hash
	@mkdir -p $(@D)/logs
	GRADE=$(SDC_GRADE) $(SYNTH) $(SYNTH_SCRIPT) $(GRADE_LEVEL_$(notdir $*)) $(@D) $(RTL_$(notdir $*)) 2>&1 | tee $(@D)/logs/1_synth.log

# grade_stage SCRIPT: one layout stage of a grade level
define grade_stage
	@mkdir -p $(@D)/logs
	LEVEL=$(GRADE_LEVEL_$(notdir $(@D))) GRADE=$(SDC_GRADE) GRADE_SETTINGS=$(GRADE_SETTINGS) TILE_VIEWS=$(GRADE_TILE)/views BUILD_DIR=$(@D) \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $(@D)/logs/$(basename $(@F)).log flow/$(1).tcl
endef

# grade_views: the grade tile's views, one session a corner
define grade_views
	@mkdir -p $(@D) $(GRADE_TILE)/logs
	for corner in slow typ fast; do \
	  LEVEL=bdm_tile GRADE=$(SDC_GRADE) GRADE_SETTINGS=$(GRADE_SETTINGS) BUILD_DIR=$(GRADE_TILE) VIEW_CORNER=$$corner $(PNR) -exit -no_init -no_splash -threads 4 \
	    -log $(GRADE_TILE)/logs/9_views_$$corner.log flow/views.tcl || exit 1; \
	done
endef
