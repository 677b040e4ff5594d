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

4 ECO
=====

The ECO stage ran on the routed database, one session a pass, each on the
parasitics extracted from 5_route (nets changed by an earlier pass keep
their old values, and new nets carry pin loads only). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Cells added
     - Nets changed
     - Time
   * - func, SS: SLVT swaps, slew, hold
     - setup -83.8 (TNS -25,042.1), hold -4.4
     - setup -53.1 (TNS -142.8), hold +8.5
     - 50
     - 96
     - 12 min
   * - func, SS: the timer's setup repair
     - setup -53.1 on 8 endpoints
     - setup +2.6, hold +8.5
     - 6
     - 81
     - 8 min
   * - func, FF: hold
     - hold -23.5 (TNS -1,006.4)
     - hold +8.0
     - 1,515
     - 2,955
     - 9 min
   * - shift, SS: slew and hold
     - hold +19.7, 8 slew or capacitance misses
     - hold +19.7, 8 misses on pin-load estimates
     - 4
     - 8
     - 7 min
   * - shift, FF: hold
     - hold -11.0 (TNS -59.4)
     - hold +8.0
     - 131
     - 259
     - 6 min

The swaps changed 4,853 LVT cells on failing paths to their SLVT twins in
five rounds, and stopped when no failing path had an LVT cell left: the
SLVT share rose to 10.0% of 179,055 cells. The six endpoints left were the
arbiter's read_void_q registers, reached from the read streams' first_hot
registers through the void logic, SLVT from end to end, with the launch
register's clock 65 ps later than the capture register's. The timer's
setup repair then resized 57 cells, cloned 2 and swapped pins on 19 (as
first tried in a scratch session), and took them to +2.6 ps. In the swap
session it had stopped OpenROAD with a segmentation fault in the global
router's net callback at its first pin swap, so it runs in a pass of its
own.

5 Route pass and final database
===============================

The route pass found 3,363 nets changed by the five passes. The global
router routed 3,324 of them again in 18 s, with one extra iteration and no
overflow, and left every other net on its global route of the routing
stage. With every wire removed, detailed routing followed the global
routes to no violation after six iterations (51,131, 7,386, 5,201, 160, 2
and 0), in 1 h 28 min on twelve threads (23.3 GB). Total wire length is
1,580,272 um with 1,960,106 vias. The final stage placed 549,312 filler
cells, checked that cells and fillers take every site of the rows, and
wrote the database, DEF, netlist and GDS (98 s).

The project's clock report on the final database, extracted:

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 6_final.odb, parasitics extracted
     clock     registers      min     mean      max     skew    limit
     clk_core      22616    310.7    352.9    407.6     96.9      350
     clk_half       2563    358.2    386.7    403.9     45.7      420
     clk_qtr          84    348.9    357.6    361.9     13.0      420
     launch    capture     pairs    least greatest
     clk_core  clk_half    12695    -11.6     80.6
     clk_half  clk_core     8281    -68.9     21.1
     clk_core  clk_qtr      6724    -39.7     25.6
     clk_qtr   clk_core      608    -20.2     34.2
   Port registers against their clock's mean arrival (ps)
     clk_core       1047    -17.7     30.4       50
     clk_half       2561    -28.5     17.2      100
     clk_qtr          83     -8.7      4.3      200
     setup worst    -56.9  total     -198.3
     hold  worst     20.6  total        0.0
   FAIL clk_core insertion 407.6 ps above 350 ps
   FAIL clk_core skew 96.9 ps above 80 ps
   FAIL 1 crossing register pairs with more than 80 ps of skew

   Clocks of kimzeyite_ing at fast, func mode, 6_final.odb, parasitics extracted
     clk_core      22616    209.8    242.7    293.5     83.7      350
     clk_half       2563    243.5    261.2    288.5     45.0      420
     clk_qtr          84    209.5    219.2    223.8     14.3      420
     clk_core  clk_qtr      6724    -69.4     -5.2
     clk_half  clk_core     8281    -63.3     25.5
     clk_core  clk_half    12695    -28.4     62.0
     clk_qtr   clk_core      608     10.7     61.4
     clk_core       1047    -15.6     28.5       50
     clk_half       2561    -17.7     27.3      100
     clk_qtr          83     -9.8      4.5      200
     setup worst    193.7  total        0.0
     hold  worst      2.0  total        0.0
   FAIL clk_core skew 83.7 ps above 80 ps

