# Spare cell checks

# Spares of each level's placed database, and the check's own test on a copy
# that loses one cluster in memory, which must fail
SPARES_ODB_line_pair = $(LINE_PAIR_RESULTS)/3_place.odb
SPARES_ODB_txenc = $(TXENC_RESULTS)/3_place.odb
SPARES_DAMAGE := tests/cases/spares/remove_cluster.tcl

.PHONY: line_pair-check-spares line_pair-check-spares-fault txenc-check-spares txenc-check-spares-fault

line_pair-check-spares txenc-check-spares: %-check-spares:
	CHECK_ODB=$(SPARES_ODB_$*) openroad -exit -no_splash -threads 1 flow/common/check_spares.tcl

line_pair-check-spares-fault txenc-check-spares-fault: %-check-spares-fault:
	mkdir -p build/$*
	status=0; CHECK_ODB=$(SPARES_ODB_$*) CHECK_DAMAGE=$(SPARES_DAMAGE) openroad -exit -no_splash -threads 1 \
	  flow/common/check_spares.tcl > build/$*/check_spares_fault.log 2>&1 || status=$$?; \
	cat build/$*/check_spares_fault.log; \
	if [ $$status -ne 1 ] || ! grep -q "^check_spares: damaged: " build/$*/check_spares_fault.log \
	    || ! grep -q "^check_spares: FAIL: " build/$*/check_spares_fault.log; then \
	  echo "$*-check-spares-fault: exit $$status, wanted 1 with a FAIL on the damaged copy"; exit 1; \
	fi; \
	echo "$*-check-spares-fault: the copy without a cluster failed, as it must"
