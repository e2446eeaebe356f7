# ============================================================================
# grade_checks.mk : own checks of the 160 MHz speed grade
# ============================================================================
# The checks of release 1.2 on the grade's layouts, RTL and sign-off runs,
# for release 2.0 and, with GRADE=160lp, for release 2.1. The layouts are
# read as they stand and never made from here, so that no check rebuilds a
# database that a sign-off run is reading.

.PHONY: scan-sim-grade reset-x-grade check-targets-grade antenna-strict-grade flat-timing-grade \
        handoff-grade pin-table-grade spare-table-grade ir-map-grade

GRADE_PERIOD_NS    := 6.25
GRADE_SIGNOFF_TILE := build/signoff/bdm_tile_$(GRADE)
GRADE_SIGNOFF_TOP  := build/signoff/bdm_top_$(GRADE)
GRADE_BUDGETS      := signoff/bdm_tile_$(GRADE).toml
GRADE_TILE_NETLIST := $(CHECKS_DIR)/netlists/bdm_tile_$(GRADE)/final.v
GRADE_TOP_NETLIST  := $(CHECKS_DIR)/netlists/bdm_top_$(GRADE)/final.v
GRADE_TABLES       := $(subst .,_,$(GRADE_RELEASE))

grade_missing = { echo "$(1) is missing: $(2)"; exit 1; }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# grade_netlist LEVEL BUILD: the stage database written out as Verilog,
# again on every call
define grade_netlist
	@test -s $(2)/$*.odb || $(call grade_missing,$(2)/$*.odb,no netlist to check)
	@mkdir -p $(@D)
	LEVEL=$(1) GRADE=$(GRADE) BUILD_DIR=$(2) STAGE=$* NETLIST=$@ \
	  $(PNR) -exit -no_init -no_splash -threads 1 -log $(@:.v=.log) flow/write_netlist.tcl > /dev/null
	@test -s $@
endef

$(CHECKS_DIR)/netlists/bdm_tile_$(GRADE)/%.v: FORCE
	$(call grade_netlist,bdm_tile,$(GRADE_TILE))

$(CHECKS_DIR)/netlists/bdm_top_$(GRADE)/%.v: FORCE
	$(call grade_netlist,bdm_top,$(GRADE_TOP))

