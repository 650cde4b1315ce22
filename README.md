# txenc

txenc is a G.fast vectored transmit encoder for eight lines on the 106 MHz
profile. DTUs arrive on a new-data port and a retransmission port, wait in a
SEC-DED protected replay queue, and are cut into tone bits, trellis coded,
mapped to QAM points and scaled by per-tone gains from active and shadow
bit-and-gain tables that are reconfigured online and swapped at a symbol
boundary. The precoder receives one 192-bit beat per tone. The block is built
on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as a top level and four
hardened line-pair partitions, with 32 table macros and 4 queue macros.

![txenc routed](runs/txenc_route.png)

The routed top of the closing run: four partitions (blue) around the queue
column (purple), with the pass-through stages (orange) in the horizontal
channel. The routed partition is `runs/line_pair_route.png`, and the static
drop maps are `runs/line_pair_drop_vdd.png` and `runs/txenc_drop_vdd.png`.

## Release 1.0

Release 1.0 is the commit that carries this section. Its design files are
those of commit 25b5155, whose closing run (runs/14) gives every figure
below, and it is **not signed off**. `make signoff` ran from a clean clone
with build/ empty: the partition ended **SIGNOFF PASS**, and the top ended
**SIGNOFF FAIL** on slack and ir, listed under "What is closed and what is
open". `signoff run --release` on the partition's closing database
passed all 28 checks that apply, record among them, with nothing open. The
top's release run was not made, since its failed items would fail it. The
hand-off views of both levels (`make handoff`) are built from
these databases, and `doc/integration.rst` tells the chip team what they
hold.

## Targets and results

Figures rest on the fakeram models, which have a typical view only, so
timing, power and IR drop are estimates. Each figure names the run record
in `runs/` and the commit that produced it.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| clk_core setup at SS | 1.000 ns, WNS >= 0 | partition +3.9 ps; top +49.9 ps on clk_core, -22.2 ps on the output up_out[201] (clk_up, open) | runs/14, commit 25b5155 |
| Hold at SS and FF | >= 0 | partition +3.8 ps (FF), +20.3 ps (SS); top -0.96 ps at FF on 3 dtu_data inputs (open), +11.5 ps at SS | runs/14, 25b5155 |
| clk_up | 800 MHz, port registers within 5% of the period | port skew 40.1 ps against 62.5 ps; clock slew 59.5 ps at TT against 60 ps (a clk_core pin); output setup open, as above | runs/14, 25b5155 |
| Throughput | symbol_cycles <= 4,160 | 4,119 | bench workload run of both sign-off runs, 25b5155 |
| Table read latency | 3 cycles | 3 cycles on the RTL and on both routed netlists (16 of 16 reads at the top) | make latency-check, 25b5155 |
| Swap latency | 3 cycles, symbol register to table select | 3 cycles on the RTL and on both routed netlists (8 of 8 selects) | make latency-check, 25b5155 |
| Withdrawn 256x128 shape | in no netlist, DEF, view or floorplan script | none in 195 files; none in any hand-off view | make withdrawn-check, make handoff, 25b5155 |
| Partition utilization | 54% at the floorplan | 53.5% at 108.54 um square | runs/03 |
| Top channels | <= 12 um | 12.000 um | make check-channels, 25b5155 |
| Outline | about 1.4:1; die area at most 11,800 um2 and 85,000 um2 | partition 11,781 um2; top 84,922 um2 (347.5 x 244.4 um, 1.42:1) | runs/14 (goals pass at both levels) |
| SLVT share | <= 25% of cells | partition 3.02%, top 0.00% | make check-slvt, 25b5155 |
| Port-register skew | within 5% of the period | partition 13.8 ps; top 33.1 ps (clk_core) and 40.1 ps (clk_up) | runs/14 |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.50% (VDD); top 3.20% (VDD) and 2.52% (VSS) with the partitions' current (open) | runs/14 |
| DRC, LVS | clean | both pass at both levels | runs/14 |
| Slew | Liberty's 320 ps | partition within the limit at every corner; top 286.4 ps worst (SS) | runs/14 |
| Scan | full scan, chains flushed | partition: both chains pass; top: all twelve chains pass; each check fails on a cut chain | make line_pair-scan-check, make txenc-scan-check, 25b5155 |
| Four-state reset | no control output unknown | passes at both levels | make check-fourstate, 25b5155 |
| Flat timing | setup and hold in func and shift at SS and FF | setup -22.2 ps at SS and hold -1.0 ps at FF, both at the top (open); inside the partitions hold +3.56 ps | make check-flat-timing, 25b5155 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2% | runs/14 |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30, 19 of 20; top 30 of 30, 17 of 20 | runs/14 |

