# OWN CHECKS ON THE RTL AND LAYOUT
DESIGN_CHECKS_DIR := build/checks1
GDS ?= $(CORE_DIR)/6_final.gds
TOP ?= gsbf_core

.PHONY: check-latency check-latency-bad check-xprop check-xprop-bad check-tm2 check-tm2-bad

# LATENCY
check-latency:
	@env OUT=$(DESIGN_CHECKS_DIR)/latency RTL="$(RTL)" bash checks/latency.sh

# Four more write stages must break the 15-cycle limit, and a run without enable must find
# nothing to measure.
check-latency-bad:
	@if env OUT=$(DESIGN_CHECKS_DIR)/latency_stages RTL="$(RTL)" EXTRA_STAGES=4 bash checks/latency.sh; then \
	  echo "check-latency passed a design with four more stages"; exit 1; fi
	@grep -q "^LATENCY FAIL: 16 cycles" $(DESIGN_CHECKS_DIR)/latency_stages/latency.log
	@if env OUT=$(DESIGN_CHECKS_DIR)/latency_idle RTL="$(RTL)" PLUSARGS=+no_enable bash checks/latency.sh; then \
	  echo "check-latency passed a run without frames"; exit 1; fi
	@grep -q "^LATENCY FAIL: nothing measured" $(DESIGN_CHECKS_DIR)/latency_idle/latency.log
	@echo "check-latency-bad: both bad inputs failed as they should"

# FOUR-STATE RESET
check-xprop:
	@env OUT=$(DESIGN_CHECKS_DIR)/xprop bash checks/xprop.sh

# The bo_valid flop without its reset must show up as unknown.
check-xprop-bad:
	@if env OUT=$(DESIGN_CHECKS_DIR)/xprop_unreset UNRESET=u_out_buffer.bo_valid_reg bash checks/xprop.sh; then \
	  echo "check-xprop passed a netlist with an unreset bo_valid"; exit 1; fi
	@grep -q "^UNKNOWN bo_valid" $(DESIGN_CHECKS_DIR)/xprop_unreset/xprop.log
	@echo "check-xprop-bad: the unreset flop failed as it should"

# OUTPUT BUFFER ENABLES
# The held enable terms against the terms that they stand for, proven by induction.
.PHONY: check-enables check-enables-bad
check-enables:
	@env OUT=$(DESIGN_CHECKS_DIR)/enables PLATFORM_DIR=$(PLATFORM_DIR) bash checks/enable_invariant.sh

# A copy whose high SRAMs' held term takes the low SRAMs' write must fail.
check-enables-bad:
	@if env OUT=$(DESIGN_CHECKS_DIR)/enables_bad PLATFORM_DIR=$(PLATFORM_DIR) BAD=1 bash checks/enable_invariant.sh; then \
	  echo "check-enables passed a wrong held term"; exit 1; fi
	@grep -q "^Reached maximum number of time steps -> proof failed\|^Induction step failed" $(DESIGN_CHECKS_DIR)/enables_bad/proof.log
	@echo "check-enables-bad: the wrong held term failed as it should"

# RESET INTO THE WEIGHT SRAMS
# Every register whose output reaches a weight SRAM pin, none with an asynchronous clear or
# preset, since the timer follows no path through those arcs.
.PHONY: check-sram-reset check-sram-reset-bad
check-sram-reset:
	@env OUT=$(DESIGN_CHECKS_DIR)/sram_reset PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) bash checks/sram_reset.sh

# A copy whose SRAM enable and write registers take rst_n asynchronously, as release 1.4's did,
# must fail.
check-sram-reset-bad:
	@if env OUT=$(DESIGN_CHECKS_DIR)/sram_reset_bad PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) BAD=1 bash checks/sram_reset.sh; then \
	  echo "check-sram-reset passed an asynchronously cleared SRAM enable"; exit 1; fi
	@grep -q "^ASYNC .* u_weight_mem.sram_enable -> 4 pins (A_MEN)" $(DESIGN_CHECKS_DIR)/sram_reset_bad/sram_reset.log
	@grep -q "^SRAM RESET FAIL: 2 of " $(DESIGN_CHECKS_DIR)/sram_reset_bad/sram_reset.log
	@echo "check-sram-reset-bad: the asynchronously cleared enable failed as it should"

