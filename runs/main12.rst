==============================================================
Run main12: final resize round with a route pass around kept wires
==============================================================

Run main12 adds one stage to run main11's chain: a resize round on the
skew stage's block (5_11_resize, flow/eco_resize.tcl), whose route pass
keeps every wire that the round does not change, and the final stage
now takes its block. It ran at commit f57c982 in run main11's build
folder with ``make -j3 build/kimzeyite_ing/results/6_final.odb``: RTL of
commit 691d52e, run main11's stages up to the routing stage unchanged,
and the ECO, swap and skew stages run again, because their scripts'
shared file (flow/eco_nets.tcl) changed. Four threads a session, twelve
in detailed routing, on the machine of run main11.

Times are in ps, at SS in func mode unless another corner or mode is
named.

1 Repeat of run main11 to the skew stage
========================================

The ECO, swap and skew stages read their old inputs and reached run
main11's figures to the digit: the ECO's first pass went from -92.8 to
-58.3 ps with 5,162 SLVT swaps, hold repair at FF added 1,516 cells,
the ECO's route pass ended with 0 violations and 1,579,919 um of wire
as in run main11, the threshold swaps took setup from -58.8 to -15.1 ps
with 113 swaps, and the skew stage took it to -0.8 ps with 92 steps and
none given back. The stages from the ECO's first pass to the skew
stage took 1 h 50 min.

2 Final resize round
====================

The round extracted the skew stage's block (113 s), sized cells for
setup at SS with a margin of 5 ps, applied the list at FF with slew
splits and a hold check, and routed the changed nets around every
other net's wires:

.. code-block:: text

   Cell sizing on 5_9_skew at slow, func mode, extracted parasitics of 5_9_skew
     before         setup worst     -0.8 ps  total       -0.8 ps  hold worst      8.7 ps
     cells resized or with swapped pins: 1, not legalized
     after          setup worst      3.5 ps  total        0.0 ps  hold worst      8.7 ps
   Cell sizing on 5_9_skew at fast, func mode, extracted parasitics of 5_9_skew
     before         setup worst    196.0 ps  total        0.0 ps  hold worst      0.6 ps
     list of the slow pass applied: 1 cells resized
     nets split for slew within 5% of the limit 1: net32862
     resized cells given back their old cell for hold: 0
     nets changed: 12
     after          setup worst    196.0 ps  total        0.0 ps  hold worst      0.6 ps
   Route pass of 5_11_resize around kept wires
     nets changed by the sizing and the slew splits: 12
     nets given new wires for pin access: 1 net32837

The sizing took the OR5x1 on the failing path (_205999_) to OR5x2, as
the scratch round of run main11 had (runs/main11.rst, section 6); the
repair could not reach its 5 ps margin. The only net within 5% of the
320 ps slew limit at FF was the scan enable net of run main11's slew
miss (65 loads, behind the BUFx24 wire32863), whose pins were up to
322.6 ps on these parasitics, as in the sign-off run; its loads went
behind five BUFx4f buffers, and legalization moved no other cell.

The route pass (23 minutes) stopped in its first attempt, nine minutes
in, on the same pin as in run main11's section 6:

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.seg_data\[131\]$_DFF_P_/SE does not have access point
   route pass attempt 1: DRT-1231 on u_intake.seg_data\[131\]$_DFF_P_/SE, net net32837 loses its wires too

and its second attempt, with that scan enable net's wires removed as
well, routed the 13 nets in three iterations (53, 1 and 0 violations):
1,579,948 um of wire and 1,959,453 vias, against 1,579,919 um on the
ECO's rerouted block. Pin access took six minutes in each attempt.

A scratch copy of the same round on run main11's skew-stage block, in a
build folder of its own, gave the same list, the same split and the
same route pass to the figure before this run reached the stage; the
project's clock report on that copy read setup +3.6 ps at SS and hold
+8.7 ps at SS and +0.6 ps at FF.

3 Final database and what followed
==================================

The final stage (flow/finish.tcl) took the round's block and wrote the
database, DEF, netlist, GDS and the picture below
(runs/main12_routed.png).

.. image:: main12_routed.png

The sign-off command's groups then started on this final database in
parts with ``--only``, side by side. The structure group was stopped by
the kernel's out-of-memory killer after it had printed PASS for lock,
size, design, structure, equivalence, placement, crossings and grid,
while a gate-level simulation's compile, a timing group, DRC and a
debug session shared the machine's 47 GB; it was started again. The
machine was then replaced before any group had ended, with this run's
build folder, so run main12 has no sign-off figures of its own, and
none of its other figures than those above. Run main13 rebuilds it
from synthesis on the new machine.

Two lessons are kept in the flow's notes: detailed routing takes about
23 GB, so no route pass runs beside a gate-level simulation's compile,
and the sign-off groups run one or two at a time.
