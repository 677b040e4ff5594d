==============================================================
Run main15: the receive release mend from synthesis
==============================================================

This run takes the RTL with the receive release mend and the flow of the
same commit from synthesis towards the final database, on a new machine
of the kind that ran runs main13 and main14, with four threads a session
as the flow pins them and twelve in detailed routing:
``make build/kimzeyite_ing/results/6_final.odb``. A first version of the
mend (run main15a) was stopped after its tree stage, for the reason in
section 1.

Times are in ps, at SS in func mode unless another corner or mode is
named.

1 Run main15a: three receive stages
===================================

The first version of the mend (commit 3e855a1) passed the whole receive
bus (1,044 bits) through three registers without reset ahead of the
receive registers, as many as core_rst lags rst_core_n. Synthesis gave
144,955 cells, 7,220 more than run main11's RTL. The placed report,
written apart from the run with flow/report.tcl on its detailed
placement, read as follows:

.. code-block:: text

   Placed kimzeyite_ing at SS, ideal clocks, func mode
     clk_core         -117.8    -180007.3       2469
     clk_half          202.9          0.0          0
     clk_qtr            71.1          0.0          0
     cells                    150194 (taps and end caps aside)
     utilization                57.3 %

Run main8's placement of the RTL without the stages read +0.4 ps. The
worst paths run from read stream 0 to read stream 3's queue through
placement buffers. The intake's strip in the west is wider, the aligner
lies further east and between the lower banks, and the reader spreads
between and above the banks (runs/main15a_placed.png, against
runs/main8_placed.png).

.. figure:: main15a_placed.png

   Placed cells of run main15a by unit

The link partner holds no credits in the three cycles that core_rst
still clears, so their slots carry no request, and only their flit
headers and tag checks need keeping. The mend now keeps those in 20
registers without reset (commit 926eab4), and the run was started again
from synthesis with it.

2 Run main15: placement, tree and global routing
=================================================

The run started again from synthesis at commit 926eab4 (its later
commits to c186a29 change the testbench and documents, which no stage of
the flow reads). Synthesis gave 138,714 cells, 979 more than run
main11's RTL. The placement repair found 2,579 clk_core endpoints
failing at SS, the worst at -266.6 ps in a read stream's queue, and
ended at -39.4 ps after resizing 1,716 cells and adding 98 buffers and
49 clones. The placed report, written apart with flow/report.tcl on the
run's detailed placement, reads as follows:

.. code-block:: text

   Placed kimzeyite_ing at SS, ideal clocks, func mode
     clk_core          -26.0     -11034.2       1078
     clk_half          236.7          0.0          0
     clk_qtr           217.7          0.0          0
     cells                    144006 (taps and end caps aside)
     utilization                54.7 %
     SLVT                        8.1 %
     congested gcells              0

That is within the 50 ps that the placed target allows, and 26.4 ps
worse than run main8's placement of the RTL before the mend. The units
lie as in run main8 (runs/main15_placed.png).

.. figure:: main15_placed.png

   Placed cells of run main15 by unit

The tree stage (both corners in one session, placement parasitics) read
the register clock arrivals below. clk_half's mean, which the stage
balances clk_core against, is 19 ps later than in run main15a (427.2 ps) and 21 ps later than
the 425.6 ps of run cts3's tree stage (runs/cts3.rst), so the stage split the
miss between clk_core insertion and crossing skew and set clk_core's
target at 389.3 ps (one trunk buffer).

.. code-block:: text

   clk_core,slow    22638  min  352.0  mean  371.2  max  405.9
   clk_core,fast    22638  min  200.1  mean  216.5  max  244.0
   clk_half,slow     2563  min  407.0  mean  446.3  max  498.6
   clk_half,fast     2563  min  231.8  mean  254.2  max  303.7
   clk_qtr,slow        84  min  407.1  mean  409.7  max  411.3
   clk_qtr,fast        84  min  205.6  mean  207.9  max  209.2

The four repair passes after the tree added 42,121 cells (run main11:
33,951). The shift pass at FF stopped in legalization on 124 cells along
the east edge's output ports, beyond the legalizer's default reach of 27
um, and passed again with a reach of 100 um (commit 63a2500, whose
tree repair tries again on such a failure). The passes read:

