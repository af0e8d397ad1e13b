# HAND-OFF VIEWS
# The files that the chip top takes, written from the final databases of both levels. The
# databases are rebuilt first unless HANDOFF_SOURCE is given on the command line, which takes a
# routed core as it stands, with the tile from HANDOFF_TILE_SOURCE.
HANDOFF_SOURCE := $(CORE_DIR)
HANDOFF_TILE_SOURCE := $(TILE_DIR)
HANDOFF_DIR := build/handoff
HANDOFF_CORE := $(HANDOFF_DIR)/gsbf_core
HANDOFF_TILE := $(HANDOFF_DIR)/gsbf_tile
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_AFTER = $(if $(filter command line,$(origin HANDOFF_SOURCE)),,$(1))

# The levels' view scripts read 6_final.odb, and the tile's its SPEF, from their own output
# folder, so they run in session folders that link the sources.
HANDOFF_SESSION := $(HANDOFF_DIR)/session
HANDOFF_LINK = mkdir -p $(HANDOFF_SESSION)/$(1) && \
  $(foreach file,$(3),ln -sfn $(abspath $(2))/$(file) $(HANDOFF_SESSION)/$(1)/$(file) &&) true

HANDOFF_ENV = env FLOW_DIR=flow THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) LIB_SLOW=$(LIB_SLOW) LIB_TYP=$(LIB_TYP) \
  LIB_FAST=$(LIB_FAST) C_SPREAD=$(CORE_C_SPREAD)
HANDOFF_CORE_ENV = $(HANDOFF_ENV) DESIGN=gsbf_core OUT_DIR=$(HANDOFF_SESSION)/gsbf_core \
  MACRO_LEFS="$(SRAM_LEF) $(HANDOFF_TILE_SOURCE)/gsbf_tile.lef" \
  MACRO_LIBS_SLOW="$(SRAM_LIB_SLOW) $(HANDOFF_TILE)/gsbf_tile_slow.lib" \
  MACRO_LIBS_TYP="$(SRAM_LIB_TYP) $(HANDOFF_TILE)/gsbf_tile_typ.lib" \
  MACRO_LIBS_FAST="$(SRAM_LIB_FAST) $(HANDOFF_TILE)/gsbf_tile_fast.lib" \
  SDC=$(CORE_SDC) HANDOFF=$(HANDOFF_CORE) DATABASE=$(HANDOFF_SOURCE)/6_final.odb
HANDOFF_CORE_INPUTS = flow/common.tcl $(KIT_FILES) $(LIB_TYP) $(LIB_FAST) $(SRAM_LEF) \
  $(SRAM_LIB_SLOW) $(SRAM_LIB_TYP) $(SRAM_LIB_FAST) $(HANDOFF_TILE_SOURCE)/gsbf_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/gsbf_tile_$(corner).lib) \
  $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_TILE_ENV = $(HANDOFF_ENV) DESIGN=gsbf_tile OUT_DIR=$(HANDOFF_SESSION)/gsbf_tile \
  MACRO_LEFS= MACRO_LIBS_SLOW= MACRO_LIBS_TYP= MACRO_LIBS_FAST= SDC=$(TILE_SDC) \
  HANDOFF=$(HANDOFF_TILE) DATABASE=$(HANDOFF_TILE_SOURCE)/6_final.odb
HANDOFF_TILE_INPUTS = flow/common.tcl $(KIT_FILES) $(LIB_TYP) $(LIB_FAST) \
  $(HANDOFF_TILE_SOURCE)/6_final.odb

.PHONY: handoff handoff-core handoff-tile

handoff: handoff-tile handoff-core