Hold is met at both corners. The setup pass's +2.6 ps at SS did not hold
after the route pass: the worst path now runs from u_clocks.qtr_rst
(clk_qtr) into the credit unit's header and data counters (clk_core),
-56.9 ps, all LVT, through eight hold buffers. Four of them (hold67818,
hold67819, hold67852 and hold67853, about 90 ps) are absent from the
database of the setup pass, so an ECO hold pass at FF added them after
the SS passes, which could no longer see them. Five such endpoints and two on the read
queues (-11.9 ps) make the TNS of -198.3 ps. The FF hold pass had timed
only FF, where these paths have 190 ps of setup slack. Every port register
lies within its limit at both corners (30.4 ps against 50 ps at SS), and
the divider registers are no port registers any more.

6 Threshold swaps on the rerouted block
=======================================

The swap stage (flow/eco_swap.tcl) then ran on the rerouted database in
two sessions. At SS it extracted the block and swapped the LVT cells of
failing setup paths to SLVT, hold buffers left as they were: 102 cells in
two rounds, SLVT 10.1% of 180,761 cells. At FF it applied that list of
swaps to the rerouted database and timed hold on the same parasitics,
ready to give swapped cells back to LVT where hold missed; none had to go
back. No wire changed, so the final stage wrote the database, DEF, netlist
and GDS again from the swapped block.

In the stage's first form the FF pass read the SS pass's database. The
extraction in that session had ordered the wires and dropped the router's
patch rectangles: the DEF kept 3,788 of 329,656, and the sign-off lvs
check on that GDS (--only lvs) failed gds/wires with 25 database shapes
missing from the GDS, first on M2 at (22.794, 16.695) um. The FF pass now
applies the swaps to the rerouted database itself, and the final DEF has
all 329,656 patches again. The swap figures are the same in both forms.

.. code-block:: text

   Threshold swaps on 5_eco at slow, func mode, extracted parasitics
     before         setup worst    -56.9 ps  total     -198.3 ps  hold worst     20.6 ps
     SLVT swaps 102 in 2 rounds, SLVT share 10.1% of 180761 cells
     after          setup worst    -11.5 ps  total      -53.3 ps  hold worst     20.6 ps
   Threshold swaps on 5_eco at fast, func mode, extracted parasitics
     before         setup worst    193.7 ps  total        0.0 ps  hold worst      2.0 ps
     swaps of the slow pass applied: 102
     after swaps    setup worst    193.7 ps  total        0.0 ps  hold worst      2.0 ps
     swapped cells given back to LVT for hold: 0
     after          setup worst    193.7 ps  total        0.0 ps  hold worst      2.0 ps

The worst six paths left at SS (13 endpoints miss in the sign-off timing)
end at five registers of stream 3's read queue (queue_q[22] at -11.5 ps,
row_q[78], queue_q[20], row_q[79] and row_q[81] down to -3.4 ps), all
launched from stream 0's present_valid, and at the arbiter's
read_void_q[6] (-5.3 ps). Their paths are SLVT from end
to end, so no swap can shorten them; sizing or buffering needs new wires
and another route pass.

7 Sign-off
==========

The sign-off command ran on the final database in parts with --only, each
with its own --out, in the build folder of the threshold swaps (commit
03b9332), because its constraint audit takes about 7 hours a mode (the
clocks, sdc, constrained, exceptions and record checks, which stay tool
rows in signoff/pending). Lines as printed, notes left out:

