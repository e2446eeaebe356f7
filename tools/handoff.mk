# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

.PHONY: handoff pin-table handoff-negative

HANDOFF_DIR      ?= build/handoff
HANDOFF_TILE_RUN ?= build/signoff/bdm_tile
HANDOFF_TOP_RUN  ?= build/signoff/bdm_top
HANDOFF_RUN_bdm_tile = $(HANDOFF_TILE_RUN)
HANDOFF_RUN_bdm_top  = $(HANDOFF_TOP_RUN)
HANDOFF_BUILD_bdm_tile ?= build/bdm_tile
HANDOFF_BUILD_bdm_top  ?= build/bdm_top
HANDOFF_BUDGETS  ?= signoff/bdm_tile.toml
HANDOFF_GDS_HASH_bdm_tile ?= 8_gds.hash
HANDOFF_GDS_HASH_bdm_top  ?= 8_gds.hash
HANDOFF_CORNERS  := slow typ fast
HANDOFF_SPEF     := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FLAT     := $(HANDOFF_DIR)/flat
HANDOFF_TABLE    := $(HANDOFF_DIR)/tables/bdm_tile_pins.csv
HANDOFF_SESSION  := $(PNR) -exit -no_init -no_splash -threads 4
HANDOFF_PIN_DOC  ?= doc/tables/bdm_tile_pins.csv

# A speed grade (HANDOFF_GRADE) reads its own functional constraints, or
# those of the grade in HANDOFF_SDC_GRADE, with the settings files in
# HANDOFF_SETTINGS, the grade's own last. Its flat timing is held to the
# clock periods in HANDOFF_PERIODS (MODE=NS).
HANDOFF_GRADE     ?=
HANDOFF_SDC_GRADE ?= $(HANDOFF_GRADE)
HANDOFF_SETTINGS  ?= $(if $(HANDOFF_GRADE),flow/grade_$(HANDOFF_GRADE).tcl)
HANDOFF_PERIODS   ?=
HANDOFF_FUNC_SDC_bdm_tile = constraints/bdm_tile$(if $(HANDOFF_SDC_GRADE),_$(HANDOFF_SDC_GRADE)).func.sdc
HANDOFF_FUNC_SDC_bdm_top  = constraints/bdm_top$(if $(HANDOFF_SDC_GRADE),_$(HANDOFF_SDC_GRADE)).func.sdc
# The shift constraints are shared unless the grade has its own
HANDOFF_SHIFT_SDC_bdm_tile = $(firstword $(wildcard constraints/bdm_tile_$(HANDOFF_SDC_GRADE).shift.sdc) constraints/bdm_tile.shift.sdc)

handoff: $(HANDOFF_DIR)/manifest.rpt

# The steps run one at a time, each on 4 threads at most
.NOTPARALLEL: handoff $(HANDOFF_DIR)/manifest.rpt

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------
# The databases and GDS come from the layout build, the netlists and
# parasitics from the level's sign-off run. The copies are taken first and
# then held against the hashes that the run recorded of what it read, and
# each GDS against the hashes that its merge step recorded, so a run of
# another layout, or a rebuild in between, stops the hand-off.
handoff_views_bdm_tile := bdm_tile.lef $(foreach corner,$(HANDOFF_CORNERS),bdm_tile_$(corner).lib)

$(HANDOFF_DIR)/%/layout.hash: FORCE
	$(call content_hash,$(HANDOFF_BUILD_$*)/final.odb $(HANDOFF_BUILD_$*)/final.def $(HANDOFF_BUILD_$*)/final.gds $(HANDOFF_BUILD_$*)/$(HANDOFF_GDS_HASH_$*) \
	  $(addprefix $(HANDOFF_BUILD_$*)/views/,$(handoff_views_$*)) $(HANDOFF_RUN_$*)/report.json \
	  $(HANDOFF_RUN_$*)/layout/final.v $(HANDOFF_RUN_$*)/layout/final.pg.v \
	  $(foreach corner,$(HANDOFF_SPEF),$(HANDOFF_RUN_$*)/parasitics/$(corner).spef))