# ----------------------------------------------------------------------------
# Scan shift and reset
# ----------------------------------------------------------------------------
# The spare flops are clocked from the start and must join no chain.
scan-sim-grade: $(GRADE_TOP_NETLIST) $(GRADE_TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_top --netlist $(GRADE_TOP_NETLIST) --tile-netlist $(GRADE_TILE_NETLIST) \
	  --report $(GRADE_TOP)/reports/scan_chains.rpt --tile-report $(GRADE_TILE)/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_top_grade$(GRADE_SUFFIX) --simulator '$(SCAN_SIMULATOR)' --spares 'spare_*'

# The top's RTL is the patched copy, which is read and never made here.
reset-x-grade: $(GRADE_TOP_NETLIST) $(GRADE_TILE_NETLIST)
	@test -f $(GRADE_TOP_SOURCES) || $(call grade_missing,$(dir $(GRADE_TOP_SOURCES))src,make $(GRADE_TOP_SOURCES) builds it)
	python3 tests/reset_x/run_reset_x.py rtl --design-file designs/bdm_top_$(GRADE).json \
	  --out $(CHECKS_DIR)/reset_x_grade$(GRADE_SUFFIX) --simulator '$(RESET_X_SIMULATOR)'
	python3 tests/reset_x/run_reset_x.py top-netlist --netlist $(GRADE_TOP_NETLIST) --tile-netlist $(GRADE_TILE_NETLIST) \
	  --out $(CHECKS_DIR)/reset_x_top_grade$(GRADE_SUFFIX) --simulator '$(SCAN_SIMULATOR)'

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
# The timer reads the constraints of SDC_GRADE and takes the grade's own
# settings from the environment.
check-targets-grade:
	GRADE_SETTINGS=$(GRADE_SETTINGS) python3 scripts/check_targets.py --grade $(SDC_GRADE) \
	  --tile-def $(GRADE_TILE)/final.def --tile-floorplan-def $(GRADE_TILE)/3_scan.def \
	  --tile-database $(GRADE_TILE)/final.odb --tile-lef $(GRADE_TILE)/views/bdm_tile.lef \
	  --tile-view $(GRADE_TILE)/views/bdm_tile_slow.lib \
	  --top-def $(GRADE_TOP)/final.def --top-database $(GRADE_TOP)/final.odb \
	  --tile-signoff $(GRADE_SIGNOFF_TILE)/report.json --top-signoff $(GRADE_SIGNOFF_TOP)/report.json \
	  --out $(CHECKS_DIR)/targets_grade$(GRADE_SUFFIX) --timer '$(TARGETS_TIMER)'

antenna-strict-grade:
	@test -s $(GRADE_TOP)/final.gds || $(call grade_missing,$(GRADE_TOP)/final.gds,make grade-top builds it)
	scripts/antenna_strict.sh $(GRADE_TOP)/final.gds bdm_top $(CHECKS_DIR)/antenna_top_grade$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The functional sessions read the grade's constraints and the shift
# sessions the shared ones. The judge also holds every functional session
# to the grade's period, so a session that read the release constraints
# fails.
GRADE_FLAT_DIR := build/flat_grade$(GRADE_SUFFIX)

# Release 3.0 holds test_mode at 0 in its functional sessions, as its
# sign-off and its flow do, since the latch write gates take it in half a
# cycle.
GRADE_FLAT_CASE_compact := constraints/bdm_top.func_case.sdc

flat-timing-grade:
	FLAT_GRADE=$(SDC_GRADE) $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(GRADE_FLAT_DIR) \
	  FLAT_CASE_SDC=$(GRADE_FLAT_CASE_$(GRADE)) \
	  FLAT_TILE_RUN=$(GRADE_SIGNOFF_TILE) FLAT_TOP_RUN=$(GRADE_SIGNOFF_TOP) FLAT_BUDGETS=$(GRADE_BUDGETS) \
	  FLAT_JUDGE='python3 scripts/flat_report.py --flat-dir $(GRADE_FLAT_DIR) --top-def $(GRADE_SIGNOFF_TOP)/layout/final.def --period func=$(GRADE_PERIOD_NS)'

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The top's pins are compared with those of the release before the grade
# (1.2 for 2.0, 2.0 for 2.1 and 2.1 for 3.0), whose abstract is written
# here from its database. A moved pin is listed for the integration notes
# and does not stop the hand-off, but a comparison that gave no verdict line
# does, since a crash also exits 1.
GRADE_HANDOFF  := build/handoff_grade$(GRADE_SUFFIX)

PREVIOUS_RELEASE_160        := 1.2
PREVIOUS_DB_160             := $(ECO2_TOP)/final.odb
PREVIOUS_TILE_VIEWS_160     := $(ECO_TILE_VIEWS)
PREVIOUS_RELEASE_160lp      := 2.0
PREVIOUS_DB_160lp           := build/bdm_top_160/final.odb
PREVIOUS_TILE_VIEWS_160lp   := build/bdm_tile_160/views
PREVIOUS_GRADE_160lp        := 160
PREVIOUS_RELEASE_compact    := 2.1
PREVIOUS_DB_compact         := build/bdm_top_160lp/final.odb
PREVIOUS_TILE_VIEWS_compact := build/bdm_tile_160lp/views
PREVIOUS_GRADE_compact      := 160

# The 3.0 die is smaller, so every pin of its top moves. Its pins are held
# to those of 2.1 by name, direction, use, layer and edge instead, and one
# that changed stops the hand-off. The table of old and new positions is
# copied into the documents only when every pin holds.
PIN_EDGES_compact := 1
GRADE_PIN_EDGES   := $(PIN_EDGES_$(GRADE))
GRADE_TOP_PINS    := $(GRADE_HANDOFF)/tables/bdm_top_pins.csv
GRADE_TOP_PIN_DOC := doc/tables/bdm_top_pins_$(GRADE_TABLES).csv

GRADE_PREVIOUS := $(GRADE_HANDOFF)/release_$(subst .,_,$(PREVIOUS_RELEASE_$(GRADE)))

GRADE_HANDOFF_VARS = HANDOFF_DIR=$(GRADE_HANDOFF) \
  HANDOFF_TILE_RUN=$(GRADE_SIGNOFF_TILE) HANDOFF_TOP_RUN=$(GRADE_SIGNOFF_TOP) \
  HANDOFF_BUILD_bdm_tile=$(GRADE_TILE) HANDOFF_BUILD_bdm_top=$(GRADE_TOP) HANDOFF_BUDGETS=$(GRADE_BUDGETS) \
  HANDOFF_GRADE=$(GRADE) HANDOFF_SDC_GRADE=$(SDC_GRADE) HANDOFF_SETTINGS='$(GRADE_SETTINGS_FILES)' \
  HANDOFF_PERIODS=func=$(GRADE_PERIOD_NS) HANDOFF_PIN_DOC=doc/tables/bdm_tile_pins_$(GRADE_TABLES).csv \
  FLAT_CASE_SDC=$(GRADE_FLAT_CASE_$(GRADE))

handoff-grade:
	$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)
	$(MAKE) --no-print-directory top-pins-grade

