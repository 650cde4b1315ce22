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

The routed top of release 1.2: four partitions (blue) around the queue
column (purple), with the pass-through stages (orange) in the horizontal
channel and the spare cells on their grid. The routed partition, by unit
with its macros and pins, is `runs/line_pair_route.png`, and the static
drop maps are `runs/line_pair_drop_vdd.png` and `runs/txenc_drop_vdd.png`.

## Release 1.2

Release 1.2 is not yet closed. Every figure below comes from the run of
runs/16, on the databases of commit 77877f8. Commits fdc7c66 and 865e083
then changed the flow at both levels (clock trees from mid-size buffers,
OCV in the input checks of the partition's views, the smallest delay cell
on each scan link), each judged at global route in runs/17, so the
release's closing run is one `make signoff` of 865e083 from a clean clone.
In that run (runs/17) the partition has ended **SIGNOFF PASS** (27 checks,
29 with `--release`): setup +9.2 ps at SS, hold +13.2 ps at FF, 50.917 mW
at TT in the workload against release 1.1's 51.501 mW, clock slew 32.5 ps
at TT and 408 hold buffers on scan inputs. The top's part of the run has
not yet ended, and the table below still gives runs/16.

The run of runs/16 started as `make signoff` from a
fresh clone of commit 6f73537 with build/ empty, and nothing was pulled
into it while it ran. In it the partition's ECO left setup at -34.0 ps on
11 table-write inputs, so the partition's ECO stage gained a second round
(commits c2836a6, a26d13e and 77877f8), which ran on the closing run's
routed partition in a second clone at 77877f8. The top was built in the
closing clone against the partition's first views, and its routed database
was signed off in the second clone against the views and GDS of the second
round, with its GDS merged again. The project's own checks ran there with
the check scripts of commit 7945e60, which leave the spare flops out. Both
levels end **SIGNOFF PASS**, each recorded in `runs/signoff.csv`: line_pair
with 27 checks passed, txenc with 28. `signoff run --release` on the same
databases passed at both levels (line_pair 28 checks, txenc 29, record among them). No single run of `make signoff` has
yet rebuilt release 1.2 from a clean clone, and two misses of the project's
own stand in `signoff/pending` (power and the view comparison's hold).

Release 1.2 removes most scan-chain hold buffers at their cause, adds spare
cells for a metal-only fix, rebuilds the partition's clock tree to 50 ps of
slew at TT at most, runs an ECO stage at both levels against sign-off's own
extraction, and corrects the flat timing check and the comparison of the
partition's views with flat timing. Release 1.1 (commit 730e1ee, runs/15)
stays buildable from its commit.

## Targets and results

Figures rest on the fakeram models, which have a typical view only, so
timing, power and IR drop are estimates. Each figure comes from the closing
run of runs/16 unless the row names another.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| clk_core setup at SS | 1.000 ns, WNS >= 0 | partition +14.4 ps; top +35.1 ps | runs/16, sign-off |
| Hold at SS and FF | >= 0 | partition +10.1 ps (FF), +38.2 ps (SS); top +8.5 ps (FF), +30.9 ps (SS) | runs/16, sign-off |
| clk_up | 800 MHz, port registers within 5% of the period | port skew 33.1 ps at the top against 62.5 ps; budgets met | runs/16, sign-off |
| Throughput | symbol_cycles <= 4,160 | 4,119 | bench workload run of both sign-off runs |
| Table read latency | 3 cycles | 3 cycles on the RTL and on both routed netlists (16 of 16 reads at the top) | make latency-check |
| Swap latency | 3 cycles, symbol register to table select | 3 cycles on the RTL and on both routed netlists (8 of 8 selects) | make latency-check |
| Withdrawn 256x128 shape | in no netlist, DEF, view or floorplan script | none in 260 files | make withdrawn-check |
| Partition utilization | 54% at the floorplan | 53.50% at 108.54 um square | runs/16, floorplan of the closing run |
| Top channels | <= 12 um | 12.000 um | make check-channels |
| Outline | about 1.4:1; die area at most 11,800 um2 and 85,000 um2 | partition 11,781 um2; top 84,922 um2 (347.5 x 244.4 um, 1.42:1) | runs/16 (goals pass at both levels) |
| SLVT share | <= 25% of cells | partition 3.49%, top 0.00% | make check-slvt |
| Port-register skew | within 5% of the period | partition 29.5 ps; top 33.1 ps | runs/16, sign-off |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.38%; top 1.36% with the partitions' current; 1.74% in all | runs/16, sign-off |
| DRC, LVS | clean | both pass at both levels | runs/16, sign-off |
| Clock slew | 60 ps at TT; the partition's tree to 50 ps | partition 28.5 ps (58.8 ps at 1.1); top 33.0 ps | runs/16, sign-off |
| Hold buffers on scan inputs | at most 500 at each level | partition 422 (2,482 at 1.1); top 281 (2,819 at 1.1) | make line_pair-cell-classes, make txenc-cell-classes |
| Power at TT in the workload | at or under 1.1's 51.5 mW and 253.4 mW | partition 51.6 mW, top 253.7 mW: **missed by 0.2% and 0.1%**, listed in `signoff/pending` | runs/16, sign-off |
| Spare cells | about 1.5% of the placed cells, no logic cell more than about 30 um from a cluster | partition 234 (1.45%), top 285 (1.36%), with 25 and 59 tie cells; farthest logic cell 27.2 and 28.0 um | make line_pair-check-spares, make txenc-check-spares |
| Scan | full scan, chains flushed | partition: both chains pass; top: all twelve chains pass (17,889 stages); each check fails on a cut chain | make line_pair-scan-check, make txenc-scan-check |
| Four-state reset | no control output unknown | passes at both levels | make check-fourstate |
| Flat timing | setup and hold in func and shift at SS and FF, no unconstrained endpoint | func SS setup +22.3 ps, hold +30.9 ps; func FF hold +9.7 ps; shift SS hold +30.9 ps; shift FF hold +9.7 ps; no unconstrained endpoint (the 94 tied clock pins of spare flops noted) | make check-flat-timing |
| Views against flat timing | no crossing read better by more than the tolerance | setup at SS within the tolerance at every pin (worst +11.9 ps against 20.4 ps; +84.3 ps at 1.1). **Hold missed**: the views read 136 inputs better than flat at SS (worst +25.9 ps against 20.4 ps) and 212 at FF (+15.5 ps against 12.5 ps), all of which hold by at least 175.9 ps (SS) and 34.3 ps (FF) flat; listed in `signoff/pending` | make handoff-compare |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2% | runs/16, sign-off |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; top 100% and 85% | runs/16, sign-off |

## Cells, area and power against release 1.1

The cells that the flow adds over synthesis, by class, with each level's
final database read against its synthesized netlist (`make
line_pair-cell-classes`, `make txenc-cell-classes`), and power at TT in the
workload from sign-off, split by `make line_pair-power-split` and `make
txenc-power-split`:

| Figure | line_pair 1.1 | line_pair 1.2 | txenc 1.1 | txenc 1.2 |
|---|---|---|---|---|
| placed cells (sign-off) | 17,631 | 16,152 | 22,610 | 20,975 |
| placed cells without spares and their ties | 17,631 | 15,893 | 22,610 | 20,631 |
| cell area (sign-off) | 2,715.6 um2 | 2,575.7 um2 | 3,391.8 um2 | 3,256.8 um2 |
| cell area without spares and their ties | 2,715.6 um2 | 2,548.9 um2 | 3,391.8 um2 | 3,222.8 um2 |
| hold buffers on scan inputs | 2,482 | 422 | 2,819 | 281 |
| other hold buffers | 279 | 449 | 1,507 | 1,533 |
| clock tree and leaf split | 759 | 841 | 655 | 650 |
| repair_design and fanout split | 858 | 924 | 2,692 | 3,230 |
| power, macros | 46.58 mW | 46.58 mW | 241.31 mW | 241.73 mW |
| power, clock network | 2.11 mW | 2.19 mW | 4.07 mW | 4.07 mW |
| power, registers | 1.37 mW | 1.38 mW | 3.57 mW | 3.60 mW |
| power, other logic | 1.44 mW | 1.45 mW | 4.44 mW | 4.27 mW |
| power in all | 51.50 mW | 51.61 mW | 253.39 mW | 253.67 mW |

The top counts each partition at the power of the partition's own sign-off
run, so 0.42 mW of the top's rise is the four partitions' 0.106 mW each,
and the top's own logic draws 0.14 mW less than at 1.1.

## What is closed and what is open

Both levels pass sign-off on the databases of release 1.2, and every own
check passes on them but the view comparison (runs/16). What stays open:

* **Power.** The partition draws 51.607 mW against release 1.1's
  51.501 mW, and the top 253.667 mW against 253.390 mW. The partition's
  clock network draws 83 uW more, from the 8 macro clock buffers and 72
  leaf buffers that took its clock slew from 58.8 ps to 28.5 ps at TT. The
  top counts each partition at its own run's power, and its own logic
  draws 0.14 mW less. The miss stands in `signoff/pending`. The cause was
  the tree builder's choice of BUFx24 for every tree buffer at both levels.
  With BUFx4f, BUFx8 and BUFx12f (commit fdc7c66) the partition's clock
  network drew 0.72 mW less at global route in trial p1 of runs/17, which
  is not a sign-off figure.
* **Views against flat timing, hold.** The comparison fails on hold at
  partition inputs: the views read 136 inputs better than flat timing at SS
  by up to 25.9 ps against a tolerance of 20.4 ps, and 212 at FF by up to
  15.5 ps against 12.5 ps. Every one of them holds by at least 175.9 ps
  (SS) and 34.3 ps (FF) in flat timing, and flat timing passes (+9.7 ps
  at FF), but the tolerance, which counts only the derate on the
  partition's clock path, does not cover them. Their cause is not yet
  found. Setup, which release 1.1's views read up to 84.3 ps better than
  flat, is now within the tolerance at every pin. runs/17 gives the cause:
  `write_timing_model` writes the checks at nominal delay, so they lack
  the OCV derates. With the derates' loss added to each input check
  (commit fdc7c66), the comparison passed on record 16's databases (worst
  hold +17.7 ps at SS against 20.4 ps, +11.7 ps at FF against 12.5 ps).