## What is closed and what is open

Neither level is signed off as a whole. The closing run (runs/14) rebuilt
both levels from a clean clone of the frozen RTL with `make signoff`, and
recorded both sign-off runs in `runs/signoff.csv`:

* **line_pair: SIGNOFF PASS**, 27 checks passed, among them slack
  (+3.9 ps setup, +3.8 ps hold), electrical (the fanout limit at placement
  repair closed the slew at FF), clocks, ir (0.50% against 1.0%), drc, lvs,
  gatesim, equiv, coverage and mutants.
* **txenc: SIGNOFF FAIL**, 26 checks passed, among them clocks (the clk_up
  leaves that missed clock slew are split), electrical, drc, lvs, gatesim
  and levels. Failed: slack, on the output up_out[201] (-22.2 ps at SS,
  its register 230 um from its pin) and on three dtu_data inputs at FF
  (-0.96 ps); and ir, 3.20% on VDD against the top's 2.0% share, the first
  figure that counts the partitions' current (the 1.48% of the previous
  run had them at 0 W).
* **Flat timing** with both levels' SPEF: setup -22.2 ps at SS and hold
  -1.0 ps at FF, both on the top's own paths; inside the partitions hold
  reads +3.56 ps flat.

Every open item stands in `signoff/pending` with its figure and cause. The
next pass needs a new route of the top: a placement step for the stage-2
pass-through registers far from their pins, an ECO stage at the top for
the hold left after routing, and work on the IR drop over the partitions,
whose cause is not settled. The partition's ECO stage drops every wire and
routes again, which moved its setup by 13 ps and its hold by 10 ps in the
flow's report in this run; a trial that keeps
the clock nets' wires is in runs/14. The project's own checks on the
routed netlists are listed in runs/14.

**RTL freeze.** The RTL is frozen at commit 712b5da, which added the scan
pipeline of the partition chains. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message. No
RTL file changed after the freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench txenc_tb, and the latency benches in tb/latency |
| model/ | Python reference model, case generator, Murphi protocol models |
| tests/cases/ | generated bench cases and the bad inputs of the project's own checks |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and hooks by level, the ECO stage and the hand-off |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration and limits of both levels, and the open items in `pending` |
| doc/ | plan, interface specification, table macro map, integration notes, design review, verification |
| runs/ | run table, run records, the sign-off record `signoff.csv` and layout pictures |

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog
13, Python 3 with NumPy and pytest, and rumur for `make model`. Sign-off is
the machine's `signoff` command, configured in `signoff/txenc.toml` and
`signoff/line_pair.toml`. Only its SIGNOFF PASS counts as signed off. Every
package that the project uses was served by name, so none was replaced.

## Use

    make line_pair-final     # partition to GDS
    make line_pair-eco       # the partition's ECO stage, flow variant eco, which the rest reads
    make line_pair-abstract  # the partition's LEF and Liberty views, one session a corner
    make txenc-final         # top to GDS, with the partition's views and GDS
    make signoff             # both levels from a clean checkout, sign-off at both with --record, every project check, the hand-off
    make handoff             # GDS, LEF, Liberty (SS, FF, TT), netlists, SPEF and SDC of both levels in build/handoff
    make checks              # the project's own checks
    make latency-check       # table read and swap latency on the RTL and both routed netlists
    make model               # Murphi models, outside CI
    bash .ci/run             # the CI run, which is the project's test command

`make signoff` runs outside CI. From a clean clone at 4 and 8 threads it
took about 2.5 hours to the partition's views (detailed routing 63 minutes,
the ECO stage 73, while trials shared the machine), and about 1.5 hours
more for the top and its sign-off (runs/14). `bash .ci/run` takes about 12 minutes. It
installs what it needs, runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the
partition's flow through placement, `signoff run --early` on both levels,
the latency check on the RTL with its failing copy, and the floorplan,
placed-database and withdrawn-shape checks.
