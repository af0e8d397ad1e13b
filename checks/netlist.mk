# OWN CHECKS ON NETLISTS
CHECKS_DIR := build/checks2
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WRITE_NETLIST = env PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(1) NETLIST=$(2) SPEF=$(3) \
  LIBERTY="$(4)" $(OPENROAD) checks/write_netlist.tcl

.PHONY: check-scan-tile check-scan-core check-flat-timing check-clocks flat-placed-netlists \
  check-flat-timing-placed check-clocks-placed check-netlist-bad-inputs

# SCAN SHIFT
# Each level is read from its newest database, the routed one once it exists.
SCAN_TILE_DB ?= $(firstword $(wildcard $(TILE_DIR)/6_final.odb) $(TILE_DIR)/3_place.odb)
SCAN_CORE_DB ?= $(firstword $(wildcard $(CORE_DIR)/6_final.odb) $(CORE_DIR)/3_place.odb)
SCAN_CHAINS ?=
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --jobs 2 \
  --liberty $(LIB_SLOW) --liberty $(SRAM_LIB_SLOW) \
  --cell-models $(KIT_MODELS)/sg13g2_stdcell.v --udp $(KIT_MODELS)/sg13g2_udp.v \
  --model $(SRAM_MODELS)/$(SRAM).v --model $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold hresetn=1 \
  $(if $(SCAN_CHAINS),--chains "$(SCAN_CHAINS)")

check-scan-tile:
	$(call WRITE_NETLIST,$(SCAN_TILE_DB),$(CHECKS_DIR)/scan_tile/gsbf_tile.v)
	$(SCAN_SHIFT) --top gsbf_tile --clock clk --netlist $(CHECKS_DIR)/scan_tile/gsbf_tile.v \
	  --out $(CHECKS_DIR)/scan_tile

check-scan-core:
	$(call WRITE_NETLIST,$(SCAN_TILE_DB),$(CHECKS_DIR)/scan_core/gsbf_tile.v)
	$(call WRITE_NETLIST,$(SCAN_CORE_DB),$(CHECKS_DIR)/scan_core/gsbf_core.v)
	$(SCAN_SHIFT) --top gsbf_core --clock clk --clock hclk \
	  --netlist $(CHECKS_DIR)/scan_core/gsbf_core.v --netlist $(CHECKS_DIR)/scan_core/gsbf_tile.v \
	  --out $(CHECKS_DIR)/scan_core

# FLAT TIMING AND CLOCK TREE
# Sign-off writes each level's netlist and extracted parasitics under its output folder.
FLAT_CORE_NETLIST ?= build/signoff/gsbf_core/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/gsbf_tile/layout/final.v
FLAT_CORE_SPEF_SLOW ?= build/signoff/gsbf_core/parasitics/slow_1p08V_125C.spef
FLAT_CORE_SPEF_FAST ?= build/signoff/gsbf_core/parasitics/fast_1p32V_m40C.spef
FLAT_TILE_SPEF_SLOW ?= build/signoff/gsbf_tile/parasitics/slow_1p08V_125C.spef
FLAT_TILE_SPEF_FAST ?= build/signoff/gsbf_tile/parasitics/fast_1p32V_m40C.spef
# Driven nets without parasitics, above which the run fails.
FLAT_MAX_UNANNOTATED ?= 10
FLAT_RUN = $(PYTHON) checks/flat_timing.py --jobs 2 --max-unannotated $(FLAT_MAX_UNANNOTATED)
FLAT_TIMING = $(FLAT_RUN) \
  --mode func=constraints/gsbf_core_func.sdc --mode shift=constraints/gsbf_core_shift.sdc \
  --corner slow="$(LIB_SLOW) $(SRAM_LIB_SLOW)" --corner fast="$(LIB_FAST) $(SRAM_LIB_FAST)"
# Each check runs its own sessions in a folder of its own, so that neither verdict rests on
# reports that the other left.
FLAT_ROUTED = --core-netlist $(FLAT_CORE_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
  --core-spef slow=$(FLAT_CORE_SPEF_SLOW) --core-spef fast=$(FLAT_CORE_SPEF_FAST) \
  --tile-spef slow=$(FLAT_TILE_SPEF_SLOW) --tile-spef fast=$(FLAT_TILE_SPEF_FAST) \
  --clock-tree 1

check-flat-timing:
	$(FLAT_TIMING) --judge timing $(FLAT_ROUTED) --reports $(CHECKS_DIR)/flat_timing

check-clocks:
	$(FLAT_TIMING) --judge clocks $(FLAT_ROUTED) --reports $(CHECKS_DIR)/flat_clocks

# FLAT SMOKE TEST BEFORE ROUTING
# Placement estimates of the parasitics stand in for extraction, one file for both corners.
# Give the tree databases (4_cts.odb) and FLAT_PLACED_CLOCK_TREE=1 to propagate the clocks.
FLAT_PLACED_TILE_DB ?= $(TILE_DIR)/3_place.odb
FLAT_PLACED_CORE_DB ?= $(CORE_DIR)/3_place.odb
FLAT_PLACED_CLOCK_TREE ?= 0
FLAT_PLACED = $(CHECKS_DIR)/flat_placed
FLAT_PLACED_INPUTS = --core-netlist $(FLAT_PLACED)/gsbf_core.v --tile-netlist $(FLAT_PLACED)/gsbf_tile.v \
  --core-spef slow=$(FLAT_PLACED)/gsbf_core.spef --core-spef fast=$(FLAT_PLACED)/gsbf_core.spef \
  --tile-spef slow=$(FLAT_PLACED)/gsbf_tile.spef --tile-spef fast=$(FLAT_PLACED)/gsbf_tile.spef \
  --clock-tree $(FLAT_PLACED_CLOCK_TREE) \
  --smoke "$(FLAT_PLACED_CORE_DB) and $(FLAT_PLACED_TILE_DB), unrouted, with placement-estimated parasitics"

flat-placed-netlists:
	$(call WRITE_NETLIST,$(FLAT_PLACED_TILE_DB),$(FLAT_PLACED)/gsbf_tile.v,$(FLAT_PLACED)/gsbf_tile.spef,$(LIB_SLOW))
	$(call WRITE_NETLIST,$(FLAT_PLACED_CORE_DB),$(FLAT_PLACED)/gsbf_core.v,$(FLAT_PLACED)/gsbf_core.spef,$(LIB_SLOW) $(SRAM_LIB_SLOW))

check-flat-timing-placed: flat-placed-netlists
	$(FLAT_TIMING) --judge timing $(FLAT_PLACED_INPUTS) --reports $(FLAT_PLACED)/timing

check-clocks-placed: flat-placed-netlists
	$(FLAT_TIMING) --judge clocks $(FLAT_PLACED_INPUTS) --reports $(FLAT_PLACED)/clocks

# BAD INPUTS
# Every check above is run once on inputs broken on purpose, and each run must fail.
check-netlist-bad-inputs: flat-placed-netlists
	$(call WRITE_NETLIST,$(SCAN_TILE_DB),$(CHECKS_DIR)/bad_inputs/gsbf_tile.v)
	env WORK=$(CHECKS_DIR)/bad_inputs TILE_SYNTH=$(TILE_DIR)/1_synth.v PLACED=$(FLAT_PLACED) \
	  FUNC_SDC=constraints/gsbf_core_func.sdc SLOW_LIBERTY="$(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	  SCAN_SHIFT='$(SCAN_SHIFT)' FLAT_RUN='$(FLAT_RUN)' bash checks/bad_inputs.sh