# handoff_recorded RUN,KEY,COPY,REPORT[,optional]: the copy must have the
# hash that the sign-off run recorded for KEY. A run of part of the checks
# may not have read an optional one, which the report then says.
handoff_recorded = recorded=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
    $(1)/report.json $(2)) && held=$$(sha256sum $(3) | cut -c1-64) && \
  if [ "$(5)" = optional ] && [ "$$recorded" = none ]; then \
    echo "$(3): not read by the sign-off run in $(1)" >> $(4); \
  elif [ "$$recorded" != "$$held" ]; then \
    echo "HANDOFF FAIL: $(3) is not the $(2) that the sign-off run in $(1) read (sha256 $$held, recorded $$recorded)"; exit 1; \
  else echo "$(3): sha256 $$held, as read by the sign-off run in $(1)" >> $(4); fi

# handoff_merged HASHES,KEY,COPY,REPORT: the copy must be the KEY that the
# GDS merge step hashed.
handoff_merged = held=$$(md5sum $(3) | cut -c1-32) && \
  if ! grep -qx "$$held  $(2)" $(1); then \
    echo "HANDOFF FAIL: the GDS was not merged from $(3) (md5 $$held, see $(1))"; exit 1; \
  fi && echo "$(3): md5 $$held, as the GDS merge step read it" >> $(4)

# handoff_copy LEVEL,RUN: the copies and the checks shared by both levels
define handoff_copy
	rm -rf $(@D)/layout $(@D)/parasitics $(@D)/views $(@D)/inputs.rpt $@
	mkdir -p $(@D)/layout $(@D)/parasitics
	cp $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/final.def $(HANDOFF_BUILD_$(1))/final.gds $(@D)/layout/
	cp $(HANDOFF_BUILD_$(1))/$(HANDOFF_GDS_HASH_$(1)) $(@D)/layout/8_gds.hash
	cp $(2)/layout/final.v $(2)/layout/final.pg.v $(@D)/layout/
	for corner in $(HANDOFF_SPEF); do cp $(2)/parasitics/$$corner.spef $(@D)/parasitics/ || exit 1; done
	@$(call handoff_recorded,$(2),$(HANDOFF_BUILD_$(1))/final.def,$(@D)/layout/final.def,$(@D)/inputs.rpt)
	@$(call handoff_recorded,$(2),$(HANDOFF_BUILD_$(1))/final.gds,$(@D)/layout/final.gds,$(@D)/inputs.rpt,optional)
	@$(call handoff_merged,$(@D)/layout/8_gds.hash,$(HANDOFF_BUILD_$(1))/final.def,$(@D)/layout/final.def,$(@D)/inputs.rpt)
endef

