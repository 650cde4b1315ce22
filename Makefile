# txenc build

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all kit model sim signoff ci clean

all: line_pair-place txenc-place

include flow/common/common.mk
include flow/line_pair/line_pair.mk
include flow/txenc/txenc.mk
include model/model.mk
include checks/checks.mk
include checks/latency.mk
include flow/handoff/handoff.mk

# Rebuild both levels to GDS, the partition's ECO included, then run the
# sign-off command at both levels and the project's own checks. It takes hours and runs outside CI. Every
# part runs even when an earlier one fails, and the target fails at the end.
signoff:
	$(MAKE) line_pair-eco
	$(MAKE) line_pair-abstract
	$(MAKE) txenc-final
	status=0; \
	signoff run signoff/line_pair.toml -j $(THREADS) || status=1; \
	signoff run signoff/txenc.toml -j $(THREADS) || status=1; \
	for target in line_pair-scan-check line_pair-scan-check-fault txenc-scan-check txenc-scan-check-fault \
	    checks check-faults withdrawn-check line_pair-check txenc-check-floorplan \
	    latency-check latency-check-fault handoff handoff-compare; do \
	  $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status
