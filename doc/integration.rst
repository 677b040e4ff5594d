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
edges, including after a reset of clk_core alone. scan_mode selects scan_clk
at every clock root and must stay 0 in functional use.

rst_core_n must be held low for at least 8 clk_core cycles and asserted
together with the link partner's credit reset. rst_half_n must be asserted
together with the reset of the scheduler and crossbar side. It must be held
low for at least three clk_half cycles, and the scheduler and crossbar side
are held in reset as long. The AXI4-Lite master is reset with both rst_core_n
and rst_half_n, because either one resets the slave and an access in flight
then gets no response. A request that a subport is sending when rst_core_n is
asserted alone ends without its last segments, and the crossbar must discard
that partial request. The egress data link is not reset by rst_qtr_n and takes
every credit message, because the block sends messages until its synchronized
rst_qtr_n acts and counts them as sent.

4 Obligations of the neighbours
===============================

The scheduler must grant every popped descriptor exactly once, and within
about 142 clk_core cycles in x1, because credits return in arrival order. The
crossbar accepts a beat as a whole and routes each segment by its own
request, since one beat can carry the end of one request and the start of the
next. The link partner's slot reserve is given in the interface
specification, section 2.2.

5 Views
=======

The hand-off views are the routed database, GDS, LEF, netlist, SPEF, the SDC
of both modes and a Liberty timing model for the top. Figures that rest on the
fakeregfile macros use their typical-only Liberty views with a 10% derate and
are estimates. The views are written from the routed database by the view
stage (make views), and they carry the open items of the run they come from
(README, open items).

Timing model
------------

The timing model has one library per corner, SS and FF, each timed in its
own session on the extracted parasitics. Its only clock is the clk_core pin,
and every arc refers to the rising edge of clk_core. The arcs carry no
derate and no clock uncertainty, which the top adds for its own analysis.
Ports that reach no cell of the block, and outputs tied to a constant, have
no arc.

The ports that the functional constraints time on clk_half or clk_qtr are
timed from clk_core too. Their values include the divider and the divided
clock tree from the clk_core pin, and they refer to a clk_core edge on which
their clock rises. clk_half rises on every second rising edge of clk_core and
clk_qtr on every fourth, and both rise on the same edge once in four cycles
(section 3). Both divided clocks fall on a rising edge of clk_core too, and no
register on these ports is clocked on that edge.

The top therefore sees each of these ports as a path to or from clk_core,
and must give it the multicycle relation of its clock, as below. Setup is
then checked on the clk_core edge where the block's divided clock next
rises, and hold on the edge where it launched.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup multiplier
     - Hold multiplier
   * - xb*_ready, the scheduler and AXI4-Lite inputs, rst_half_n
     - clk_half
     - 2, at the end
     - 1, at the end
   * - xb*_valid, xb*_data, xb*_sop, xb*_segv, the scheduler and AXI4-Lite
       outputs
     - clk_half
     - 2, at the start
     - 1, at the start
   * - rst_qtr_n
     - clk_qtr
     - 4, at the end
     - 3, at the end
   * - crd_valid, crd_hdr, crd_data
     - clk_qtr
     - 4, at the start
     - 3, at the start

For a block instance u_station, the clk_half inputs and the clk_qtr outputs
are constrained like this.

.. code-block:: tcl

   set half_inputs [get_pins u_station/xb*_ready]
   set_multicycle_path 2 -setup -end -from [get_clocks clk_half] -to $half_inputs
   set_multicycle_path 1 -hold  -end -from [get_clocks clk_half] -to $half_inputs
   set credit_outputs [get_pins u_station/crd_*]
   set_multicycle_path 4 -setup -start -through $credit_outputs -to [get_clocks clk_qtr]
   set_multicycle_path 3 -hold  -start -through $credit_outputs -to [get_clocks clk_qtr]

The resets carry a setup arc only, as rst_core_n does. Each goes to a
two-flop synchronizer on its own clock, and the block bounds it by 1000 ps
from the pin and checks no hold (section 3).

The clock-to-output arcs hold the latest arrival at each output, which is
how OpenSTA writes a timing model. On most outputs the earliest arrival is
within 50 ps of it. On 18 outputs at SS and 16 at FF, all of them valid or
ready outputs, the earliest arrival is more than 100 ps sooner, by up to
345 ps at SS and 222 ps at FF. A hold check at the top on those outputs must
allow for the difference, which the view reports list per port and corner.

Netlist simulation
------------------

The clk_half and clk_qtr dividers are ordinary flip-flops in the netlist. In a
simulation without delays, every clk_half and clk_qtr register then captures
the clk_core data of the same edge. In such a run of a generic netlist of the
RTL, crd_hdr and crd_data differ from the RTL's from the first credit message
on, and some subport data differ too. A netlist simulation of the chip must
therefore give the block's flip-flops a delay from clock to output, so that
the divided clocks rise before any clk_core data changes. The sign-off
configuration uses the delays below. Instance names are relative to the block
instance.

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Clock to output
   * - u_clocks.u_divider.half_q and u_clocks.u_divider.qtr_q in the
       synthesized and final netlists, the registers half_divider_q and
       qtr_divider_q of module ing_divider in the RTL
     - 1 ps
   * - Every other flip-flop
     - 20 ps
