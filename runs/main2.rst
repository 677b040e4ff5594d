===============================================
Run main2: stitched placement of the landed RTL
===============================================

This run placed the landed repository (RTL and flow of commit 06b0f95) in
the project's own build folder with four threads. It differs from main1 in
two ways: the credit unit's send decision no longer includes core_rst, and
the sixteen scan chains are stitched after global placement, ahead of the
shift-mode and setup repairs.

1 Result
========

The placed report at SS, with ideal clocks, read as follows.

.. code-block:: text

   Setup (ps)
     group             worst          TNS    failing
     clk_core          -57.1     -50510.4       2120
     clk_half          229.4          0.0          0
     clk_qtr           216.9          0.0          0

   Cells
     cells                    140047 (taps and end caps aside)
     scan flip-flops           24640
     SLVT                        8.2 %

   Global route, clock nets aside
     congested gcells              0
     overflow free        yes

The chain report gave thirteen clk_core chains of 1,691 to 1,692 flip-flops,
two clk_half chains of 1,281 and 1,282, and one clk_qtr chain of 84.

2 Before and after
==================

The figures of main1 and main2 are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - main1
     - main2
   * - clk_core worst slack (ps)
     - -105.7
     - -57.1
   * - clk_core TNS (ps)
     - -269,093.7
     - -50,510.4
   * - clk_core failing endpoints
     - 4,845
     - 2,120
   * - clk_half worst slack (ps)
     - 245.4
     - 229.4
   * - clk_qtr worst slack (ps)
     - -57.3
     - 216.9
   * - Cells at synthesis
     - 133,544
     - 133,304

The clk_qtr miss is gone with the core_rst term. The clk_core figure moved
because the netlist and its placement changed, not because the reader's logic
did: the worst path still runs from u_reader.g_stream[0].u_stream.u_queue to
u_reader.g_stream[1].u_stream.record_entry_q, through the one-cycle port
choice. At -57.1 ps it is 5.7% of the period, just outside the 5% aimed at.

3 Not checked
=============

Clock trees, hold and routing were not run on this database.
