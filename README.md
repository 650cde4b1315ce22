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

## Release 1.1

Release 1.1 is the commit that carries this section. Its design files are
those of commit 7df794a, and its closing run (runs/15) gives every figure
below. `make signoff` ran from a clean clone with build/ empty, and both
levels ended **SIGNOFF PASS**, each recorded in `runs/signoff.csv`.
`signoff run --release` on the top's closing database passed all 29
checks that apply, record among them, with nothing open, as the
partition's had in runs/14. Release 1.0 (runs/14) signed off the
partition only. The hand-off views of
both levels (`make handoff`) are built from the closing databases, and
`doc/integration.rst` tells the chip team what they hold.

## Targets and results

Figures rest on the fakeram models, which have a typical view only, so
timing, power and IR drop are estimates. Each figure names the run record
in `runs/` and the commit that produced it.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| clk_core setup at SS | 1.000 ns, WNS >= 0 | partition +3.9 ps; top +40.8 ps on clk_core, +30.9 ps on the output up_out[75] (clk_up) | runs/15, commit 7df794a |
| Hold at SS and FF | >= 0 | partition +3.8 ps (FF), +20.3 ps (SS); top +9.1 ps (FF), +32.7 ps (SS) | runs/15, 7df794a |
| clk_up | 800 MHz, port registers within 5% of the period | port skew 30.1 ps against 62.5 ps; output and input budgets met | runs/15, 7df794a |
| Throughput | symbol_cycles <= 4,160 | 4,119 | bench workload run of both sign-off runs, 7df794a |
| Table read latency | 3 cycles | 3 cycles on the RTL and on both routed netlists (16 of 16 reads at the top) | make latency-check, 7df794a |
| Swap latency | 3 cycles, symbol register to table select | 3 cycles on the RTL and on both routed netlists (8 of 8 selects) | make latency-check, 7df794a |
| Withdrawn 256x128 shape | in no netlist, DEF, view or floorplan script | none in 142 files; none in any hand-off view | make withdrawn-check, make handoff, 7df794a |
| Partition utilization | 54% at the floorplan | 53.5% at 108.54 um square | runs/03 |
| Top channels | <= 12 um | 12.000 um | make check-channels, 7df794a |
| Outline | about 1.4:1; die area at most 11,800 um2 and 85,000 um2 | partition 11,781 um2; top 84,922 um2 (347.5 x 244.4 um, 1.42:1) | runs/15 (goals pass at both levels) |
| SLVT share | <= 25% of cells | partition 3.02%, top 0.00% | make check-slvt, 7df794a |
| Port-register skew | within 5% of the period | partition 13.8 ps; top 27.2 ps (clk_core) and 30.1 ps (clk_up) | runs/15 |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.50% (VDD); top 1.36% (VDD) and 1.49% (VSS) with the partitions' current; with the partition's own drop added, 1.86% on VDD and 1.79% on VSS | runs/15 |
| DRC, LVS | clean | both pass at both levels | runs/15 |
| Slew | Liberty's 320 ps | partition within the limit at every corner; top 248.1 ps worst (SS); clock slew 29.3 ps at TT against 60 ps | runs/15 |
| Scan | full scan, chains flushed | partition: both chains pass; top: all twelve chains pass; each check fails on a cut chain | make line_pair-scan-check, make txenc-scan-check, 7df794a |
| Four-state reset | no control output unknown | passes at both levels | make check-fourstate, 7df794a |
| Flat timing | setup and hold in func and shift at SS and FF | func SS setup +9.0 ps, hold +20.3 ps; func FF hold +3.8 ps; shift SS hold +23.1 ps; shift FF hold +8.4 ps | make check-flat-timing, 7df794a |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2% | runs/15 |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30, 19 of 20; top 30 of 30, 17 of 20 | runs/15 |

## What is closed and what is open

Both levels are signed off. The closing run (runs/15) rebuilt both levels
from a clean clone of the frozen RTL with `make signoff`:

* **line_pair: SIGNOFF PASS**, 27 checks passed, among them slack
  (+3.9 ps setup, +3.8 ps hold), electrical, clocks, ir (0.50% against
  1.0%), drc, lvs, gatesim, equiv, coverage and mutants.
* **txenc: SIGNOFF PASS**, 28 checks passed, among them slack
  (+30.9 ps setup, +9.1 ps hold), electrical, clocks, ir (1.49% against
  2.0%), drc, lvs, gatesim and levels.
* **Flat timing** with both levels' SPEF passes in func and shift at SS
  and FF (setup +9.0 ps, hold +3.8 ps at the worst).

Record 14 missed at the top on an output register 230 um from its pin, on
hold lost in routing, and on the drop over the partitions. Record 15 gives
the cause of each and of the three misses that the first fixed top showed
(slew on the channel's long nets, a 105 um clock leaf, and the partition
clock feeds in flat timing). `signoff/pending` holds no row.

The top's routed database met every check, so `make signoff` runs no ECO
stage at the top. `make txenc-eco` stays as the scripted stage for a later
fix on the routed top. These weaknesses remain and are not judged by any
check:

* The ir check draws each partition's current at the middle of its supply
  pins, and the top's M7 pairs stand over those points. A partition draws
  its current along the whole pin, so the top's real drop over the
  partitions is likely lower than the 1.36% read, and no check of this
  project measures it.
* The partition's ECO stage drops every wire and routes again, which cost
  its hold 10 ps in the flow's report (record 14). Its hold at FF is
  +3.8 ps in sign-off.
* Clock slew inside the partition is 58.8 ps at TT against 60 ps.
* The hold margin of 20 ps cost the top 3,826 hold buffers after the tree.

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
took about 2 hours 10 minutes to the partition's views (detailed routing
61 minutes, while trials shared the machine), 1 hour 16 minutes more for
the top and its sign-off, and 9 minutes for the project's own checks
(runs/15). `bash .ci/run` takes about 12 minutes. It
installs what it needs, runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the
partition's flow through placement, `signoff run --early` on both levels,
the latency check on the RTL with its failing copy, and the floorplan,
placed-database and withdrawn-shape checks.
