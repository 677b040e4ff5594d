=======================================================
Run main10: rebuild from synthesis with the skew stage
=======================================================

The machine that held run main8's build folder was replaced, so nothing
of it was left to start from. This run rebuilds the block from the
committed files with ``make build/kimzeyite_ing/results/6_final.odb``:
the RTL and the flow of run main8 to the swapped block (commit 03b9332
and after), then the skew stage of commit b19df69 (runs/skew1.rst,
setting C) and the final stage. It was started on a new machine of the
same kind, with four threads a session as the flow pins them.

Times are in ps, at SS in func mode unless another corner or mode is
named.

1. Reproduction of run main8
============================

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run main8
     - Run main10
   * - Synthesis, cells
     - 137,735
     - 137,735
   * - Placement repair, clk_core endpoints failing before, worst before
       and after
     - 2,423, -191.1 and +0.021
     - 2,423, -191.1 and +0.021
   * - Placement repair, cells resized (threshold swaps), buffers added
     - 1,088 (860), 82
     - 1,088 (860), 82
   * - Tree repair, func at SS: cells added, setup and hold after
     - 7,149 (7,056 hold buffers and 93 others), +0.2 and +10.0
     - 7,144, +0.3 and +6.2
   * - Tree repair, func at FF: cells added, hold after
     - 16,707, +0.9
     - 16,707, +0.2
   * - Tree repair, shift at SS: cells added, hold after
     - 3,101 (3,042 and 59 for slew), +30.0
     - 3,101, +29.3
   * - Tree repair, shift at FF: cells added, hold after
     - 6,999, +10.0
     - 6,999, +9.1
   * - Global route: overflow, wire length, routed nets
     - none, 1,903,407 um, 181,855
     - none, 1,903,401 um, 181,855
   * - Global route, clk_core setup with global route parasitics
     - not in its record
     - -55.9, TNS -38,004.3

The run follows run main8 to the cell through placement. The tree
passes add the same number of cells in three of four sessions and five
fewer in the first, and the hold figures after them differ by up to
3.8 ps; where the two runs part was not looked into. The global routes
differ by 6 um in 1.9 m.

The global placement took 18 min, the first tree repair 75 min against
1 h 55 min on run main8's machine.

2. Detailed routing and after
=============================

Not finished when this record was written.
