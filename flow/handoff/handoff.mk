# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Source stage of both levels. A stage before routing gives neither GDS nor
# SPEF, so its hand-off fails the view check and serves only as a trial.
HANDOFF_SOURCE ?= 6_final
HANDOFF_LINE_PAIR_RESULTS ?= $(LINE_PAIR_ECO)
HANDOFF_TXENC_RESULTS ?= $(TXENC_ECO)

# The top's views are written against the partition's own hand-off views.
HANDOFF_PAIR_VIEWS ?= $(HANDOFF_DIR)/line_pair

.PHONY: handoff handoff-line_pair handoff-txenc handoff-check-line_pair handoff-check-txenc handoff-compare
.PHONY: handoff-compare-fault

handoff:
	$(MAKE) --no-print-directory handoff-line_pair
	$(MAKE) --no-print-directory handoff-txenc

# Run a hand-off script in ORFS with one level's configuration:
# $(call handoff_orfs,LEVEL,CONFIG,RESULTS,SCRIPT,LOG STEM,CORNER,VARIABLES)
handoff_orfs = $(call orfs,$(2),$(HANDOFF_WORK)/$(1),$(HANDOFF_THREADS),run CORNERS=$(6) \
  RUN_SCRIPT=$(CURDIR)/flow/handoff/$(4) RUN_LOG_NAME_STEM=$(5) \
  HANDOFF_SOURCE_DIR=$(abspath $(3)) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
  HANDOFF_VIEWS=$(abspath $(HANDOFF_DIR)/$(1)) $(7))

# Liberty and SPEF of one corner, $$corner in the recipe's loop
handoff_timing = $(call handoff_orfs,$(1),$(2),$(3),timing_views.tcl,$(1)_timing_$$corner,$$corner,\
  HANDOFF_SDC=$(abspath constraints/$(1).func.sdc) $(4))

# Write every view of a level: its abstract and netlists, then its Liberty
# and SPEF in one session a corner, then its GDS and its SDC of each mode
# with the port budgets resolved:
# $(call handoff_views,LEVEL,CONFIG,RESULTS,VARIABLES)
define handoff_views
	mkdir -p $(HANDOFF_DIR)/$(1)
	rm -f $(HANDOFF_DIR)/$(1)/*
	$(call handoff_orfs,$(1),$(2),$(3),physical_views.tcl,$(1)_physical,slow,$(4))
	for corner in $(HANDOFF_CORNERS); do $(call handoff_timing,$(1),$(2),$(3),$(4)) || exit 1; done
	if [ -f $(3)/$(HANDOFF_SOURCE).gds ]; then \
	  cp $(3)/$(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(1)/$(1).gds; \
	else \
	  echo "handoff: $(1): no $(3)/$(HANDOFF_SOURCE).gds to copy"; \
	fi
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_orfs,$(1),$(2),$(3),mode_sdc.tcl,$(1)_sdc_$$mode,slow,HANDOFF_MODE=$$mode HANDOFF_PROJECT=$(CURDIR) $(4)) \
	    || exit 1; \
	done
endef

# Check that every view of a level is there and not empty, that its LEF
# keeps the plan's layers, and that none names the withdrawn shape:
# $(call handoff_check,LEVEL,PIN LAYERS,SUPPLY LAYER,TOP LAYER)
handoff_check = $(PYTHON_EXE) flow/handoff/check_views.py --level $(1) --views $(HANDOFF_DIR)/$(1) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  --pin-layers $(2) --supply-layer $(3) --top-layer $(4) --withdrawn-check flow/common/check_withdrawn.py

# Stop before any session when a level's inputs are missing:
# $(call handoff_inputs,LEVEL,FILES,HOW TO BUILD THEM)
handoff_inputs = missing=0; \
  for file in $(2); do \
    if [ ! -s $$file ]; then echo "handoff: $(1): missing input $$file"; missing=1; fi; \
  done; \
  if [ $$missing -ne 0 ]; then echo "handoff: $(1): FAIL: inputs missing; $(3)"; exit 1; fi

# line_pair
# Partitions route on M1 to M6 and bring their supplies out on M6 straps.
handoff-line_pair:
	@$(call handoff_inputs,line_pair,$(HANDOFF_LINE_PAIR_RESULTS)/$(HANDOFF_SOURCE).odb,make line_pair-eco builds them)
	$(call handoff_views,line_pair,$(LINE_PAIR_CONFIG),$(HANDOFF_LINE_PAIR_RESULTS))
	$(MAKE) --no-print-directory handoff-check-line_pair

handoff-check-line_pair:
	$(call handoff_check,line_pair,M1:M6,M6,M6)

# txenc
# The top routes signals on M1 to M7, and M8 and M9 carry only power, with
# the supply pins on M9. Its configuration names no typical libraries, so
# they are given here.
HANDOFF_TXENC_INPUTS = $(HANDOFF_TXENC_RESULTS)/$(HANDOFF_SOURCE).odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PAIR_VIEWS)/line_pair_$(corner).lib)
HANDOFF_TXENC_VARIABLES = TXENC_RTL="$(TXENC_RTL)" TXENC_SDC=$(TXENC_SDC) \
  LINE_PAIR_VIEWS=$(abspath $(HANDOFF_PAIR_VIEWS)) \
  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(KIT_DIR)/lib/fakeram7_2048x39.lib $(abspath $(HANDOFF_PAIR_VIEWS))/line_pair_typ.lib'

handoff-txenc:
	@$(call handoff_inputs,txenc,$(HANDOFF_TXENC_INPUTS),make txenc-final and make handoff-line_pair build them)
	$(call handoff_views,txenc,$(TXENC_CONFIG),$(HANDOFF_TXENC_RESULTS),$(HANDOFF_TXENC_VARIABLES))
	$(MAKE) --no-print-directory handoff-check-txenc

handoff-check-txenc:
	$(call handoff_check,txenc,M1:M7,M9,M9)

# Compare every crossing of the partition pins, timed at SS and FF with the
# partition's Liberty views and flat with its netlist and SPEF.
HANDOFF_COMPARE = $(PYTHON_EXE) flow/handoff/compare_views.py --pair-results $(HANDOFF_LINE_PAIR_RESULTS) \
  --top-results $(HANDOFF_TXENC_RESULTS) --jobs $(HANDOFF_THREADS)

handoff-compare:
	$(HANDOFF_COMPARE) --pair-views $(HANDOFF_PAIR_VIEWS) --out $(HANDOFF_DIR)/compare

# Compare again with one arc of the slow view made faster.
handoff-compare-fault:
	rm -rf $(HANDOFF_DIR)/faults/compare_views
	$(PYTHON_EXE) tests/cases/compare_views/faster_arc.py --views $(HANDOFF_PAIR_VIEWS) \
	  --out $(HANDOFF_DIR)/faults/compare_views/views
	@$(call expect_fail,compare_views,$(HANDOFF_COMPARE) --pair-views $(HANDOFF_DIR)/faults/compare_views/views \
	  --out $(HANDOFF_DIR)/faults/compare_views/compare)
	grep -q "^u_pair0/out_valid,output,SS,setup,.*,views better beyond tolerance" \
	  $(HANDOFF_DIR)/faults/compare_views/compare/pins.csv
