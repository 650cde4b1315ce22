txenc rebuilt on the routed partition's views
=============================================

The top was built again from synthesis (commits c843450 to 54958b2) on the
views of the partition's third route (record 12), written from its routed
database one corner a session. A trial on views written from the
partition's clock-tree stage came first, to try the new scripts while the
partition routed. Its LEF differed from the routed one in the extent of
every obstruction (the routed partition reaches 0.14 um from its edges,
the clock-tree one 1.06 um), so the top could not keep it.

Port registers
--------------

The first trial moved every port register beside its pin, 740 of them, the
two pass-through stages included (mean distance 105.9 um before, worst
324.8 um). Global routing then overflowed at both ends of the horizontal
channel, where the 512 pass-through registers filled the 12 um channel
beside their pins, and it had not converged after 30 minutes of extra
iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 23/30

Of the 12,708 entries of its congestion report after 15 iterations, 6,036
lay in the 20 um squares at x = 0 to 40 and 300 to 340 um, y = 100 to
140 um, the two ends of the channel. The
pass-through stages now stay where the placer puts them
(``PORT_REGISTER_SKIP``), and their output budget, which up_out[75] missed
by 22 ps in record 11, is helped by the clk_up roots below instead. The
other 228 port registers moved (mean 59.6 um before, worst 218.2 um), and
global routing had no overflow.

Clock trees
-----------

clk_up has a root buffer at the centre of each stage's registers, split by
x at the die's middle (108 registers west, 404 east). The tree builder
balanced the two, and ``balance_clocks.tcl`` found the east stage 13.5 ps
early and left it, under its 10 ps step. At global route the 512
pass-through registers lie between 339.8 and 424.3 ps at SS (mean 365.7 ps),
with at most 90 ps of clock-pin slew at SS, where record 11 had 198 ps at TT.

clk_core: the partitions' feeds got BUFx16f repeaters every 100 um, then
the balance:

.. code-block:: text

   u_pair1 before balancing: registers 107.7 ps after the top's at SS, 97.4 ps at FF
   u_pair0 before balancing: registers 39.4 ps after the top's at SS, 48.6 ps at FF
   top registers: 3623, mean clock arrival 513.6 ps at SS and 273.0 ps at FF
   view insertion delay: 272.6 ps at SS, 175.3 ps at FF
   u_pair0 after balancing: registers -18.5 ps after the top's at SS, 21.1 ps at FF
   u_pair1 after balancing: registers -18.1 ps after the top's at SS, 35.3 ps at FF
   u_pair2 after balancing: registers -4.0 ps after the top's at SS, 27.4 ps at FF
   u_pair3 after balancing: registers -21.7 ps after the top's at SS, 32.5 ps at FF

Repeaters every 50 um, of the small sizes that ``repair_clock_nets``
picks, had taken 270 ps to a south partition in the first trial, and a
single 150 um wire 224 ps of slew at its pin. The north partitions' feeds
took four and five BUFx4f of delay and the top's own tree eight, so the
top's registers now run at about 514 ps at SS, where record 11 had 397 ps.

Repair after the tree inserted 1,624 hold buffers and repair at global
route 421 more. Global routing had no overflow, and setup stood at
+25.4 ps at SS.
