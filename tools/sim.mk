# ============================================================================
# sim.mk : simulator, netlist and timer command lines of the checks
# ============================================================================

SIM ?= poppy
PNR ?= laypnr

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# {files} and {top} are filled in by the scripts that run the benches.
# Netlists run from X on the kit's cell models with their timing blocks off.
SCAN_SIMULATOR    = $(SIM) sim -nospecify --threads 1 -f {files} --top {top}
RESET_X_SIMULATOR = $(SIM) sim --threads 1 -f {files} --top {top}

# ----------------------------------------------------------------------------
# Layout tool
# ----------------------------------------------------------------------------
# The target check runs its timing scripts in the layout tool, which reads
# the stage databases.
TARGETS_TIMER = $(PNR) -exit -no_init -no_splash -threads 1

# build/checks/netlists/LEVEL/STAGE.v from build/LEVEL/STAGE.odb, written
# again on every call because it takes under a second
build/checks/netlists/%.v: FORCE
	@test -f build/$*.odb || { echo "build/$*.odb is missing: no netlist to check"; exit 1; }
	@mkdir -p $(@D)
	LEVEL=$(patsubst %/,%,$(dir $*)) BUILD_DIR=build/$(patsubst %/,%,$(dir $*)) STAGE=$(notdir $*) NETLIST=$@ \
	  $(PNR) -exit -no_init -no_splash -threads 1 -log $(@:.v=.log) flow/write_netlist.tcl > /dev/null
	@test -s $@

.PHONY: FORCE
FORCE:

print-%:
	@echo '$($*)'
