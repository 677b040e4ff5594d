==============================================
Run main3: clock trees and routing of the RTL
==============================================

This run took the landed RTL (commit 06b0f95) from synthesis through
placement, the clock trees and their repair passes, routing and the final
views, in the project's own build folder with four threads a stage and ten
for detailed routing. Synthesis and placement repeat run main2 exactly
(133,304 cells at synthesis, clk_core -57.1 ps placed). The clock tree
stage is that of commit b926243 and later.

1 Clock trees
=============

The first tree pass of the session, with the flow of run cts1, gave the
register arrivals below (SS late and FF early, placement parasitics, from
reports/4_1_cts.rpt).

.. code-block:: text

   clk_core,slow    21991  min  414.3  mean  431.7  max  467.0
   clk_half,slow     2563  min  550.8  mean  583.7  max  599.5
   clk_half  divider path  217.7

The clk_half path to a CSR register read as follows at SS. The divider
path (multiplexer, divider, inverter, definition buffer, multiplexer) took
200 ps, and one branch of the register tree ran 160 um without a buffer.

.. code-block:: text

   u_clocks.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_R)      41.1    42.6
   u_clocks.half_divider_q/QN (SDFHx4_ASAP7_75t_SL)       58.0   100.8
   _123035_/Y (INVx3_ASAP7_75t_SL)                        38.2   139.0
   u_clocks.u_half_buf.u_cell/Y (BUFx4_ASAP7_75t_R)       54.7   193.7
   u_clocks.u_half_mux.u_cell/Y (AO22x2_ASAP7_75t_R)      49.4   243.0
   ...
   clkbuf_1_0_0_half_clk_regs/Y (BUFx16f_ASAP7_75t_L)     32.2   423.9
   clkbuf_leaf_2_half_clk_regs/Y (BUFx16f_ASAP7_75t_L)   159.8   583.7

Three changes followed, each from that path:

- The root group cells that the wrappers instantiate in RVT (multiplexers,
  their select inverters and the definition buffers) take their SLVT twins.
- The register clock gates (64 slot gates and 4 beat gates in the gearbox)
  take ICGx4 in SLVT, and the tree buffers are SLVT, with a buffer every
  60 um on long branches.
- The divider inverters, which the placer had left 40 um from the root
  group, are placed beside their dividers.

The arrivals then read as follows.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - before
     - SLVT and buffered branches
     - inverters placed
   * - clk_core mean, SS late
     - 431.7
     - 372.3
     - 368.2
   * - clk_half mean, SS late
     - 583.7
     - 480.8
     - 438.3
   * - clk_half max, SS late
     - 599.5
     - 502.3
     - 459.7
   * - clk_half divider path, SS
     - 217.7
     - 176.2
     - 133.7

2 Repair after the tree
=======================

The tree stage's repair passes ran one mode and corner each, on placement
parasitics. Their reports read as follows.

.. code-block:: text

   Repair in func mode at slow          cells added 10356
     setup worst    -78.5 ps  total   -83211.2 ps
     hold  worst     -1.1 ps  total       -1.5 ps
   Repair in func mode at fast          cells added 16918
     hold  worst      3.7 ps  total        0.0 ps
   Repair in shift mode at slow         cells added   264
     hold  worst      4.9 ps  total        0.0 ps
   Repair in shift mode at fast         cells added  6388
     hold  worst      4.6 ps  total        0.0 ps

Setup repair at SS took 60 minutes and stopped at -78.5 ps, on the reader's
port-choice paths that already failed at placement (-57.1 ps with ideal
clocks). Hold at FF took 16,918 buffers, most of them on the clk_core to
clk_half paths into the gearbox's beat registers, where clk_half arrives
later than clk_core.

3 Clock report after repair
===========================

The project's clock report (flow/clock_report.tcl, one corner per session)
read the repaired tree database with parasitics estimated from placement.

.. code-block:: text

   SS  clock     registers      min     mean      max     skew    limit
       clk_core      21991    314.7    343.0    378.5     63.8      350
       clk_half       2563    385.6    396.2    414.5     28.9      420
       clk_qtr          84    364.4    367.3    368.5      4.1      420
   FF  clk_core      21991    211.7    232.6    267.5     55.9      350
       clk_half       2563    252.0    264.7    292.5     40.5      420
       clk_qtr          84    213.3    216.7    217.8      4.4      420

   Crossing pairs, SS   clk_core to clk_half  12695 pairs   30.5 to 82.1 ps
                        clk_half to clk_core  10962 pairs  -76.3 to -30.6 ps
   Crossing pairs, FF   clk_core to clk_half  12695 pairs    9.8 to 59.5 ps
                        clk_half to clk_core  10962 pairs  -68.1 to -16.3 ps

   FAIL clk_core insertion 378.5 ps above 350 ps
   FAIL 23 crossing register pairs with more than 80 ps of skew

Every target holds at FF. At SS clk_half is within its 420 ps, the latest
clk_core register is 28.5 ps over its 350 ps, and 23 of the 12,695
clk_core to clk_half pairs exceed 80 ps by up to 2.1 ps. The core trunk
(one BUFx2 of 31.5 ps) trades the two: without it clk_core would meet
350 ps and the crossing pairs would reach about 112 ps. Against run cts1 the
greatest crossing skew at SS fell from 133.3 to 82.1 ps and clk_half
insertion from 508.2 to 414.5 ps.

