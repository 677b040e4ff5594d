=======================================
Runs trial2 and trial3: rebuffer chains
=======================================

Both runs placed the same RTL (the reader with its registered port load) on
the re-derived outline of 180.9 x 271.35 um, from a clean copy of the
repository, with four threads.

1 Cause
=======

In trial2 clk_core missed by 55.6 ps at SS. The worst paths were not the
reader's logic alone: repair_timing had strung 27 of its own rebuffer cells
in series on one side path, which cost about 580 ps there and pushed the
neighbouring endpoints over.

2 Fix
=====

The repair stage now finds chains of rebuffer cells that drive only the next
one, removes them and repairs once more. The log of trial3 shows the step.

.. code-block:: text

   rebuffer chains: 24 buffers removed
   [INFO RSZ-0026] Removed 31 buffers.

3 Before and after
==================

The placed figures at SS, with ideal clocks, are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial2
     - trial3
   * - clk_core worst slack (ps)
     - -55.6
     - -20.6
   * - clk_core TNS (ps)
     - -55,123.9
     - -4,892.2
   * - clk_core failing endpoints
     - 3,569
     - 863
   * - clk_half worst slack (ps)
     - 284.0
     - 284.0
   * - clk_qtr worst slack (ps)
     - 173.5
     - 173.5
   * - Cells (taps aside)
     - 143,619
     - 143,619
   * - SLVT share
     - 8.9 %
     - 9.7 %
   * - Utilization after placement
     - 54.4 %
     - 54.4 %

Of the 863 failing endpoints of trial3, 852 lie in the reader (worst from
u_reader.g_stream[0].u_stream.u_queue.port_q[14] to
u_reader.g_stream[1].u_stream.record_entry_q[10], 24 cells of which 9 are
buffers), 8 in the release unit and 3 in the aligner. The last two groups
start at u_csr.cfg_bifurcation, so a registered copy of the setting in each
unit would remove them. Global routing of the placed design had no overflow,
with the clock nets set aside.

4 Not checked
=============

Hold, clock trees and routing were not run on these databases.
