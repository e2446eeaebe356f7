# ============================================================================
# equiv.mk : equivalence of the flow's netlists with the RTL
# ============================================================================

.PHONY: equiv-tile equiv-tile-negative equiv-top equiv-tile-inputs equiv-tile-final equiv-grade-tile \
        equiv-lp-units equiv-lp-units-negative equiv-compact-units equiv-compact-units-negative \
        equiv-lp-gated equiv-lp-gated-negative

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

# ----------------------------------------------------------------------------
# Release 2.1 units against release 1.2
# ----------------------------------------------------------------------------
# Every module that the power patch changes is compared with its 1.2 text,
# register by register, with each bdm_clock_gate a pass-through on both
# sides. The script proves the 2.1 RTL and the 1.2 RTL against one netlist
# of the 2.1 unit in generic gates. 2.1 inputs must be unread with the gates
# open, and 2.1 outputs (final_valid) are taken off the comparison. The
# resets of bdm_tile and bdm_top pass through the test_mode multiplexer,
# which the control rule reads as a pulse, so it is off for both.
EQUIV_LP_DIR      := $(EQUIV_DIR)/lp_units
EQUIV_LP_UNITS     = $(shell sed -n -E 's@^[+]{3} src/rtl/(tile|top)/(bdm_[a-z0-9_]+)[.]sv$$@\1:\2@p' $(LP_PATCH))
EQUIV_LP_BOXES    := bdm_top:bdm_tile
EQUIV_LP_RULE_OFF := bdm_tile bdm_top

EQUIV_LP_BASE_tile = $(addprefix $(ECO2_SRC)/,$(RTL_bdm_tile))
EQUIV_LP_BASE_top  = $(addprefix $(ECO2_SRC)/,$(RTL_bdm_top))

# equiv_lp_units FOLDER UNITS [TILE_SOURCES]: sources of both releases and
# the script's run. TILE_SOURCES stand for the 2.1 tile list if given.
define equiv_lp_units
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(EQUIV_LP_BASE_tile) > $(1)/base_tile.f
	@printf '%s\n' $(or $(3),$(RTL_bdm_tile_lp)) > $(1)/lp_tile.f
	@printf '%s\n' $(EQUIV_LP_BASE_top) > $(1)/base_top.f
	@printf '%s\n' $(RTL_bdm_top_lp) > $(1)/lp_top.f
	python3 tools/equiv_lp_units.py --out $(1) --synth $(SYNTH) --equiv $(EQUIV) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --patch $(LP_PATCH) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --level tile $(1)/base_tile.f $(1)/lp_tile.f --level top $(1)/base_top.f $(1)/lp_top.f \
	  $(addprefix --unit ,$(2)) $(addprefix --blackbox ,$(EQUIV_LP_BOXES)) $(addprefix --control-rule-off ,$(EQUIV_LP_RULE_OFF))
endef

equiv-lp-units: build/lp/src.stamp
	@test -n "$(EQUIV_LP_UNITS)" || { echo "$(LP_PATCH) names no unit"; exit 1; }
	$(call equiv_lp_units,$(EQUIV_LP_DIR),$(EQUIV_LP_UNITS))

# One register of the SNR lane's third stage loaded from a wrong bit, which
# the check must report as a difference (exit 1)
EQUIV_LP_NEGATIVE_DIR  := $(EQUIV_DIR)/lp_units_negative
EQUIV_LP_NEGATIVE_FILE  = $(LP_SRC)/rtl/tile/bdm_snr_lane.sv
EQUIV_LP_NEGATIVE_COPY  = $(EQUIV_LP_NEGATIVE_DIR)/rtl/bdm_snr_lane.sv
EQUIV_LP_NEGATIVE_EDIT := s@sum_zero_c      <= sum_zero_b;@sum_zero_c      <= sum_b[0];@

equiv-lp-units-negative: build/lp/src.stamp
	@rm -rf $(EQUIV_LP_NEGATIVE_DIR)
	@mkdir -p $(dir $(EQUIV_LP_NEGATIVE_COPY))
	sed -e "$(EQUIV_LP_NEGATIVE_EDIT)" $(EQUIV_LP_NEGATIVE_FILE) > $(EQUIV_LP_NEGATIVE_COPY)
	@test "$$(diff $(EQUIV_LP_NEGATIVE_FILE) $(EQUIV_LP_NEGATIVE_COPY) | grep -c '^>')" = 1 || \
	  { echo "the edit did not change exactly one line"; exit 1; }
	$(call equiv_lp_units,$(EQUIV_LP_NEGATIVE_DIR)/run,tile:bdm_snr_lane,$(patsubst $(EQUIV_LP_NEGATIVE_FILE),$(abspath $(EQUIV_LP_NEGATIVE_COPY)),$(RTL_bdm_tile_lp))); \
	  status=$$?; if [ $$status -ne 1 ] || ! grep -q '^bdm_snr_lane  *differs ' $(EQUIV_LP_NEGATIVE_DIR)/run/report.txt; then \
	    echo "altered SNR lane: exit $$status where the check must report a difference (1)"; exit 1; fi; \
	  echo "altered SNR lane: difference found, as it must be"

