=====================================================
Run skew1: useful skew by threshold swaps in the tree
=====================================================

Run main8's final database misses clk_core setup at SS by 11.5 ps at 13
endpoints, and its clk_core tree spreads 96.9 ps at SS (runs/main8.rst).
This run took run main8's swapped block (5_8_swap_fast, with the SPEF of
its own extraction) through the skew stage, ``make skew``
(flow/eco_skew.tcl), at three settings of that stage while it was being
written. Times are in ps, at SS in func mode unless another corner or
mode is named.

The reports of this run were not kept: the machine that held its build
folder was replaced before they were committed. The figures below are
those read off the stage's reports before that, and the run is repeated
from synthesis in run main10 (runs/main10.rst).

1. Cause
========

Clock and path traces on the swapped block (OpenSTA, midway arrivals as
the clock report measures them) showed:

- The worst setup paths launch from registers on leaf buffers 374 to 377
  in the south of the block, about 420 ps after the clk_core pin with the
  late derate, into stream 3's read-queue registers on leaves 334, 338,
  340, 341 and 343, at about 387 to 402 ps.
- The earliest clk_core registers are the gated gearbox subtrees of
  stream 3 lane 3 (slot_clk), at about 335 ps with the late derate.
- The clk_core trunk from the pin to the H-tree root at the block's centre
  takes about 196 ps, the H-tree and leaf levels about 215 ps.

So the late launch branch sits about 20 to 30 ps after its capture
branch, and the spread is set by a few early gated subtrees at one end
and a few late leaves at the other. Neither end needs new cells: delaying
the capture registers and the early subtrees is enough.

2. Threshold swaps as clock delay
=================================

A tree buffer or clock gate that takes its LVT or RVT twin keeps its
footprint and pins, so the routed wires and their parasitics stand. The
added delay was measured on single swaps on the swapped block:

.. list-table::
   :header-rows: 1

   * - Cell
     - SLVT to LVT, SS / FF
     - SLVT to RVT, SS / FF
   * - Leaf buffer BUFx16f
     - +8.2 / +2.8
     - +22.7 / +8.7
   * - Level-6 H-tree buffer
     - +4.9 / +1.4
     - +13.5 / +3.8
   * - Clock gate ICGx4
     - +4.3 / +1.2
     - +12.1 / +3.5

At FF a swap adds about a third of its SS delay, so a swap that repairs
setup at SS costs little hold at FF; the hold limits that bind are the
ones at SS, in func and shift mode.

3. Settings and figures
=======================

The slow pass swaps greedily, leaf first, and times every launch path
below a swapped cell live before it keeps the swap. Its limits are a
setup margin, a hold margin against the recorded hold slack, a spread
target for clk_core, a band round the mean arrival for the port
registers, the share of swaps allowed to delay fast registers, and the
clock-pin slew limit.

.. list-table::
   :header-rows: 1

   * - Setting
     - Limits
     - Result
   * - A
     - hold margin 3, mean band 40, share 0.45; a cell that failed a
       check stayed blocked for every later round
     - setup -11.5 to -4.9, 62 registers still short
   * - B
     - hold margin 2, mean band 47, share 0.40
     - 78 list entries on 60 cells (leaf BUFx16f to LVT or RVT, 2 clock
       gates); clk_core SS arrivals 328.2 to 407.6 (was 310.7 to 407.6),
       spread 79.4; setup -0.8 at one endpoint (present_valid to stream
       3's queue_q[22]), TNS -0.8; hold in func mode 0.2 at SS (was
       20.6; gearbox slot_q from stream 2's pair_q) and 2.0 at FF
       (unchanged); shift mode hold 2.0 at FF and 0.2 at SS; no swap
       given back in the fast and shift passes
   * - C
     - as B, with the blocked cells released each round and the SS hold
       of every downstream data input checked live (at least 2)
     - not finished: the machine was replaced while its slow pass ran

The insertion delay (the latest register, 407.6) is unchanged by design:
the stage only delays early registers. The figures are on the swapped
block's SPEF, before the final stage, and no sign-off check was run on
any of these settings. Setting C is the one committed, and run main10
runs it.

4. Open
=======

- Setup at SS stayed 0.8 ps short at setting B, on one endpoint. Why
  the slow pass left it was not read before the reports were lost;
  setting C releases the cells that an earlier round had blocked, which
  is the reason for that setting, not a finding.
- The hold slack at SS fell from 20.6 to 0.2 ps, so the stage leaves no
  room for the sign-off extraction to differ from the flow's by more than
  that.
- clk_core insertion at SS (407.6 against 350) is not touched.
