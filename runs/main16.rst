==============================================================
Run main16: a new clock tree on run main15's placement
==============================================================

This run takes run main15's synthesis and detailed placement (RTL
926eab4) and builds the clock trees again with the tree stage of commit
e47a3ba, then runs the flow of that commit to a final database:
``make finish``, four threads a session as the flow pins them and twelve
in detailed routing. The tree stage's database of this run is the one
written by the trial t5 below, on the same inputs and the same script,
copied in with its content stamp.

Times are in ps, at SS in func mode unless another corner or mode is
named. "Late" figures are the tree stage's own (late arrivals at SS,
early ones at FF, both corners in one session); the clock report's
figures are midway arrivals with one corner a session, as it judges
them.

1 Cause on run main15's tree
============================

Run main15's tree stage read these register clock arrivals (late, ps):

.. code-block:: text

   clk_core,slow    22638  min  353.1  mean  406.2  max  479.1
   clk_half,slow     2563  min  407.0  mean  446.3  max  498.6

Of clk_core's 22,638 registers, the 8,192 gearbox slot registers arrived
at 451.6 to 485.1 ps, the others at 353.1 to 408.6 ps (a probe of the
leaf nets, one corner). The slot trunks had moved them from 364.1 to
460.6 ps on average to meet the clk_half subport registers' mean of 444.3
ps. The clk_half mean sets that target, so the clk_half tree was read
stage by stage on the path to its latest register, u_clocks.half_rst:

.. code-block:: text

   u_half_mux                 AO22x2   out 151.3
   clock_drive_clk_half       BUFx16f  out 173.9
   wire32499                  BUFx12   out 200.1   14 um after the driver
   wire32498                  BUFx12f  out 238.9
   clkbuf_regs_1_clk_half     BUFx16f  out 273.6   drives only the next
   clkbuf_0_half_clk_regs     BUFx16f  out 293.3   0.5 um away
   ...
   clkbuf_leaf_19_half_clk_regs        out 458.6   29 registers over 130 um
   u_clocks.half_rst CLK                   492.6   104 um from its leaf

Two of the stages on the way to the register tree's root carry the clock
no further (44 ps of its 273.6 ps): the tree builder's wire repair put a
buffer 14 um after the root driver that the stage adds, and the register
tree's root buffer drives only the H-tree's root beside it. clk_core has
the same pair. Further down, half_rst hangs on a leaf 104 um away with no
other leaf of its tree within 52 um, 31 ps after that leaf's other
registers, and ten gearbox registers on a leaf near the tree's root came
55 ps before clk_half's mean. Three trials of the tree builder's
clustering on the same placement (clusters within 40 um; 20 registers
within 40 um; 40 um with balanced levels) left clk_half's mean at 445.6
to 447.9 ps, so the clustering is not the cause.

2 The new tree stage
====================

