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

The routed top of release 1.3: four partitions (blue) around the queue
column (purple), with the pass-through stages (orange) in the horizontal
channel and the spare cells on their grid. The routed partition, by unit
with its macros and pins, is `runs/line_pair_route.png`, and the static
drop maps are `runs/line_pair_drop_vdd.png` and `runs/txenc_drop_vdd.png`.

## Release 1.3

Release 1.3 corrects the trellis next state to the 16-state code of ITU-T
G.9701, lets the word sent at the edge after an injection packet take its
mask, measures every channel of the top between macro edges and narrows the
vertical channels to 12 um, keeps the configuration decoder's registers
matched to the RTL, and arms the RTL assertions only after eight cycles of
reset, so that a power-up pulse of the reset hops no longer trips them.
`make signoff` ran from a clean checkout of commit 11b000d, which rebuilt
both levels to GDS with their ECO stages and ran the sign-off command at
each level with `--record` (runs/20).

Both levels end **SIGNOFF PASS** (28 checks in the partition, 29 at the
top), with gate simulation passing from every random start. Of the
project's own checks only the view comparison fails, at one pin, so the
release is not signed off in full.
`signoff/pending` lists that miss, and the section below gives its cause.

ECO scripts and patches: the ECO stages of both levels (`flow/common/eco.tcl`,
`eco_swaps.tcl`) are part of the flow and ran again on the new layout. No
patch or ECO script of release 1.2 is left over. Release 1.2 (commit 865e083,
runs/17) stays buildable from its commit.

## Targets and results