# ----------------------------------------------------------------------------
# Release 2.1 units against release 1.2, gates read as enables
# ----------------------------------------------------------------------------
# The same units with the kit's clock gates on both sides. The 2.1 RTL is
# proved against the 2.1 netlist with the gates as cells and registers
# paired. The 1.2 RTL is proved against it with each library gate read as
# the enable of its registers (clock_gates: as_enables). That job needs
# free registers (mode replace), because the latch inside each gate has no
# 1.2 partner. Only the functional mode is compared, so test_mode is held
# at 0, by the job where 1.2 has the port and in the netlist copy where
# only 2.1 has it. The lane enables that only 2.1 has are held at 1, so
# the registers that they gate are judged as with the gates open.
#
# race: hold is taken because every reset of the core and the tiles is
# released by a clk register and its next edge is timed as a recovery
# path. Without it, the edge at which the reset ends loads a register whose
# gate was open in reset, where 1.2 holds. A unit proved with it is run
# once more without it, and the report says whether it was needed.
#
# eqcheck names both let-offs on the pass line:
#   clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)
#   race: hold (what a clear or preset does at the clock's edge is taken as settled)
EQUIV_GATED_DIR   := $(EQUIV_DIR)/lp_gated
EQUIV_GATED_HOLDS := test_mode=0 result_enable=1 stage_enable=1

# equiv_lp_gated FOLDER UNITS [TOP_SOURCES]: TOP_SOURCES stand for the 2.1
# top list if given.
define equiv_lp_gated
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(EQUIV_LP_BASE_tile) > $(1)/base_tile.f
	@printf '%s\n' $(RTL_bdm_tile_lp) > $(1)/lp_tile.f
	@printf '%s\n' $(EQUIV_LP_BASE_top) > $(1)/base_top.f
	@printf '%s\n' $(or $(3),$(RTL_bdm_top_lp)) > $(1)/lp_top.f
	python3 tools/equiv_lp_units.py --out $(1) --gates enables --race-hold --synth $(SYNTH) --equiv $(EQUIV) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --patch $(LP_PATCH) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --level tile $(1)/base_tile.f $(1)/lp_tile.f --level top $(1)/base_top.f $(1)/lp_top.f \
	  $(addprefix --unit ,$(2)) $(addprefix --blackbox ,$(EQUIV_LP_BOXES)) $(addprefix --control-rule-off ,$(EQUIV_LP_RULE_OFF)) \
	  $(addprefix --hold ,$(EQUIV_GATED_HOLDS))
endef

equiv-lp-gated: build/lp/src.stamp
	@test -n "$(EQUIV_LP_UNITS)" || { echo "$(LP_PATCH) names no unit"; exit 1; }
	$(call equiv_lp_gated,$(EQUIV_GATED_DIR),$(EQUIV_LP_UNITS))

# BEAMLET_ENABLE[t] written on any register write, not only on its own
# address, which the check must report as a difference (exit 1)
EQUIV_GATED_NEGATIVE_DIR  := $(EQUIV_DIR)/lp_gated_negative
EQUIV_GATED_NEGATIVE_FILE  = $(LP_SRC)/rtl/top/bdm_register_file.sv
EQUIV_GATED_NEGATIVE_COPY  = $(EQUIV_GATED_NEGATIVE_DIR)/rtl/bdm_register_file.sv
EQUIV_GATED_NEGATIVE_EDIT := s@assign enable_write    = write_ok & sel_enable\[t\];@assign enable_write    = write_ok;@

