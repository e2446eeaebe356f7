# ============================================================================
# capture.mk : scan capture of the clock gates' functional enables
# ============================================================================
# Each run keeps CAPTURE_JOBS simulations busy, so the targets are meant to
# run one after another. The netlists are read as they stand and never
# written from here.

.PHONY: scan-capture-tile scan-capture-top scan-capture-tile-compact scan-capture-top-compact \
        scan-capture-compact-negative scan-capture-ci

CAPTURE_PATTERNS    ?= 512
CAPTURE_PULSES      ?= 3
CAPTURE_SEED        ?= 1
CAPTURE_JOBS        ?= 4
CAPTURE_TIMEOUT     ?= 1800
CAPTURE_CI_PATTERNS ?= 64

CAPTURE_TILE_REPORT := build/bdm_tile_compact/reports/scan_chains.rpt
CAPTURE_TOP_REPORT  := build/bdm_top_compact/reports/scan_chains.rpt
CAPTURE_TILE_MISSES := tests/scan_capture/bdm_tile_undetected.txt
CAPTURE_TOP_MISSES  := tests/scan_capture/bdm_top_undetected.txt

CAPTURE_DFT_TILE     ?= $(CHECKS_DIR)/netlists/bdm_tile_dft/final.v
CAPTURE_DFT_TOP      ?= $(CHECKS_DIR)/netlists/bdm_top_dft/final.v
CAPTURE_COMPACT_TILE ?= $(CHECKS_DIR)/netlists/bdm_tile_compact/final.v
CAPTURE_COMPACT_TOP  ?= $(CHECKS_DIR)/netlists/bdm_top_compact/final.v

# capture_tile NETLIST PATTERNS OUT
capture_tile = python3 scripts/scan_capture.py bdm_tile --netlist $(1) --report $(CAPTURE_TILE_REPORT) \
  --expected $(CAPTURE_TILE_MISSES) --patterns $(2) --captures $(CAPTURE_PULSES) --seed $(CAPTURE_SEED) \
  --jobs $(CAPTURE_JOBS) --timeout $(CAPTURE_TIMEOUT) --spares 'spare_*' --out $(3) --simulator '$(SCAN_SIMULATOR)'

# capture_top NETLIST TILE_NETLIST PATTERNS OUT
capture_top = python3 scripts/scan_capture.py bdm_top --netlist $(1) --tile-netlist $(2) \
  --report $(CAPTURE_TOP_REPORT) --tile-report $(CAPTURE_TILE_REPORT) \
  --expected $(CAPTURE_TOP_MISSES) --patterns $(3) --captures $(CAPTURE_PULSES) --seed $(CAPTURE_SEED) \
  --jobs $(CAPTURE_JOBS) --timeout $(CAPTURE_TIMEOUT) --spares 'spare_*' --out $(4) --simulator '$(SCAN_SIMULATOR)'

# capture_must_fail LABEL OUT COMMAND: passes only on exit 1 with unlisted
# misses in a fresh report, so that a missing input (exit 2) fails
define capture_must_fail
	@rm -f $(2)/report.txt
	$(3); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): exit $$status where the check must give 1"; exit 1; fi; \
	  count=$$(grep -c 'NOT LISTED$$' $(2)/report.txt); \
	  if [ "$$count" -eq 0 ]; then echo "$(1): the report names no unlisted fault"; exit 1; fi; \
	  echo "$(1): failed with $$count undetected faults not listed, as it must"
endef

# ----------------------------------------------------------------------------
# Release 3.2
# ----------------------------------------------------------------------------
# The tiles' own gates are checked at tile level, the top's at the top with
# the four tiles simulated in full.
scan-capture-tile:
	$(call capture_tile,$(CAPTURE_DFT_TILE),$(CAPTURE_PATTERNS),$(CHECKS_DIR)/scan_capture_tile)

scan-capture-top:
	$(call capture_top,$(CAPTURE_DFT_TOP),$(CAPTURE_DFT_TILE),$(CAPTURE_PATTERNS),$(CHECKS_DIR)/scan_capture_top)

