===================================================
Run main4p: the reader changes after freeze, placed
===================================================

This run took the RTL with the two changes after freeze (the read streams'
per-level offers with one-hot rank copies, and the clk_core copy of half_rst
for the reader's flush) through synthesis and placement with the landed
flow, to judge them before the next routed run.

1 Synthesis
===========

Both RTL versions were synthesized with the project's settings and timed at
SS with ideal clocks and no wire parasitics. The reader's paths compare as
follows (levels are cells after the launching register, buffers included).

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Frozen RTL
     - New reader
   * - Rank registers to the bank read rows
     - 742.7 ps, 20 levels
     - 644.9 ps, 16 levels
   * - Worst arbitration path
     - 806.0 ps, 21 levels
     - 736.1 ps, 22 levels
   * - Into the rank registers (wait_rank_q)
     - 796.8 ps, 23 levels
     - 708.2 ps, 23 levels
   * - Into the issued registers (issued_q)
     - 800.7 ps, 21 levels
     - 686.6 ps, 21 levels
   * - Cells
     - 133,721
     - 139,338
   * - Cell area (um2)
     - 22,680.7
     - 23,385.3

The worst clk_core path at synthesis, in both versions, is the port choice
(recent_valid_q through pick_go into the read queues), which neither change
touches. Across repeated syntheses that path moved between +99.6 and
+152.9 ps of slack, so differences under about 50 ps on one path are within
ABC's spread. With the flush copy as well, synthesis gave 138,734 cells, and
the floorplan check read 48.7% starting utilization on the landed outline.

2 Equivalence and simulation
============================

A Yosys proof of the reader against the frozen RTL (equiv_make,
equiv_simple, equiv_induct) matched every register and port and proved
16,365 of 16,829 points. The 464 points that depend on the new one-hot
registers were still undecided after 1 h 40 min of induction, so the proof
is not complete. An induction on the read stream alone (sat -tempinduct)
shows that the one-hot registers equal the decodes of the rank and pair
registers from the second cycle on, for any inputs. A purely combinational
version without those registers was proved equal in full.

Every bench run gives the same log as on the frozen RTL, test=workload_x1
included (124.240 bytes per cycle), and ten tests on eight further seeds
give the same output on both versions. The flush copy alone also left every
bench log unchanged.

3 Placement
===========

The flow of the landed stages (synthesis, floorplan, scan flip-flops,
global placement, scan stitching, repair and detailed placement) ran on the
new RTL with four threads. The placed report, at SS with ideal clocks,
compares with run main3's placement (the frozen RTL) as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - main3, placed
     - main4p, placed
   * - clk_core worst setup (ps)
     - -57.1
     - -5.1
   * - clk_core TNS (ps)
     - -50,510.4
     - -5.1
   * - clk_core failing endpoints
     - 2,120
     - 1
   * - clk_half worst setup (ps)
     - +229.4
     - +225.3
   * - clk_qtr worst setup (ps)
     - +216.9
     - +161.1
   * - Cells, taps aside
     - 140,047
     - 143,233
   * - Scan flip-flops
     - 24,640
     - 25,266
   * - Placed utilization
     - 53.5%
     - 54.5%
   * - SLVT share
     - 8.2%
     - 7.3%
   * - Global routing overflow
     - none
     - none

The one failing endpoint is the port choice between streams, from
next_segs_q of stream 0 to next_row_q of stream 1 (-5.1 ps). That path
goes through pick_go and the read queue's pop, which neither change
touched, and is the next one to shorten. Run main3 lost a further 40 ps
between placement and the routed, extracted timing, so the new RTL is
likely to miss by about that much after routing unless the port choice is
shortened as well. The placed cells are shown in main4p_placed.png, coloured
by unit.

4 Not checked
=============

The run stops after placement. The routed timing of the new RTL, and the
sign-off command's rtl check on it, wait for the next full run.