equiv-lp-gated-negative: build/lp/src.stamp
	@rm -rf $(EQUIV_GATED_NEGATIVE_DIR)
	@mkdir -p $(dir $(EQUIV_GATED_NEGATIVE_COPY))
	sed -e "$(EQUIV_GATED_NEGATIVE_EDIT)" $(EQUIV_GATED_NEGATIVE_FILE) > $(EQUIV_GATED_NEGATIVE_COPY)
	@test "$$(diff $(EQUIV_GATED_NEGATIVE_FILE) $(EQUIV_GATED_NEGATIVE_COPY) | grep -c '^>')" = 1 || \
	  { echo "the edit did not change exactly one line"; exit 1; }
	$(call equiv_lp_gated,$(EQUIV_GATED_NEGATIVE_DIR)/run,top:bdm_register_file,$(patsubst $(EQUIV_GATED_NEGATIVE_FILE),$(abspath $(EQUIV_GATED_NEGATIVE_COPY)),$(RTL_bdm_top_lp))); \
	  status=$$?; if [ $$status -ne 1 ] || ! grep -q '^bdm_register_file  *differs ' $(EQUIV_GATED_NEGATIVE_DIR)/run/report.txt; then \
	    echo "altered register file: exit $$status where the check must report a difference (1)"; exit 1; fi; \
	  echo "altered register file: difference found, as it must be"

# ----------------------------------------------------------------------------
# Release 3.0 units against release 2.1
# ----------------------------------------------------------------------------
# Every module of both levels in the 3.0 sources is compared with its 2.1
# text as in equiv-lp-units, but with the kit's clock gates and latches as
# the cells they are on both sides. A module whose source is the same is
# still proved. The units that the area patch changes are tried too, and
# are tried again with free registers when their latch arrays do not pair
# with the 2.1 registers. Such a unit is reported as not proved, never as
# different, because the tool's difference there can be the latch and flop
# timing model alone. bdm_tile is compared with them as black boxes, so
# that its own logic is proved apart from them, and bdm_top with every
# bdm_tile as a black box. Modules that only 3.0 has are listed as new.
EQUIV_CP_DIR      := $(EQUIV_DIR)/compact_units
EQUIV_CP_SOURCES   = $(RTL_bdm_tile_cp) $(filter $(COMPACT_SRC)/rtl/top/%,$(RTL_bdm_top_cp))
EQUIV_CP_PATCHED   = $(shell sed -n -E 's@^[+]{3} src/(rtl/[a-z]+/bdm_[a-z0-9_]+[.]sv)$$@\1@p' $(COMPACT_PATCH))
EQUIV_CP_CHANGED   = $(foreach file,$(EQUIV_CP_PATCHED),$(if $(wildcard $(LP_SRC)/$(file)),$(basename $(notdir $(file)))))
EQUIV_CP_BOXES     = bdm_top:bdm_tile $(addprefix bdm_tile:,$(EQUIV_CP_CHANGED))

equiv_cp_modules = $(shell sed -n -E 's@^module +(bdm_[a-z0-9_]+).*@\1@p' $(1))
equiv_cp_level   = $(if $(filter $(COMPACT_SRC)/rtl/top/%,$(1)),top,tile)
equiv_cp_in_lp   = $(wildcard $(patsubst $(COMPACT_SRC)/%,$(LP_SRC)/%,$(1)))
EQUIV_CP_UNITS     = $(foreach file,$(EQUIV_CP_SOURCES),$(if $(call equiv_cp_in_lp,$(file)),$(addprefix $(call equiv_cp_level,$(file)):,$(call equiv_cp_modules,$(file)))))
EQUIV_CP_NEW       = $(foreach file,$(EQUIV_CP_SOURCES),$(if $(call equiv_cp_in_lp,$(file)),,$(call equiv_cp_modules,$(file))))

# equiv_cp_units FOLDER UNITS [TILE_SOURCES] [NEW_MODULES]: TILE_SOURCES
# stand for the 3.0 tile list if given.
define equiv_cp_units
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(RTL_bdm_tile_lp) > $(1)/base_tile.f
	@printf '%s\n' $(or $(3),$(RTL_bdm_tile_cp)) > $(1)/compact_tile.f
	@printf '%s\n' $(RTL_bdm_top_lp) > $(1)/base_top.f
	@printf '%s\n' $(RTL_bdm_top_cp) > $(1)/compact_top.f
	python3 tools/equiv_lp_units.py --out $(1) --releases 2.1 3.0 --gates cells --synth $(SYNTH) --equiv $(EQUIV) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --patch $(COMPACT_PATCH) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --level tile $(1)/base_tile.f $(1)/compact_tile.f --level top $(1)/base_top.f $(1)/compact_top.f \
	  $(addprefix --unit ,$(2)) $(addprefix --blackbox ,$(EQUIV_CP_BOXES)) $(addprefix --control-rule-off ,$(EQUIV_LP_RULE_OFF)) \
	  $(addprefix --redesigned ,$(EQUIV_CP_CHANGED)) $(addprefix --new-module ,$(4))
endef