$(HANDOFF_DIR)/bdm_tile/layout.stamp: $(HANDOFF_DIR)/bdm_tile/layout.hash
	$(call handoff_copy,bdm_tile,$(HANDOFF_TILE_RUN))
	mkdir -p $(@D)/views && cp $(addprefix $(HANDOFF_BUILD_bdm_tile)/views/,$(handoff_views_bdm_tile)) $(@D)/views/
	@rm $(@D)/layout/8_gds.hash
	@for file in $(@D)/layout/* $(@D)/parasitics/* $(@D)/views/*; do test -s $$file || { echo "HANDOFF FAIL: $$file is empty"; exit 1; }; done
	@touch $@

# The top's run and its GDS merge must also have read the tile's views and
# GDS of the hand-off.
$(HANDOFF_DIR)/bdm_top/layout.stamp: $(HANDOFF_DIR)/bdm_top/layout.hash $(HANDOFF_DIR)/bdm_tile/layout.stamp
	$(call handoff_copy,bdm_top,$(HANDOFF_TOP_RUN))
	@for view in $(handoff_views_bdm_tile); do \
	  $(call handoff_recorded,$(HANDOFF_TOP_RUN),$(HANDOFF_BUILD_bdm_tile)/views/$$view,$(HANDOFF_DIR)/bdm_tile/views/$$view,$(@D)/inputs.rpt) || exit 1; \
	done
	@$(call handoff_recorded,$(HANDOFF_TOP_RUN),$(HANDOFF_BUILD_bdm_tile)/final.gds,$(HANDOFF_DIR)/bdm_tile/layout/final.gds,$(@D)/inputs.rpt,optional)
	@$(call handoff_merged,$(@D)/layout/8_gds.hash,$(HANDOFF_BUILD_bdm_tile)/final.gds,$(HANDOFF_DIR)/bdm_tile/layout/final.gds,$(@D)/inputs.rpt)
	@$(call handoff_merged,$(@D)/layout/8_gds.hash,$(HANDOFF_BUILD_bdm_tile)/views/bdm_tile.lef,$(HANDOFF_DIR)/bdm_tile/views/bdm_tile.lef,$(@D)/inputs.rpt)
	@rm $(@D)/layout/8_gds.hash
	@for file in $(@D)/layout/* $(@D)/parasitics/*; do test -s $$file || { echo "HANDOFF FAIL: $$file is empty"; exit 1; }; done
	@touch $@

# ----------------------------------------------------------------------------
# Database against DEF
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/%/database.rpt: $(HANDOFF_DIR)/%/layout.stamp flow/handoff_db.tcl
	@mkdir -p $(@D)/logs
	HANDOFF_LAYOUT=$(@D)/layout/final.odb HANDOFF_DEF=$(@D)/logs/database.def \
	  $(HANDOFF_SESSION) -log $(@D)/logs/database.log flow/handoff_db.tcl > /dev/null
	@cmp -s $(@D)/logs/database.def $(@D)/layout/final.def \
	  || { echo "HANDOFF FAIL: $(@D)/layout/final.odb is not the layout of $(@D)/layout/final.def"; exit 1; }
	grep '^database ' $(@D)/logs/database.log > $@
	rm $(@D)/logs/database.def

# ----------------------------------------------------------------------------
# Top timing views and abstract
# ----------------------------------------------------------------------------
# One session a corner, each with the tile's view of the same corner.
$(HANDOFF_DIR)/bdm_top/views.hash: $(HANDOFF_DIR)/bdm_top/layout.stamp FORCE
	$(call content_hash,$(HANDOFF_DIR)/bdm_top/layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bdm_tile/views/bdm_tile_$(corner).lib) \
	  $(TOP_COMMON) flow/handoff_views.tcl $(HANDOFF_FUNC_SDC_bdm_top)$(if $(HANDOFF_GRADE), $(HANDOFF_SETTINGS)))

$(HANDOFF_DIR)/bdm_top/views/views.stamp: $(HANDOFF_DIR)/bdm_top/views.hash
	rm -rf $(@D)
	@mkdir -p $(@D) $(HANDOFF_DIR)/bdm_top/logs
	for corner in $(HANDOFF_CORNERS); do \
	  $(if $(HANDOFF_GRADE),GRADE=$(HANDOFF_SDC_GRADE) GRADE_SETTINGS=$(lastword $(HANDOFF_SETTINGS)) )LEVEL=bdm_top BUILD_DIR=$(HANDOFF_DIR)/bdm_top VIEW_CORNER=$$corner TILE_VIEWS=$(HANDOFF_DIR)/bdm_tile/views \
	  HANDOFF_LAYOUT=$(HANDOFF_DIR)/bdm_top/layout/final.odb HANDOFF_VIEWS=$(@D) \
	    $(HANDOFF_SESSION) -log $(HANDOFF_DIR)/bdm_top/logs/views_$$corner.log flow/handoff_views.tcl > /dev/null || exit 1; \
	done
	@for view in bdm_top.lef $(foreach corner,$(HANDOFF_CORNERS),bdm_top_$(corner).lib); do \
	  test -s $(@D)/$$view || { echo "HANDOFF FAIL: $(@D)/$$view is missing or empty"; exit 1; }; done
	@touch $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's files in the order that the level's sign-off run read them,
# as its timing script lists them, and held against the hashes it
# recorded. Beside them the constraints that the run wrote back after
# reading them at each corner, with the port delays resolved.
$(HANDOFF_DIR)/%/sdc.hash: $(HANDOFF_DIR)/%/layout.stamp FORCE
	$(call content_hash,$(wildcard $(HANDOFF_RUN_$*)/timing/*/*/sta.tcl $(HANDOFF_RUN_$*)/timing/*/*/effective.sdc) \
	  $(wildcard constraints/$*.*.sdc $(if $(HANDOFF_SDC_GRADE),constraints/$*_$(HANDOFF_SDC_GRADE).*.sdc)))

