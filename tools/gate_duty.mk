# ============================================================================
# gate_duty.mk : clock gate duty of release 2.1 on the workload
# ============================================================================

.PHONY: gate-duty-lp gate-duty-lp-negative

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
