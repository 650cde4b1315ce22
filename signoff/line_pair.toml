# line_pair sign-off configuration

include = "signoff/line_pair.limits.toml"
design = "designs/line_pair.json"

# Mutants, gate simulation and the decks run long on this partition.
patience = 3

# The final results; the ECO's extraction points it at the routed
# database with -D results=.
[vars]
results = "build/line_pair/results/asap7/line_pair/eco"

[files]
synth = "build/line_pair/results/asap7/line_pair/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/line_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_pair.shift.sdc"]

# Table macros come from the build's copy of the kit, which leaves out the
# withdrawn fakeram_256x128. The kit's own model stands, since it is the one
# with the corrected write.
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }

# the top's queue macros, simulated around the partition by the top's bench
[[macro]]
name = "fakeram7_2048x39"

# Partition port budgets. Every port is a flop-to-flop crossing of the top,
# split 650 ps at the top and 350 ps here.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# scan shift at 100 MHz, 3 ns outside as at the top's ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port, the clock too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is added by the flow, after synthesis. Every flop is swapped for a
# scan flop at the floorplan and the two chains are stitched after global
# placement, so the comparison holds the test controls low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

# The partition's clock gates open for shift on scan_en. test_mode stays in
# its port list so that both levels share one scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, and test_mode is kept only for the shared scan interface of both levels"