* **One run.** The closing run is not one `make signoff` of one commit. The
  partition's first ECO round left setup at -34.0 ps, and the second round
  was added and run in a second clone at 77877f8 on the closing run's
  routed databases, where the top was also signed off. No clean run of
  77877f8 has been made.
* **Delay cells.** The resizer takes one delay cell (HB4xp67) for every
  hold repair, so a scan link that needs a few ps still gets the largest
  HB cell. Commit 865e083 takes the smallest HB cell that keeps each link's
  margin (runs/17, trials p4 and q2). Its logged count covers only the
  HB2xp67 to HB4xp67 cells it considers, not the HB1xp67 already there.
* **Partition clock skew.** The FIFO A words spread their registers along
  the FIFO band, and their leaf buffers reach them over up to 69 um, so the
  partition's skew grew from 94.4 ps to 132.6 ps at TT (sign-off reads
  173.0 ps). Slew, hold and setup pass.
* **IR model.** The ir check draws each partition's current at the middle
  of its supply pins, and the top's M7 pairs stand over those points, so
  the top's real drop over the partitions is likely lower than the 1.36%
  read. No check of this project measures it.
* **Top views.** The top's own Liberty views are written at a sharp input
  edge. Drive its inputs as the constraints do (BUFx4_ASAP7_75t_R, register
  beside the pin), or time the boundary flat.