# The comparison alone, on the top's abstract of a hand-off already made.
# The documents take the table only from a hand-off that passed after its
# abstract was written.
grade_passed = test $(GRADE_HANDOFF)/manifest.rpt -nt $(GRADE_HANDOFF)/bdm_top/views/bdm_top.lef \
  && tail -1 $(GRADE_HANDOFF)/manifest.rpt | grep -qx 'HANDOFF PASS'

.PHONY: top-pins-grade
top-pins-grade:
	@test -s $(GRADE_HANDOFF)/bdm_top/views/bdm_top.lef || $(call grade_missing,$(GRADE_HANDOFF)/bdm_top/views/bdm_top.lef,make handoff-grade writes it)
	@test -s $(PREVIOUS_DB_$(GRADE)) || $(call grade_missing,$(PREVIOUS_DB_$(GRADE)),make builds release $(PREVIOUS_RELEASE_$(GRADE)))
	rm -rf $(GRADE_PREVIOUS) && mkdir -p $(GRADE_PREVIOUS)/views
	$(if $(PREVIOUS_GRADE_$(GRADE)),GRADE=$(PREVIOUS_GRADE_$(GRADE)) )LEVEL=bdm_top BUILD_DIR=$(GRADE_PREVIOUS) VIEW_CORNER=slow \
	  TILE_VIEWS=$(PREVIOUS_TILE_VIEWS_$(GRADE)) HANDOFF_LAYOUT=$(PREVIOUS_DB_$(GRADE)) HANDOFF_VIEWS=$(GRADE_PREVIOUS)/views \
	  $(HANDOFF_SESSION) -log $(GRADE_PREVIOUS)/views.log flow/handoff_views.tcl > /dev/null
	$(if $(GRADE_PIN_EDGES),rm -f $(GRADE_TOP_PINS) && mkdir -p $(dir $(GRADE_TOP_PINS)))
	python3 scripts/lef_pins.py $(if $(GRADE_PIN_EDGES),--edges $(GRADE_TOP_PINS),--positions) bdm_top $(GRADE_PREVIOUS)/views/bdm_top.lef \
	  $(GRADE_HANDOFF)/bdm_top/views/bdm_top.lef > $(GRADE_HANDOFF)/top_pins.rpt; status=$$?; \
	  cat $(GRADE_HANDOFF)/top_pins.rpt; \
	  if [ $$status -gt 1 ] || ! grep -Eq '^PINS (SAME|DIFFER) ' $(GRADE_HANDOFF)/top_pins.rpt; then \
	    echo "HANDOFF FAIL: the top's abstracts of $(PREVIOUS_RELEASE_$(GRADE)) and $(GRADE_RELEASE) were not compared"; exit 1; fi$(if $(GRADE_PIN_EDGES),; \
	  if [ $$status -ne 0 ] || ! grep -q '^PINS SAME EDGES ' $(GRADE_HANDOFF)/top_pins.rpt; then \
	    echo "HANDOFF FAIL: the top's pins of $(GRADE_RELEASE) left the names or edges of $(PREVIOUS_RELEASE_$(GRADE))"; exit 1; fi)
	$(if $(GRADE_PIN_EDGES),@$(grade_passed) || { echo "$(GRADE_TOP_PIN_DOC): not written because the hand-off in $(GRADE_HANDOFF) did not pass"; exit 1; })
	$(if $(GRADE_PIN_EDGES),@mkdir -p $(dir $(GRADE_TOP_PIN_DOC)) && cp $(GRADE_TOP_PINS) $(GRADE_TOP_PIN_DOC) \
	  && echo "$(GRADE_TOP_PIN_DOC): $$(( $$(grep -vc '^#' $(GRADE_TOP_PIN_DOC)) - 1 )) pins")

