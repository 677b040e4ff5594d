===============================================
Run cts2: smaller register clusters in the tree
===============================================

Run main8's clock trace put 17 ps of its late clk_core branch on a leaf
net of 30 loads, which routing made longer than the tree stage had
estimated (runs/main8.rst, section 3). This run took run main8's placed
database through the first tree pass (4_1_cts, commit a1df29b) with
register clusters of at most 20 sinks and 50 um across, in place of 30
sinks and 80 um, and read the clock report on the tree database
(parasitics estimated from placement, SS, func mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run main8 (30 sinks, 80 um)
     - Run cts2 (20 sinks, 50 um)
   * - Register clusters of the clk_core register tree
     - 481
     - 722
   * - Sinks per sub-region at the last H-tree level
     - 8
     - 12
   * - clk_core min / mean / max
     - 313.7 / 349.1 / 379.4
     - 309.4 / 348.6 / 393.0
   * - clk_core skew
     - 65.6
     - 83.6
   * - clk_half skew
     - 46.1
     - 78.3
   * - Greatest clk_core to clk_half crossing pair
     - 73.4
     - 82.7

The H-tree keeps its six levels, so the extra clusters land on its last
level, and the skew grows in both domains where the leaf nets were meant
to shrink. The cluster settings stay as they are. The late branch needs
its place in the tree changed, not smaller leaves. The run stopped at the
first tree pass; its settings were never committed.