The tree stage of commit e47a3ba (design specification, section 8.4)
takes out the stages without reach, gives a divided register more than
60 um from its leaf a leaf of its own, trunks early divided leaves and
each slot clock gate on its own (LVT BUFx4 and BUFx2, whose delay grows
from FF to SS about as the subport registers' does), and sets the core
trunk by the crossing skew to the latest divided register instead of the
350 ps limit, which the clk_core tree alone misses at SS. Trials on run
main15's placement, each a whole tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core late min / mean / max
     - clk_half late min / mean / max
   * - main15
     - (run main15's tree)
     - 353.1 / 406.2 / 479.1
     - 407.0 / 446.3 / 498.6
   * - t1
     - stages taken out, core trunk by crossing skew, a trunk per slot gate
     - 377.0 / 410.1 / 446.0
     - 371.7 / 424.6 / 463.3
   * - t4
     - with far-sink leaves and early-branch trunks, slot gates no later
       than the subport mean
     - 352.5 / 390.5 / 431.6
     - 402.0 / 425.5 / 445.7
   * - t5
     - slot gates no later than 6 ps under the subport mean
     - 352.5 / 388.3 / 425.1
     - 402.0 / 425.5 / 445.7

The clock report on the tree stage's databases (placement parasitics,
midway arrivals) read:

.. code-block:: text

   t4  SS  clk_core 330.0 / 365.8 / 406.0  skew 76.0   clk_half 365.5 / 385.3 / 405.9  skew 40.4
           crossing pairs -75.6 to 72.1, port registers -26.6 to 12.8 on clk_core
       FF  clk_core skew 51.8, clk_half skew 38.0, crossing pairs -55.1 to 56.8
   t5  SS  clk_core 330.0 / 363.6 / 401.8  skew 71.8   clk_half 365.5 / 385.3 / 405.9  skew 40.4
           crossing pairs -75.6 to 72.1, port registers -24.4 to 14.9 on clk_core

In t5 the slot registers' mean is 412.1 ps at SS and 232.3 ps at FF
against the subport registers' 426.0 and 241.5 ps (gate means 400.3 to
422.3 ps at SS), with 81 slot trunk buffers; run main15's tree had
460.6 and 251.8 ps with 192. The 6 ps under the subport mean cost hold
at FF on the crossing: a hold pass at FF run straight on each tree
(without the SS pass before it, so not the flow's order) inserted 13,964
buffers on t4 and left -278.2 ps of total hold, and 11,427 on t5, where
it stopped with 1,028 endpoints left (-10,372.3 ps), 574 of them intake
port registers and 194 slot registers.

The clk_half queue read clock gates now lead their interface registers
by 4.5 to 13.5 ps at SS and 11.7 to 18.8 ps at FF (run main15: 31.3 to
44.4 and 26.7 to 36.0 ps): their tree from the multiplexer is as long as
the register tree, which is now 20 to 40 ps faster, and a trunk cannot
make it earlier. The clk_core macro gates lead by 47.6 to 99.4 ps at SS
and 26.6 to 62.8 ps at FF.

3 Repair passes and global routing
==================================

The four repair passes after the tree read:

.. code-block:: text

   Repair in func mode at slow    cells added  3233  setup -44.8 (TNS -16,324.7)  hold  +6.2
   Repair in func mode at fast    cells added 11327  hold -13.7 (TNS -200.5, RSZ-0064)
   Repair in shift mode at slow   cells added  1416  hold +29.5
   Repair in shift mode at fast   cells added  5906  hold  +9.3

21,882 cells in all, against 29,739 on run main15. The func pass at FF
left 200.5 ps of total hold to the ECO on routed parasitics. Global
routing converged after five extra iterations, without overflow, with
1,856,964 um of wire (run main15: 1,874,290 um), in 8 minutes; its first
pass was congested in the south-east corner, as run main15's. Setup on
its own parasitics reads -58.6 ps (TNS -24,856.1), against -100.2 ps on
run main15.

4 Routing and the ECO
=====================

Detailed routing (twelve threads) took 39 minutes: 50,257, 6,862, 5,170,
186, 25 and 0 violations in six iterations, 1,548,353 um of wire and 1,850,350 vias.
Setup on the routed block at SS read -51.2 ps (TNS -7,044.7; run main15:
-83.2 ps), and +2.6 ps after 1,950 SLVT swaps. The func pass at FF then
added 1,362 hold buffers (-11.5 to +8.0 ps).

The clock leaf twin plan stopped on its first try: a gearbox subport leaf
net came over the slew margin, and the plan looked its name up in the
database by the timer's name, without the escapes of its brackets. The
plan now takes the database's name (commit 9851eb1); it then twinned
five leaf nets (worst 84.8 ps at TT on clknet_leaf_2 of subport 3's beat
clock). The ECO's route pass ended with 0 violations after six
iterations (1,549,772 um, 37 minutes). The threshold swaps took setup at SS from
-22.4 to +1.3 ps (57 swaps); hold at FF read -24.3 ps after them. The
skew stage read clk_core at SS from 332.0 to 414.5 ps (midway), put 431
registers under its floor of 338.5 ps, and lifted them to 338.0 ps with
27 swaps. The final resize round's route pass ended with 0 violations
after nine iterations (1,549,724 um), and hold at FF read -6.3 ps after
its swaps and -3.6 ps (TNS -7.3 ps) after the hold raise stage (33
raises). The final netlist has 170,259 cells (run main15: 180,586), 9.7%
of them SLVT.

5 Final clock report
====================

``make clock-report`` on the final database (extracted parasitics):

.. code-block:: text

   SS  clk_core  337.9 / 372.8 / 415.0  skew 77.1
       clk_half  355.3 / 381.1 / 418.6  skew 63.4
       clk_qtr   362.4 / 364.8 / 367.3  skew  4.9
       crossing pairs: clk_half to clk_core -72.2 to 13.6, clk_core to clk_half -38.5 to 61.2,
                       clk_core to clk_qtr -15.4 to 27.3, clk_qtr to clk_core -23.6 to 15.4
       port registers: clk_core -33.5 to 15.9, clk_half -25.9 to 37.5, clk_qtr -2.3 to 2.5
       setup +1.8, hold +12.6
       FAIL clk_core insertion 415.0 ps above 350 ps
   FF  clk_core  223.3 / 252.6 / 281.9  skew 58.6
       clk_half  242.5 / 255.1 / 302.6  skew 60.1
       clk_qtr   212.4 / 214.7 / 217.3  skew  4.9
       crossing pairs within -72.1 to 54.6
       port registers: clk_core -23.5 to 25.8, clk_half -12.6 to 47.5
       setup +215.9, hold -3.6 (TNS -7.3)
       PASS every clock target at fast

Against run main15 (clk_core 451.1 ps and skew 122.7 ps at SS, clk_half
448.0 ps, 3,249 pairs over 80 ps at SS and 218 at FF), every skew and
crossing target and the divided clocks' insertion now hold at both
corners. clk_core's insertion at SS, 415.0 ps, is 36.1 ps earlier than
run main15's and 10.4 ps later than the 404.6 ps of run main11. Its
latest registers are the slot registers: on the skew stage's block they
arrived at 406.7 to 446.3 ps late at SS, and the other clk_core registers
at 362.9 to 425.1 ps, both about 13 ps later than the tree stage's
estimate. Hold at FF misses by 3.6 ps on the flow's own timing of the
final block, at u_reader.u_gearbox.valid_q[0] and valid_q[1]: clk_core
registers present_valid of read streams 0 and 1 launch into them, and
their clock leaf, clkbuf_leaf_17_half_clk_regs, takes 102 ps at FF. A
second round of the hold raise stage, tried on the final block and not
kept, listed 8 cells and kept 3: the launch register and the two buffers
behind it lie on paths that then missed setup at SS by up to 37.0 ps, so
it gave them back and hold stayed at -3.6 ps. Those two endpoints need a
hold buffer, which means a route pass. The sign-off command's parts on this database were started
after the clock report; their figures are not in this record yet.

6 Sign-off parts
================

The sign-off command ran on the final database in parts, side by side,
each with ``--record`` (timing with four jobs, drc with two):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1626 s   (107 of 532 windows)
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed          (slew 0.3172 ns at worst, FF)
   FAIL  slack        34 of 36 items passed, 1978 s
         fail hold/func/FF: -0.003637 ns, present_valid of read stream 1 to
              u_reader.u_gearbox.valid_q[1]/D; 2 of 52257 endpoints miss
         fail hold/shift/FF: -0.004037 ns, the same path; 5 of 77655 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  structure, equiv, crossings, placement, grid, lvs, macros

Setup in func mode reads +1.8 ps at SS, +157.4 ps at TT and +215.9 ps at
FF; hold +12.6 ps at SS and +7.0 ps at TT in both modes. The drc part's
record check gave no figure (ERROR, as on run main15). The constraint
audit (whose clocks check alone took 9,778 s on run main15's database),
and the rtl and gate-level checks were not run on this database in this
session. The structure part then passed routing (6 of 6 items, 2,895 s),
and the power part passed power (210.85 mW) and IR drop (VDD 2.30%, 16.1
mV; VSS 2.07%, 14.5 mV). The timing part went on to a constraint audit
session of its own after its checks, which had not ended when this
record was written, so runs/signoff.csv holds run main16's area, wire
and power figures and still run main15's timing figures.