# ----------------------------------------------------------------------------
# Release 3.0
# ----------------------------------------------------------------------------
# Every test enable is held by test_mode, so no capture pattern can detect
# a stuck enable and both runs must fail (exit 1).
CAPTURE_TILE_COMPACT_OUT := $(CHECKS_DIR)/scan_capture_tile_compact
CAPTURE_TOP_COMPACT_OUT  := $(CHECKS_DIR)/scan_capture_top_compact
CAPTURE_TILE_COMPACT_RUN  = $(call capture_tile,$(CAPTURE_COMPACT_TILE),$(CAPTURE_PATTERNS),$(CAPTURE_TILE_COMPACT_OUT))
CAPTURE_TOP_COMPACT_RUN   = $(call capture_top,$(CAPTURE_COMPACT_TOP),$(CAPTURE_COMPACT_TILE),$(CAPTURE_PATTERNS),$(CAPTURE_TOP_COMPACT_OUT))

scan-capture-tile-compact:
	$(CAPTURE_TILE_COMPACT_RUN)

scan-capture-top-compact:
	$(CAPTURE_TOP_COMPACT_RUN)

scan-capture-compact-negative:
	$(call capture_must_fail,3.0 tile,$(CAPTURE_TILE_COMPACT_OUT),$(CAPTURE_TILE_COMPACT_RUN))
	$(call capture_must_fail,3.0 top,$(CAPTURE_TOP_COMPACT_OUT),$(CAPTURE_TOP_COMPACT_RUN))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The 3.2 tile with the full pattern count, which its list of misses is
# made for, and the 3.0 tile with fewer patterns as the failing case
CAPTURE_CI_COMPACT_OUT := $(CHECKS_DIR)/scan_capture_ci_tile_compact
CAPTURE_CI_COMPACT_RUN  = $(call capture_tile,$(CAPTURE_COMPACT_TILE),$(CAPTURE_CI_PATTERNS),$(CAPTURE_CI_COMPACT_OUT))

scan-capture-ci:
	$(call capture_tile,$(CAPTURE_DFT_TILE),$(CAPTURE_PATTERNS),$(CHECKS_DIR)/scan_capture_ci_tile)
	$(call capture_must_fail,3.0 tile,$(CAPTURE_CI_COMPACT_OUT),$(CAPTURE_CI_COMPACT_RUN))

# ----------------------------------------------------------------------------
# One gate left on test_mode
# ----------------------------------------------------------------------------
# A copy of the 3.2 tile in which one latch write gate keeps the 3.0 test
# enable. The check must fail on that gate's two faults alone.
CAPTURE_ONE_GATE     := g_lane[0].u_accumulator.g_beamlet[3].u_gate.u_cell
CAPTURE_ONE_GATE_OUT := $(CHECKS_DIR)/scan_capture_one_gate

.PHONY: scan-capture-one-gate-negative
scan-capture-one-gate-negative:
	@mkdir -p $(CAPTURE_ONE_GATE_OUT)
	python3 tests/scan_capture/gate_on_test_mode.py $(CAPTURE_DFT_TILE) $(CAPTURE_ONE_GATE_OUT)/final.v '$(CAPTURE_ONE_GATE)'
	$(call capture_must_fail,one gate on test_mode,$(CAPTURE_ONE_GATE_OUT),$(call capture_tile,$(CAPTURE_ONE_GATE_OUT)/final.v,$(CAPTURE_PATTERNS),$(CAPTURE_ONE_GATE_OUT)))
	@grep 'NOT LISTED$$' $(CAPTURE_ONE_GATE_OUT)/report.txt | awk '{ print $$1 }' | sort -u > $(CAPTURE_ONE_GATE_OUT)/unlisted.txt; \
	  if [ "$$(cat $(CAPTURE_ONE_GATE_OUT)/unlisted.txt)" != '$(CAPTURE_ONE_GATE)' ]; then \
	    echo "one gate on test_mode: the unlisted faults name other gates: $$(cat $(CAPTURE_ONE_GATE_OUT)/unlisted.txt)"; exit 1; fi; \
	  echo "one gate on test_mode: only $(CAPTURE_ONE_GATE) is undetected and unlisted"
