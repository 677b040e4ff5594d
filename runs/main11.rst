======================================================
Run main11: rebuild from synthesis on a new machine
======================================================

The machine that held run main10's build folder was replaced before that
run had finished, so this run rebuilt the block from the committed files
with ``make build/kimzeyite_ing/results/6_final.odb``: RTL and flow of
commit 9ed36bc, which are those of run main10 (run main8's RTL and flow
to the swapped block, then the skew stage of commit b19df69 and the
final stage). It ran on a new machine of the same kind, with four
threads a session as the flow pins them and twelve in detailed routing.
The stages ran 1.5 to 2 times as fast as on run main10's machine.

Times are in ps, at SS in func mode unless another corner or mode is
named.

1 Reproduction of runs main8 and main10
=======================================

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run main8
     - Run main10
     - Run main11
   * - Synthesis, cells
     - 137,735
     - 137,735
     - 137,735
   * - Placement repair: clk_core endpoints failing, cells resized
       (threshold swaps), buffers added
     - 2,423, 1,088 (860), 82
     - 2,423, 1,088 (860), 82
     - 2,423, 1,088 (860), 82
   * - Cells placed
     - 143,546
     - not counted
     - 143,546
   * - Tree stage, clk_core at SS (late): mean and latest register
     - 374.4, 406.5
     - not in its record
     - 374.4, 406.5
   * - Tree repair, func at SS: cells added, setup and hold after
     - 7,149, +0.2 and +10.0
     - 7,144, +0.3 and +6.2
     - 7,144, +0.3 and +6.2
   * - Tree repair, func at FF: cells added, hold after
     - 16,707, +0.9
     - 16,707, +0.2
     - 16,707, +0.2
   * - Tree repair, shift at SS and FF: cells added, hold after
     - 3,101, +30.0; 6,999, +10.0
     - 3,101, +29.3; 6,999, +9.1
     - 3,101, +29.3; 6,999, +9.1
   * - Global route: overflow, wire length, setup with its parasitics
     - none, 1,903,407 um, not in its record
     - none, 1,903,401 um, -55.9 (TNS -38,004.3)
     - none, 1,903,401 um, -55.9 (TNS -38,004.3)
   * - Detailed route: violations by iteration, wire, vias
     - five iterations to 0, 1,578,142 um, 1,947,617
     - 50,962, 7,252, 5,495, 189, 3, 0; 1,578,140 um, 1,948,062
     - 50,958, 7,233, 5,505, 167, 3, 0; 1,578,165 um, 1,948,225

Run main11 follows run main10 to the figure through global routing.
Detailed routing, on twelve threads, parts from it by a few violations
in its first iterations and 25 um of wire; it took 35 minutes (run
main10: 1 h 12 min), with a peak of 22.6 GB. The tree stage took 3.6
minutes, its first repair session 51 minutes and global routing 8
minutes.

2 Routed block, before the ECO
==============================

The project's clock report on the routed database, extracted
(flow/clock_report.tcl, with CLOCK_ODB set to a copy of 5_route.odb):

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 5_route.odb, parasitics extracted
     clock     registers      min     mean      max     skew    limit
     clk_core      22616    314.8    357.8    411.1     96.3      350
     clk_half       2563    358.0    386.3    402.2     44.2      420
     clk_qtr          84    351.7    359.9    364.1     12.4      420
     launch    capture     pairs    least greatest
     clk_core  clk_half    12695    -16.9     75.8
     clk_half  clk_core     8281    -63.8     26.4
     clk_core  clk_qtr      6724    -42.3     21.5
     clk_qtr   clk_core      608    -16.6     34.6
     setup worst    -92.8  total   -31449.9
     hold  worst     -4.7  total      -15.9
   FAIL clk_core insertion 411.1 ps above 350 ps
   FAIL clk_core skew 96.3 ps above 80 ps

   Clocks of kimzeyite_ing at fast, func mode, 5_route.odb, parasitics extracted
     clk_core      22616    211.2    244.6    294.1     82.9      350
     clk_half       2563    243.4    261.0    287.1     43.7      420
     clk_qtr          84    211.8    221.1    225.6     13.8      420
     setup worst    196.7  total        0.0
     hold  worst    -29.9  total    -1071.8
   FAIL clk_core skew 82.9 ps above 80 ps

Run main8's routed block read 411.3 ps and 98.1 ps at SS and 84.4 ps of
skew at FF, with setup at -83.8 ps; every crossing pair is within 80 ps
at both corners here as there.

3 ECO
=====

The ECO's passes, each on the routed block's extracted parasitics:

.. code-block:: text

   5_3_eco_func_slow   before        setup worst    -92.8 ps  total  -31449.9 ps  hold worst  -4.7 ps
                       after swaps   setup worst    -58.3 ps  total    -161.2 ps  (5,162 SLVT swaps, SLVT 10.2%)
                       after         setup worst    -58.3 ps  hold worst   8.1 ps  (42 cells added)
   5_3_eco_setup_slow  after repair  setup worst      4.3 ps  total       0.0 ps  hold worst   8.1 ps  (8 endpoints)
   5_4_eco_func_fast   hold at FF    -22.6 ps before, +8.0 ps after (1,516 cells added)
   5_5_eco_shift_slow  hold at SS    +19.5 ps, nothing to repair (4 cells for slew)
   5_6_eco_shift_fast  hold at FF    -10.5 ps before, +8.0 ps after (97 cells added)

Each pass took three to five minutes.

The ECO's route pass (5_eco) routed the changed nets globally again,
kept every other global route and routed the block in detail on twelve
threads: 50,867, 7,349, 5,727, 170, 13, 5, 3 and 0 violations in eight
iterations, 1,579,919 um of wire and 1,959,464 vias, in 35 minutes. The
threshold swaps then read:

.. code-block:: text

   5_7_swap_slow  before  setup worst  -58.8 ps  total -373.3 ps  hold worst 20.3 ps
                  113 SLVT swaps in 2 rounds, SLVT share 10.2% of 180,719 cells
                  after   setup worst  -15.1 ps  total  -93.3 ps  hold worst 20.3 ps
   5_8_swap_fast  swaps of the slow pass applied: 113, none given back
                  after   setup worst 196.8 ps   hold worst 0.6 ps at FF

Run main8's swapped block read -56.9 ps before the swaps and -11.5 ps
(TNS -53.3 ps) after them, with hold at +2.0 ps at FF. The rebuild is
3.6 ps worse at SS and 1.4 ps closer to the hold limit at FF, from the
same RTL and flow; the difference starts in the tree stage's first
repair session (section 1) and was not traced further.

4 Skew stage
============

This is the first run of the committed skew stage (flow/eco_skew.tcl,
setting C of run skew1) to its end. The three limit sessions took about
1.5 minutes each and the SS pass 18.5 minutes; the give-back passes
took under 2 minutes each.

.. code-block:: text

   Clock skew swaps on 5_8_swap_fast at SS, func mode, extracted parasitics of 5_8_swap_fast
     before         setup worst    -15.1 ps  total      -93.3 ps  hold worst     20.3 ps  total        0.0 ps
     clk_core at SS  min  311.8  mean  352.3  max  404.6 ps, floor  328.6
     clk_core at FF  min  210.4  mean  242.1  max  290.8 ps, floor  214.8
     round 0: registers in need 388, swaps so far 0
     round 1: registers in need 25, swaps so far 86
     round 2: registers in need 21, swaps so far 91
     round 3: registers in need 21, swaps so far 92
     swaps 92, registers still in need 21
     clk_core at SS  min  325.7  max  404.6 ps after the swaps
     after          setup worst     -0.8 ps  total       -0.8 ps  hold worst      8.7 ps  total        0.0 ps

The 92 steps swapped 67 clock cells from SLVT to LVT, 25 of them on to
RVT in a second step: 39 buffers in the gearbox's gated slot-clock
subtrees, whose registers are the earliest of clk_core (23 of them on to
RVT), and 28 in the register tree, 25 leaf buffers, two level-6 buffers
and one level-5 buffer (the level-5 buffer and one of the level-6
buffers lie ahead of leaf buffer 334). The give-back passes (func at FF, shift at FF
and at SS) found no hold miss and gave none back; hold after them is
+0.6 ps at FF in both modes and +8.7 ps at SS in shift mode.

The pass stopped with 21 registers short of its 5 ps setup margin and
one endpoint at -0.8 ps: stream 0's present_valid, on leaf buffer 376
(clock at 421.3 ps, late), to stream 3's read queue_q[22], on leaf
buffer 334 (clock at 1,340.8 ps in the next cycle, late), whose three
clock cells are already LVT. The data path is SLVT from end to end, and
no cell on it has a larger size of the same footprint, so the last
0.8 ps needs a resize with a route pass.

5 Final database
================

