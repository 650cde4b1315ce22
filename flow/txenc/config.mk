# txenc top, ORFS design configuration

export PLATFORM = asap7
export DESIGN_NAME = txenc
export DESIGN_NICKNAME = txenc

TXENC_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# design
export VERILOG_FILES = $(TXENC_RTL)
export SDC_FILE = $(TXENC_SDC)

# Flops and clock buffers come from the first flavour. The sign-off driver
# BUFx4_ASAP7_75t_R needs the RVT libraries loaded as well.
export ASAP7_USE_VT = LVT RVT

# macros
# The queue macro views come from the run-time kit copy, never the platform.
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_2048x39.lef $(LINE_PAIR_VIEWS)/line_pair.lef
# The table macro's Liberty is read too, only so that the partition's RTL,
# which synthesis reads but keeps as a black box, names no unknown module.
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/fakeram7_2048x39.lib $(KIT_DIR)/lib/fakeram_256x64.lib
export ADDITIONAL_GDS = $(LINE_PAIR_GDS)

# corners
# Synthesis maps at the slow corner. Placement and later stages repair at
# slow and fast together, each with the partition's own view of that corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_DIR)/lib/fakeram7_2048x39.lib \
  $(LINE_PAIR_VIEWS)/line_pair_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_DIR)/lib/fakeram7_2048x39.lib \
  $(LINE_PAIR_VIEWS)/line_pair_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
# The partition is a hardened macro. Synthesis takes its ports from the RTL,
# so the top synthesizes before the partition's views exist.
export SYNTH_BLACKBOXES = line_pair
# Carry chains are left to ABC, since the stock adder map (FAx1, HAxp5) is
# slow at the slow corner, and synth's own quick ABC pass is skipped.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TXENC_DIR)synth_canonicalize.tcl

# floorplan
# The core follows the partition's outline. Across: two partitions, two
# 12 um vertical channels (flow/txenc/macros.tcl) and the 101.32 um queue
# column (four 20.33 um macros, the 12 um centre gap and two halos between
# back-to-back macros). Every channel is measured between macro edges, with
# the halos inside it. Up: two partitions, the 12 um channel and a 7 um port strip
# at each end. Both are rounded up to whole sites and rows. The die adds
# 0.54 um all round, so that the pass-through pins on M6 stay clear of the
# M6 straps, which end at the core.
TXENC_PAIR_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LINE_PAIR_VIEWS)/line_pair.lef 2>/dev/null)
TXENC_CORE_SIZE := $(shell echo $(TXENC_PAIR_SIZE) | awk '{ \
  width = 2 * $$1 + 2 * 12 + 101.32; height = 2 * $$2 + 12 + 2 * 7; \
  printf "%.3f %.3f", (int(width / 0.054) + 2) * 0.054, (int(height / 0.27) + 1) * 0.27 }')
ifneq ($(TXENC_PAIR_SIZE),)
export CORE_AREA = $(shell echo $(TXENC_CORE_SIZE) | awk '{ printf "0.54 0.54 %.3f %.3f", $$1 + 0.54, $$2 + 0.54 }')
export DIE_AREA = $(shell echo $(TXENC_CORE_SIZE) | awk '{ printf "0 0 %.3f %.3f", $$1 + 1.08, $$2 + 1.08 }')
endif
export FOOTPRINT_TCL = $(TXENC_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(TXENC_DIR)macros.tcl
# Halos are 2 um, set explicitly. The platform's 10 um would not fit the
# column beside the queue macros.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TXENC_DIR)pdn.tcl

# routing layers
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# Swap the flops at the floorplan and stitch the top's own chains once the
# cells have places. The reset synchronizer's clearing stages stay out, and
# so does the scan pipeline, which carries the partition chains and whose
# registers are plain stages of those chains.
export SCAN_KEEP = u_reset.u_sync.clear_stage* u_scan_pipeline.*
export POST_FLOORPLAN_TCL = $(TXENC_DIR)../common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TXENC_DIR)global_place.tcl

# port registers
# global_place.tcl moves every port register beside its pin first
# (flow/common/port_registers.tcl). The pass-through stages are not moved to
# their pins: there, 512 registers filled the ends of the 12 um horizontal
# channel, and global routing overflowed for 30 minutes without converging.
# The output stage's registers are pulled to within 100 um of their pins
# instead. Routed, those within 100 um kept at least 290 ps of output slack
# at SS, and of the 13 beyond 150 um one missed by 22 ps.
export PORT_REGISTER_SKIP = clk_core clk_up rst_core_n scan_en test_mode up_in*
export PORT_REGISTER_REACH = up_out* 100

# placement
export POST_RESIZE_TCL = $(TXENC_DIR)resize.tcl
# The top's cells fill about an eighth of the free core. A high target
# density keeps each unit packed beside its pins and macros.
export PLACE_DENSITY = 0.55

# clock tree and timing repair
# The port budgets follow the built tree, so the SDC is read again after
# the tree and timing is repaired there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TXENC_DIR)pre_cts.tcl
# Buffer the tree's long wires every 60 um. The clk_up tree spans the die
# from one pass-through stage to the other, and its leaves' inputs missed
# the 320 ps slew limit.
export CTS_BUF_DISTANCE = 60
# Build the tree from mid-size buffers, as in the partition. Left to
# choose, the builder took BUFx24 for every buffer (record 17).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(TXENC_DIR)post_cts.tcl
# Repair margins, from the gap between the flow and sign-off (see
# doc/plan.rst, Repair margins). Setup takes the partition's 15 ps. Hold
# was repaired to +12 ps at global route and sign-off read -0.96 ps at FF
# (record 14): 2.6 ps went in legalization, 8.9 ps in detailed routing and
# 1.5 ps between the flow's extraction and sign-off's. The margin is that
# 13 ps gap and 7 ps more. Slew is repaired 40% under the limit. The
# long nets of the horizontal channel read up to 1.49 times their global
# route slew once routed (record 15: an INVx1 into 73 um of wire, 235 ps
# at global route and 330 ps routed at SS), so global route must hold them
# 33% under the 320 ps limit, and the margin keeps 7% more.
# The scan inputs take margins of their own (flow/common/hold_margins.tcl).
# At FF, from global route to the routed top of release 1.1, hold moved by
# at most 10.1 ps on 99% of the links within one clock leaf (1,227 links,
# 13.7 ps at most) and by 19.2 ps on the 75 links between leaves. The
# margins are 11 ps and 20 ps, and the ECO repairs what is left against
# sign-off's extraction.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 20
export SCAN_LEAF_HOLD_SLACK_MARGIN = 11
export SCAN_HOLD_SLACK_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(TXENC_DIR)../common/hold_margins.tcl
export SLEW_MARGIN = 40

# final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TXENC_DIR)layer_rc.tcl