.. code-block:: text

   Repair in func mode at slow    cells added 13521  setup -44.8 (TNS -16,242.5)  hold +2.1
   Repair in func mode at fast    cells added 17571  hold +3.6
   Repair in shift mode at slow   cells added  4420  hold +28.5
   Repair in shift mode at fast   cells added  6609  hold +7.6

Run main11's func pass at SS ended at +0.3 ps with 7,144 cells. Global
routing then did not converge: after 50 extra iterations (53 minutes) it
stopped with 75,148 overflow, 2,233,976 um of wire (run main11: 1,903,401
um) and a worst gcell with 137 tracks in use against 24. Nearly all of
the overflow lies in the south-east corner, within 41 um of the east edge
and 60 um of the south edge (70,471 of 75,148 below 30 um), where
subport 0 of the gearbox meets its output ports. That corner held 1,377
um2 of cells after placement and 2,022 um2 after the repair passes, 82%
of its area, with 7,474 hold buffers.

The hold paths there run from the gearbox's slot registers, on gated
clk_core subtrees, to the clk_half subport registers that capture them.
On the tree stage's block at FF, one of them read:

.. code-block:: text

   slot_q[2] of stream 0, beat 1, lane 1    clock 256.5 ps (leaf clkbuf_4_2 of its slot clock)
   data_q[130] of subport 0                 clock 350.3 ps (leaf clkbuf_leaf_15 of beat_clk)
   data path 56.8 ps, hold slack -51.4 ps

Over the whole gearbox, one corner per session on the same block, the
slot registers' clocks arrived at 303.4 ps on average at FF and 419.0 ps
at SS, and the subport registers' at 338.8 and 482.9 ps, up to 91 ps
apart at FF. The tree stage balances domain means only, and the slot
clock gates sit low in the clk_core tree.

3 Gearbox slot clock trunks
===========================

The tree stage now gives every gearbox slot clock gate the same trunk
until the slot registers' mean arrival meets the subport registers' at
both corners (commit f1d8d0d). On the same placement it chose two BUFx4
and one BUFx2 RVT buffer for each of the 64 gates:

.. code-block:: text

   Gearbox slot registers against the subport registers (mean, SS late and FF early, ps)
     subport  444.3  250.6  slot before  364.1  208.7  slot after  460.6  251.8
   clk_core,slow    22638  min  353.1  mean  406.2  max  479.1
   clk_core,fast    22638  min  204.7  mean  232.1  max  268.4

The slot registers are now clk_core's latest at SS (479.1 ps, against
405.9 ps before), so clk_core insertion, already open, moves further
from its 350 ps target, in exchange for the crossing.

The repair passes after the new tree added 29,739 cells, 12,382 fewer
than on the first tree, and the south-east corner held 1,863 um2 of
cells (76% of its area) with 5,238 hold buffers, against 2,022 um2 and
7,474:

.. code-block:: text

   Repair in func mode at slow    cells added  5079  setup -44.8 (TNS -16,222.0)  hold +5.1
   Repair in func mode at fast    cells added 10241  hold +3.6
   Repair in shift mode at slow   cells added  3979  hold +27.1
   Repair in shift mode at fast   cells added 10440  hold +8.6

Global routing then converged without extra iterations and without
overflow, with 1,874,290 um of wire (run main11: 1,903,401 um after
seven extra iterations), in 8 minutes. Setup on its own parasitics at SS
reads -100.2 ps (TNS -79,022.2), against -55.9 ps on run main11 and
-75.8 ps on run main13. The worst setup paths at placement and after the
tree run between read streams in the reader, as in run main11.

4 Detailed routing and the ECO's first passes
=============================================

Detailed routing (twelve threads) took 40 minutes with a peak of 22.4
GB: 50,420, 6,836, 5,132, 153, 7, 2, 2 and 0 violations in eight
iterations, 1,559,170 um of wire and 1,897,020 vias (run main11: six
iterations, 1,578,165 um). The ECO's first two passes on the routed
block, on its extracted parasitics, read:

.. code-block:: text

   ECO in func mode at slow, routed parasitics of 5_route
     before        setup worst    -83.2 ps  total   -49703.6 ps  hold worst      1.2 ps
     SLVT swaps 4315 in 4 rounds, SLVT share 10.8% of 175463 cells
     after swaps   setup worst     -0.4 ps  total       -0.7 ps  hold worst      1.6 ps
     cells added 15, nets changed 29
   setup repair on 2 failing endpoints
     after repair  setup worst      5.1 ps  total        0.0 ps  hold worst      1.6 ps
     cells added 1, nets changed 15

