# Project checks

CHECKS_OUT := build/checks
# Sessions at once for the flat timing check. Its figures do not depend on it.
CHECKS_JOBS := 3
CHECK_STAGES := 6_final 5_route 4_cts 3_place

# Latest database of a level, else its placed one, which the check then
# reports as missing: $(call latest_odb,LEVEL)
latest_odb = $(or $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),build/$(1)/results/asap7/$(1)/$(CHECK_VARIANT_$(1))/$(stage).odb))),build/$(1)/results/asap7/$(1)/base/3_place.odb)
CHECK_VARIANT_line_pair := eco
CHECK_VARIANT_txenc := eco

# Run a check on a bad input. Exit 1 is the check's own FAIL, and exit 2
# means that it could not run, which proves nothing.
# $(call expect_fail,NAME,COMMAND)
expect_fail = mkdir -p $(CHECKS_OUT)/faults; status=0; $(2) > $(CHECKS_OUT)/faults/$(1).log 2>&1 || status=$$?; \
  cat $(CHECKS_OUT)/faults/$(1).log; \
  if [ $$status -ne 1 ]; then echo "check-faults: $(1): exit $$status, wanted 1 (FAIL)"; exit 1; fi; \
  echo "check-faults: $(1) failed on its bad input, as it must"

.PHONY: checks check-fourstate check-slvt check-channels check-flat-timing check-flat-timing-no-parasitics
.PHONY: check-faults check-fault-fourstate check-fault-slvt check-fault-channels check-fault-flat-timing
.PHONY: check-fault-flat-timing-unclocked
.PHONY: check-powerup check-fault-powerup
.PHONY: check-reset-pulse check-fault-reset-pulse

checks: check-fourstate check-powerup check-reset-pulse check-slvt check-channels check-flat-timing

check-fourstate:
	$(PYTHON_EXE) checks/fourstate.py --out $(CHECKS_OUT)/fourstate

check-powerup:
	$(PYTHON_EXE) checks/powerup.py --out $(CHECKS_OUT)/powerup

check-reset-pulse:
	$(PYTHON_EXE) checks/reset_pulse.py --out $(CHECKS_OUT)/reset_pulse

check-slvt:
	$(PYTHON_EXE) checks/slvt.py $(call latest_odb,line_pair) $(call latest_odb,txenc)

check-channels:
	$(PYTHON_EXE) checks/channels.py $(call latest_odb,txenc)

check-flat-timing:
	$(PYTHON_EXE) checks/flat_timing.py --jobs $(CHECKS_JOBS) --out $(CHECKS_OUT)/flat_timing

# Time the placed levels before any SPEF exists. Its PASS is not a sign-off
# figure and says so.
check-flat-timing-no-parasitics:
	$(PYTHON_EXE) checks/flat_timing.py --no-parasitics --jobs $(CHECKS_JOBS) --out $(CHECKS_OUT)/flat_timing

# each check on its bad input
check-faults: check-fault-fourstate check-fault-powerup check-fault-reset-pulse check-fault-slvt check-fault-channels \
  check-fault-flat-timing check-fault-flat-timing-unclocked

# Remove the reset of the swap controller's count-valid flop in a copy of the RTL.
check-fault-fourstate:
	rm -rf $(CHECKS_OUT)/faults/fourstate
	mkdir -p $(CHECKS_OUT)/faults/fourstate
	cp -r rtl $(CHECKS_OUT)/faults/fourstate/
	patch --batch --forward -p0 -d $(CHECKS_OUT)/faults/fourstate < tests/cases/fourstate/count_valid_reset.patch
	@$(call expect_fail,fourstate,$(PYTHON_EXE) checks/fourstate.py --rtl $(CHECKS_OUT)/faults/fourstate/rtl --out $(CHECKS_OUT)/faults/fourstate/work)

