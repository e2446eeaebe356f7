# ============================================================================
# gate_duty.mk : clock and latch write gate duty on the workload
# ============================================================================

.PHONY: gate-duty-lp gate-duty-lp-negative gate-duty-compact gate-duty-compact-negative

GATE_DUTY_SIMULATOR = $(SIM) sim --threads 1 -f {files} --top {top}
GATE_DUTY_PLUSARGS  := +test=workload +period_ns=6.25
GATE_DUTY_LIMITS    := tests/gate_duty_limits.toml
GATE_DUTY_DIR       := build/checks/gate_duty
GATE_DUTY_NEGATIVE  := build/checks/gate_duty_negative
GATE_DUTY_STUCK     := u_finish.g_stage[3].u_gate

gate_duty = python3 scripts/gate_duty.py --bench tile --bench top --limits $(GATE_DUTY_LIMITS) \
  --simulator '$(GATE_DUTY_SIMULATOR)' --plusargs '$(GATE_DUTY_PLUSARGS)'

# The patched copy is read and never made here, because sign-off runs may
# be reading it.
gate_duty_sources = @test -f build/lp/src.stamp || \
  { echo "GATE DUTY FAIL: build/lp/src is missing, make lp-src builds it"; exit 1; }

# ----------------------------------------------------------------------------
# Duty of every gate
# ----------------------------------------------------------------------------
gate-duty-lp:
	$(gate_duty_sources)
	$(gate_duty) --out $(GATE_DUTY_DIR)

# ----------------------------------------------------------------------------
# Gate held open
# ----------------------------------------------------------------------------
# Stage 3 of the finish pipeline with the reset term of its gate stuck at 1,
# so that the gate never closes. The check must fail (exit 1) on that gate
# alone, in the tile and in every tile of the top.
gate-duty-lp-negative:
	$(gate_duty_sources)
	rm -rf $(GATE_DUTY_NEGATIVE) && mkdir -p $(GATE_DUTY_NEGATIVE)/src
	cp -r build/lp/src/rtl build/lp/src/tb $(GATE_DUTY_NEGATIVE)/src/
	sed -i 's/(stage_load\[stage\] || !reset_n)/(stage_load[stage] || stage == 3 || !reset_n)/' \
	  $(GATE_DUTY_NEGATIVE)/src/rtl/tile/bdm_finish.sv
	@test "$$(grep -c 'stage_load\[stage\] || stage == 3 || !reset_n' $(GATE_DUTY_NEGATIVE)/src/rtl/tile/bdm_finish.sv)" = 1 || \
	  { echo "stuck reset term: the stage gate's enable is not in bdm_finish.sv exactly once"; exit 1; }
	$(gate_duty) --sources $(GATE_DUTY_NEGATIVE)/src --out $(GATE_DUTY_NEGATIVE) | tee $(GATE_DUTY_NEGATIVE)/check.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 1 ]; then echo "stuck reset term: exit $$status where the check must give 1"; exit 1; fi; \
	  if ! grep '^GATE DUTY FAIL' $(GATE_DUTY_NEGATIVE)/check.log | grep -qF '$(GATE_DUTY_STUCK)'; then \
	    echo "stuck reset term: the verdict does not name $(GATE_DUTY_STUCK)"; exit 1; fi; \
	  if grep '^problem:' $(GATE_DUTY_NEGATIVE)/check.log | grep -vF '$(GATE_DUTY_STUCK) above its limit'; then \
	    echo "stuck reset term: the check failed on more than $(GATE_DUTY_STUCK)"; exit 1; fi; \
	  echo "stuck reset term: failed on $(GATE_DUTY_STUCK), as it must"

# ----------------------------------------------------------------------------
# Release 3.0
# ----------------------------------------------------------------------------
# The clock gates and the latch write gates of release 3.0, with the same
# workload and limits file as release 2.1.
GATE_DUTY_COMPACT_DIR      := build/checks/gate_duty_compact
GATE_DUTY_COMPACT_NEGATIVE := build/checks/gate_duty_compact_negative
GATE_DUTY_OPEN_LATCH       := u_reader.g_pixel[15].u_gate

gate_duty_compact_sources = @test -f build/compact/src.stamp || \
  { echo "GATE DUTY FAIL: build/compact/src is missing, make compact-src builds it"; exit 1; }

gate-duty-compact:
	$(gate_duty_compact_sources)
	$(gate_duty) --release 3.0 --out $(GATE_DUTY_COMPACT_DIR)

# The write gate of the last completed-pixel entry is held open, so that its
# latch is transparent in the second half of every cycle. The check must
# fail (exit 1) on that gate alone, in the tile and in every tile of the top.
gate-duty-compact-negative:
	$(gate_duty_compact_sources)
	rm -rf $(GATE_DUTY_COMPACT_NEGATIVE) && mkdir -p $(GATE_DUTY_COMPACT_NEGATIVE)/src
	cp -r build/compact/src/rtl build/compact/src/tb $(GATE_DUTY_COMPACT_NEGATIVE)/src/
	sed -i '/begin : g_pixel$$/,/^  end$$/ s/\.enable      (entry_write),/.enable      (entry_write || entry == 15),/' \
	  $(GATE_DUTY_COMPACT_NEGATIVE)/src/rtl/tile/bdm_record_reader.sv
	@test "$$(grep -c 'entry_write || entry == 15' $(GATE_DUTY_COMPACT_NEGATIVE)/src/rtl/tile/bdm_record_reader.sv)" = 1 || \
	  { echo "open latch gate: the pixel entry's write enable is not in bdm_record_reader.sv exactly once"; exit 1; }
	$(gate_duty) --release 3.0 --sources $(GATE_DUTY_COMPACT_NEGATIVE)/src --out $(GATE_DUTY_COMPACT_NEGATIVE) \
	  | tee $(GATE_DUTY_COMPACT_NEGATIVE)/check.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 1 ]; then echo "open latch gate: exit $$status where the check must give 1"; exit 1; fi; \
	  if ! grep '^GATE DUTY FAIL' $(GATE_DUTY_COMPACT_NEGATIVE)/check.log | grep -qF '$(GATE_DUTY_OPEN_LATCH)'; then \
	    echo "open latch gate: the verdict does not name $(GATE_DUTY_OPEN_LATCH)"; exit 1; fi; \
	  if grep '^problem:' $(GATE_DUTY_COMPACT_NEGATIVE)/check.log | grep -vF '$(GATE_DUTY_OPEN_LATCH) above its limit'; then \
	    echo "open latch gate: the check failed on more than $(GATE_DUTY_OPEN_LATCH)"; exit 1; fi; \
	  echo "open latch gate: failed on $(GATE_DUTY_OPEN_LATCH), as it must"

# ----------------------------------------------------------------------------
# Release 3.2
# ----------------------------------------------------------------------------
# The 3.2 RTL in place of 3.0's, with the limits of 3.0: the patch moves
# only the test enables, which stay low on the workload.
.PHONY: gate-duty-dft
GATE_DUTY_DFT_DIR := build/checks/gate_duty_dft

gate-duty-dft:
	@test -f build/dft/src.stamp || { echo "GATE DUTY FAIL: build/dft/src is missing, make dft-src builds it"; exit 1; }
	$(gate_duty) --release 3.0 --sources build/dft/src --out $(GATE_DUTY_DFT_DIR)