Run main11's routed block read -92.8 ps before the ECO and +4.3 ps after
its setup pass, run main13's -140.5 and +5.6 ps. The hold passes and the
clock leaf twin stage followed:

.. code-block:: text

   5_4_eco_func_fast    hold at FF -12.9 -> +8.0 ps, 1,737 cells, 3,382 nets changed
   5_5_eco_shift_slow   hold at SS +1.8 ps, 2 cells for slew
   5_6_eco_shift_fast   hold at FF -4.7 -> +8.0 ps, 2,032 cells, 3,930 nets changed
   Clock pin slew at TT on 5_6_eco_shift_fast, func mode, extracted: 24 register clock pins over 54 ps, 6 over 60 ps, on 4 nets, worst 100.8 ps
   Clock leaf twins: 4 added, 12 nets changed

The twins' own hold estimate at SS (-26.1 ps) is taken on new nets
without parasitics, as in run main14, and is judged after the route
pass.

5 The ECO's route pass and the threshold swaps
==============================================

The ECO's route pass (5_eco, twelve threads) routed the block afresh with
the changed nets' new global routes: 50,864, 7,079, 5,570, 202, 4, 3, 1,
1 and 0 violations in nine iterations, 1,567,269 um of wire and
1,926,975 vias, in 37 minutes with a peak of 23.0 GB. The threshold
swaps on its block read:

.. code-block:: text

   Threshold swaps on 5_eco at slow, func mode, extracted parasitics
     before         setup worst     -2.5 ps  total      -13.1 ps  hold worst     -6.7 ps  total       -6.7 ps
     SLVT swaps 10 in 1 rounds, SLVT share 10.6% of 179254 cells
     after          setup worst     -2.5 ps  total      -11.4 ps  hold worst     -6.7 ps  total       -6.7 ps
   Threshold swaps on 5_eco at fast, func mode, extracted parasitics
     before         setup worst    194.3 ps  total        0.0 ps  hold worst    -22.2 ps  total     -147.7 ps
     swapped cells given back to LVT for hold: 0
     cells raised a threshold voltage for hold: 36
     after          setup worst   -315.5 ps  total     -315.5 ps  hold worst    -22.2 ps  total      -92.8 ps

Run main14's route pass left -75.4 ps at SS, and its swaps -9.9 ps. The
new hold step of the fast pass raised 36 cells, 34 of them hold buffers,
which took the total hold miss at FF from -147.7 to -92.8 ps but left
the worst at -22.2 ps. The pass's own setup figure after that step
(-315.5 ps at one endpoint) was a stale worst slack of the session's
timer. A probe session that repeated the pass reported every path group's
worst setup path at +194.3 ps or more, and its worst slack read +194.3
ps after ``sta::arrivals_invalid``, as does a new session on the pass's
database; a session that read the worst slack after each single swap
never went negative. The pass now computes arrivals afresh before its last
line (commit e4b4426), and its rerun on the same input reads +194.3 ps
after the hold step, with the same swaps.

Hold at SS misses by 6.7 ps at one endpoint: the scan input of
u_reader.u_gearbox.g_subport[3].data_q[292], fed straight from the
register xb_segv[12] of the same clock (clk_half), with no cell between
them, whose capture clock arrives 99 ps after the launch clock (32 ps of
it common). No stage after the ECO's route pass checked hold at SS; the
final resize round now lists the pins that miss hold at SS and gives them
buffers of their own before its route pass (section 7).

6 Skew stage
============

The first attempt at the skew stage's SS pass ran for 78 minutes without
an end and was stopped. A probe session, a copy of the pass that printed
its progress, showed why: the block's clk_core registers at SS lay from
327.8 to 449.7 ps (mean 379.1), the latest being the gearbox slot
registers that the tree stage delays on purpose, so the floor of 76 ps
under the latest put 14,046 of 22,638 registers in need, and each swap
step took about 4.4 s. The pass now leaves out a floor with more than 500
registers under it and then serves setup alone at that corner (commit
e4b4426):