# Arm the assertions of both levels at the first cycle of reset in a copy of
# the RTL. The log must show failed starts, not only a non-zero exit.
check-fault-powerup:
	rm -rf $(CHECKS_OUT)/faults/powerup
	mkdir -p $(CHECKS_OUT)/faults/powerup
	cp -r rtl $(CHECKS_OUT)/faults/powerup/
	patch --batch --forward -p0 -d $(CHECKS_OUT)/faults/powerup < tests/cases/powerup/first_cycle_arming.patch
	@$(call expect_fail,powerup,$(PYTHON_EXE) checks/powerup.py --rtl $(CHECKS_OUT)/faults/powerup/rtl --out $(CHECKS_OUT)/faults/powerup/work)
	grep -Eq "^powerup: [0-9]+ starts, [1-9][0-9]* failed$$" $(CHECKS_OUT)/faults/powerup.log || \
	  { echo "check-faults: powerup: no failed starts in the log"; exit 1; }

# Let the mapper's odd-tone delay stage leave reset holding a valid tone, in a
# copy of the RTL. The log must show a beat that differs from the expected one.
check-fault-reset-pulse:
	rm -rf $(CHECKS_OUT)/faults/reset_pulse
	mkdir -p $(CHECKS_OUT)/faults/reset_pulse
	cp -r rtl $(CHECKS_OUT)/faults/reset_pulse/
	patch --batch --forward -p0 -d $(CHECKS_OUT)/faults/reset_pulse < tests/cases/reset_pulse_faults/odd_tone_valid_reset.patch
	@$(call expect_fail,reset_pulse,$(PYTHON_EXE) checks/reset_pulse.py --rtl $(CHECKS_OUT)/faults/reset_pulse/rtl --out $(CHECKS_OUT)/faults/reset_pulse/work)
	grep -Eq "^reset_pulse: error: ERROR edge [0-9]+: strobe [0-9]+ beat [0-9]+: pre_data " $(CHECKS_OUT)/faults/reset_pulse.log || \
	  { echo "check-faults: reset_pulse: no wrong beat in the log"; exit 1; }

check-fault-slvt:
	@$(call expect_fail,slvt,$(PYTHON_EXE) checks/slvt.py tests/cases/slvt/mostly_slvt.v)

# One layout has 20 um between the partition rows, the other 14 um between
# each partition and the nearest queue macro.
check-fault-channels: $(KIT_MANIFEST)
	@$(call expect_fail,channels_row,$(PYTHON_EXE) checks/channels.py tests/cases/channels/wide_row_channel.def \
	  --lef tests/cases/channels/line_pair_outline.lef --lef $(KIT_DIR)/lef/fakeram7_2048x39.lef)
	grep -q "u_pair1 to u_pair0 (west rows) .* 20.000 um  FAIL" $(CHECKS_OUT)/faults/channels_row.log
	@$(call expect_fail,channels_column,$(PYTHON_EXE) checks/channels.py tests/cases/channels/wide_column_channel.def \
	  --lef tests/cases/channels/line_pair_outline.lef --lef $(KIT_DIR)/lef/fakeram7_2048x39.lef)
	grep -q "u_pair0 to the column .* 14.000 um  FAIL" $(CHECKS_OUT)/faults/channels_column.log

# The placed design may fail hold already, so only the setup miss that the
# short period causes counts here.
check-fault-flat-timing:
	@$(call expect_fail,flat_timing,$(PYTHON_EXE) checks/flat_timing.py --no-parasitics --mode func \
	  --sdc tests/cases/flat_timing/short_period.sdc --jobs $(CHECKS_JOBS) --out $(CHECKS_OUT)/faults/flat_timing)
	grep -q "FAIL: negative slack: setup func SS" $(CHECKS_OUT)/faults/flat_timing.log

# Stop every clock gate in shift mode, so that the registers behind the
# gates have no clock. It reads the routed levels with their SPEF.
check-fault-flat-timing-unclocked:
	@$(call expect_fail,flat_timing_unclocked,$(PYTHON_EXE) checks/flat_timing.py --mode shift \
	  --sdc tests/cases/flat_timing/gates_stopped.sdc --jobs $(CHECKS_JOBS) --out $(CHECKS_OUT)/faults/flat_timing_unclocked)
	grep -q "FAIL: unconstrained: shift SS" $(CHECKS_OUT)/faults/flat_timing_unclocked.log