$(HANDOFF_DIR)/%/sdc/sdc.stamp: $(HANDOFF_DIR)/%/sdc.hash
	rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(wildcard $(HANDOFF_RUN_$*)/timing/*/slow_1p08V_125C/sta.tcl)" \
	  || { echo "HANDOFF FAIL: $(HANDOFF_RUN_$*) holds no timing scripts"; exit 1; }
	@for script in $(HANDOFF_RUN_$*)/timing/*/slow_1p08V_125C/sta.tcl; do \
	  mode=$$(basename $$(dirname $$(dirname $$script))); \
	  files=$$(sed -n 's/^set ::so::sdc \[list \(.*\)\]$$/\1/p' $$script | tr -d '"'); \
	  test -n "$$files" || { echo "HANDOFF FAIL: $$script names no constraints"; exit 1; }; \
	  sources=""; \
	  for file in $$files; do \
	    source=constraints/$${file##*/constraints/}; \
	    $(call handoff_recorded,$(HANDOFF_RUN_$*),$$source,$$source,$(@D)/inputs.rpt) || exit 1; \
	    sources="$$sources $$source"; \
	  done; \
	  { echo "# $* in mode $$mode, as the sign-off run in $(HANDOFF_RUN_$*) read it:$$sources"; \
	    for source in $$sources; do echo "# ---- $$source"; cat $$source; done; } > $(@D)/$*.$$mode.sdc; \
	  for corner in $(HANDOFF_SPEF); do \
	    cp $(HANDOFF_RUN_$*)/timing/$$mode/$$corner/effective.sdc $(@D)/$*.$$mode.$$corner.sdc || exit 1; \
	  done; \
	  echo "$* $$mode:$$sources"; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Tile pin table
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/tables/pins.hash: $(HANDOFF_DIR)/bdm_top/layout.stamp FORCE
	$(call content_hash,$(HANDOFF_DIR)/bdm_tile/layout/final.def $(HANDOFF_DIR)/bdm_top/layout/final.def \
	  $(HANDOFF_BUDGETS) $(HANDOFF_FUNC_SDC_bdm_tile) $(HANDOFF_SHIFT_SDC_bdm_tile) scripts/pin_table.py)

$(HANDOFF_TABLE): $(HANDOFF_DIR)/tables/pins.hash
	$(PYTHON) scripts/pin_table.py --tile-def $(HANDOFF_DIR)/bdm_tile/layout/final.def \
	  --top-def $(HANDOFF_DIR)/bdm_top/layout/final.def --budgets $(HANDOFF_BUDGETS) \
	  --sdc func=$(HANDOFF_FUNC_SDC_bdm_tile) --sdc shift=$(HANDOFF_SHIFT_SDC_bdm_tile) --out $@ \
	  | tee $(@D)/pin_table.log

# The table that the integration notes quote
pin-table: $(HANDOFF_TABLE)
	@mkdir -p $(patsubst %/,%,$(dir $(HANDOFF_PIN_DOC)))
	cp $< $(HANDOFF_PIN_DOC)

# ----------------------------------------------------------------------------
# Flat timing with path reports
# ----------------------------------------------------------------------------
# The sessions of make flat-timing, on the hand-off's netlists and
# parasitics.
$(HANDOFF_FLAT)/flat.hash: $(HANDOFF_DIR)/bdm_top/layout.stamp FORCE
	$(call content_hash,$(foreach level,bdm_tile bdm_top,$(HANDOFF_DIR)/$(level)/layout/final.v \
	  $(HANDOFF_DIR)/$(level)/parasitics/slow_1p08V_125C.spef $(HANDOFF_DIR)/$(level)/parasitics/fast_1p32V_m40C.spef) \
	  $(HANDOFF_DIR)/bdm_top/layout/final.def $(FLOW_COMMON) flow/flat_timing.tcl scripts/flat_report.py \
	  $(wildcard constraints/bdm_top.*.sdc $(if $(HANDOFF_SDC_GRADE),constraints/bdm_top_$(HANDOFF_SDC_GRADE).*.sdc)) $(HANDOFF_BUDGETS))

$(HANDOFF_FLAT)/flat_timing.rpt: FLAT_DIR      = $(HANDOFF_FLAT)
$(HANDOFF_FLAT)/flat_timing.rpt: FLAT_TILE_RUN = $(HANDOFF_DIR)/bdm_tile
$(HANDOFF_FLAT)/flat_timing.rpt: FLAT_TOP_RUN  = $(HANDOFF_DIR)/bdm_top
$(HANDOFF_FLAT)/flat_timing.rpt: FLAT_PATHS    = 1
$(HANDOFF_FLAT)/flat_timing.rpt: FLAT_BUDGETS  = $(HANDOFF_BUDGETS)
$(HANDOFF_FLAT)/flat_timing.rpt: $(HANDOFF_FLAT)/flat.hash
	@$(if $(HANDOFF_SDC_GRADE),export FLAT_GRADE=$(HANDOFF_SDC_GRADE); )for session in $(FLAT_SESSIONS); do \
	  echo "flat timing: $$session"; \
	  $(call flat_session,$$session,$${session%_*},$${session#*_},$(FLAT_TOP_RUN)) \
	    || $(call flat_stopped,$$session); \
	done
	$(FLAT_JUDGE) --sessions $(FLAT_SESSIONS) --budgets $(FLAT_BUDGETS)$(foreach period,$(HANDOFF_PERIODS), --period $(period)) --report $@.new > /dev/null \
	  || { tail -1 $@.new; exit 1; }
	@for session in $(FLAT_SESSIONS); do for report in setup hold paths_clocks paths_ports; do \
	  test -s $(FLAT_DIR)/$$session/reports/$$report.rpt || { echo "HANDOFF FAIL: no $$report report of $$session"; exit 1; }; \
	done; done
	mv $@.new $@
	tail -1 $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# The abstracts and timing views in the open OpenROAD, with the top's DEF
# on the abstracts; each GDS in KLayout, which must find its level as the
# only top cell and, in the top's, the tile and the SRAMs.
handoff_gds_check = $(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [cell.name for cell in layout.top_cells()]; missing = [name for name in sys.argv[3:] if not layout.has_cell(name)]; \
  box = layout.top_cell().dbbox(); names = " ".join(tops); lost = " ".join(missing); \
  print(f"{sys.argv[1]}: top cell {names}, {layout.cells()} cells, {box.width():.2f} by {box.height():.2f} um, {layout.layers()} layers" \
        + (f", missing {lost}" if missing else "")); \
  sys.exit(0 if tops == [sys.argv[2]] and not missing else 1)'

$(HANDOFF_DIR)/checks/readback.rpt: $(HANDOFF_DIR)/bdm_top/views/views.stamp flow/handoff_readback.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULT=$@.new openroad -exit -no_init -no_splash -threads 4 \
	  flow/handoff_readback.tcl > $(@D)/readback.log 2>&1 \
	  || { tail -5 $(@D)/readback.log; echo "HANDOFF FAIL: the read-back session stopped"; exit 1; }
	$(handoff_gds_check) $(HANDOFF_DIR)/bdm_tile/layout/final.gds bdm_tile \
	  RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist >> $@.new
	$(handoff_gds_check) $(HANDOFF_DIR)/bdm_top/layout/final.gds bdm_top bdm_tile \
	  RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist >> $@.new
	@cat $@.new
	@grep -q '^READBACK PASS$$' $@.new || { echo "HANDOFF FAIL: read-back faults in $@.new"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_PARTS := $(foreach level,bdm_tile bdm_top,$(HANDOFF_DIR)/$(level)/database.rpt $(HANDOFF_DIR)/$(level)/sdc/sdc.stamp) \
  $(HANDOFF_TABLE) $(HANDOFF_FLAT)/flat_timing.rpt $(HANDOFF_DIR)/checks/readback.rpt

$(HANDOFF_DIR)/manifest.rpt: $(HANDOFF_PARTS) FORCE
	@{ echo "Hand-off of bdm_top and bdm_tile, repository at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	   echo "sign-off runs: $(HANDOFF_TILE_RUN), $(HANDOFF_TOP_RUN)"; \
	   cat $(HANDOFF_DIR)/bdm_tile/inputs.rpt $(HANDOFF_DIR)/bdm_top/inputs.rpt; \
	   echo; printf '%12s  %-64s  %s\n' bytes sha256 file; \
	   ( cd $(HANDOFF_DIR) && find bdm_tile bdm_top tables -type f \( -path '*/layout/*' -o -path '*/parasitics/*' \
	       -o -path '*/views/*' -o -path '*/sdc/*' -o -path 'tables/*.csv' \) ! -name '*.stamp' ! -name modes.txt | sort \
	     | while read -r file; do printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; done ); \
	   echo; tail -1 $(HANDOFF_FLAT)/flat_timing.rpt; grep '^READBACK' $(HANDOFF_DIR)/checks/readback.rpt; } > $@.new
	@if cmp -s $(HANDOFF_TABLE) $(HANDOFF_PIN_DOC); then echo "$(HANDOFF_PIN_DOC): as built" >> $@.new; \
	  else echo "$(HANDOFF_PIN_DOC): differs from this layout, make pin-table renews it" | tee -a $@.new; fi
	@echo "HANDOFF PASS" >> $@.new
	mv $@.new $@
	@tail -4 $@

# ----------------------------------------------------------------------------
# Negative cases
# ----------------------------------------------------------------------------
# Each must fail: the tile's copies held against a sign-off record of
# another DEF, the read-back of a top abstract that lost a pin, the GDS
# check of the tile's GDS under the top's name, and the flat report of a
# session whose clock paths went missing. Run after make handoff.
HANDOFF_NEGATIVE := $(HANDOFF_DIR)/negative

handoff-negative:
	@test -f $(HANDOFF_DIR)/manifest.rpt || { echo "$(HANDOFF_DIR) is not built: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/run
	ln -s $(abspath $(HANDOFF_TILE_RUN))/layout $(abspath $(HANDOFF_TILE_RUN))/parasitics $(HANDOFF_NEGATIVE)/run/
	sed -E 's|("$(HANDOFF_BUILD_bdm_tile)/final.def": ")[0-9a-f]{8}|\100000000|' $(HANDOFF_TILE_RUN)/report.json > $(HANDOFF_NEGATIVE)/run/report.json
	@! cmp -s $(HANDOFF_TILE_RUN)/report.json $(HANDOFF_NEGATIVE)/run/report.json || { echo "the altered record was not made"; exit 1; }
	@if $(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_NEGATIVE)/out HANDOFF_TILE_RUN=$(HANDOFF_NEGATIVE)/run \
	    $(HANDOFF_NEGATIVE)/out/bdm_tile/layout.stamp > $(HANDOFF_NEGATIVE)/record.log 2>&1; then \
	  echo "altered record: the copies passed where they must fail"; exit 1; fi; \
	  grep -h '^HANDOFF FAIL' $(HANDOFF_NEGATIVE)/record.log || { echo "altered record: no plain message"; exit 1; }; \
	  echo "altered record: failed, as it must"
	mkdir -p $(HANDOFF_NEGATIVE)/views/bdm_tile/views $(HANDOFF_NEGATIVE)/views/bdm_top/views $(HANDOFF_NEGATIVE)/views/bdm_top/layout
	cp $(HANDOFF_DIR)/bdm_tile/views/* $(HANDOFF_NEGATIVE)/views/bdm_tile/views/
	cp $(HANDOFF_DIR)/bdm_top/views/*.lib $(HANDOFF_NEGATIVE)/views/bdm_top/views/
	cp $(HANDOFF_DIR)/bdm_top/layout/final.def $(HANDOFF_NEGATIVE)/views/bdm_top/layout/
	awk '/^  PIN scan_out\[7\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[7\]$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/bdm_top/views/bdm_top.lef > $(HANDOFF_NEGATIVE)/views/bdm_top/views/bdm_top.lef
	@test $$(grep -c '^  PIN ' $(HANDOFF_NEGATIVE)/views/bdm_top/views/bdm_top.lef) -eq $$(( $$(grep -c '^  PIN ' $(HANDOFF_DIR)/bdm_top/views/bdm_top.lef) - 1 )) \
	  || { echo "the abstract without scan_out[7] was not made"; exit 1; }
	@HANDOFF_DIR=$(HANDOFF_NEGATIVE)/views HANDOFF_RESULT=$(HANDOFF_NEGATIVE)/readback.rpt openroad -exit -no_init -no_splash -threads 4 \
	  flow/handoff_readback.tcl > $(HANDOFF_NEGATIVE)/readback.log 2>&1; \
	  if ! grep -q '^READBACK FAIL' $(HANDOFF_NEGATIVE)/readback.rpt; then echo "abstract without a pin: read back where it must fail"; exit 1; fi; \
	  grep -h '^fault' $(HANDOFF_NEGATIVE)/readback.rpt; echo "abstract without a pin: failed, as it must"
	@if $(handoff_gds_check) $(HANDOFF_DIR)/bdm_tile/layout/final.gds bdm_top bdm_tile; then \
	  echo "tile GDS as the top: passed where it must fail"; exit 1; fi; \
	  echo "tile GDS as the top: failed, as it must"
	mkdir -p $(HANDOFF_NEGATIVE)/flat && cp -r $(HANDOFF_FLAT)/func_slow $(HANDOFF_NEGATIVE)/flat/
	sed -i -E 's/^(path_report\tclocks\t[0-9]+)\t0$$/\1\t1/' $(HANDOFF_NEGATIVE)/flat/func_slow/session.tsv
	@grep -qP '^path_report\tclocks\t\d+\t1$$' $(HANDOFF_NEGATIVE)/flat/func_slow/session.tsv || { echo "the altered session was not made"; exit 1; }
	@if $(PYTHON) scripts/flat_report.py --flat-dir $(HANDOFF_NEGATIVE)/flat --sessions func_slow --budgets $(FLAT_BUDGETS) \
	    --top-def $(HANDOFF_DIR)/bdm_top/layout/final.def --report $(HANDOFF_NEGATIVE)/flat/flat_timing.rpt > /dev/null; then \
	  echo "clock paths missing: passed where it must fail"; exit 1; fi; \
	  tail -1 $(HANDOFF_NEGATIVE)/flat/flat_timing.rpt; \
	  tail -1 $(HANDOFF_NEGATIVE)/flat/flat_timing.rpt | grep -q 'clock sections without a path' || { echo "clock paths missing: no plain message"; exit 1; }; \
	  echo "clock paths missing: failed, as it must"
