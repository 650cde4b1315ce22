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

The routed top of release 1.0: four partitions (blue) around the queue
column (purple), with the pass-through stages (orange) in the horizontal
channel. The partition's static drop map is `runs/line_pair_drop_vdd.png`.

## Release 1.0

Release 1.0 is the commit that carries this section. Its design files
are those of commit 65bae7a, whose runs (runs/12 and runs/13) give every
figure below, and it is **not signed off**: the sign-off command ended
SIGNOFF OPEN for line_pair and SIGNOFF OPEN for txenc, and the items that
stay open are listed under "What is closed and what is open". `signoff run
--release` on the partition passed 28 checks (record among them, against
`runs/signoff.csv`) and failed only electrical, its open slew at FF, as a
release run fails on any open item (runs/12). The top's release run was
not made, since its two open items would fail it the same way. The
hand-off views of both levels (`make handoff`) are built from these
databases, and `doc/integration.rst` tells the chip team what they hold.

## Targets and results

Figures rest on the fakeram models, which have a typical view only, so
timing, power and IR drop are estimates. Each figure names the run record
in `runs/` and the commit that produced it.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| clk_core setup at SS | 1.000 ns, WNS >= 0 | partition +19.5 ps; top +16.6 ps; flat +16.6 ps | runs/12, runs/13, commit 65bae7a |
| Hold at SS and FF | >= 0 | partition +7.0 ps (FF); top +2.4 ps (FF); flat -0.1 ps (FF, inside u_pair2, open) | runs/12, runs/13, 65bae7a |
| clk_up | 800 MHz, port registers within 5% of the period | setup met; port skew within the limit; clock slew 94.1 ps at TT on 6 pins against 60 ps (open) | runs/13, 65bae7a |
| Throughput | symbol_cycles <= 4,160 | 4,119 | bench workload run of both sign-off runs, 65bae7a |
| Table read latency | 3 cycles | 3 cycles on the RTL and on both routed netlists (16 of 16 reads at the top) | make latency-check, 65bae7a |
| Swap latency | 3 cycles, symbol register to table select | 3 cycles on the RTL and on both routed netlists (8 of 8 selects) | make latency-check, 65bae7a |
| Withdrawn 256x128 shape | in no netlist, DEF, view or floorplan script | none in 259 files; none in any hand-off view | make withdrawn-check, make handoff, 65bae7a |
| Partition utilization | 54% at the floorplan | 53.5% at 108.54 um square | runs/03 |
| Top channels | <= 12 um | 12.000 um | make check-channels, 65bae7a |
| Outline | about 1.4:1; die area at most 11,800 um2 and 85,000 um2 | partition 11,781 um2; top 84,922 um2 (347.5 x 244.4 um, 1.42:1) | runs/12, runs/13 |
| SLVT share | <= 25% of cells | partition 3.1%, top 0.0% | make check-slvt, 65bae7a |
| Port-register skew | within 5% of the period | partition 16.3 ps; top within the limit on both clocks, largest 51.5 ps | runs/12, runs/13 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.83% (VDD); top 1.48% (10.3 mV) | runs/12, runs/13 |
| DRC, LVS | clean | partition: both pass; top: both pass (DRC on 175 of 875 windows) | runs/12, runs/13 |
| Slew at FF | Liberty's 320 ps | partition 326.8 ps on 27 pins (open); top within the limit | runs/12, runs/13 |
| Scan | full scan, chains flushed | partition: both chains pass; top: all twelve chains pass; each check fails on a cut chain | make line_pair-scan-check, make txenc-scan-check, 65bae7a |
| Four-state reset | no control output unknown | passes at both levels | make check-fourstate, 65bae7a |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2% | runs/12, runs/13 |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30, 19 of 20; top 30 of 30, 17 of 20 | runs/12, runs/13 |

## What is closed and what is open

Neither level is signed off. Both were built again from the
frozen RTL with the flow of commit 65bae7a, and each had one full sign-off
run, recorded in `runs/signoff.csv`:

* **line_pair: SIGNOFF OPEN**, 27 checks passed, among them slack
  (+19.5 ps setup, +7.0 ps hold), clocks, ir (0.83% against 1.0%), drc,
  lvs, gatesim, equiv, coverage and mutants. Open: slew at FF, 27 pins up to
  326.8 ps against 320 ps, all loads of one high-fanout net of the
  placement repair (runs/12).
* **txenc: SIGNOFF OPEN**, 27 checks passed. Open: the clock slew
  of one clk_up leaf at TT (94.1 ps against 60 ps on 6 of 4,135 pins), and
  levels, which follows the partition's open item (runs/13).
* **Flat timing** with both levels' SPEF meets setup at SS (+16.6 ps) and
  hold in every mode and corner but one endpoint inside u_pair2 at FF
  (-0.1 ps), where a block's hold reads 7 ps worse flat than alone.

Every open item stands in `signoff/pending` with its figure and cause.
Closed since the first full pass (runs/08 to runs/11): the partition's setup miss (port registers now lie
within 7.2 um of their pins, repair margins from the flow-to-sign-off
gap), the partition's and the top's IR against the shares of the locked
limits, the top's LEF mismatch, its output setup, its hold at the queue
macros, its slew on the column's long nets, the clk_up port skew, the
partition clock feeds (flat hold from -13.9 to -0.1 ps) and the stray
scan ties. The ECO stage (`make line_pair-eco`) now gives a routed,
DRC-clean partition. The project's own checks passed on the routed
netlists: scan shift at both levels, four-state, SLVT, channels, floorplan
checks, withdrawn shapes, both latencies and the hand-off views.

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

`make signoff` runs outside CI and takes about four hours at 8 threads.
It has not run end to end from a clean checkout; its parts ran one by one in the runs of runs/12 and runs/13, whose detailed routes took 40 and 42 minutes at 8 threads. `bash .ci/run` takes about 12 minutes. It
installs what it needs, runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the
partition's flow through placement, `signoff run --early` on both levels,
the latency check on the RTL with its failing copy, and the floorplan,
placed-database and withdrawn-shape checks.