equiv-compact-units: build/lp/src.stamp build/compact/src.stamp
	@test -n "$(EQUIV_CP_CHANGED)" || { echo "$(COMPACT_PATCH) changes no 2.1 module"; exit 1; }
	$(call equiv_cp_units,$(EQUIV_CP_DIR),$(EQUIV_CP_UNITS),,$(EQUIV_CP_NEW))

# The tile's cached threshold_zero set for a threshold of 1 in place of 0,
# which the check must report as a difference (exit 1)
EQUIV_CP_NEGATIVE_DIR  := $(EQUIV_DIR)/compact_units_negative
EQUIV_CP_NEGATIVE_FILE  = $(COMPACT_SRC)/rtl/tile/bdm_tile_registers.sv
EQUIV_CP_NEGATIVE_COPY  = $(EQUIV_CP_NEGATIVE_DIR)/rtl/bdm_tile_registers.sv
EQUIV_CP_NEGATIVE_EDIT := s@threshold_zero  <= (threshold == '0);@threshold_zero  <= (threshold == 12'd1);@

equiv-compact-units-negative: build/lp/src.stamp build/compact/src.stamp
	@rm -rf $(EQUIV_CP_NEGATIVE_DIR)
	@mkdir -p $(dir $(EQUIV_CP_NEGATIVE_COPY))
	sed -e "$(EQUIV_CP_NEGATIVE_EDIT)" $(EQUIV_CP_NEGATIVE_FILE) > $(EQUIV_CP_NEGATIVE_COPY)
	@test "$$(diff $(EQUIV_CP_NEGATIVE_FILE) $(EQUIV_CP_NEGATIVE_COPY) | grep -c '^>')" = 1 || \
	  { echo "the edit did not change exactly one line"; exit 1; }
	$(call equiv_cp_units,$(EQUIV_CP_NEGATIVE_DIR)/run,tile:bdm_tile_registers,$(patsubst $(EQUIV_CP_NEGATIVE_FILE),$(abspath $(EQUIV_CP_NEGATIVE_COPY)),$(RTL_bdm_tile_cp))); \
	  status=$$?; if [ $$status -ne 1 ] || ! grep -q '^bdm_tile_registers  *differs ' $(EQUIV_CP_NEGATIVE_DIR)/run/report.txt; then \
	    echo "altered tile registers: exit $$status where the check must report a difference (1)"; exit 1; fi; \
	  echo "altered tile registers: difference found, as it must be"

# ----------------------------------------------------------------------------
# Release 3.2 tile against the RTL with and without its patch
# ----------------------------------------------------------------------------
# The ECO netlist is compared in functional mode, scan_en at 0 and
# test_mode free. Against the patched RTL it must be equal; against the 3.0
# RTL it must differ (exit 1), since there a gate's enable is forced high
# while test_mode is.
EQUIV_DFT_DIR := $(EQUIV_DIR)/bdm_tile_dft

# equiv_dft FOLDER HINTS SOURCES: reference and job, and the ECO's netlist
define equiv_dft
	@test -s $(DFT_TILE)/final.odb || { echo "$(DFT_TILE)/final.odb is missing: make dft-tile builds it"; exit 1; }
	$(call equiv_inputs,bdm_tile,$(1),$(2),$(3))
	LEVEL=bdm_tile BUILD_DIR=$(DFT_TILE) STAGE=final NETLIST=$(1)/final.v \
	  $(PNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS) -log $(1)/write_netlist.log flow/write_netlist.tcl > /dev/null
	python3 tools/netlist_edit.py $(1)/final.v $(1)/in/net.v --remove-port scan_out
endef

.PHONY: equiv-dft-tile equiv-dft-tile-negative

equiv-dft-tile: build/dft/src.stamp build/bdm_tile_dft/1_synth.v
	$(call equiv_dft,$(EQUIV_DFT_DIR),$(DFT_TILE),$(RTL_bdm_tile_dft))
	$(call equiv_run,$(EQUIV_DFT_DIR))

equiv-dft-tile-negative: build/compact/src.stamp
	@test -d $(DFT_START_TILE)/1_synth_stages || { echo "$(DFT_START_TILE) has no synthesis stages: make GRADE=compact synth-grade"; exit 1; }
	$(call equiv_dft,$(EQUIV_DFT_DIR)_negative,$(DFT_START_TILE),$(RTL_bdm_tile_cp))
	cd "$$(realpath $(EQUIV_DFT_DIR)_negative)" || exit 1; $(EQUIV) --config job.yaml; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "3.2 tile against the 3.0 RTL: eqcheck exit $$status where the difference must give 1"; exit 1; fi; \
	  echo "3.2 tile against the 3.0 RTL: difference found, as it must be"
