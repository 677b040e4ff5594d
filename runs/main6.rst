==============================================================
Run main6: the paired synthesis from the start, and ECO trials
==============================================================

This run starts from synthesis with every change since run main3: the reader
changes after freeze, the descriptor queue's write data, the synthesis that
keeps every RTL flip-flop (run rtlpair) and the power grid that stops 1.8 um
from the macros. Its flow differs from run main5's in the points below. The
ECO changes were tried on run main3's routed database, whose figures are in
section 3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - Tree repair
     - hold margins 10 ps (func, SS), 5 ps (func, FF), 30 ps (shift, SS)
       and 10 ps (shift, FF)
     - run main5's 20 and 40 ps added 60,613 cells, and global routing
       overflowed without converging
   * - Routing
     - global and detailed routing in stages of their own
     - a detailed route can start again from the stored global routes
   * - ECO
     - LVT cells on failing setup paths at SS take their SLVT twins
     - repair_timing -setup finished no iteration on routed parasitics
   * - ECO
     - nets whose own wire breaks the slew limit are split by place
     - repair_design changed nothing on 72 scan enable pins of run main3
   * - Views
     - arcs from clk_core for the ports on clk_half and clk_qtr
     - write_timing_model drops clocks generated inside the block

1 Synthesis and placement
=========================

Synthesis gave 138,969 cells, as in run rtlpair, in 15 minutes. After
placement and repair, clk_core missed setup by 98.7 ps at 2,515 endpoints
(TNS -140,283.6 ps, ideal clocks, SS), against 7.5 ps at one endpoint for
run main4p's placement of the same reader RTL with the previous
synthesis. Nearly every failing path (2,474 of 2,486 on the detailed
placement) runs inside the read streams. The worst, from
recent_valid_q[0] to next_segs_q[2] of stream 1, passes 25 cells, many of
them OR4, AND5 and OR5 gates, where run main4p's path to that register passes 24
and ends 128 ps earlier. ABC mapped the streams' logic differently from
the netlist that keeps every flip-flop.

A trial synthesis that keeps the flip-flops but maps the memories in the
usual step (run synthtrial1) placed at -109.9 ps (2,302 endpoints), so the
early memory mapping is not the cause. The platform's synthesis of the
same RTL, without the flip-flops kept (run main7), gave 138,575 cells and
placed at -2.2 ps (11 endpoints, TNS -7.4 ps), with no miss left after the
placement repair. Keeping every flip-flop as a cell of its own therefore
costs about 100 ps on the read streams, through ABC's mapping rather than
through the cell count. Which of the steps that synth_keep.tcl stops
(opt_merge, wreduce, the optimizations that a keep attribute blocks) ABC
depends on was not found.

Both runs went on through the clock trees, side by side: this one with the
netlist that the rtl check pairs, run main7 with the faster one, whose
unpaired registers return (run rtlpair, section 1).

2 Clock trees
=============

The trees were built on the detailed placement of each run, and the
stage's report gave these clk_core insertion figures at SS on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - main6 (flip-flops kept)
     - main7 (platform's synthesis)
   * - clk_core insertion at SS, mean
     - 357.6
     - 376.7
   * - clk_core insertion at SS, latest
     - 405.7
     - 411.2
   * - Setup at SS when the tree repair started
     - not kept
     - -152.1 ps at 2,048 endpoints, the worst at the qtr_divider D input

Run main6's setup and hold pass at SS took 2 h 55 min and ended at
-134.7 ps of setup (TNS -173,177 ps) and +1.4 ps of hold, with 11,753
cells added. The hold pass at FF added 17,115 cells in 5 minutes and ended
at +3.6 ps. The shift pass at SS finished, and the shift pass at FF was
running when the machine was stopped, and both build folders were lost
with it. Run main7 was stopped in its setup and hold pass at SS.

With the flip-flops kept, setup cannot close after the tree, because the
read streams' logic is 100 ps slower from synthesis on. With the
platform's synthesis, the worst start was the divide-by-4 register's D
input from div_sync. The divider registers sit at the clock root, about
375 ps ahead of the mean leaf, so the port budget counted from the mean
arrival leaves them too little time. The same registers failed the
sign-off clocks check's port_skew on run main3e (0.321 ns at SS against
0.05 ns). The RTL now registers div_sync on the clk_core tree first
(specification, section 7.1), and the next run takes the platform's
synthesis by default.

