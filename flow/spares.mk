# ============================================================================
# spares.mk : spare cells in the released tile layout
# ============================================================================

.PHONY: spares-tile spare-table image-spares

TILE_ECO        := build/bdm_tile_eco
TILE_START_DB   := build/bdm_tile/final.odb
TOP_ECO         := build/bdm_top_eco

spares-tile: $(TILE_ECO)/final.gds $(TILE_ECO)/views/views.stamp
image-spares: doc/images/bdm_tile_spares.png doc/images/bdm_top_spares.png

# ----------------------------------------------------------------------------
# Tile spare stage
# ----------------------------------------------------------------------------
# The released database is read, never made here: it is no prerequisite,
# only hashed, so no rule of the release flow runs from these targets.
$(TILE_ECO)/8_spares.hash: FORCE
	@test -s $(TILE_START_DB) || { echo "$(TILE_START_DB) is missing: make check-start builds it"; exit 1; }
	$(call content_hash,$(TILE_START_DB) $(FLOW_COMMON) flow/spares.tcl flow/tile_spares.tcl constraints/bdm_tile.func.sdc)

$(TILE_ECO)/8_spares.odb: export START_DB := $(TILE_START_DB)
$(TILE_ECO)/8_spares.odb: build/%_eco/8_spares.odb: build/%_eco/8_spares.hash
	$(call layout_stage,tile_spares)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
$(TILE_ECO)/9_finish.hash: $(TILE_ECO)/8_spares.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/finish.tcl constraints/bdm_tile.func.sdc)

$(TILE_ECO)/final.odb: export FINISH_STAGE := 8_spares
$(TILE_ECO)/final.odb: build/%_eco/final.odb: build/%_eco/9_finish.hash
	$(call layout_stage,finish)

$(TILE_ECO)/9_gds.hash: $(TILE_ECO)/final.odb FORCE
	$(call content_hash,$(TILE_ECO)/final.def flow/merge_gds.py)

$(TILE_ECO)/final.gds: $(TILE_ECO)/9_gds.hash
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/merge_gds.py --def $(@D)/final.def --top bdm_tile --out $@ \
	  --report $(@D)/reports/final_gds.rpt 2>&1 | tee $(@D)/logs/9_gds.log
	@test -s $@

# One session a corner, as for the released tile
$(TILE_ECO)/10_views.hash: $(TILE_ECO)/final.odb FORCE
	$(call content_hash,$< $(FLOW_COMMON) flow/views.tcl constraints/bdm_tile.func.sdc)

$(TILE_ECO)/views/views.stamp: $(TILE_ECO)/10_views.hash
	@mkdir -p $(@D) $(TILE_ECO)/logs
	for corner in slow typ fast; do \
	  LEVEL=bdm_tile BUILD_DIR=$(TILE_ECO) VIEW_CORNER=$$corner $(PNR) -exit -no_init -no_splash -threads 4 \
	    -log $(TILE_ECO)/logs/10_views_$$corner.log flow/views.tcl || exit 1; \
	done
	@for view in bdm_tile.lef bdm_tile_slow.lib bdm_tile_typ.lib bdm_tile_fast.lib; do test -s $(@D)/$$view || exit 1; done
	@touch $@

# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------
# Both levels by default; SPARE_LEVELS=bdm_tile checks the tile alone. The
# top's ECO database is read as it stands and never made from here, since
# its rules reach back to the released top.
SPARE_LEVELS ?= bdm_tile bdm_top
SPARE_DEFS   := $(foreach level,$(SPARE_LEVELS),build/$(level)_eco/final.def)
SPARE_WORK   := build/spares

$(SPARE_WORK)/table.hash: $(if $(filter bdm_tile,$(SPARE_LEVELS)),$(TILE_ECO)/final.odb) FORCE
	@mkdir -p $(@D)
	@echo "levels $(SPARE_LEVELS)" > $@.levels
	$(call content_hash,$@.levels $(SPARE_DEFS) scripts/spare_table.py)

doc/tables/spares.csv: $(SPARE_WORK)/table.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py $(foreach level,$(SPARE_LEVELS),--level $(level)=build/$(level)_eco/final.def) --out $@

spare-table: doc/tables/spares.csv

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Drawn by the open OpenROAD from the final DEF, offscreen; the top reads
# the release 1.1 tile's abstract.
doc/images/bdm_tile_spares.png: $(TILE_ECO)/final.odb flow/spares_image.tcl
	@mkdir -p $(@D) $(TILE_ECO)/logs
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TILE_ECO) PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/spares_image.tcl > $(TILE_ECO)/logs/image_spares.log 2>&1
	@test -s $@

$(SPARE_WORK)/top_image.hash: $(TILE_ECO)/views/views.stamp FORCE
	$(call content_hash,$(TOP_ECO)/final.def $(TILE_ECO)/views/bdm_tile.lef flow/spares_image.tcl)

doc/images/bdm_top_spares.png: $(SPARE_WORK)/top_image.hash
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP_ECO) TILE_VIEWS=$(TILE_ECO)/views PICTURE=$(abspath $@) \
	  openroad -gui -exit -no_init flow/spares_image.tcl > $(SPARE_WORK)/image_top.log 2>&1
	@test -s $@