The final stage (6_final, 54 s) wrote the database, DEF, netlist and GDS
and the layout picture (runs/main11_routed.png, the final stage's image
scaled to 600 pixels by ImageMagick convert). The project's clock report
(`make clock-report`) on it, extracted:

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 6_final.odb, parasitics extracted
     clock     registers      min     mean      max     skew    limit
     clk_core      22616    325.7    352.9    404.6     78.9      350
     clk_half       2563    357.7    386.0    401.4     43.7      420
     clk_qtr          84    344.6    353.4    357.7     13.2      420
     launch    capture     pairs    least greatest
     clk_half  clk_core     8281    -71.4     21.1
     clk_core  clk_half    12695    -11.3     68.5
     clk_core  clk_qtr      6724    -44.0     23.1
     clk_qtr   clk_core      608    -17.8     37.6
     port registers, greatest distance from the mean: 29.7 (clk_core, limit 50)
     setup worst     -0.8  total       -0.8
     hold  worst      8.7  total        0.0
   FAIL clk_core insertion 404.6 ps above 350 ps

   Clocks of kimzeyite_ing at fast, func mode, 6_final.odb, parasitics extracted
     clk_core      22616    217.4    242.3    290.8     73.4      350
     clk_half       2563    243.1    260.7    288.1     45.1      420
     clk_qtr          84    208.1    217.9    222.5     14.4      420
     crossing pairs within -70.8 and +63.0
     port registers, greatest distance from the mean: 28.3 (clk_core, limit 50)
     setup worst    196.0  total        0.0
     hold  worst      0.6  total        0.0
   PASS every clock target at fast

The skew inside clk_core is now within 80 ps at both corners (78.9 ps at
SS, 73.4 ps at FF; run main8: 96.9 and 83.7 ps), and so is every
crossing register pair (71.4 ps at SS at most; run main8: 80.6 ps). The
latest clk_core register stays at 404.6 ps against 350 ps (runs/cts3.rst
says what sets it). Setup at SS misses by 0.8 ps at one endpoint, where
run main8 missed by 11.5 ps at 13.

scripts/slvt_share.py on the final netlist: PASS, 10.1% SLVT of 182,017
cells (34 RVT). scripts/utilization.tcl: PASS, 48.6% at start and 61.1%
final.

6 One resize for the last endpoint
==================================

A sizing round of `make eco-resize` (flow/eco_resize.tcl) was run on the
skew stage's database in a build folder of its own, from a scratch copy
of the script whose setup margin was 3 ps instead of 20 ps, so that
only cells on the one failing path would change (run main8's rounds, at
20 ps, resized 424 and 179 cells and lost 26 and 14 ps once their nets
were routed). It extracted 5_9_skew in 86 s, and its SS pass resized one
cell, the OR5x1 on the path of section 4 (_205999_, 63.9 ps with a
55.5 ps output slew), to OR5x2: +3.5 ps at SS on the skew stage's
parasitics, with hold at FF unchanged at +0.6 ps, no cell moved and six
nets changed. The route pass of those six nets then stopped in its
first detailed routing iteration, after 9 minutes, on

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.seg_data\[131\]$_DFF_P_/SE does not have access point

a scan flip-flop at (14.7, 55.9) um, far from the resized cell at
(154.8, 252.2) um and on none of the six nets. The same route pass on
the skew stage's block with no cell changed, the same six nets and six
threads stopped on the same error after 17 minutes, so the resize is
not its cause: the route pass with kept wires fails on this block as it
stands. It stops there on the ECO's rerouted block too (5_eco, before
the threshold swaps and the skew stage, same six nets, six threads), so
neither kind of swap is its cause. Why the router finds no access point
for that pin was not looked into further. The final database keeps the skew stage's block, and the
scratch copy was not committed.

7 Sign-off
==========

The sign-off command (signoff 1.6d) ran on the final database in parts
with --only, each with its own --out, side by side. Lines as printed,
most notes left out:

.. code-block:: text

   --only lock,design,size,structure,equiv,placement,crossings,grid,rebuilt,
          frozen,levels,goals,faults,macros,routing,antenna  (-j 2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  crossings    7 of 7 items passed, 203 s
   PASS  grid         7 of 7 items passed, 358 s
   PASS  placement    4 of 4 items passed, 367 s
   PASS  macros       11 of 11 items passed, 844 s
   PASS  routing      6 of 6 items passed, 1055 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_rx_bytes_per_cycle: this run measured no figure bench_rx_bytes_per_cycle; ...

   --only lock,design,bench,coverage,mutants,goals  (-j 2)
   OPEN  coverage     1 of 2 items passed, 160 s
   OPEN  bench        15 of 16 items passed, 160 s
           fail run/test=workload_x1: ... receive rate 124.240 bytes per cycle, below 128
   OPEN  mutants      1 of 2 items passed, 170 s
   PASS  goals        2 of 2 items passed, 0 s

   --only lvs  (-j 2)
   PASS  lvs          7 of 7 items passed, 200 s

   --only drc  (-j 3)
   PASS  drc          3 of 3 items passed, 1027 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 47578 markers lie in 15 rules that stock blocks break too, and are not judged

   --only parasitics,corners,slack,electrical,power,ir  (-j 4)
   PASS  power        3 of 3 items passed, 1724 s
           total 214.8 mW on the run test=workload, mode func, corner TT
   FAIL  electrical   11 of 13 items passed, 2932 s
           fail slew/func/FF: 5 pins over; worst wire32862/A 0.3226 ns (at most 0.32),
             u_reader.g_stream[0].u_stream.row_rank_q[0][17]$_DFF_P_/SE 0.3225 ns (at most 0.32)
           fail slew/shift/FF: the same 5 pins
   PASS  parasitics   3 of 3 items passed, 2937 s
   OPEN  slack        35 of 36 items passed, 2942 s
           fail setup/func/SS: -0.000849 ns (at least 0),
             u_reader.g_stream[0].u_stream.present_valid$_SDFFE_PP0P_/QN to
             u_reader.g_stream[3].u_stream.u_queue.queue_q[22]$_DFFE_PP_/D;
             1 of 52216 endpoints miss, by 0.000849 ns in all
   PASS  corners      11 of 11 items passed, 2942 s
   PASS  ir           2 of 2 items passed, 3069 s
           drop/VDD 2.6644 % (at most 3), 18.7 mV
           drop/VSS 2.2379 % (at most 3), 15.7 mV

The goals check of the first part failed only because that part left out
the bench, whose figures it judges; in the second part, with the bench,
it passed. Slack fails only setup in func mode at SS, by 0.8 ps at one
endpoint, as the clock report read it. Hold is met in both modes at
every corner: +8.7 ps at SS, +5.1 ps at TT and +0.6 ps at FF.

The electrical check fails on slew at FF in both modes: five pins of one
scan enable net of 65 loads, driven by a BUFx24 LVT near the south edge,
are up to 2.6 ps over 0.32 ns. Run main8's final database met the limit
(0.309 ns at worst). The ECO's shift pass at FF had left one slew miss
before its route pass. The row stands in signoff/pending.

bench, coverage and mutants stay open on test=workload_x1 (124.240 bytes
per cycle), as on every run. The rtl and gatesim checks (--only
rtl,gatesim, -j 3, 48 minutes) are open on their pending rows only:
rtl passes 4 of 6 items, and 3,282 of 24,927 registers and 136 of 2,912
macro inputs differ from the RTL, all behind memory words (run main8:
3,303 of 24,940 and 136); gatesim passes 22 of 24 runs, and fails
test=workload_x1 alone, on the synthesized and the final netlist, from
every start (124.240 bytes per cycle). The audit-bound checks (clocks, sdc,
constrained, exceptions, record) were not run; they stay tool rows.

The project's own checks on the final database: the clock report
(section 5: FAIL on clk_core insertion at SS, every other clock target
met), scripts/slvt_share.py and scripts/utilization.tcl (section 5,
PASS), and scripts/scan_shift.sh on the final netlist (SCAN SHIFT PASS,
all sixteen chains, 3,498 cycles of 10 ns).


8 Constraint audit
==================

The sign-off command's constraint audit ran on this run's final
database in a run of its own, ``signoff run signoff/kimzeyite_ing.toml
--only sdc,constrained,exceptions,clocks -j 2`` with signoff 1.6d, in
10,497 s (2 h 55 min): func mode first (67 minutes), then shift mode.
Its build folder was lost when the machine was replaced, so what
follows is what the session read off the run's output and reports
before that; the reports themselves are not kept.

.. code-block:: text

   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 22 of 25,265 register clock pins over; worst
             u_reader.g_stream[0].u_stream.pair_hot_q[2][3]$_SDFF_PP0_/CLK
             0.10997 ns (at most 0.06)
           fail slew/shift/TT: the same 22 pins

The three passing checks each noted that nothing failed under their
pending rows, which named the audit's run time, and that the rows
should go once their fault was mended. port_skew passed at SS, TT and
FF: the port registers of clk_core lie within 29.7 ps (limit 50 ps)
and those of scan_clk within 0.333 ns (limit 0.5 ns).

The clocks check's slew miss is a real one. The 22 pins over 60 ps at
TT are reader and arbiter registers (pair_hot_q of stream 0,
u_arbiter.pointer_q[0], bank_rd_row bits 22, 25 and 54, read_beat_q,
and u_aligner.bank_wr_data[264]); the worst pin's leaf net,
clknet_leaf_132_core_clk_regs, has 30 loads over a box from (44.9,
69.7) to (81.5, 168.8) um and is driven by a BUFx16f SLVT at (55.3,
127.7) um, under clknet_6_15__leaf_core_clk_regs. The wire of so long a
net sets the slew at its far loads, so a larger leaf buffer would not
mend it. The memory banks' rclk pins, read at up to 180.9 ps at TT in
the timing run, are not among the counted pins; their Liberty view's
default maximum transition is 227 ps.

The record check, which needs a whole run, was not run.