3 ECO trials on run main3's routed database
===========================================

The ECO stage's changes were tried on run main3's routed database and
parasitics, one pass a session, in the stage's own script
(flow/eco.tcl), with results in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (ps)
     - After (ps)
     - Cells added
     - Nets changed
     - Time
   * - func, SS
     - setup -97.7 (TNS -58,639.4), hold -11.1
     - setup -32.3 (TNS -156.1), hold +8.0
     - 44
     - 83
     - 14 min
   * - func, FF
     - hold -12.3 (TNS -659.0)
     - hold +8.0
     - 3,992
     - 7,805
     - 13 min
   * - shift, SS
     - hold +0.6, 72 pins over the slew limit
     - hold +0.6, 0 pins over on pin-load estimates
     - 20
     - 23
     - 7 min
   * - shift, FF
     - hold -8.5 (TNS -4,360.5)
     - hold +8.0
     - 5,658
     - 11,121
     - 8 min

At SS the LVT cells on failing paths took their SLVT twins, 6,646 of
them over 12 rounds, and the SLVT share rose to 12.4% of 175,507 cells.
The twins share footprint and pins, so no net counts as changed for them.
Flip-flops are swapped too. Without them 4,827 swaps left a TNS of
-5,532.5 ps at the same worst slack. The worst path left is the divider's
input from div_sync, whose port budget leaves 151 ps from the pin to the
divider register clocked at the root, and which the swaps cannot shorten.

In shift mode at SS repair_design changed nothing on 72 scan enable pins
over the 0.32 ns limit, up to 391 ps on the aligner's compact data
registers, on three nets of 58 to 76 loads behind one BUFx24. Split into
groups of at most 16 loads, each behind a BUFx4f at its centre, they
estimate within the limit on pin loads. Their routed slew is not measured.

The route pass was tried on the block of run main3e's own repair passes
(18,504 changed nets), with the changed nets' wires and global routes
removed. The global router then routed 17,856 nets in 1 min 18 s and left
the rest alone. With every wire removed, detailed routing followed the
global routes to 0 violations after five iterations, in 1 h 59 min on
eight threads beside other runs, and the block was extracted and read by
the project's clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routing stage (main3)
     - Fresh global routes (main3e)
     - Kept global routes (trial)
   * - clk_core insertion at SS
     - 371.7
     - 405.5
     - 373.3
   * - clk_half insertion at SS
     - 426.9
     - 438.5
     - 429.8
   * - Crossing pairs over 80 ps at SS
     - 908
     - 3,004
     - 1,155
   * - Hold worst at SS
     - -11.1
     - -16.7
     - +9.7
   * - Hold worst at FF
     - -16.9
     - -46.5
     - +0.9

Every clock target passes at FF on the trial. The repair passes had ended
at +8.0 ps of hold on the routing stage's parasitics, so the new wires of
the changed nets cost about 7 ps at FF.

4 Hold at FF after the tree
===========================

On run main5's tree database, with FF alone loaded and placement
parasitics, 5,323 endpoints missed hold before any repair: 3,416 D
inputs, 1,796 scan inputs and 111 macro inputs. The flip-flops behind
clock gates arrive 10.7 ps earlier on average than the others (206.7
against 217.4 ps, early arrivals), and the early and late arrivals of one
register differ by about 36 ps through the 5% derates. The worst scan
input missed by 225.2 ps, behind the divide-by-4 register, which is
clocked at the root and stitched into chain 0 ahead of the credit unit's
header counter.

5 Not checked
=============

- Routing, the ECO and sign-off on either run: both stopped in the clock
  tree stage.
- Run main6's shift passes, whose figures were lost with the build folder.
- The cause of the 100 ps that keeping the flip-flops costs.