# GSBF_TILE
# The tile's timing views are written again from its own SPEF, since the copies in its build
# folder still hold the constraints' drivers and derates.
handoff-tile: $(call HANDOFF_AFTER,gds-tile eco-tile)
	@$(call HANDOFF_LINK,gsbf_tile,$(HANDOFF_TILE_SOURCE),6_final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef))
	$(STAGE) tile_gds $(HANDOFF_DIR) "$(HANDOFF_TILE)/gsbf_tile.gds" "$(HANDOFF_TILE_SOURCE)/6_final.gds" \
	  sh -c 'mkdir -p $(HANDOFF_TILE) && cp $(HANDOFF_TILE_SOURCE)/6_final.gds $(HANDOFF_TILE)/gsbf_tile.gds'
	$(STAGE) tile_lef $(HANDOFF_DIR) "$(HANDOFF_TILE)/gsbf_tile.lef" \
	  "flow/tile/abstract.tcl flow/handoff/antenna.py $(HANDOFF_TILE_INPUTS)" \
	  sh -c '$(HANDOFF_TILE_ENV) CORNER=slow VIEW=lef $(OPENROAD) flow/tile/abstract.tcl && \
	  $(HANDOFF_TILE_ENV) LEF_IN=$(HANDOFF_SESSION)/gsbf_tile/gsbf_tile.lef \
	  LEF_OUT=$(HANDOFF_TILE)/gsbf_tile.lef \
	  GENERATOR="Written by write_abstract_lef in flow/tile/abstract.tcl, antenna figures by flow/handoff/antenna.py" \
	  $(OPENROAD) -python flow/handoff/antenna.py'
	@for corner in $(HANDOFF_CORNERS); do \
	  bash flow/stage.sh tile_$$corner $(HANDOFF_DIR) \
	    "$(HANDOFF_TILE)/gsbf_tile_$$corner.lib $(HANDOFF_TILE)/gsbf_tile_$$corner.spef" \
	    "flow/handoff/views.tcl flow/tile/abstract.tcl $(TILE_SDC) $(HANDOFF_TILE_INPUTS) \
	    $(HANDOFF_TILE_SOURCE)/6_final_$$corner.spef" \
	    sh -c "$(HANDOFF_TILE_ENV) CORNER=$$corner VIEW=lib VIEW_SCRIPT=flow/tile/abstract.tcl \
	    $(OPENROAD) flow/handoff/views.tcl && \
	    cp $(HANDOFF_TILE_SOURCE)/6_final_$$corner.spef $(HANDOFF_TILE)/gsbf_tile_$$corner.spef" || exit 1; \
	done
	$(STAGE) tile_netlist $(HANDOFF_DIR) "$(HANDOFF_TILE)/gsbf_tile.v $(HANDOFF_TILE)/gsbf_tile_power.v" \
	  "flow/handoff/netlist.tcl $(HANDOFF_TILE_INPUTS)" \
	  $(HANDOFF_TILE_ENV) $(OPENROAD) flow/handoff/netlist.tcl
	@for mode in $(HANDOFF_MODES); do \
	  bash flow/stage.sh tile_sdc_$$mode $(HANDOFF_DIR) "$(HANDOFF_TILE)/gsbf_tile_$$mode.sdc" \
	    "flow/handoff/sdc.tcl constraints/gsbf_tile_$$mode.sdc /opt/signoff/sdc.tcl \
	    $(HANDOFF_TILE_SOURCE)/6_final_slow.spef $(HANDOFF_TILE_INPUTS)" \
	    $(HANDOFF_TILE_ENV) SDC=constraints/gsbf_tile_$$mode.sdc MODE=$$mode \
	    SPEF=$(HANDOFF_TILE_SOURCE)/6_final_slow.spef $(OPENROAD) flow/handoff/sdc.tcl || exit 1; \
	done