**RTL freeze.** The RTL is frozen at commit 712b5da, which added the scan
pipeline of the partition chains. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message. No
RTL file changed after the freeze, and the testbench is locked.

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
    make line_pair-eco       # the partition's ECO stage in two rounds (flow variants eco1 and eco), which the rest reads
    make line_pair-abstract  # the partition's LEF and Liberty views, one session a corner
    make txenc-final         # top to GDS, with the partition's views and GDS
    make txenc-eco           # the top's ECO stage, flow variant eco, which the rest reads
    make signoff             # both levels from a clean checkout, sign-off at both with --record, every project check, the hand-off, the reports
    make handoff             # GDS, LEF, Liberty (SS, FF, TT), netlists, SPEF and SDC of both levels in build/handoff
    make checks              # the project's own checks
    make latency-check       # table read and swap latency on the RTL and both routed netlists
    make model               # Murphi models, outside CI
    bash .ci/run             # the CI run, which is the project's test command

`make signoff` runs outside CI. In the closing run of release 1.2 (runs/16)
it took 2 hours 16 minutes from a clean clone to the partition's views, and
the top to its ECO stage about 1 hour 25 minutes more. The partition's
second ECO round took 5 minutes, and the top's sign-off about 18 minutes.
`bash .ci/run` takes about 10 minutes. It installs what it needs, runs the
reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the
partition's flow through placement, `signoff run --early` on both levels,
the latency check on the RTL with its failing copy, and the floorplan,
placed-database, spare-cell and withdrawn-shape checks.
