# GSBF_TILE LAYOUT AFTER PLACEMENT
TILE_BACKEND_INPUTS = $(TILE_INPUTS) $(LIB_FAST) flow/tile/backend.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves. The hold margin comes on top of the
# SDC's 50 ps uncertainty, since sign-off extracts and times the fast corner on its own.
TILE_CLUSTER_SIZE := 8
TILE_BUFFER_DISTANCE := 100
TILE_CTS_SETUP_MARGIN := 0.10
TILE_HOLD_MARGIN := 0.05

.PHONY: cts-tile

cts-tile: place-tile
	$(STAGE) cts $(TILE_DIR) "$(TILE_DIR)/4_cts.odb" \
	  "flow/tile/cts.tcl $(TILE_BACKEND_INPUTS) $(TILE_DIR)/3_place.odb" \
	  $(TILE_ENV) CLUSTER_SIZE=$(TILE_CLUSTER_SIZE) BUFFER_DISTANCE=$(TILE_BUFFER_DISTANCE) \
	  SETUP_MARGIN=$(TILE_CTS_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(OPENROAD) flow/tile/cts.tcl

# GLOBAL ROUTE
# Diodes are placed at a fifth below the antenna limit, since each later antenna repair costs
# another round of detailed routing. The history region's Metal3 is derated by a tenth of its
# tracks, which keeps the region's GCells under 90% usage.
TILE_ANTENNA_MARGIN := 20
TILE_GROUTE_SETUP_MARGIN := 0.10
TILE_CAP_MARGIN := 20
TILE_HISTORY_DERATE := 0.10
TILE_MAX_HISTORY_USAGE := 90

.PHONY: groute-tile

groute-tile: cts-tile
	$(STAGE) groute $(TILE_DIR) "$(TILE_DIR)/5_1_groute.odb" \
	  "flow/tile/groute.tcl $(TILE_BACKEND_INPUTS) $(TILE_DIR)/4_cts.odb" \
	  $(TILE_ENV) SETUP_MARGIN=$(TILE_GROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  CAP_MARGIN=$(TILE_CAP_MARGIN) ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) \
	  HISTORY_DERATE=$(TILE_HISTORY_DERATE) \
	  $(OPENROAD) flow/tile/groute.tcl

# DETAILED ROUTE
# Sign-off's slow and fast corners take the platform's extraction rules with the capacitance
# 11 to 12% up and down.
TILE_ANTENNA_ROUNDS := 3
TILE_RC_SPREAD := 0.11

.PHONY: route-tile

route-tile: groute-tile
	$(STAGE) route $(TILE_DIR) "$(TILE_DIR)/5_2_route.odb" \
	  "flow/tile/route.tcl $(TILE_BACKEND_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(TILE_DIR)/5_1_groute.odb" \
	  $(TILE_ENV) ANTENNA_ROUNDS=$(TILE_ANTENNA_ROUNDS) RC_SPREAD=$(TILE_RC_SPREAD) \
	  $(OPENROAD) flow/tile/route.tcl

# FILL AND FINAL
# The last repair works on extracted parasitics, so it needs only small margins. The ECO below
# writes the tile's 6_final files, so this stage's own are kept as 6_1_final.
TILE_ECO_MARGIN := 5
TILE_ECO_SETUP_MARGIN := 0.03
TILE_ANTENNA_BUFFER_ROUNDS := 2
TILE_SPEFS := $(foreach corner,typ slow fast,$(TILE_DIR)/6_final_$(corner).spef)
TILE_FINAL_FILES := 6_final.odb 6_final.def 6_final.v $(notdir $(TILE_SPEFS))

.PHONY: final-tile eco-tile gds-tile tile

final-tile: route-tile
	$(STAGE) final $(TILE_DIR) "$(patsubst 6_%,$(TILE_DIR)/6_1_%,$(TILE_FINAL_FILES))" \
	  "flow/tile/final.tcl $(TILE_BACKEND_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(TILE_DIR)/5_2_route.odb $(foreach corner,slow fast,$(TILE_DIR)/5_2_route_$(corner).spef)" \
	  sh -c '$(TILE_ENV) RC_SPREAD=$(TILE_RC_SPREAD) ECO_MARGIN=$(TILE_ECO_MARGIN) \
	  ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  ANTENNA_BUFFER_ROUNDS=$(TILE_ANTENNA_BUFFER_ROUNDS) $(OPENROAD) flow/tile/final.tcl && \
	  for file in $(TILE_FINAL_FILES); do mv $(TILE_DIR)/$$file $(TILE_DIR)/6_1_$${file#6_}; done'

# CONSTANT OUTPUTS
# The free sites nearest to ps_data[0] lay 33 um from its port in the first tile, since input
# buffers fill the tile's north-east corner, and more than 40 um in the tall tile, whose corner
# holds more of the broadcast's input buffers.
TILE_MAX_TIE_DISTANCE := 80

eco-tile: final-tile
	$(STAGE) eco $(TILE_DIR) "$(addprefix $(TILE_DIR)/,$(TILE_FINAL_FILES))" \
	  "flow/tile/eco.tcl $(TILE_BACKEND_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(foreach file,final.odb final_slow.spef final_fast.spef,$(TILE_DIR)/6_1_$(file))" \
	  $(TILE_ENV) RC_SPREAD=$(TILE_RC_SPREAD) MAX_TIE_DISTANCE=$(TILE_MAX_TIE_DISTANCE) \
	  $(OPENROAD) flow/tile/eco.tcl

# GDS
gds-tile: eco-tile
	$(STAGE) gds $(TILE_DIR) "$(TILE_DIR)/6_final.gds" \
	  "flow/tile/gds.py $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/sg13g2.map \
	  $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(TILE_DIR)/6_final.def" \
	  env DESIGN=gsbf_tile TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map CELL_GDS=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(PYTHON) flow/tile/gds.py $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds

# The routed tile with its GDS, the congestion check and the hand-off views.
tile: gds-tile congestion-tile abstract-tile
