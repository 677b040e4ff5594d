===============================
Kimzeyite-ING integration notes
===============================

Kimzeyite-ING is one flat block, kimzeyite_ing, that the top places once per
station beside the station's process and thermal monitor. These notes state
what the top must provide and what it receives. The ports and registers are
specified in the interface specification, and the floorplan and clocking in
the design specification, section 10.

1 Placement and abstract
========================

The block is a rectangle 180.9 um wide and 271.35 um tall. The top places it
with its north-west corner against the monitor. The block keeps a 30 x 30 um
area in its own north-west corner free of cells, wires and straps on M1 to
M7, and its LEF abstract leaves that area clear. The pin edges are listed
below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Layers
   * - West
     - credit return (south end), receive in slot order from the south
     - M4, M6
   * - East
     - subports 0 to 3, band N from the south
     - M4, M6
   * - North
     - AXI4-Lite east of the keep-out, then the scheduler
     - M5, M7
   * - South
     - clk_core in the middle, resets, div_sync, scan
     - M5, M7

2 Power
=======

The block's supply pins are its M7 straps, and the top's M8 and M9 grid lands
on them. The block holds its own static IR drop within 3% of the supply,
measured from those pins. The drop of the top's grid above the pins adds to
it, so the top must budget its own share on top of the block's 3%.

3 Clocks and resets
===================

clk_core comes from the switch PLL on the south edge. The block divides
clk_half and clk_qtr itself and aligns them to div_sync, which the top must
drive high for one clk_core cycle in every four, in the cycle before the
station's clk_half and clk_qtr rise together. The top's own clk_half and
clk_qtr registers therefore meet the block's divided clocks on the same
edges, including after a reset of clk_core alone. rst_core_n must be held for
at least 8 clk_core cycles and asserted together with the link partner's
credit reset. rst_half_n must be asserted together with the reset of the
scheduler and crossbar side. scan_mode selects scan_clk at every clock root
and must stay 0 in functional use.

4 Obligations of the neighbours
===============================

The scheduler must grant every popped descriptor exactly once, and within
about 142 clk_core cycles in x1, because credits return in arrival order. The
crossbar accepts a beat as a whole and routes each segment by its own
request, since one beat can carry the end of one request and the start of the
next. The link partner keeps back the credits of one request without payload
whenever it may have to complete a TL slot.

5 Views
=======

The hand-off views are the routed database, GDS, LEF, netlist, SPEF, the SDC
of both modes and a Liberty timing model for the top. Figures that rest on the
fakeregfile macros use their typical-only Liberty views with a 10% derate and
are estimates. At this release of the repository only the SDC of both modes
is final; the other views are not yet produced (README, open items).