# GSBF_CORE
# The core's GDS already holds the tiles and the SRAMs. Its sessions time the tiles by the
# hand-off's own views of them.
handoff-core: handoff-tile $(call HANDOFF_AFTER,gds-core)
	@$(call HANDOFF_LINK,gsbf_core,$(HANDOFF_SOURCE),6_final.odb)
	$(STAGE) core_gds $(HANDOFF_DIR) "$(HANDOFF_CORE)/gsbf_core.gds" "$(HANDOFF_SOURCE)/6_final.gds" \
	  sh -c 'mkdir -p $(HANDOFF_CORE) && cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_CORE)/gsbf_core.gds'
	$(STAGE) core_lef $(HANDOFF_DIR) "$(HANDOFF_CORE)/gsbf_core.lef" \
	  "flow/core/views.tcl flow/handoff/antenna.py $(HANDOFF_CORE_INPUTS)" \
	  sh -c '$(HANDOFF_CORE_ENV) CORNER=slow VIEW=lef $(OPENROAD) flow/core/views.tcl && \
	  $(HANDOFF_CORE_ENV) LEF_IN=$(HANDOFF_SESSION)/gsbf_core/gsbf_core.lef \
	  LEF_OUT=$(HANDOFF_CORE)/gsbf_core.lef \
	  GENERATOR="Written by write_abstract_lef in flow/core/views.tcl, antenna figures by flow/handoff/antenna.py" \
	  $(OPENROAD) -python flow/handoff/antenna.py'
	@for corner in $(HANDOFF_CORNERS); do \
	  bash flow/stage.sh core_$$corner $(HANDOFF_DIR) \
	    "$(HANDOFF_CORE)/gsbf_core_$$corner.lib $(HANDOFF_CORE)/gsbf_core_$$corner.spef" \
	    "flow/handoff/views.tcl flow/core/views.tcl $(CORE_RCX_RULES) $(HANDOFF_CORE_INPUTS)" \
	    $(HANDOFF_CORE_ENV) CORNER=$$corner VIEW=lib VIEW_SCRIPT=flow/core/views.tcl \
	    RCX_RULES=$(CORE_RCX_RULES) $(OPENROAD) flow/handoff/views.tcl || exit 1; \
	done
	$(STAGE) core_netlist $(HANDOFF_DIR) "$(HANDOFF_CORE)/gsbf_core.v $(HANDOFF_CORE)/gsbf_core_power.v" \
	  "flow/handoff/netlist.tcl $(HANDOFF_CORE_INPUTS)" \
	  $(HANDOFF_CORE_ENV) $(OPENROAD) flow/handoff/netlist.tcl
	@for mode in $(HANDOFF_MODES); do \
	  bash flow/stage.sh core_sdc_$$mode $(HANDOFF_DIR) "$(HANDOFF_CORE)/gsbf_core_$$mode.sdc" \
	    "flow/handoff/sdc.tcl constraints/gsbf_core_$$mode.sdc /opt/signoff/sdc.tcl \
	    $(HANDOFF_CORE)/gsbf_core_slow.spef $(HANDOFF_CORE_INPUTS)" \
	    $(HANDOFF_CORE_ENV) SDC=constraints/gsbf_core_$$mode.sdc MODE=$$mode \
	    SPEF=$(HANDOFF_CORE)/gsbf_core_slow.spef $(OPENROAD) flow/handoff/sdc.tcl || exit 1; \
	done

# CHECK OF THE CORE'S TIMING VIEW
# The port paths of a wrapper around the core's Liberty against the same paths on the routed
# core with its SPEF, at the slow and the fast corner, one session each. The limit is argued
# in the run record of the views. The view's Liberty may name $$corner, or $$other for the
# other corner.
VIEW_CHECK_DIR := $(HANDOFF_DIR)_check
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_LIMIT_PS := 50
VIEW_CHECK_LIBERTY = $(HANDOFF_CORE)/gsbf_core_$$corner.lib
VIEW_CHECK_ENV = $(HANDOFF_CORE_ENV) CORE_LEF=$(HANDOFF_CORE)/gsbf_core.lef
VIEW_CHECK = mkdir -p $(1) && rm -f $(1)/layout_*.txt $(1)/view_*.txt && \
  for corner in $(VIEW_CHECK_CORNERS); do \
    other=$$(if [ $$corner = slow ]; then echo fast; else echo slow; fi); \
    for side in layout view; do \
      echo "check-views: $$side side, $$corner corner"; \
      $(VIEW_CHECK_ENV) OUT_DIR=$(1) CORNER=$$corner SIDE=$$side LIBERTY=$(2) \
        SPEF=$(HANDOFF_CORE)/gsbf_core_$$corner.spef RESULT=$(1)/$${side}_$$corner.txt \
        $(OPENROAD) checks/view_timing.tcl >$(1)/$${side}_$$corner.log 2>&1 || \
        { tail -n 20 $(1)/$${side}_$$corner.log; exit 1; }; \
    done; \
  done && \
  $(PYTHON) checks/view_timing.py $(1) --corners $(VIEW_CHECK_CORNERS) --limit-ps $(VIEW_CHECK_LIMIT_PS)

.PHONY: check-views check-views-bad

check-views: handoff-core
	@$(call VIEW_CHECK,$(VIEW_CHECK_DIR),$(VIEW_CHECK_LIBERTY))

# Each corner's layout against the other corner's view must fail.
check-views-bad: handoff-core
	@mkdir -p $(VIEW_CHECK_DIR)
	@if $(call VIEW_CHECK,$(VIEW_CHECK_DIR)/other_corner,$(HANDOFF_CORE)/gsbf_core_$$other.lib) \
	    >$(VIEW_CHECK_DIR)/other_corner.txt; then \
	  cat $(VIEW_CHECK_DIR)/other_corner.txt; echo "check-views passed the other corner's views"; exit 1; fi
	@grep "^VIEW TIMING FAIL" $(VIEW_CHECK_DIR)/other_corner.txt
	@echo "check-views-bad: the other corner's views failed as they should"