Figures rest on the fakeram models, which have a typical view only, so
timing, power and IR drop are estimates. Each figure comes from the
`make signoff` run of record 20 (commit 11b000d) unless the row names
another. Its layouts repeat those of record 19, since the mapped netlists
and every other input of the flow are the same.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| clk_core setup at SS | 1.000 ns, WNS >= 0 | partition +10.5 ps; top +5.8 ps | runs/20, sign-off |
| Hold at SS and FF | >= 0 | partition +12.5 ps (FF), +25.5 ps (SS); top +7.8 ps (FF), +23.1 ps (SS) | runs/20, sign-off |
| clk_up | 800 MHz, port registers within 5% of the period | port skew clk_up 23.9 ps at SS against 62.5 ps; budgets met | runs/20, sign-off |
| Throughput | symbol_cycles <= 4,160 | 4,119 | bench workload run of both sign-off runs |
| Table read latency | 3 cycles | 3 cycles on the RTL and on both routed netlists (16 of 16 reads at the top) | make latency-check, runs/20 |
| Swap latency | 3 cycles, symbol register to table select | 3 cycles on the RTL and on both routed netlists (8 of 8 selects) | make latency-check, runs/20 |
| Withdrawn 256x128 shape | in no netlist, DEF, view or floorplan script | none in 324 files | make withdrawn-check |
| Partition utilization | 54% at the floorplan | 53.50% at 108.54 um square (runs/17; the partition's floorplan is unchanged) | make line_pair-utilization |
| Top channels | <= 12 um | 12.000 um beside the column, 11.988 um between the partition rows, each between macro edges | make check-channels, runs/20 |
| Outline | about 1.4:1; die area at most 11,800 um2 and 85,000 um2 | partition 11,781 um2; top 83,946 um2 (343.5 x 244.4 um, 1.41:1) | runs/20 (goals pass at both levels) |
| SLVT share | <= 25% of cells | partition 4.56%, top 0.00% | make check-slvt, runs/20 |
| Port-register skew | within 5% of the period | partition 34.2 ps; top clk_core 24.4 ps, clk_up 23.9 ps | runs/20, sign-off |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.42% (VDD) and 0.23% (VSS); top 1.32% and 1.24% with the partitions' current; 1.74% and 1.47% in all | runs/20, sign-off |
| DRC, LVS | clean | both pass at both levels | runs/20, sign-off |
| Clock slew | 60 ps at TT; the partition's tree to 50 ps | partition 42.1 ps; top 57.0 ps | runs/20, sign-off |
| Hold buffers on scan inputs | at most 500 at each level | partition 420; top 325 | make line_pair-cell-classes, make txenc-cell-classes, runs/20 |
| Power at TT in the workload | at or under 1.1's 51.5 mW and 253.4 mW | partition 50.811 mW; top 249.671 mW | runs/20, sign-off |
| Spare cells | about 1.5% of the placed cells, no logic cell more than about 30 um from a cluster | partition 236 with 27 tie cells (1.66%); top 281 with 59 (1.60%) | make line_pair-check-spares, make txenc-check-spares, runs/20 |
| Scan | full scan, chains flushed | partition: both chains pass (3,439 stages); top: all twelve chains pass (17,889 stages); each check fails on a cut chain | make line_pair-scan-check, make txenc-scan-check, runs/20 |
| Four-state reset | no control output unknown | passes at both levels | make check-fourstate, runs/20 |
| Power-up from random state | no assertion fails, ports open at r+8 | 600 of 600 starts pass (102 fail with the earlier arming) | make check-powerup, commit 92814ab |
| Short reset inside a loaded symbol | no tone of the abandoned symbol reaches a later one | 4 of 4 resets followed by 2,048 zero beats; the copy with the mapper's odd-tone valid bit set by reset fails at beat 0 | make check-reset-pulse, commit 832fc9c |
| Flat timing | setup and hold in func and shift at SS and FF, no unconstrained endpoint | func SS setup +5.8 ps, hold +23.1 ps; func FF hold +7.8 ps; shift SS hold +23.1 ps; no unconstrained endpoint (93 tied clock pins of spare flops noted) | make check-flat-timing, runs/20 |
| Views against flat timing | no crossing read better by more than the tolerance | **fails** at one pin: SS setup at u_pair0/sts_copy_done 46.6 ps against 17.2 ps; SS hold 15.5 ps against 17.2 ps, FF hold 1.9 ps against 9.8 ps; listed in `signoff/pending` | make handoff-compare, runs/20 |
| RTL against the final netlist | proved or matched | passes at both levels | runs/20, sign-off |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.45% and 99.25% | runs/20, sign-off |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; top 100% and 85% | runs/20, sign-off |

## Cells, area and power against release 1.2

| Figure | line_pair 1.2 | line_pair 1.3 | txenc 1.2 | txenc 1.3 |
|---|---|---|---|---|
| placed cells (sign-off) | 16,029 | 15,989 | 21,071 | 21,355 |
| cell area (sign-off) | 2,431.0 um2 | 2,419.3 um2 | 3,165.2 um2 | 3,130.4 um2 |
| hold buffers on scan inputs | 408 | 420 | 358 | 325 |
| power in all | 50.92 mW | 50.81 mW | 250.03 mW | 249.67 mW |

Release 1.2's figures come from runs/17, release 1.3's from runs/20. The
top counts each partition at the 50.81 mW of the partition's own sign-off
run.

## What is closed and what is open

Both levels pass sign-off. What stays open:

* **View against flat timing at one pin.** The views read setup at SS at
  u_pair0/sts_copy_done 46.6 ps better than flat timing (649.7 against
  603.1 ps of slack). Every other pin lies within the tolerance. The
  abstract views, which the top's flow and sign-off read, give that pin
  24.7 ps less than flat timing, and the hand-off view's arc there lies
  27.5 ps below the abstract's, so the hand-off views are written
  differently at that output. Why is not found, and over 570 ps of slack
  leaves no timing risk at that pin.
* **Routing margin of the 12 um channels.** Global routing of the top
  needed six extra iterations to clear its overflow. Three placements of
  record 18's netlist, one flop larger, overflowed at 12 um (runs/18), and
  so did a netlist of the same logic whose cells synthesis had ordered
  differently (5,623 overflows on M2 and M3 at the east end of the
  horizontal channel, runs/19 and runs/20). The 12 um floorplan routes for
  this netlist only, and the next change of the top's mapped netlist needs
  another look at the channels.
* **Assertion arming.** The RTL assertions check only once their level's
  reset has lasted eight cycles, so a simulation whose first reset is
  shorter runs without them until a longer one. The units read the flag by
  hierarchical name, so a unit can be simulated only inside its level.
* **Short-reset case outside sign-off.** The case reset_pulse runs only in
  `make check-reset-pulse`, on the RTL, because the sign-off bench is at its
  limit of twelve runs. The sign-off command's mutants, coverage and gate
  simulation do not play it.
* **Slow view outputs.** The slow view keeps write_timing_model's
  clock-to-output arcs, which lie near the latest arrival, and the top
  reads them for hold at SS too. The view comparison reads hold at SS up to
  15.5 ps better than flat timing, inside its 17.2 ps tolerance.
* **Delay cells.** The downsizing step's logged count covers only the
  HB2xp67 to HB4xp67 cells it considers, not the HB1xp67 already there.
* **IR model.** The ir check draws each partition's current at the middle
  of its supply pins, and the top's M7 pairs stand over those points, so
  the top's real drop over the partitions is likely lower than the 1.32%
  read. No check of this project measures it.
* **Top views.** The top's own Liberty views are written at a sharp input
  edge, and their input checks take the OCV correction without the test
  against nominal delay (rst_core_n is timed by a max delay). Drive its
  inputs as the constraints do (BUFx4_ASAP7_75t_R, register beside the
  pin), or time the boundary flat.

**RTL freeze.** The RTL was frozen at commit 712b5da, which added the scan
pipeline of the partition chains. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message.
Since then `trellis_encoder.sv` (the trellis next state) and
`replay_queue.sv` (the injection mask of a word sent at the edge after the
packet) changed, each with a failing bench run, `config_decoder.sv` (the
last payload index), with the failing `rtl` check, and the assertions of
the two level tops and thirteen units (their arming), with the failing
`gatesim` and power-up runs. The testbench is locked.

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

`make signoff` runs outside CI. In runs/20 it took 1 hour 54 minutes from
a clean clone on 15 cores: the partition about 50 minutes to its views,
with routing at 12 threads, the top about 45 minutes to the end of its ECO
stage, and the sign-off runs and the project's checks the rest.
`bash .ci/run` takes about 10 minutes. It installs what it needs, runs the
reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels side by side, the
partition's flow through placement, `signoff run --early` on both levels,
the latency, power-up and short-reset checks on the RTL, each with its
failing copy, and the floorplan, placed-database, spare-cell and
withdrawn-shape checks.