4 Routing
=========

Routing ran on twelve threads with signals on M2 to M7. Global routing read
no overflow on any layer.

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Overflow
   M2        865995    436426      50.40%          0
   M3       1232922    733071      59.46%          0
   M4       1146687    345150      30.10%          0
   M5       1157633    535695      46.28%          0
   M6        953524    164360      17.24%          0
   M7        901536    179258      19.88%          0

   Global route, SS, global-route parasitics
     setup   worst  -91.4 ps   total  -82685.1 ps

Detailed routing took five iterations (47,291, 6,654, 4,742, 104 and 0
violations), 63 minutes of a 92-minute stage, and 23.5 GB at its peak. It
left 1,386,957 um of wire and 1,838,523 vias. Pin access ran twice, once
ahead of global routing and once inside detailed routing, for about twelve
minutes each.

5 Clock report on the routed database
=====================================

The clock report read the routed database with parasitics extracted from
its wires, one corner per session.

.. code-block:: text

   SS  clock     registers      min     mean      max     skew    limit
       clk_core      21991    314.8    344.2    371.7     56.9      350
       clk_half       2563    394.7    407.8    426.9     32.2      420
       clk_qtr          84    355.2    361.4    363.4      8.2      420
   FF  clk_core      21991    211.1    234.8    261.8     50.7      350
       clk_half       2563    261.4    276.7    303.8     42.3      420
       clk_qtr          84    207.4    214.1    216.3      8.9      420

   Crossing pairs, SS   clk_core to clk_half  12695 pairs   42.9 to 95.0 ps
                        clk_half to clk_core  10962 pairs  -84.4 to -42.5 ps
   Crossing pairs, FF   clk_core to clk_half  12695 pairs   19.4 to 70.0 ps
                        clk_half to clk_core  10962 pairs  -77.7 to -26.1 ps

   SS  setup worst  -97.7 ps  total -58639.4 ps   hold worst  -11.1 ps
   FF  setup worst  134.0 ps                      hold worst  -16.9 ps  total -693.9 ps

   FAIL clk_core insertion 371.7 ps above 350 ps (SS)
   FAIL clk_half insertion 426.9 ps above 420 ps (SS)
   FAIL 908 crossing register pairs with more than 80 ps of skew (SS)
   PASS every clock target at fast

With extracted wires the latest clk_half register arrives 12 ps later at SS
than the placement estimate that the tree stage balanced on, and the latest
clk_core register 7 ps earlier, so the crossing skew grew from 82.1 to
95.0 ps. The tables of every
crossing pair are reports/clock_slow_crossings.rst and
reports/clock_fast_crossings.rst with their CSV files.

6 Hand-off views
================

The abstract LEF (43 s) and the SPEF of 178,380 nets (192 s) were written.
The timing model at SS stopped after 384 s: 2,693 of 3,777 ports have no
timing arc, every one of them timed on clk_half or clk_qtr, because
write_timing_model leaves out clocks generated on internal pins. The Liberty
views are therefore not written.

7 Sign-off run
==============

The sign-off command ran every check of signoff/kimzeyite_ing.toml on the
routed database, in both modes at SS, TT and FF, on ten cores. Its lines
read as follows where they had reported when this record was written.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, lvs,
         parasitics, corners
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   OPEN  bench, coverage, mutants (test=workload_x1 at 124.2 bytes per cycle)
   FAIL  gatesim      22 of 24 items passed, 3043 s
         fail synth/test=workload_x1, final/test=workload_x1
   FAIL  drc          3 of 4 items passed, 3311 s
         fail rule/V1.S.3: 167 of 'Min. corner-to-corner spacing between
         two V1 instances' ... stock blocks have none
         note: the deck ran on 107 of the die's 532 windows
   FAIL  rtl          4 of 6 items passed, 3381 s
         fail registers: 2876 of 24704 registers' next states differ
         fail macros: 140 of 2912 macro inputs differ
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 104 pins over; worst .../SE 0.3908 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.097657 ns, 2257 of 50966 endpoints miss
         fail hold/func/SS: -0.011093 ns, 5 endpoints
         fail hold/func/FF: -0.016855 ns, 152 endpoints
         fail hold/shift/SS: -0.036551 ns, 4 endpoints
         fail hold/shift/FF: -0.024973 ns, 1397 endpoints

Every bench run but workload_x1 passes on the synthesized and the final
netlist from all four starts, and the final netlist is proved equal to the
synthesized one. The rtl check still fails after the loop in the read
stream was removed (probes on the first tree database gave 2,883 registers
before and 2,880 after), so the loop was not its cause. It cannot pair 295 RTL
registers that synthesis merged, and the registers it reports lie behind
them. Each miss stands in signoff/pending.

8 Not checked
=============

The remaining checks of the run (among them clocks, power, ir, grid,
routing and the constraint audits) had not reported when this record was
written. No ECO ran on the routed database, so the setup, hold and slew
misses above are those of the routing stage. make signoff was not run end
to end from a clean checkout; the stages ran one by one in the build folder.
