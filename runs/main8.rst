================================================================
Run main8: the platform's synthesis with the registered div_sync
================================================================

This run starts from synthesis with the RTL of commit 8fb87ff, which
registers div_sync on the clk_core tree before the dividers, and with the
platform's synthesis script, which is now the default. Its flow is run
main6's (tree margins 10, 5, 30 and 10 ps, routing in two stages, the ECO
with SLVT swaps and kept global routes). Runs main6 and main7 were lost
with their build folders when the machine was stopped, so this run also
stands in for run main7.

1 Synthesis and placement
=========================

Synthesis gave 137,735 cells in 12 minutes. Global placement took 19
minutes. The placement repair found 2,423 clk_core endpoints failing at
SS, with the worst at -191.1 ps in a read stream's queue, and ended at
+0.021 ps after resizing 1,088 cells (860 of them threshold swaps) and
adding 82 buffers. The placed report reads as follows (SS, ideal clocks,
func mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run main7 (before the div_sync register)
     - Run main8
   * - clk_core worst setup
     - -2.2 ps, 11 endpoints
     - +0.4 ps
   * - clk_half worst setup
     - +172.0 ps
     - +234.6 ps
   * - clk_qtr worst setup
     - +266.5 ps
     - +214.3 ps
   * - Cells, taps aside
     - 138,575 at synthesis
     - 137,735 at synthesis, 143,546 placed
   * - Utilization
     - not kept
     - 54.6%
   * - SLVT share
     - not kept
     - 7.1%
   * - Global route overflow
     - none
     - none

The floorplan check, the constraint and supply checks after global
placement in both modes, and the early sign-off run (lock, placement,
exceptions, constrained and sdc) all pass on this placement, as in CI.
.. figure:: main8_placed.png

   Placed cells of run main8 by unit, from the placed report's picture
   (flow/picture.py).

The sixteen chains hold 13 clk_core chains of 1,739 to 1,741 flip-flops,
2 clk_half chains of 1,281 and 1,282, and one clk_qtr chain of 84.

2 Clock trees
=============

The trees were built in 8 min 40 s. The stage's report gave a mean
clk_core arrival of 374.4 ps at SS and a latest of 406.5 ps before any
repair. The repair passes then ran one session per mode and corner.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (ps)
     - After (ps)
     - Cells added
     - Time
   * - func, SS
     - setup -55.1 at 1,846 endpoints, hold -307.9 at 3,137
     - setup +0.2, hold +10.0
     - 7,056 hold buffers, 93 other buffers, 844 cells resized
     - 1 h 55 min
   * - func, FF
     - hold misses at 9,506 endpoints
     - hold +0.9
     - 16,707
     - 6 min
   * - shift, SS
     - hold misses at 3,052 endpoints
     - hold +30.0
     - 3,042, and 59 buffers on 31 nets for slew
     - 8 min
   * - shift, FF
     - hold misses at 4,855 endpoints
     - hold +10.0
     - 6,999
     - 8 min

The setup pass started at -55.1 ps in a read stream's queue, where run
main7 had started at -152.1 ps on the divider input. The registered
div_sync took that path out, and the worst paths left were the reader's.
The four passes added 33,804 hold buffers, against 33,926 for run main3,
which routed without overflow. The func pass at FF ended 4.1 ps short of
its 5 ps margin.

The project's clock report on the tree database, with parasitics estimated
from placement, reads as follows.

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 4_cts.odb
     clock     registers      min     mean      max     skew    limit
     clk_core      22616    314.2    348.6    379.3     65.1      350
     clk_half       2563    359.6    383.5    406.1     46.4      420
     clk_qtr          84    351.7    356.5    359.5      7.8      420
     launch    capture     pairs    least greatest
     clk_core  clk_half    12695      8.2     72.7
     clk_half  clk_core     8281    -61.8     -4.1
     clk_core  clk_qtr      6724    -17.6     15.7
     clk_qtr   clk_core      608    -11.2     16.8
     setup worst     -9.3  total     -254.2
     hold  worst     29.8  total        0.0
   FAIL clk_core insertion 379.3 ps above 350 ps

   Clocks of kimzeyite_ing at fast, func mode, 4_cts.odb
     clk_core      22616    209.6    236.0    268.0     58.4      350
     clk_half       2563    244.4    258.2    288.6     44.2      420
     clk_qtr          84    210.0    216.3    219.6      9.6      420
     setup worst    176.3  total        0.0
     hold  worst      8.1  total        0.0
   PASS every clock target at fast

Every crossing pair is within 80 ps at both corners, and so is the skew
inside each domain. The latest clk_core register is 29.3 ps over the
350 ps limit at SS, as in every run so far. The divider path costs about
134 ps at SS, and the limit was derived for a core of about 25,900 um2,
where this one is 48,115 um2.

3 Routing
=========

Pin access and global routing took 20 minutes. The global router needed
7 of its 50 extra iterations to remove the first pass's overflow, and
ended with none on any layer, where run main5, with 60,613 hold buffers,
had slowed to 7 minutes an iteration and was stopped at 18. The final
congestion report reads as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              861771        463101           53.74%             0 /  0 /  0
   M3             1232848        787212           63.85%             0 /  0 /  0
   M4             1146662        402478           35.10%             0 /  0 /  0
   M5             1157558        599689           51.81%             0 /  0 /  0
   M6              953524        198851           20.85%             0 /  0 /  0
   M7              901536        273612           30.35%             0 /  0 /  0
   Total          6253899       2724943           43.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1903407 um
   [INFO GRT-0014] Routed nets: 181855

Detailed routing followed in a session of its own, on twelve threads,
and ended with no violation after five iterations in 1 h 20 min (22.8 GB).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50276.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 7035.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 5347.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 15.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 4)
   Total wire length = 1578142 um.
   Total number of vias = 1947617.

