# Table read and swap latency

LATENCY_OUT := build/latency

# Read the flow variants that the other checks read, once checks.mk has named them.
LATENCY_LINE_PAIR_NETLIST = build/line_pair/results/asap7/line_pair/$(or $(CHECK_VARIANT_line_pair),base)/6_final.v
LATENCY_TXENC_NETLIST = build/txenc/results/asap7/txenc/$(or $(CHECK_VARIANT_txenc),base)/6_final.v

LATENCY_RTL = $(PYTHON_EXE) checks/latency.py rtl --out $(LATENCY_OUT)/rtl
LATENCY_LINE_PAIR = $(PYTHON_EXE) checks/latency.py line_pair --netlist $(LATENCY_LINE_PAIR_NETLIST) \
  --out $(LATENCY_OUT)/line_pair
LATENCY_TXENC = $(PYTHON_EXE) checks/latency.py txenc --netlist $(LATENCY_TXENC_NETLIST) \
  --pair-netlist $(LATENCY_LINE_PAIR_NETLIST) --out $(LATENCY_OUT)/txenc

.PHONY: latency-check latency-check-rtl latency-check-line_pair latency-check-txenc latency-check-fault

# Run every variant even when an earlier one fails, and fail at the end.
latency-check:
	status=0; \
	$(LATENCY_RTL) || { echo "latency-check: RTL failed"; status=1; }; \
	$(LATENCY_LINE_PAIR) || { echo "latency-check: line_pair netlist failed"; status=1; }; \
	$(LATENCY_TXENC) || { echo "latency-check: txenc netlist failed"; status=1; }; \
	exit $$status

latency-check-rtl:
	$(LATENCY_RTL)

latency-check-line_pair:
	$(LATENCY_LINE_PAIR)

latency-check-txenc:
	$(LATENCY_TXENC)

# Add a register stage before the tone-entry register in a copy of the RTL.
# Exit 1 is the check's FAIL, and the log must hold a measured count above
# the limit, since the RTL's own assertions fail on this copy too.
latency-check-fault:
	rm -rf $(LATENCY_OUT)/fault
	$(PYTHON_EXE) tests/cases/latency/extra_stage.py --rtl rtl --out $(LATENCY_OUT)/fault/rtl
	status=0; $(PYTHON_EXE) checks/latency.py rtl --rtl $(LATENCY_OUT)/fault/rtl --out $(LATENCY_OUT)/fault/work \
	  > $(LATENCY_OUT)/fault/latency.log 2>&1 || status=$$?; \
	cat $(LATENCY_OUT)/fault/latency.log; \
	if [ $$status -ne 1 ]; then echo "latency-check-fault: exit $$status, wanted 1 (FAIL)"; exit 1; fi; \
	grep -q "FAIL: .*table read.* cycles, above 3" $(LATENCY_OUT)/fault/latency.log || \
	  { echo "latency-check-fault: no table read above 3 cycles in the log"; exit 1; }; \
	echo "latency-check-fault: the extra stage failed the check, as it must"
