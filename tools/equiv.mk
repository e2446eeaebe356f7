# ============================================================================
# equiv.mk : equivalence of the flow's netlists with the RTL
# ============================================================================

.PHONY: equiv-tile equiv-tile-negative equiv-top equiv-tile-inputs equiv-tile-final equiv-grade-tile

EQUIV_DIR     := build/equiv
EQUIV_JOB     := tools/equiv_job.yaml
EQUIV_THREADS := 4
EQUIV_WALL_S  := 300

EQUIV_COMMA := ,

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
EQUIV_SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQUIV_LIBS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach sram,$(EQUIV_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The placed tile is compared in functional mode. Its scan outputs carry
# the chains in the layout and are tied low in the RTL, so they are taken
# off both sides.
EQUIV_CLOCKS_bdm_tile    := 'clk'
EQUIV_CONSTANTS_bdm_tile := scan_en: 0
EQUIV_REF_bdm_tile       := --remove-port scan_out

EQUIV_CLOCKS_bdm_top     := 'clk', 'aclk'
EQUIV_CONSTANTS_bdm_top  :=
EQUIV_REF_bdm_top        := --blackbox bdm_tile

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# equiv_inputs LEVEL FOLDER [BUILD] [SOURCES]: reference, synthesis stages
# and job. BUILD is the level's build folder, build/LEVEL unless given, and
# SOURCES its RTL, RTL_LEVEL unless given.
define equiv_inputs
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@for lib in $(EQUIV_LIBS); do test -f $$lib || { echo "missing library $$lib"; exit 1; }; done
	@test -d $(or $(3),build/$(1))/1_synth_stages || { echo "$(or $(3),build/$(1))/1_synth_stages is missing: synthesize again"; exit 1; }
	$(SYNTH) ref --top $(1) $(EQUIV_REF_$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(or $(4),$(RTL_$(1))) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	cp -r $(or $(3),build/$(1))/1_synth_stages $(2)/in/stages
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBRARIES@|$(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS_$(1))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(EQUIV_JOB) > $(2)/job.yaml
	@if grep -n '@[A-Z]*@' $(2)/job.yaml; then echo "$(2)/job.yaml: fields left unfilled"; exit 1; fi
endef

# eqcheck refuses paths through a symbolic link, and build is one, so it
# runs in the real folder. Only exit 0 is a proof. Exit 2 (no answer)
# fails like a difference.
define equiv_run
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml || \
	  { status=$$?; echo "$(1): eqcheck exit $$status, the netlist is not proved equal to the RTL"; exit 1; }
endef

# equiv_mutant NAME FAULT: one fault in a copy of the tile's netlist, which
# the same job must find (exit 1)
define equiv_mutant
	@rm -rf $(EQUIV_DIR)/bdm_tile_negative/$(1)
	@mkdir -p $(EQUIV_DIR)/bdm_tile_negative/$(1)/in
	cp -r $(EQUIV_DIR)/bdm_tile/in/ref.v $(EQUIV_DIR)/bdm_tile/in/ref.v.boxes $(EQUIV_DIR)/bdm_tile/in/stages \
	  $(EQUIV_DIR)/bdm_tile_negative/$(1)/in/
	cp $(EQUIV_DIR)/bdm_tile/job.yaml $(EQUIV_DIR)/bdm_tile_negative/$(1)/
	python3 tools/netlist_edit.py $(EQUIV_DIR)/bdm_tile/in/net.v $(EQUIV_DIR)/bdm_tile_negative/$(1)/in/net.v $(2)
	cd "$$(realpath $(EQUIV_DIR)/bdm_tile_negative/$(1))" || exit 1; $(EQUIV) --config job.yaml; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "mutant $(1): eqcheck exit $$status where the fault must give 1"; exit 1; fi; \
	  echo "mutant $(1): difference found, as it must be"
endef

# ----------------------------------------------------------------------------
# Placed tile
# ----------------------------------------------------------------------------
equiv-tile-inputs: build/bdm_tile/5_place.odb
	$(call equiv_inputs,bdm_tile,$(EQUIV_DIR)/bdm_tile)
	LEVEL=bdm_tile BUILD_DIR=build/bdm_tile STAGE=5_place NETLIST=$(EQUIV_DIR)/bdm_tile/5_place.v \
	  $(PNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	  -log $(EQUIV_DIR)/bdm_tile/write_netlist.log flow/write_netlist.tcl > /dev/null
	python3 tools/netlist_edit.py $(EQUIV_DIR)/bdm_tile/5_place.v $(EQUIV_DIR)/bdm_tile/in/net.v --remove-port scan_out

equiv-tile: equiv-tile-inputs
	$(call equiv_run,$(EQUIV_DIR)/bdm_tile)

# The routed tile, with its clock tree, repair buffers, diodes and fill,
# against the same reference and job
equiv-tile-final: build/bdm_tile/final.odb
	$(call equiv_inputs,bdm_tile,$(EQUIV_DIR)/bdm_tile_final)
	LEVEL=bdm_tile BUILD_DIR=build/bdm_tile STAGE=final NETLIST=$(EQUIV_DIR)/bdm_tile_final/final.v \
	  $(PNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	  -log $(EQUIV_DIR)/bdm_tile_final/write_netlist.log flow/write_netlist.tcl > /dev/null
	python3 tools/netlist_edit.py $(EQUIV_DIR)/bdm_tile_final/final.v $(EQUIV_DIR)/bdm_tile_final/in/net.v --remove-port scan_out
	$(call equiv_run,$(EQUIV_DIR)/bdm_tile_final)

# ----------------------------------------------------------------------------
# Placed tile of the speed grade
# ----------------------------------------------------------------------------
# The grade's own synthesis stages are the hints and its own RTL the
# reference. Its database is read as it stands and never made from here.
# The spare cells stay in the netlist, as they did in the sign-off
# comparison of the 1.1 tile: nothing reads them, so with registers free
# they add no compare point.
EQUIV_GRADE_TILE := $(EQUIV_DIR)/bdm_tile_$(GRADE)

equiv-grade-tile:
	@test -s $(GRADE_TILE)/5_place.odb || { echo "$(GRADE_TILE)/5_place.odb is missing: make place-grade-tile builds it"; exit 1; }
	$(if $(GRADE_TILE_SOURCES),@test -f $(GRADE_TILE_SOURCES) || { echo "$(GRADE_TILE_SOURCES) is missing: make $(GRADE_TILE_SOURCES) builds it"; exit 1; })
	$(call equiv_inputs,bdm_tile,$(EQUIV_GRADE_TILE),$(GRADE_TILE),$(RTL_bdm_tile_$(GRADE)))
	LEVEL=bdm_tile GRADE=$(GRADE) BUILD_DIR=$(GRADE_TILE) STAGE=5_place NETLIST=$(EQUIV_GRADE_TILE)/5_place.v \
	  $(PNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS) \
	  -log $(EQUIV_GRADE_TILE)/write_netlist.log flow/write_netlist.tcl > /dev/null
	python3 tools/netlist_edit.py $(EQUIV_GRADE_TILE)/5_place.v $(EQUIV_GRADE_TILE)/in/net.v --remove-port scan_out
	$(call equiv_run,$(EQUIV_GRADE_TILE))

# ----------------------------------------------------------------------------
# Faults the tile's job must find
# ----------------------------------------------------------------------------
# A scan flop that loads its scan input in functional mode, and a NAND gate
# made a NOR
EQUIV_MUTANT_scan_mux := --swap-pins 'u_registers.threshold[9]' D SCD
EQUIV_MUTANT_gate     := --cell u_finish. sg13g2_nand2_1 sg13g2_nor2_1
EQUIV_MUTANTS         ?= scan_mux gate

EQUIV_MUTANT_TARGETS := $(addprefix equiv-tile-mutant-,$(EQUIV_MUTANTS))
.PHONY: $(EQUIV_MUTANT_TARGETS)

equiv-tile-negative: $(EQUIV_MUTANT_TARGETS)

$(EQUIV_MUTANT_TARGETS): equiv-tile-mutant-%: equiv-tile-inputs
	$(call equiv_mutant,$*,$(EQUIV_MUTANT_$*))

# ----------------------------------------------------------------------------
# Synthesized top, tiles as black boxes
# ----------------------------------------------------------------------------
equiv-top: build/bdm_top/1_synth.v
	$(call equiv_inputs,bdm_top,$(EQUIV_DIR)/bdm_top)
	cp build/bdm_top/1_synth.v $(EQUIV_DIR)/bdm_top/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/bdm_top)