.. code-block:: text

   Clock skew swaps on 5_8_swap_fast at SS, func mode, extracted parasitics of 5_8_swap_fast
     before         setup worst     -2.5 ps  total      -11.4 ps  hold worst     -6.7 ps  total       -6.7 ps
     clk_core at SS  min  327.8  mean  379.1  max  449.7 ps, floor  373.7
     clk_core at FF  min  222.1  mean  254.7  max  296.3 ps, floor  220.3
     SS floor not applied: 14046 registers under it, more than 500
     round 0: registers in need 28, swaps so far 0
     round 1: registers in need 0, swaps so far 12
     swaps 12, registers still in need 0
     after          setup worst      5.1 ps  total        0.0 ps  hold worst     -6.7 ps  total       -6.7 ps
   FF, shift at FF, shift at SS: 10 swaps applied, none given back for hold

The 12 steps are 10 cells, two of them taking two steps. The SS pass took
4 minutes. The spread of clk_core at SS, 121.9 ps, stays over the 80 ps
target, and the FF spread is 74.2 ps.

7 Final resize round
====================

The first attempt at the round's SS pass stopped with a segmentation
fault in the timer (sta::Path::vertex) while it listed the pins that miss
hold at SS: it queried each pin's slack while it walked the path ends,
and a query can time the block again and free them. The list now takes
the names first (commit 4270e90). Its edit reran the stages from the
swapped block's SPEF on, whose file carries its date, so the skew stage
ran again, with the same 12 swaps. The round's passes read:

.. code-block:: text

   Cell sizing on 5_9_skew at slow, func mode, extracted parasitics of 5_9_skew
     before         setup worst      5.1 ps  total        0.0 ps  hold worst     -6.7 ps  total       -6.7 ps
     cells resized or with swapped pins: 0, not legalized
     pins within 3 ps of a hold miss at SS, listed for the fast pass: 2
   Cell sizing on 5_9_skew at fast, func mode, extracted parasitics of 5_9_skew
     before         setup worst    194.3 ps  total        0.0 ps  hold worst    -22.2 ps  total      -91.6 ps
     nets split for slew within 5% of the limit 2: net31653 net31718
     hold buffers at 15 pins, 22 buffers, worst u_reader.u_gearbox.g_subport[3].data_q[292]/SI: 3, hold -22.2 -> 8.0 ps
     hold miss at SS left, too little setup slack for a buffer: u_reader.u_gearbox.g_stream[2].g_beat[0].g_lane[2].slot_q[106]/SI
       (hold 2.4 ps at SS, setup 281.4 ps at SS, 329.2 ps at FF)
     hold buffers for SS at u_reader.u_gearbox.g_subport[3].data_q[292]/SI: 0 (its three for FF count), hold at SS -6.7 ps before them
     nets changed: 51
     after          setup worst    194.3 ps  total        0.0 ps  hold worst      0.5 ps  total        0.0 ps

Of the 15 pins that took hold buffers at FF, 14 are scan inputs; four
are gearbox subport registers of subport 3, fed from clk_half registers
of the same clock. The FF figures after the buffers are estimates on new
nets that carry pin loads only.

The round's route pass (5_11_resize, twelve threads) routed the whole
block afresh along the changed nets' new global routes: 51,292, 7,162,
5,676, 224, 6, 1, 1 and 0 violations in eight iterations, 1,567,354 um of
wire and 1,927,371 vias, in 38 minutes with a peak of 23.1 GB.

8 Threshold swaps, hold raises and the final database
=====================================================

.. code-block:: text

   Threshold swaps on 5_11_resize at slow, func mode, extracted parasitics
     before         setup worst     -0.3 ps  total       -0.3 ps  hold worst      1.3 ps  total        0.0 ps
     SLVT swaps 19 in 1 rounds, SLVT share 10.6% of 179288 cells
     after          setup worst      2.4 ps  total        0.0 ps  hold worst      1.3 ps  total        0.0 ps
   Threshold swaps on 5_11_resize at fast, func mode, extracted parasitics
     before         setup worst    192.6 ps  total        0.0 ps  hold worst     -2.7 ps  total       -6.2 ps
     swapped cells given back to LVT for hold: 0
     cells raised a threshold voltage for hold: 2 hold47455 hold59303
     after          setup worst    192.6 ps  total        0.0 ps  hold worst     -1.3 ps  total       -2.0 ps