.. code-block:: text

   --only lock,design,bench,coverage,mutants,size,structure,equiv,placement,
          crossings,grid,rebuilt,frozen,levels,goals,faults,macros,routing,
          antenna  (-j 2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 384 s
   OPEN  bench        15 of 16 items passed, 406 s
   OPEN  coverage     1 of 2 items passed, 408 s
   PASS  placement    4 of 4 items passed, 410 s
   OPEN  mutants      1 of 2 items passed, 474 s
   PASS  crossings    7 of 7 items passed, 640 s
   PASS  grid         7 of 7 items passed, 873 s
   PASS  macros       11 of 11 items passed, 1686 s
   PASS  routing      6 of 6 items passed, 2188 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

   --only drc  (-j 3)
   FAIL  drc          3 of 4 items passed, 2133 s
           fail pending/rule/V1.M1.EN.1: nothing fails under the pending row
           kimzeyite_ing:drc:rule/V1.M1.EN.1: remove the row
           note: the deck ran on 107 of the die's 532 windows
           note: 47775 markers lie in 15 rules that stock blocks break too,
           and are not judged

   --only lvs  (-j 2)
   PASS  lvs          7 of 7 items passed, 445 s

   --only parasitics,corners,slack,electrical,power,ir  (-j 3)
   PASS  power        3 of 3 items passed, 3596 s
           total 214.9 mW on the run test=workload, mode func, corner TT
   PASS  parasitics   3 of 3 items passed, 5016 s
   FAIL  electrical   13 of 14 items passed, 5016 s
           fail pending/slew/*: nothing fails under the pending row
           (worst slew 0.3093 ns at FF against 0.32, worst capacitance
           20.88 fF against 23.04)
   FAIL  slack        35 of 37 items passed, 5023 s
           fail pending/hold/*: nothing fails under the pending row
           fail setup/func/SS: -0.011513 ns, stream 0's present_valid to
           stream 3's read queue_q[22]; 13 of 52216 endpoints miss, by
           0.05334 ns in all
           (hold: +1.963 ps at FF in both modes, +18.6 ps shift SS,
           +11.4 ps shift TT)
   PASS  corners      11 of 11 items passed, 5023 s
   FAIL  ir           2 of 3 items passed, 5222 s
           drop/VDD 2.664 % (at most 3), 18.6 mV
           drop/VSS 2.2391 % (at most 3), 15.7 mV
           fail pending/drop/VSS: nothing fails under the pending row

The three rows that failed only for having nothing under them (slew, hold,
IR drop on VSS) were removed from signoff/pending. Slack fails only setup
in func mode at SS; hold is met in both modes at SS, TT and FF. The grid
change after run main3e (core straps stopped 1.8 um from the macros)
brought VSS from 3.30% to 2.24%.

bench, coverage and mutants stay open on test=workload_x1 (124.240 bytes
per cycle), as on every run. The DRC deck found no marker of its own
rules: the 26 V1.M1.EN.1 markers of run main3e are gone with the full M1
pad under the single rail cuts, and the pending row was removed.

The project's own checks on the final database: the clock report (section
5; it fails on clk_core insertion and skew and one crossing pair),
scripts/slvt_share.py (PASS, 10.0% of 182,059 cells),
scripts/utilization.tcl (PASS, 48.6% at start, 61.1% final) and
scripts/scan_shift.sh on the final netlist (SCAN SHIFT PASS, all sixteen
chains, 3,498 cycles). The hand-off views were written one session a
corner (`make views`): the abstract, the SPEF, and timing models at SS and
FF with divided-clock arcs on 155 of 223 inputs and 2,468 of 2,470
outputs, every data port with arcs and 70 unconnected or tied ports
without (clock-to-output spread up to 464.5 ps at SS, 310.0 ps at FF).

The rtl and gatesim checks ran in a later session on the same final
database (--only rtl,gatesim, -j 3, 78 min). Both are open on their
pending rows only:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 4565 s
           fail registers: 3303 of 24940 registers' next states differ from
           the RTL: u_release.done_q[1][0], u_release.done_q[1][10], ...
           fail macros: 136 of 2912 macro inputs differ from the RTL:
           u_descq.g_queue[3].u_queue.u_ram/wdata_in[26], ...
   OPEN  gatesim      22 of 24 items passed, 4652 s
           fail synth/test=workload_x1: fails from seed1, seed2, seed3, ones:
           receive rate 124.240 bytes per cycle, below 128
           fail final/test=workload_x1: (the same)

8 Cell sizing rounds
====================

The threshold swaps had left setup at SS short on paths that were SLVT
from end to end, so two rounds of cell sizing followed on the routed
block (flow/eco_resize.tcl, `make eco-resize`). Each round extracts its
input in a session that writes no database, sizes up cells on paths under
a 20 ps setup margin at SS on those parasitics (repair_timing with the
sizing move alone), applies the list of resized cells to its input,
legalizes them with every other cell locked, checks hold at FF on the same
parasitics, and routes the nets of moved cells again with every other
wire kept.

The first resize of the first trial stopped OpenROAD with a segmentation
fault in the global router's net callback (grt::GlobalRouter::addDirtyNet,
from dbInst::swapMaster), as the ECO's setup repair had in the swap
session. It did so again with every global route cleared. The sizing
session now removes every wire and times on the SPEF alone, and only its
list is used. In the second round the timer also swapped the nets of
equivalent input pins on 42 cells in its last attempts. A trial with pin
swaps turned off reached only -12.2 ps (TNS -59.9 ps) at sizing, so the
list now carries each changed cell's pins and nets, and the fast pass
applies them and checks every pin against the list. The first round ran
before that change and swapped no pins.

Detailed routing around kept wires had failed twice before in the ECO's
route pass, whose input descends from the first ECO pass, which extracts
the block in the session that writes its database and so drops the
router's patch rectangles, the likely cause. On the swapped block, whose
wires are intact, it routed each round's changed nets to no violation in
37 minutes on twelve threads, against 1 h 28 min for the whole block in
section 5.

.. code-block:: text

   Round 1, on 5_8_swap_fast (section 6)
     sizing at SS       -11.5 ps (TNS -53.3 ps) to +4.6 ps on the swapped
                        block's parasitics; 479 resizes on 424 cells (263
                        larger, 216 of another threshold), 1,220 s
     hold at FF         +2.0 ps before and after, no cell given back
     route pass         445 nets; 2,193, 86, 24 and 0 violations; 2,238 s
     rerouted, SS       setup -21.7 ps, TNS -25.9 ps, 4 endpoints;
                        hold +20.6 ps (clock report)

   Round 2, on 5_9_resize
     sizing at SS       -21.7 ps to +2.1 ps on the rerouted block's
                        parasitics; 179 cells resized and 41 with swapped
                        pins only, 728 s
     hold at FF         +2.0 ps before and after, no cell given back
     route pass         296 nets; 1,068, 48, 22, 1, 1 and 0 violations;
                        2,218 s
     rerouted           setup -12.2 ps, TNS -120.7 ps at SS; hold +20.6 ps
                        at SS and +2.0 ps at FF; clk_core 407.1 ps and
                        skew 96.4 ps at SS, 83.3 ps at FF; greatest
                        crossing pair 80.6 ps at SS (clock report)

Neither round holds after its route pass. The new wires of the resized
cells' nets cost 14 to 26 ps on the paths that were sized (+4.6 to -21.7
ps, then +2.1 to -12.2 ps), and the misses move between the arbiter's
read_void_q and the read queues of streams 2 and 3. After round 1 the
timer had replaced rebuffer33627, a BUFx6f in SLVT, by a BUFx12f in LVT,
which read faster on the old parasitics, and three nets of the worst path
had output slews of 65 to 85 ps. After round 2 no LVT cell is left on a
failing path, so threshold swaps gain nothing (a trial session found
none). The final stage therefore keeps the swapped block of section 6,
at -11.5 ps.

The worst of these paths start on the late west branch of the clk_core
tree and end on an earlier one: the worst of round 2 launches from stream
1's first_hot_q[1][2] at 418.4 ps and is captured at 341.6 ps, and the
worst of section 6 launches at 422.5 ps and is captured at 329.4 ps. That
77 to 93 ps of clock skew against the path is what the sizing cannot make
up, and it is the branch traced in section 3. Closing setup needs that
branch brought in with the tree, in a new run from the tree stage.

9 Not checked
=============

- The sign-off checks clocks, sdc, constrained, exceptions and record,
  whose constraint audit takes about 7 hours a mode (tool rows in
  signoff/pending).
- Antennas: the routing stage's log holds no antenna report, and the
  sign-off antenna check is N/A (the kit has no antenna rules).
- The first final database, before the threshold swaps, had only the
  clock report; its sign-off parts were stopped when the swaps were ready.
- The final databases of the two sizing rounds had the clock report only
  (round 1 at SS alone); their sign-off parts were stopped once the clock
  report showed setup missed.