# The tile pin table of the grade that the integration notes quote
pin-table-grade:
	$(MAKE) --no-print-directory pin-table $(GRADE_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------
# Written on every call, so that the figures are always printed. A miss
# leaves neither table behind.
GRADE_SPARES := doc/tables/spares_$(GRADE_TABLES).csv
GRADE_REACH  := doc/tables/spare_reach_$(GRADE_TABLES).csv

spare-table-grade:
	@test -s $(GRADE_TILE)/final.def || $(call grade_missing,$(GRADE_TILE)/final.def,make grade-tile builds it)
	@test -s $(GRADE_TOP)/final.def || $(call grade_missing,$(GRADE_TOP)/final.def,make grade-top builds it)
	@mkdir -p $(dir $(GRADE_SPARES))
	rm -f $(GRADE_SPARES) $(GRADE_REACH)
	$(PYTHON) scripts/spare_table.py --level bdm_tile=$(GRADE_TILE)/final.def --level bdm_top=$(GRADE_TOP)/final.def \
	  --flop-clock clk --out $(GRADE_SPARES) --reach-out $(GRADE_REACH)

# ----------------------------------------------------------------------------
# IR map
# ----------------------------------------------------------------------------
# The sign-off's static drop is solved again on the top's final DEF with the
# sign-off's own instance powers, so that the report can place each net's
# worst node and follow its path to a source. Release 2.1 is compared with
# 2.0 at its worst nodes. The maps are solved again on every call, and the
# report fails unless every pin's voltage is that of the sign-off run.
IR_MAP_DIR       := build/ir_map
IR_SUPPLY        := 1.20
IR_SRAM_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IR_AGAINST_160lp := 160
IR_AGAINST_compact := 160lp
IR_AGAINST       := $(IR_AGAINST_$(GRADE))

# ir_map_solve GRADE: both nets of that grade's top
define ir_map_solve
	@test -s build/bdm_top_$(1)/final.def || $(call grade_missing,build/bdm_top_$(1)/final.def,make GRADE=$(1) grade-top builds it)
	@test -s build/signoff/bdm_top_$(1)/power/instances.tsv || \
	  $(call grade_missing,build/signoff/bdm_top_$(1)/power/instances.tsv,the top's sign-off run writes it)
	@mkdir -p $(IR_MAP_DIR)/bdm_top_$(1)
	rm -f $(IR_MAP_DIR)/bdm_top_$(1)/*.csv $(IR_MAP_DIR)/bdm_top_$(1)/powers.txt
	$(PYTHON) scripts/ir_map.py powers --instances build/signoff/bdm_top_$(1)/power/instances.tsv \
	  --tile-report build/signoff/bdm_tile_$(1)/report.json --out $(IR_MAP_DIR)/bdm_top_$(1)/powers.txt
	IR_LAYOUT=build/bdm_top_$(1)/final.def TILE_VIEWS=build/bdm_tile_$(1)/views IR_SUPPLY=$(IR_SUPPLY) \
	  IR_POWERS=$(IR_MAP_DIR)/bdm_top_$(1)/powers.txt IR_MAP=$(IR_MAP_DIR)/bdm_top_$(1) \
	  openroad -exit -no_init -no_splash -threads 1 -log $(IR_MAP_DIR)/bdm_top_$(1)/ir_map.log flow/ir_map.tcl > /dev/null
endef

IR_AGAINST_ARGS = --against $(IR_MAP_DIR)/bdm_top_$(IR_AGAINST) --against-def build/bdm_top_$(IR_AGAINST)/final.def \
  --against-lef build/bdm_tile_$(IR_AGAINST)/views/bdm_tile.lef --against-lef $(IR_SRAM_LEF) \
  --against-release $(GRADE_RELEASE_$(IR_AGAINST))

ir-map-grade:
	$(call ir_map_solve,$(GRADE))
	$(if $(IR_AGAINST),$(call ir_map_solve,$(IR_AGAINST)))
	@mkdir -p doc/images
	$(PYTHON) scripts/ir_map.py report --map $(IR_MAP_DIR)/bdm_top_$(GRADE) --def $(GRADE_TOP)/final.def \
	  --lef $(GRADE_TILE_LEF) --lef $(IR_SRAM_LEF) --signoff $(GRADE_SIGNOFF_TOP) --level bdm_top_$(GRADE) \
	  --release $(GRADE_RELEASE) --grade $(GRADE) --supply $(IR_SUPPLY) $(if $(IR_AGAINST),$(IR_AGAINST_ARGS)) \
	  --picture doc/images/bdm_top_$(GRADE)_ir.png

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------
# A grade sized from its own netlists (release 3.0) must carry the outlines
# that the sizing rule gives from them, so that a netlist change that moves
# them stops here. The rule reads the 2.1 top as the reference arm. The
# negative case lowers the tile by one row in a copy of the settings, which
# must fail the comparison.
.PHONY: outline-grade outline-grade-negative

OUTLINE_REFERENCE_compact := build/bdm_top_160lp/1_synth.v
GRADE_OUTLINE             := $(CHECKS_DIR)/outline$(GRADE_SUFFIX)
GRADE_OUTLINE_NEGATIVE    := $(GRADE_OUTLINE)/negative
GRADE_OUTLINE_REFERENCE   := $(OUTLINE_REFERENCE_$(GRADE))

define grade_outline_rule
	@test -n "$(GRADE_OUTLINE_REFERENCE)" || { echo "OUTLINE FAIL: grade $(GRADE) has no outline rule"; exit 1; }
	@test -s $(GRADE_TILE)/1_synth.v || $(call grade_missing,$(GRADE_TILE)/1_synth.v,make synth-grade builds it)
	@test -s $(GRADE_TOP)/1_synth.v || $(call grade_missing,$(GRADE_TOP)/1_synth.v,make synth-grade builds it)
	@test -s $(GRADE_OUTLINE_REFERENCE) || $(call grade_missing,$(GRADE_OUTLINE_REFERENCE),make GRADE=160lp synth-grade builds it)
	@mkdir -p $(1)
	python3 scripts/outline.py --tile $(GRADE_TILE)/1_synth.v --top $(GRADE_TOP)/1_synth.v \
	  --reference-top $(GRADE_OUTLINE_REFERENCE) > $(1)/outline.rpt; status=$$?; cat $(1)/outline.rpt; exit $$status
endef

outline-grade:
	$(call grade_outline_rule,$(GRADE_OUTLINE))
	python3 scripts/check_targets.py --only outline --outline-report $(GRADE_OUTLINE)/outline.rpt \
	  --settings $(GRADE_SETTINGS) --out $(GRADE_OUTLINE)

outline-grade-negative:
	$(call grade_outline_rule,$(GRADE_OUTLINE_NEGATIVE))
	awk '$$1 == "dict" && $$3 == "grade_settings" && $$4 == "tile_die" { \
	       gsub(/[{}]/, "", $$5); gsub(/[{}]/, "", $$6); \
	       printf "dict set grade_settings tile_die {%s %.2f}\n", $$5, $$6 - 3.78; next } { print }' \
	  $(GRADE_SETTINGS) > $(GRADE_OUTLINE_NEGATIVE)/$(notdir $(GRADE_SETTINGS))
	@! cmp -s $(GRADE_SETTINGS) $(GRADE_OUTLINE_NEGATIVE)/$(notdir $(GRADE_SETTINGS)) || \
	  { echo "OUTLINE NEGATIVE FAIL: $(GRADE_SETTINGS) sets no tile_die to lower"; exit 1; }
	python3 scripts/check_targets.py --only outline --outline-report $(GRADE_OUTLINE_NEGATIVE)/outline.rpt \
	  --settings $(GRADE_OUTLINE_NEGATIVE)/$(notdir $(GRADE_SETTINGS)) --out $(GRADE_OUTLINE_NEGATIVE) \
	  > $(GRADE_OUTLINE_NEGATIVE)/targets.log; status=$$?; cat $(GRADE_OUTLINE_NEGATIVE)/targets.log; \
	  if [ $$status -ne 1 ] || ! grep -Eq '^FAIL  outline .*tile [0-9.]+ x [0-9.]+ um by the rule, [0-9.]+ x [0-9.]+ um in the settings' \
	    $(GRADE_OUTLINE_NEGATIVE)/targets.log; then \
	    echo "OUTLINE NEGATIVE FAIL: a tile one row lower than the rule's was not caught"; exit 1; fi
	@echo "OUTLINE NEGATIVE PASS: a tile one row lower than the rule's fails"
