==============================================
Run cts1: first clock trees of the full design
==============================================

This run took the global placement of run main1 through scan stitching,
shift-mode repair, setup repair, detailed placement and the first clock tree
pass (flow of commit fa2a8a0). The clock report read the tree with
parasitics estimated from placement, one corner per session.

1 Result
========

The report at each corner read as follows.

.. code-block:: text

   Insertion delay from the clk_core pin (ps), SS
     clock     registers      min     mean      max     skew    limit
     clk_core      21990    354.7    376.6    405.9     51.2      350
     clk_half       2563    459.5    476.0    508.2     48.8      420
     clk_qtr          84    393.1    395.9    403.2     10.1      420

   Crossing register pairs (capture minus launch arrival, ps), SS
     launch    capture     pairs    least greatest
     clk_core  clk_half    12695     70.4    133.3
     clk_half  clk_core    10962   -123.2    -62.3

   Insertion delay from the clk_core pin (ps), FF
     clk_core      21990    217.8    236.6    266.0     48.2      350
     clk_half       2563    271.1    285.3    327.6     56.5      420

   FAIL 4 crossing register pairs with more than 80 ps of skew (FF)

Scan stitching made sixteen chains from the 24,639 flip-flops in 122 s.
Setup at SS after this pass was -137.9 ps and hold -234.3 ps, before any
repair after the tree.

2 Cause
=======

clk_half and clk_qtr start behind the divider register, its definition
buffer and the root multiplexer, about 146 ps at SS, and then need a tree as
deep as clk_core's over a core of 48,115 um2. The targets of 350 and 420 ps
were derived for a core of about 25,900 um2. The trunk delay that the clock
stage adds to clk_core to meet the divided clocks at crossing registers then
pushes clk_core over its own limit, and this pass met neither target. Within each domain the skew is under 57 ps at both corners.

3 What follows
==============

A smaller block (fewer cells in the reader and gearbox) shortens every tree.
Within this outline, the divided trees need a shallower structure from the
root group, for example a dedicated trunk for clk_half with larger buffers,
so that the clk_core trunk delay can shrink. The repair passes after the tree
were stopped after 19 minutes at -138 ps, so there are no repaired or routed
figures yet.

4 Not checked
=============

Routing, extracted timing, hold after repair, DRC and LVS of the full design
were not run.
