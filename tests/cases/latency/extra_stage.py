#!/usr/bin/env python3
"""Copy the RTL with one extra stage before the tone-entry register"""

import argparse
import os
import shutil
import sys

STAGE = """
  // Hold the tone entry one more cycle
  logic        late_valid;
  logic        late_line;
  logic        late_odd;
  logic [3:0]  late_bits;
  logic [11:0] late_gain;

  always_ff @(posedge tone_clk) begin
    late_valid <= pin_tone != 2'b00;
    late_line <= source_line;
    late_odd <= source_lane[0];
    late_bits <= bits_valid ? raw_entry[15:12] : 4'd0;
    late_gain <= loaded ? raw_entry[11:0] : 12'd0;
  end
"""

EDITS = (
    ("  assign bits_valid = loaded & (raw_entry[15:12] <= 4'd12);\n",
     "  assign bits_valid = loaded & (raw_entry[15:12] <= 4'd12);\n" + STAGE),
    ("entry_valid <= pin_tone != 2'b00;", "entry_valid <= late_valid;"),
    ("entry_line <= source_line;", "entry_line <= late_line;"),
    ("entry_odd <= source_lane[0];", "entry_odd <= late_odd;"),
    ("entry_bits <= bits_valid ? raw_entry[15:12] : 4'd0;", "entry_bits <= late_bits;"),
    ("entry_gain <= loaded ? raw_entry[11:0] : 12'd0;", "entry_gain <= late_gain;"),
)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# copy the RTL folder
if os.path.exists(args.out):
    shutil.rmtree(args.out)
shutil.copytree(args.rtl, args.out)

# Make every edit once, so that a changed RTL file stops the fault run
# instead of leaving it without its fault.
path = os.path.join(args.out, "pair_tables.sv")
text = open(path).read()
for old, new in EDITS:
    if text.count(old) != 1:
        sys.exit(f"extra_stage: '{old.strip()}' found {text.count(old)} times in {path}, wanted once")
    text = text.replace(old, new)
with open(path, "w") as handle:
    handle.write(text)
print(f"extra_stage: {path} has one more register stage before the tone-entry register")
