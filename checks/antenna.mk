# STRICT ANTENNA DECK
# The kit's antenna deck with a diode counted only from the layer that joins it. Sign-off runs
# the kit's own deck, which passes a gate whose driver only a higher metal joins, and the core's
# router cannot see the gates behind the tile's inputs. With two threads the deck took 15 minutes
# on the tile and 35 on the core.
GDS ?= $(CORE_DIR)/6_final.gds
TOP ?= gsbf_core
ANTENNA_THREADS := 2
ANTENNA_OUT ?= build/antenna_strict/$(TOP)

.PHONY: check-antenna-strict
check-antenna-strict:
	@env THREADS=$(ANTENNA_THREADS) PYTHON=$(PYTHON) bash flow/antenna_strict.sh $(GDS) $(TOP) $(ANTENNA_OUT)