The project's clock report on the routed database, extracted, reads as
follows at SS.

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 5_route.odb, parasitics extracted
     clock     registers      min     mean      max     skew    limit
     clk_core      22616    313.2    357.2    411.3     98.1      350
     clk_half       2563    357.1    385.8    401.4     44.3      420
     clk_qtr          84    351.8    360.2    364.4     12.6      420
     launch    capture     pairs    least greatest
     clk_core  clk_half    12695    -16.2     77.6
     clk_half  clk_core     8281    -63.4     26.9
     clk_core  clk_qtr      6724    -41.5     22.5
     clk_qtr   clk_core      608    -17.3     34.1
     setup worst    -83.8  total   -25042.1
     hold  worst     -4.4  total      -14.7
   FAIL clk_core insertion 411.3 ps above 350 ps
   FAIL clk_core skew 98.1 ps above 80 ps

At FF the same report gives the following.

.. code-block:: text

   Clocks of kimzeyite_ing at fast, func mode, 5_route.odb, parasitics extracted
     clk_core      22616    209.9    244.1    294.2     84.4      350
     clk_half       2563    242.5    260.6    286.4     43.9      420
     clk_qtr          84    211.9    221.3    225.9     14.0      420
     setup worst    196.3  total        0.0
     hold  worst    -29.3  total    -1072.7
   FAIL clk_core skew 84.4 ps above 80 ps

Against the tree database's estimates, routing moved the latest clk_core
register from 379.3 to 411.3 ps while the mean moved by 8.6 ps, so the
skew inside clk_core grew from 65.1 to 98.1 ps, and setup at SS fell from
-9.3 to -83.8 ps. Hold fell to -4.4 ps at SS and -29.3 ps at FF, where
the repair passes had left +10.0 and +0.9 ps. Every crossing pair stays
within 80 ps at both corners.

The latest clk_core registers were traced from their clock pins to the
pin, at SS with late arrivals (5% derate), once on the routed database
with its extracted SPEF and once on the tree database with the tree
stage's estimate (clock wires at M5's resistance). The 200 latest
registers hang on eight leaf buffers (clkbuf_leaf_57, 132, 374 to 378 and
408), 10 to 30 registers each. The latest of them, the reader's
u_reader.g_stream[0].u_stream.pair_hot_q[2][3], is reached through five
tree levels that wander across the west half of the core: from the root
buffer at (87.9, 136.1) um to (60.8, 103.7), (21.2, 84.8), (25.2,
136.4), (34.9, 138.0) and the leaf buffer at (55.3, 127.7). Late output
arrival at each buffer, in ps:

.. code-block:: text

   buffer                        tree database   routed   change
   clkbuf_0_core_clk_regs                202.1    200.2     -1.9
   clkbuf_1_0_0_core_clk_regs            238.9    235.0     -3.9
   clkbuf_3_1_0_core_clk_regs            282.0    291.8     +9.8
   clkbuf_5_7_0_core_clk_regs            320.7    333.9    +13.2
   clkbuf_6_15__f_core_clk_regs          349.3    362.5    +13.2
   clkbuf_leaf_132_core_clk_regs         387.3    404.4    +17.1
   register clock pin                    408.4    442.5    +34.1

Of the 34 ps, 13.7 ps come on the 59 um net from level 1 to level 3 and
17 ps on the leaf net, 30 loads, where the estimate gave 21 ps and the
extracted wire 38 ps. The trunk and root stages came out as estimated. So
the estimate of the tree stage is short on long and leaf clock nets,
which are routed on M4 and up and reach their pins through via stacks,
and the tree's topology adds about 59 um of detour on this branch.
Neither is changed in this run. The figures come from
scripts/clock_trace.tcl, run on 5_route.odb with 5_route.spef and on
4_cts.odb.

The ECO stage comes next. Its SLVT swaps took run main3's routed block
from -97.7 to -32.3 ps in the trial of run main6.

4 Not checked
=============

- The ECO, the final database and GDS, and the sign-off run, which had not
  run when this record was written.
- Antennas: the stage's log holds no antenna report, so its check did not
  run on this database. The routed picture was not drawn.
