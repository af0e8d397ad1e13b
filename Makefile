# Every stage goes through flow/stage.sh, which skips it while its command line and the content
# of its inputs are unchanged. The targets are therefore phony and always run in order.

# KIT
# Standard cells come from the ORFS platform, which is what sign-off reads.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP := $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(LIB_SLOW)

# TOOLS
# Six threads for read_slang, the hand-off views and the own checks. Global placement and repair
# results depend on the count, so it is fixed here. This Yosys runs ABC in one process.
THREADS := 6
# Each level's layout runs at a count of its own: the tall tile's global placement converged at
# four threads (runs/tile_route.rst, The tall tile) and the core's runs 11 to 13 ran at eight.
TILE_THREADS := 4
CORE_THREADS := 8
export TMPDIR := /tmp
STAGE := @bash flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c
PYTHON := $(or $(PYTHON_EXE),python3)

# SOURCES
RTL := rtl/gsbf_pkg.sv $(filter-out rtl/gsbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC := constraints/gsbf_tile_func.sdc
TILE_DIR := build/gsbf_tile
CORE_DIR := build/gsbf_core

# SYNTHESIS
CLOCK_PERIOD_PS := 7142
SYNTH_ENV = env DESIGN=$(1) OUT_DIR=$(2) UNITS="$(3)" BLACKBOXES="$(4)" RTL="$(RTL)" \
  LIB_SLOW=$(LIB_SLOW) MACRO_LIBS_SLOW="$(SRAM_LIB_SLOW)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  THREADS=$(THREADS)
CORE_UNITS := gsbf_ahb_slave gsbf_regs gsbf_weight_mem gsbf_pointing gsbf_sample_in \
  gsbf_combine gsbf_out_buffer

# FLOORPLAN
# The tile's outline is sized for its placed cell area. Scan replacement, port buffers and
# repair grew the first placed tile to 1.163 times its synthesized area (508,163 um2 from
# 436,432), so the core holds that much at the target utilization.
TILE_UTILIZATION := 54
TILE_PLACED_GROWTH := 1.163
# 2.3 rather than the first 2.0 takes 184 um off the core's row of tiles, which brings the
# core's outline near 1.6:1 while a row of four weight SRAMs still fits above it.
TILE_ASPECT_RATIO := 2.30
TILE_CORE_MARGIN := 7.5

# POWER GRID
TILE_STRAP_WIDTH := 2.0
TILE_STRAP_PITCH := 75.6

# PLACEMENT
# The target must stay well above each band's utilization with the placer's pin-density
# allowance, since unit bands at 0.61 under a target of 0.62 diverged (GPL-0305). The history
# band is held lower by a partial blockage that leaves 0.52 / 0.66 of its sites open. At the
# taller outline a target of 0.70 diverged late in the routability passes (GPL-0305) at
# aspects 2.30, 2.33 and 2.36, though not at 2.24, and 0.66 converged at 2.30. With the history
# gate open during reset (one more OR gate) 0.66 diverged as well, and 0.65 and 0.67 converged.
TILE_PLACE_DENSITY := 0.65
# The tall tile's history band is 639 um wide instead of 685 um, and at a spread of 1.35 five
# of its GCells rose above 90% after global routing (worst 93.5%, then 90.6% at four threads
# with the final port buffers); 1.45 gives the band 7% more height, as the width lost, and
# its worst GCell fell to 88.9% with none above 90% (runs/tile_route.rst).
TILE_HISTORY_SPREAD := 1.45
TILE_HISTORY_DENSITY := 0.52
TILE_SETUP_MARGIN := 0.15

TILE_ROUTING_LAYERS := Metal2-Metal4

TILE_ENV = env DESIGN=gsbf_tile OUT_DIR=$(TILE_DIR) FLOW_DIR=flow THREADS=$(TILE_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS= \
  LIB_SLOW=$(LIB_SLOW) LIB_TYP=$(LIB_TYP) LIB_FAST=$(LIB_FAST) \
  MACRO_LIBS_SLOW= MACRO_LIBS_TYP= MACRO_LIBS_FAST= SDC=$(TILE_SDC) \
  ROUTING_LAYERS=$(TILE_ROUTING_LAYERS)
TILE_INPUTS = flow/common.tcl $(TILE_SDC) $(KIT_FILES)

.PHONY: all synth-tile floorplan-tile scan-tile pdn-tile global-place-tile repair-tile \
  place-tile abstract-tile image-tile congestion-tile synth-core ci-flow check-floorplan

all: synth-core abstract-tile image-tile congestion-tile

# GSBF_TILE
synth-tile:
	$(STAGE) synth $(TILE_DIR) "$(TILE_DIR)/1_synth.v" "flow/synth.tcl $(RTL) $(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  $(call SYNTH_ENV,gsbf_tile,$(TILE_DIR),gsbf_history gsbf_beam_unit,) \
	  $(YOSYS) flow/synth.tcl

floorplan-tile: synth-tile
	$(STAGE) floorplan $(TILE_DIR) "$(TILE_DIR)/2_1_floorplan.odb" \
	  "flow/tile/floorplan.tcl $(TILE_INPUTS) $(TILE_DIR)/1_synth.v" \
	  $(TILE_ENV) UTILIZATION=$(TILE_UTILIZATION) PLACED_GROWTH=$(TILE_PLACED_GROWTH) \
	  ASPECT_RATIO=$(TILE_ASPECT_RATIO) CORE_MARGIN=$(TILE_CORE_MARGIN) \
	  $(OPENROAD) flow/tile/floorplan.tcl

scan-tile: floorplan-tile
	$(STAGE) scan $(TILE_DIR) "$(TILE_DIR)/2_2_scan.odb" \
	  "flow/tile/scan.tcl $(TILE_INPUTS) $(TILE_DIR)/2_1_floorplan.odb" \
	  $(TILE_ENV) $(OPENROAD) flow/tile/scan.tcl

pdn-tile: scan-tile
	$(STAGE) pdn $(TILE_DIR) "$(TILE_DIR)/2_3_pdn.odb" \
	  "flow/tile/pdn.tcl $(TILE_INPUTS) $(TILE_DIR)/2_2_scan.odb" \
	  $(TILE_ENV) STRAP_WIDTH=$(TILE_STRAP_WIDTH) STRAP_PITCH=$(TILE_STRAP_PITCH) \
	  $(OPENROAD) flow/tile/pdn.tcl

global-place-tile: pdn-tile
	$(STAGE) global_place $(TILE_DIR) "$(TILE_DIR)/3_1_global_place.odb" \
	  "flow/tile/global_place.tcl $(TILE_INPUTS) $(TILE_DIR)/2_3_pdn.odb" \
	  $(TILE_ENV) PLACE_DENSITY=$(TILE_PLACE_DENSITY) HISTORY_SPREAD=$(TILE_HISTORY_SPREAD) \
	  HISTORY_DENSITY=$(TILE_HISTORY_DENSITY) \
	  $(OPENROAD) flow/tile/global_place.tcl

repair-tile: global-place-tile
	$(STAGE) repair $(TILE_DIR) "$(TILE_DIR)/3_2_repair.odb" \
	  "flow/tile/repair.tcl $(TILE_INPUTS) $(TILE_DIR)/3_1_global_place.odb" \
	  $(TILE_ENV) SETUP_MARGIN=$(TILE_SETUP_MARGIN) $(OPENROAD) flow/tile/repair.tcl

place-tile: repair-tile
	$(STAGE) detail_place $(TILE_DIR) "$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def" \
	  "flow/tile/detail_place.tcl $(TILE_INPUTS) $(TILE_DIR)/3_2_repair.odb" \
	  $(TILE_ENV) $(OPENROAD) flow/tile/detail_place.tcl

# The hand-off views of the routed tile. The timing views are written one corner a session,
# since with several corners loaded the fast view takes the slow clock-to-output.
# The Liberty view of one corner, as a stage. The core's stages that read these views call the
# same stage with STAGE_CHECK=1 (TILE_VIEWS_CURRENT), so that a core run with abstract-tile
# left out (make -o abstract-tile) stops instead of reading views of an older tile.
ABSTRACT_LIB = bash flow/stage.sh abstract_$(1) $(TILE_DIR) "$(TILE_DIR)/gsbf_tile_$(1).lib" \
  "flow/tile/abstract.tcl $(TILE_INPUTS) $(LIB_TYP) $(LIB_FAST) $(TILE_DIR)/6_final.odb \
  $(TILE_DIR)/6_final_$(1).spef" \
  $(TILE_ENV) CORNER=$(1) VIEW=lib $(OPENROAD) flow/tile/abstract.tcl
TILE_VIEWS_CURRENT = @$(foreach corner,slow typ fast,STAGE_CHECK=1 $(call ABSTRACT_LIB,$(corner)) >/dev/null &&) true

abstract-tile: eco-tile
	$(STAGE) abstract_lef $(TILE_DIR) "$(TILE_DIR)/gsbf_tile.lef" \
	  "flow/tile/abstract.tcl $(TILE_INPUTS) $(TILE_DIR)/6_final.odb" \
	  $(TILE_ENV) CORNER=slow VIEW=lef $(OPENROAD) flow/tile/abstract.tcl
	@$(call ABSTRACT_LIB,slow)
	@$(call ABSTRACT_LIB,typ)
	@$(call ABSTRACT_LIB,fast)
	$(STAGE) netlist $(TILE_DIR) "$(TILE_DIR)/gsbf_tile.v" "$(TILE_DIR)/6_final.v" \
	  sh -c '{ echo "// Copied by make abstract-tile from 6_final.v"; \
	  cat $(TILE_DIR)/6_final.v; } >$(TILE_DIR)/gsbf_tile.v'
	$(STAGE) sdc $(TILE_DIR) "$(TILE_DIR)/gsbf_tile_func.sdc $(TILE_DIR)/gsbf_tile_shift.sdc" \
	  "constraints/gsbf_tile_func.sdc constraints/gsbf_tile_shift.sdc" \
	  sh -c 'for mode in func shift; do \
	  { echo "# Copied by make abstract-tile from constraints/gsbf_tile_$$mode.sdc"; \
	  cat constraints/gsbf_tile_$$mode.sdc; } >$(TILE_DIR)/gsbf_tile_$$mode.sdc; done'

image-tile: place-tile
	$(STAGE) image $(TILE_DIR) "$(TILE_DIR)/reports/place.png" \
	  "flow/tile/image.py $(TECH_LEF) $(SC_LEF) $(TILE_DIR)/3_place.def" \
	  env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS= \
	  $(PYTHON) flow/tile/image.py $(TILE_DIR)/3_place.def $(TILE_DIR)/reports/place.png

congestion-tile: groute-tile
	$(STAGE) congestion $(TILE_DIR) "$(TILE_DIR)/reports/congestion.txt" \
	  "flow/tile/congestion.tcl flow/tile/backend.tcl $(TILE_INPUTS) $(TILE_DIR)/5_1_groute.odb" \
	  $(TILE_ENV) MAX_USAGE=$(TILE_MAX_HISTORY_USAGE) HISTORY_DERATE=$(TILE_HISTORY_DERATE) \
	  $(OPENROAD) flow/tile/congestion.tcl

# The CI run stops at global placement, whose stage fails on an unconstrained endpoint, an
# SDC name that matches nothing, an illegal macro or a supply pin off its net.
ci-flow: global-place-tile

# The placed levels against the floorplan and scan targets, with the flow's own settings.
check-floorplan:
	env TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_PLACED_GROWTH=$(TILE_PLACED_GROWTH) \
	  TILE_ROUTING_LAYERS=$(TILE_ROUTING_LAYERS) CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  CORE_MACRO_HALO=$(CORE_MACRO_HALO) CORE_ROUTING_LAYERS=$(CORE_ROUTING_LAYERS) \
	  $(OPENROAD) flow/check_floorplan.tcl

# GSBF_CORE
synth-core:
	$(STAGE) synth $(CORE_DIR) "$(CORE_DIR)/1_synth.v" \
	  "flow/synth.tcl $(RTL) $(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  $(call SYNTH_ENV,gsbf_core,$(CORE_DIR),$(CORE_UNITS),gsbf_tile) \
	  $(YOSYS) flow/synth.tcl

# GSBF_CORE LAYOUT
include flow/core/core.mk

# GSBF_TILE LAYOUT AFTER PLACEMENT
include flow/tile/backend.mk

include flow/handoff.mk

# OWN CHECKS
include checks/design.mk
include checks/netlist.mk
include checks/antenna.mk

# POWER
# Sign-off's power of each level by kind of cell, unit, clock part and flow step (runs/power.rst).
# The core counts each tile at its own sign-off's figure, as sign-off does.
POWER_DIR := build/power
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_breakdown.py --instances build/signoff/gsbf_tile/power/instances.tsv \
	  --report build/signoff/gsbf_tile/report.json --synth $(TILE_DIR)/1_synth.v --lef $(SC_LEF) \
	  --title "gsbf_tile at sign-off" --out $(POWER_DIR)/gsbf_tile.txt
	$(PYTHON) flow/power_breakdown.py --instances build/signoff/gsbf_core/power/instances.tsv \
	  --report build/signoff/gsbf_core/report.json --synth $(CORE_DIR)/1_synth.v --lef $(SC_LEF) \
	  --lef $(SRAM_LEF) --lef $(TILE_DIR)/gsbf_tile.lef \
	  --block gsbf_tile=build/signoff/gsbf_tile/report.json \
	  --title "gsbf_core at sign-off" --out $(POWER_DIR)/gsbf_core.txt

# The flow's estimate at the tree stage, for judging a change before routing
POWER_ESTIMATE_ENV = env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) LIB_TYP=$(LIB_TYP) \
  PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE=placement INPUT_ACTIVITY=0.1
.PHONY: power-estimate-tile power-estimate-core
power-estimate-tile:
	@mkdir -p $(POWER_DIR)
	$(POWER_ESTIMATE_ENV) DATABASE=$(TILE_DIR)/4_cts.odb MACRO_LEFS= MACRO_LIBS_TYP= \
	  SDC=$(TILE_SDC) REPORT=$(POWER_DIR)/gsbf_tile_estimate.txt $(OPENROAD) flow/power_estimate.tcl

power-estimate-core:
	@mkdir -p $(POWER_DIR)
	$(POWER_ESTIMATE_ENV) DATABASE=$(CORE_DIR)/4_cts.odb MACRO_LEFS="$(SRAM_LEF) $(CORE_TILE_LEF)" \
	  MACRO_LIBS_TYP="$(SRAM_LIB_TYP) $(CORE_TILE_VIEWS)/gsbf_tile_typ.lib" SDC=$(CORE_SDC) \
	  REPORT=$(POWER_DIR)/gsbf_core_estimate.txt $(OPENROAD) flow/power_estimate.tcl

# SIGN-OFF
# Both levels from the committed files to GDS, sign-off on each and the project's own checks.
.PHONY: signoff
signoff:
	bash flow/signoff.sh
