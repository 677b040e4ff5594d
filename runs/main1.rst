======================================
Run main1: placement of the landed RTL
======================================

This run placed the repository as landed (RTL of commit 5b1225c, flow of
commit 3453e5a) in the project's own build folder, with four threads. The
RTL differs from that of trial3 only in the reader, whose multi-dimensional
internal arrays were rewritten as unpacked arrays so that Icarus can compile
them. The logic is the same, but synthesis gave another netlist (133,544
cells against 135,183).

1 Result
========

The placed report at SS, with ideal clocks, read as follows.

.. code-block:: text

   Setup (ps)
     group             worst          TNS    failing
     clk_core         -105.7    -269093.7       4845
     clk_half          245.4          0.0          0
     clk_qtr           -57.3      -6633.9        152

   Cells
     cells                    140442 (taps and end caps aside)
     scan flip-flops           24639
     SLVT                        7.3 %

   Global route, clock nets aside
     congested gcells              0

2 Causes
========

The worst clk_core paths run inside the reader, from
u_reader.g_stream[0].u_stream.u_queue.port_q[3] to the row, entry and segment
registers of another stream's grant queue, through 27 cells. They are the
same paths that failed by 20.6 ps in trial3. The reader chooses the next
request of every stream from the ports' loads and the other streams' choices
in one cycle, so the result moves with each placement by about 100 ps.

The clk_qtr paths start at u_clocks.core_rst and end at the enables of the
credit message registers in u_credit. The send decision includes core_rst,
whose net reaches every synchronous-reset register of the clk_core domain,
and passes through five placement buffers (about 450 ps) before it reaches
u_credit in the south-west corner. A clk_core to clk_qtr path has one clk_core
period.

3 What follows
==============

The reader's port choice needs a register stage between the per-port loads
and the queue selection, and the credit unit's send decision a local copy of
the core reset. Both are RTL changes and are open (README, open items). The
repair stage's rebuffer-chain cleanup found no chain in this run, so its
output was the same database as before the cleanup.

4 Not checked
=============

Hold, clock trees and routing were not run on this database.
