# ============================================================================
# checks.mk : scan shift, reset and layout target checks
# ============================================================================

include tools/sim.mk
include tools/gate_duty.mk

.PHONY: scan-sim-tile scan-sim-top scan-sim-tile-negative reset-x reset-x-tile reset-x-negative \
        check-targets antenna-strict-top antenna-strict-negative

CHECKS_DIR       := build/checks
SCAN_STAGE_TILE  ?= final
SCAN_STAGE_TOP   ?= final
TARGETS_STAGE_TILE ?= final
TARGETS_STAGE_TOP  ?= final
TILE_SIGNOFF_REPORT ?= build/signoff/bdm_tile/report.json
TOP_SIGNOFF_REPORT  ?= build/signoff/bdm_top/report.json

TILE_NETLIST := $(CHECKS_DIR)/netlists/bdm_tile/$(SCAN_STAGE_TILE).v
TOP_NETLIST  := $(CHECKS_DIR)/netlists/bdm_top/$(SCAN_STAGE_TOP).v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-sim-tile: $(TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_tile --netlist $(TILE_NETLIST) \
	  --report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_tile --simulator '$(SCAN_SIMULATOR)'

scan-sim-top: $(TOP_NETLIST) $(TILE_NETLIST)
	python3 scripts/scan_shift.py bdm_top --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
	  --report build/bdm_top/reports/scan_chains.rpt --tile-report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_top --simulator '$(SCAN_SIMULATOR)'

# The second flop of chain 0 takes the first one's scan input, which the
# check must fail (exit 1).
scan-sim-tile-negative: $(TILE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_tile_negative
	python3 tests/scan/move_scan_input.py bdm_tile $(TILE_NETLIST) $(CHECKS_DIR)/scan_tile_negative/moved.v
	python3 scripts/scan_shift.py bdm_tile --netlist $(CHECKS_DIR)/scan_tile_negative/moved.v \
	  --report build/bdm_tile/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_tile_negative --simulator '$(SCAN_SIMULATOR)'; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "moved scan input: exit $$status where the check must give 1"; exit 1; fi; \
	  echo "moved scan input: failed, as it must"

# ----------------------------------------------------------------------------
# Reset in four states
# ----------------------------------------------------------------------------
reset-x:
	python3 tests/reset_x/run_reset_x.py rtl --out $(CHECKS_DIR)/reset_x --simulator '$(RESET_X_SIMULATOR)'

reset-x-tile: $(TILE_NETLIST)
	python3 tests/reset_x/run_reset_x.py tile-netlist --netlist $(TILE_NETLIST) \
	  --out $(CHECKS_DIR)/reset_x_tile --simulator '$(SCAN_SIMULATOR)'

# The output skid buffer without the reset of pix_keep, which the check must
# fail (exit 1)
reset-x-negative:
	python3 tests/reset_x/run_reset_x.py rtl --out $(CHECKS_DIR)/reset_x_negative \
	  --simulator '$(RESET_X_SIMULATOR)' --remove-line rtl/top/bdm_output_skid.sv "pix_keep    <= 2'd0;"; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "missing reset: exit $$status where the check must give 1"; exit 1; fi; \
	  echo "missing reset: failed, as it must"

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------
check-targets:
	python3 scripts/check_targets.py \
	  --tile-def build/bdm_tile/$(TARGETS_STAGE_TILE).def --tile-floorplan-def build/bdm_tile/3_scan.def --tile-database build/bdm_tile/$(TARGETS_STAGE_TILE).odb \
	  --top-def build/bdm_top/$(TARGETS_STAGE_TOP).def --top-database build/bdm_top/$(TARGETS_STAGE_TOP).odb \
	  --tile-signoff $(TILE_SIGNOFF_REPORT) --top-signoff $(TOP_SIGNOFF_REPORT) \
	  --out $(CHECKS_DIR)/targets --timer '$(TARGETS_TIMER)'

# ----------------------------------------------------------------------------
# Antennas with every gate counted unprotected
# ----------------------------------------------------------------------------
antenna-strict-top:
	scripts/antenna_strict.sh build/bdm_top/final.gds bdm_top $(CHECKS_DIR)/antenna_top

# An inverter with a 400 um Metal1 wire on its input, which the check must
# fail (exit 1)
antenna-strict-negative:
	@mkdir -p $(CHECKS_DIR)/antenna_negative
	$(PYTHON) tests/antenna/long_input_wire.py $(CHECKS_DIR)/antenna_negative/long_wire.gds
	scripts/antenna_strict.sh $(CHECKS_DIR)/antenna_negative/long_wire.gds antenna_bad \
	  $(CHECKS_DIR)/antenna_negative; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "long input wire: exit $$status where the check must give 1"; exit 1; fi; \
	  echo "long input wire: failed, as it must"
