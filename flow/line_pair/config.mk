# line_pair on ASAP7

export DESIGN_NAME = line_pair
export DESIGN_NICKNAME = line_pair
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LINE_PAIR_DIR := $(PROJECT_DIR)/flow/line_pair
KIT_DIR ?= $(PROJECT_DIR)/build/kit

# sources, as listed in the design's JSON
LINE_PAIR_SOURCES := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/line_pair.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(LINE_PAIR_SOURCES))
export SYNTH_HDL_FRONTEND = slang

# Read the functional SDC with scan_en and test_mode free, so that repair
# also covers the shift paths. POST_CTS_TCL reads it again by LINE_PAIR_SDC,
# since SDC_FILE is gone by then.
export SDC_FILE = $(PROJECT_DIR)/constraints/line_pair.func.sdc
export LINE_PAIR_SDC = $(SDC_FILE)
export LINE_PAIR_TEST_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# table macros from the build's kit copy, never from the platform folder
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/fakeram_256x64.lib

# Vt flavours
# LVT comes first and so gives the flops and clock buffers. RVT serves the
# SDC's port driver and the clock gate wrapper, and SLVT is for repair.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# Map for the slow corner, the one that sets the clock.
export CORNER = WC
# Flatten, so that ABC and the resizer work across the table read multiplexer,
# which straddles module edges at the macro pins.
export SYNTH_HIERARCHICAL = 0
# Skip Yosys's generic ABC pass and the stock FAx1/HAxp5 adder map, which both
# give slow ASAP7 arithmetic at this clock. ABC_AREA stays 0, because its
# script maps for delay and pushes SLVT past the quarter of the cells allowed.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical corner, used only for the top's power view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The die is square, a whole number of 0.54 um steps (two rows), with a
# 1.08 um margin (four rows) to the core. Its side is set so that the
# utilization that utilization.tcl measures at the floorplan, scan flops
# included, comes to 54%.
LINE_PAIR_SIDE ?= 108.54
LINE_PAIR_MARGIN = 1.08
export DIE_AREA = 0 0 $(LINE_PAIR_SIDE) $(LINE_PAIR_SIDE)
export CORE_AREA = $(LINE_PAIR_MARGIN) $(LINE_PAIR_MARGIN) \
  $(shell awk 'BEGIN { print $(LINE_PAIR_SIDE) - $(LINE_PAIR_MARGIN) }') \
  $(shell awk 'BEGIN { print $(LINE_PAIR_SIDE) - $(LINE_PAIR_MARGIN) }')
export FOOTPRINT_TCL = $(LINE_PAIR_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LINE_PAIR_DIR)/macros.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/common/utilization.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

# Limit fanout in placement repair, where the placer can still make room
# for the new buffers (see resize.tcl).
export PRE_RESIZE_TCL = $(LINE_PAIR_DIR)/resize.tcl
export LINE_PAIR_MAX_FANOUT = 32

# scan
# Swap the flops at the floorplan and stitch the chains once the cells have
# places. Global placement without pins is skipped, since pins.tcl has
# placed every pin, so the chains are stitched after the full one.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(LINE_PAIR_DIR)/global_place.tcl

# port registers
# global_place.tcl first moves every port register beside its pin
# (flow/common/port_registers.tcl); the clock, reset and test ports reach
# no register's D pin or are left alone here.
export PORT_REGISTER_SKIP = clk_core rst_n scan_en test_mode scan_in* scan_out*

# Keep 2 um around every macro. The platform's 10 um would not leave the
# tone pipeline its middle band.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LINE_PAIR_HALO = 2

# power grid
export PDN_TCL = $(LINE_PAIR_DIR)/pdn.tcl

# routing layers of a partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree
export PRE_CTS_TCL = $(LINE_PAIR_DIR)/pre_cts.tcl
# Build the tree from mid-size buffers. Left to choose, the builder took
# BUFx24 for all 486 of its buffers, though most drive a few registers of
# one FIFO word, and the clock network drew 2.27 mW at TT; from these it
# took BUFx8 and BUFx12f, which drew 1.56 mW, with slew 32.7 ps at TT and
# skew 79 ps (global route, record 17).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Re-time the ports against the built tree before repair. The tree step's own
# repair is skipped, and POST_CTS_TCL reads the SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LINE_PAIR_DIR)/post_cts.tcl

# repair margins, from the gap between the flow's final report and sign-off
# on the second route (see doc/plan.rst, Repair margins):
# - setup: the flow read +0.09 ps where sign-off read -9.3 ps, a gap of
#   9.4 ps; 15 ps covers it with 5 ps to spare.
# - hold: the flow and sign-off both read +3.3 ps at FF; the margin keeps
#   the 4 to 6 ps by which flat timing reads hold worse inside a block, and
#   4 ps more.
# - slew: sign-off read 325.4 ps at FF on pins the flow left at or under
#   the 320 ps limit, 1.7% over; repair_design works to 10% under it.
# - scan inputs (flow/common/hold_margins.tcl): at FF, from global route
#   to the routed database of release 1.1, hold moved by at most 3.3 ps on
#   99% of the links within one clock leaf (629 links, 8.7 ps at most) and
#   by 25.7 ps on 99% of the links between leaves (569 links), whose two
#   arrivals move apart. The margins are 4 ps and 26 ps. The ECO repairs
#   what is left against sign-off's extraction.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
export SCAN_LEAF_HOLD_SLACK_MARGIN = 4
export SCAN_HOLD_SLACK_MARGIN = 26
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/hold_margins.tcl
export SLEW_MARGIN = 10
