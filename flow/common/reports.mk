# Reports for the run record

# Include after the level fragments. Each target reads a finished build and
# writes its report to REPORTS_OUT. To read another build, set LINE_PAIR_WORK,
# TXENC_WORK, KIT_DIR and REPORTS_SIGNOFF, for example
# make line_pair-power-split LINE_PAIR_WORK=/path/build/line_pair KIT_DIR=/path/build/kit \
#   REPORTS_SIGNOFF=/path/build/signoff REPORTS_OUT=/tmp/reports
REPORTS_OUT ?= build/reports
REPORTS_SIGNOFF ?= build/signoff

# final databases and synthesized netlists
LINE_PAIR_FINAL ?= $(LINE_PAIR_ECO)
TXENC_FINAL ?= $(TXENC_ECO)
LINE_PAIR_SYNTH_NETLIST ?= $(LINE_PAIR_RESULTS)/1_2_yosys.v
TXENC_SYNTH_NETLIST ?= $(TXENC_NETLIST)

# TT Liberty of every threshold voltage, the macros' typical views, and the
# partition's view at the top
REPORTS_TT_LIBERTY := $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,\
  $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*)))
LINE_PAIR_POWER_LIBERTY = $(REPORTS_TT_LIBERTY) $(KIT_DIR)/lib/fakeram_256x64.lib
TXENC_POWER_LIBERTY = $(REPORTS_TT_LIBERTY) $(KIT_DIR)/lib/fakeram7_2048x39.lib $(LINE_PAIR_VIEWS)/line_pair_typ.lib

# $(call cell_classes,ODB,NETLIST)
cell_classes = CLASSES_ODB=$(1) CLASSES_NETLIST=$(2) openroad -exit -no_splash -threads 1 flow/common/cell_classes.tcl

# $(call power_split,LEVEL,ODB,LIBERTY,VARIABLES), the variables overriding
# the sign-off inputs where given
power_split = POWER_ODB=$(2) POWER_LIBERTY='$(3)' POWER_SPEF=$(REPORTS_SIGNOFF)/$(1)/parasitics/TT.spef \
  POWER_SDC=constraints/$(1).func.sdc POWER_ACTIVITY=$(REPORTS_SIGNOFF)/$(1)/activity/activity.tcl \
  POWER_SIGNOFF=$(REPORTS_SIGNOFF)/$(1)/report.json POWER_LIMITS=signoff/$(1).limits.toml $(4) \
  openroad -exit -no_splash -threads 1 flow/common/power_split.tcl
LINE_PAIR_POWER_SPLIT = $(call power_split,line_pair,$(LINE_PAIR_FINAL)/6_final.odb,$(LINE_PAIR_POWER_LIBERTY),$(1))

# Run a report on a bad input, where it must end on the given FAIL line:
# $(call reports_fail,NAME,COMMAND,FAIL LINE)
reports_fail = mkdir -p $(REPORTS_OUT)/faults; status=0; $(2) > $(REPORTS_OUT)/faults/$(1).log 2>&1 || status=$$?; \
  tail -n 12 $(REPORTS_OUT)/faults/$(1).log; \
  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(REPORTS_OUT)/faults/$(1).log; then \
    echo "reports: $(1): exit $$status without '$(3)'"; exit 1; fi; \
  echo "reports: $(1) failed on its bad input, as it must"

.PHONY: line_pair-cell-classes txenc-cell-classes cell-classes-fault
.PHONY: line_pair-power-split txenc-power-split power-split-fault

# cells added over synthesis, by class
line_pair-cell-classes:
	mkdir -p $(REPORTS_OUT)
	set -o pipefail; $(call cell_classes,$(LINE_PAIR_FINAL)/6_final.odb,$(LINE_PAIR_SYNTH_NETLIST)) \
	  | tee $(REPORTS_OUT)/line_pair_cell_classes.txt

txenc-cell-classes:
	mkdir -p $(REPORTS_OUT)
	set -o pipefail; $(call cell_classes,$(TXENC_FINAL)/6_final.odb,$(TXENC_SYNTH_NETLIST)) \
	  | tee $(REPORTS_OUT)/txenc_cell_classes.txt

# Rename one synthesized instance in a copy of the partition's netlist, so
# that its cell in the database reads as an added cell of no class.
cell-classes-fault:
	mkdir -p $(REPORTS_OUT)/faults
	sed -E '0,/^  ([A-Za-z0-9_]+) _([0-9]+)_ \(/s//  \1 _\2_renamed (/' $(LINE_PAIR_SYNTH_NETLIST) \
	  > $(REPORTS_OUT)/faults/line_pair_renamed.v
	@$(call reports_fail,cell_classes,$(call cell_classes,$(LINE_PAIR_FINAL)/6_final.odb,$(REPORTS_OUT)/faults/line_pair_renamed.v),added cells fit no class)

# power by group at TT in the workload, against sign-off's total
line_pair-power-split:
	mkdir -p $(REPORTS_OUT)
	set -o pipefail; $(call LINE_PAIR_POWER_SPLIT) | tee $(REPORTS_OUT)/line_pair_power_split.txt

# Each partition counts with its own sign-off power, as in sign-off.
TXENC_POWER_PARTITIONS := POWER_PARTITIONS='line_pair $(REPORTS_SIGNOFF)/line_pair/report.json'
txenc-power-split:
	mkdir -p $(REPORTS_OUT)
	set -o pipefail; $(call power_split,txenc,$(TXENC_FINAL)/6_final.odb,$(TXENC_POWER_LIBERTY),$(TXENC_POWER_PARTITIONS)) \
	  | tee $(REPORTS_OUT)/txenc_power_split.txt

# Read the partition with the top's activity, which names none of its pins,
# then against the top's sign-off total.
power-split-fault:
	@$(call reports_fail,power_split_activity,$(call LINE_PAIR_POWER_SPLIT,POWER_ACTIVITY=$(REPORTS_SIGNOFF)/txenc/activity/activity.tcl),FAIL: only)
	@$(call reports_fail,power_split_total,$(call LINE_PAIR_POWER_SPLIT,POWER_SIGNOFF=$(REPORTS_SIGNOFF)/txenc/report.json),against sign-off)