# TOPMETAL2 SPACING
# A level without TopMetal2 (the tile) passes only with TM2_ALLOW_EMPTY=1.
check-tm2:
	@$(PYTHON) checks/tm2_spacing.py $(GDS) $(TOP) $(if $(TM2_ALLOW_EMPTY),--allow-empty)

# tm2_good keeps TM2.bR at its limits and every tm2_bad_* cell breaks it once.
check-tm2-bad:
	@mkdir -p $(DESIGN_CHECKS_DIR)/tm2
	@cells="$$($(PYTHON) tests/cases/tm2_spacing/make_gds.py $(DESIGN_CHECKS_DIR)/tm2/tm2_lines.gds)" || exit 1; \
	for cell in $$cells; do \
	  $(PYTHON) checks/tm2_spacing.py $(DESIGN_CHECKS_DIR)/tm2/tm2_lines.gds $$cell > $(DESIGN_CHECKS_DIR)/tm2/$$cell.log; \
	  status=$$?; \
	  verdict=$$(tail -1 $(DESIGN_CHECKS_DIR)/tm2/$$cell.log); \
	  echo "$$cell: $$verdict"; \
	  case $$cell:$$status:$$verdict in \
	    "tm2_good:0:TM2 PASS" | tm2_bad_*:1:"TM2 FAIL: "*" TM2.bR violations") ;; \
	    *) echo "check-tm2-bad: wrong verdict for $$cell"; exit 1 ;; \
	  esac; \
	done
	@echo "check-tm2-bad: every verdict as expected"

# RTL BENCH FROM RANDOM STARTS
# Reads the bench binary that the core's sign-off built; run signoff on the core first.
.PHONY: check-random-starts check-random-starts-bad
check-random-starts:
	@bash checks/random_starts.sh build/signoff/gsbf_core/bench/obj/bench 4

# A bench that exits 0 without its pass line must fail, and so must a missing binary.
check-random-starts-bad:
	@if bash checks/random_starts.sh /bin/true 4 >/dev/null; then \
	  echo "check-random-starts passed a bench that never printed BENCH PASS"; exit 1; fi
	@if bash checks/random_starts.sh build/no_such_bench 4 >/dev/null; then \
	  echo "check-random-starts passed without a bench"; exit 1; fi
	@echo "check-random-starts-bad: both bad inputs failed as they should"

# ECO NAME LISTS
# Every name in the core's ECO lists a register or macro of the RTL, found in the synthesized
# netlist, and none a cell that synthesis or repair numbered.
.PHONY: check-eco-names check-eco-names-bad
check-eco-names: synth-core
	@mkdir -p $(DESIGN_CHECKS_DIR)/eco_names
	@status=0; $(PYTHON) checks/eco_names.py --makefile flow/core/core.mk --prefix CORE_ \
	  --netlist $(CORE_DIR)/1_synth.v > $(DESIGN_CHECKS_DIR)/eco_names/eco_names.log || status=$$?; \
	  cat $(DESIGN_CHECKS_DIR)/eco_names/eco_names.log; exit $$status

# Six of the eight names in the bad lists must be refused.
check-eco-names-bad: synth-core
	@mkdir -p $(DESIGN_CHECKS_DIR)/eco_names
	@if $(PYTHON) checks/eco_names.py --makefile tests/cases/eco_names/bad.mk --prefix CORE_ \
	  --netlist $(CORE_DIR)/1_synth.v > $(DESIGN_CHECKS_DIR)/eco_names/bad.log; then \
	  echo "check-eco-names passed the bad lists"; exit 1; fi
	@cat $(DESIGN_CHECKS_DIR)/eco_names/bad.log
	@test $$(grep -c '^BAD ' $(DESIGN_CHECKS_DIR)/eco_names/bad.log) = 6
	@grep -q '^ECO NAMES FAIL: 6 of 8 names in 4 lists' $(DESIGN_CHECKS_DIR)/eco_names/bad.log
	@echo "check-eco-names-bad: the six bad names failed as they should"