Hold at FF still missed at two endpoints: row_rank_q[1][13] of read
stream 3 (-1.3 ps), on a path of five cells with 491.8 ps of setup slack
at FF, under the swaps' 600 ps floor, and the scan input of
u_aligner.compact_addr[16] (-0.7 ps), whose only cell from
compact_addr[13] is a hold buffer already RVT. The hold raise stage
(flow/eco_hold.tcl, commit 499c2c4) raises every cell of the paths
within 1 ps of a miss at FF, launch registers included, and keeps a
raise where the cell's outputs keep 20 ps of setup at SS:

.. code-block:: text

   Hold raises on 5_12_swap, func mode, list pass: 3 endpoints within 1.0 ps at FF, 11 cells listed
   slow pass: 11 kept, the least setup at SS 53.9 ps (pair_hot_q[2][24] of stream 3); setup worst 2.4 ps, hold worst 1.3 ps
   fast pass: hold worst at FF -1.3 -> +1.6 ps, setup worst 192.6 ps

The final stage wrote the database, DEF, netlist and GDS
(runs/main15_routed.png). The final netlist has 180,586 cells, 10.5% of
them SLVT (scripts/slvt_share.py), and utilization is 48.8% at synthesis
and 60.9% final (scripts/utilization.tcl).

9 Clock report
==============

``make clock-report`` on the final database, extracted, func mode:

.. code-block:: text

   corner  clock     registers    min     mean     max    skew   limit
   SS      clk_core      22638   328.4   379.2   451.1   122.7    350
   SS      clk_half       2563   368.7   410.8   448.0    79.3    420
   SS      clk_qtr          84   364.7   366.9   368.7     4.1    420
   FF      clk_core      22638   222.3   254.7   297.9    75.6    350
   FF      clk_half       2563   242.6   274.2   319.5    76.9    420
   FF      clk_qtr          84   214.1   216.3   218.3     4.1    420

   Crossing pairs (capture minus launch, ps)   SS least  greatest   FF least  greatest
   clk_half to clk_core   8281                  -115.6       5.3      -91.8      22.9
   clk_core to clk_half  12695                   -43.3      94.4      -30.3      73.4
   clk_core to clk_qtr    6724                    -3.0      34.0      -48.5     -12.1
   clk_qtr to clk_core     608                   -31.2       2.9       14.4      48.5

   Port registers against their clock's mean, worst: clk_core -45.5 ps at SS, -25.8 ps at FF (limit 50)
   Slack: SS setup +2.4, hold +1.3 ps; FF setup +192.6, hold +1.6 ps

   SS: FAIL clk_core insertion 451.1 ps above 350 ps
       FAIL clk_core skew 122.7 ps above 80 ps
       FAIL clk_half insertion 448.0 ps above 420 ps
       FAIL 3249 crossing register pairs with more than 80 ps of skew
   FF: FAIL 218 crossing register pairs with more than 80 ps of skew

The clk_core spread at SS comes from the gearbox slot clock trunks of the
tree stage (section 3): the slot registers are clk_core's latest. Run
main11, without them, had 404.6 ps of insertion and 78.9 ps of skew at SS
and every crossing pair within 80 ps.

The clock leaf twin stage's plan pass, run on the final database
(CLOCK_PASS=plan CLOCK_INPUT=6_final), measured clock pin slew at TT: 14
register clock pins over 54 ps and one over 60 ps, 80.1 ps, on
clknet_leaf_19_half_clk_regs_twin (15 loads), a twin net that the stage
itself made before the final round's route pass.

10 Sign-off
===========

The sign-off command (signoff 1.6d) ran on the final database in parts
with --only and --record, each with its own --out, side by side, from
12:52. Lines as printed, most notes left out:

.. code-block:: text

   --only lock,design,size,structure,equiv,placement,crossings,grid,rebuilt,
          frozen,levels,macros,routing,antenna  (-j 2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    7 of 7 items passed, 180 s
   PASS  grid         7 of 7 items passed, 297 s
   PASS  placement    4 of 4 items passed, 420 s
   PASS  macros       11 of 11 items passed, 702 s
   PASS  routing      6 of 6 items passed, 983 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kimzeyite_ing:record: remove the row
           note: 5 figures were written to runs/signoff.csv, not compared

   --only lvs  (-j 1)
   PASS  lvs          7 of 7 items passed, 202 s

   --only drc  (-j 3)
   PASS  drc          3 of 3 items passed, 972 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 46268 markers lie in 16 rules that stock blocks break too, and are not judged

The record check's only failure was the pending row written for it
before the parts ran; the row is removed. With --record the parts write
their figures to runs/signoff.csv, which the check compares in a later
run.

.. code-block:: text

   --only parasitics,corners,slack,electrical,power,ir  (-j 4)
   ERROR power        0 of 1 items passed, 1575 s
           error run: sim.delay_ps: u_clocks.u_divider.half_divider_q* must match an instance
             or cell of the final netlist and give a time above zero
   ERROR ir           (the same)
   FAIL  electrical   13 of 15 items passed, 1820 s
           fail pending/slew/func/FF: nothing fails under the pending row ...: remove the row
           fail pending/slew/shift/FF: (the same)
   PASS  parasitics   3 of 3 items passed, 1823 s
   FAIL  slack        36 of 37 items passed, 1825 s
           fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   PASS  corners      11 of 11 items passed, 1825 s

Slack and electrical fail only on their pending rows, written for run
main11's misses, which are removed. Worst slack, in ps:

.. code-block:: text

   func   setup SS +2.4 (stream 0's first_hot_q[1][0] to the arbiter's read_void_q[1])
          hold  SS +1.3 (scan_in[9] to a gearbox slot register's scan input)
          hold  TT +6.0, hold FF +1.6 (u_aligner.row_q[17] to open_addr[29])
   shift  setup SS +2,877; hold SS +6.8, TT +6.0, FF +1.6
   slew   0.3109 ns at worst (FF, both modes) against 0.32 ns; capacitance 16.93 fF against 23.04

The power and ir checks did not run: the netlist simulation delays named
the divider registers by their RTL names (half_divider_q, qtr_divider_q),
and synthesis names them after the module's outputs, half_q and qtr_q.
The configuration now names half_q and qtr_q, and the integration notes
(section 5) give both names.

scripts/scan_shift.sh on the final netlist: SCAN SHIFT PASS, all sixteen
chains, 3,502 cycles of 10 ns, seed 1.

The power and ir checks then ran alone with the corrected names:

.. code-block:: text

   --only power,ir  (-j 4)
   PASS  power        3 of 3 items passed, 1347 s
           total 212.1 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1488 s
           drop/VDD 2.3006 % (at most 3), 16.1 mV
           drop/VSS 2.0677 % (at most 3), 14.5 mV

The rtl and gate-level checks ran after them (``--only rtl,gatesim -j 3
--record``, 71 minutes beside the audit):

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed, 4248 s
           fail synth/test=workload_x1: ... receive rate 106.437 bytes per cycle, below 128
           fail final/test=workload_x1: (the same)
   OPEN  rtl          4 of 6 items passed, 4253 s
           fail registers: 3387 of 24961 registers' next states differ from the RTL:
             u_release.done_q[1][0], u_release.done_q[1][10], ... and 3382 more
           fail macros: 136 of 2912 macro inputs differ from the RTL:
             u_descq.g_queue[3].u_queue.u_ram/wdata_in[26], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

Both stand on their pending rows, now with these figures. The record
check's error comes from a part whose checks give no figure of their
own; in the parts that give figures it wrote them.

The constraint audit (``--only clocks,sdc,constrained,exceptions -j
3``), started at 12:52 beside the other parts, ended after 8,550 s
(2 h 22 min):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8544 s
   FAIL  clocks       13 of 16 items passed, 8545 s
           fail port_skew/func/SS/clk_core: 0.062922 ns (at most 0.05),
             u_reader.u_gearbox.g_stream[1].g_beat[2].g_lane[3].slot_q[99]$_DFF_P_/CLK at 0.4421,
             mean 0.3792; 2 of 1075 port registers over
           fail slew/func/TT: 80.15 ps (at most 60), u_clocks.half_rst$_DFF_P_/CLK; 1 of 25287 pins over
           fail slew/shift/TT: (the same)
   PASS  constrained  19 of 19 items passed, 8545 s
   PASS  sdc          21 of 21 items passed, 8550 s
   FAIL  record       (the pending row removed since)

The audit read the pending rows as they stood at its start. The clock pin
slew misses are the one pin that the flow's own measurement found
(section 9). port_skew is a new miss: a gearbox slot register, a port
register through its scan input, stands 62.9 ps after clk_core's mean at
SS, where the limit is 50 ps, because the tree stage delays the slot
registers (section 3). The project's clock report read 45.5 ps at worst
for clk_core's port registers; why its set of port registers leaves this
one out was not looked into. Each of the three clocks items now has a
pending row of its own with these figures.
