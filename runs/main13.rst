=====================================================
Run main13: rebuild from synthesis on a new machine
=====================================================

The machine that held run main12's build folder was replaced, so this
run rebuilt the block from the committed files with ``make
build/kimzeyite_ing/results/5_11_resize.odb`` at commit f57c982 (RTL of
commit 691d52e), on a new machine of the same kind, with four threads a
session as the flow pins them and twelve in detailed routing. The
commits made while it ran (to 0609316) changed documentation, a comment
in the clock report, the clock leaf twin stage's files, and the ECO
scripts, whose common opening lines and extracted-timing load moved into
flow/eco_nets.tcl without a change of effect; the stages up to detailed
routing read none of those files, and the ECO stages read them as
committed. The stages ran about half as fast as
on run main11's machine: the tree stage took 442 s (run main11: 3.6
minutes) and its first repair session 1 h 45 min (51 minutes).

Times are in ps, at SS in func mode unless another corner or mode is
named.

1 Reproduction of run main11
============================

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run main11
     - Run main13
   * - Synthesis, cells
     - 137,735
     - 137,735
   * - Placement repair: clk_core endpoints failing, cells resized
       (threshold swaps), buffers added
     - 2,423, 1,088 (860), 82
     - 2,423, 1,088 (860), 82
   * - Cells placed
     - 143,546
     - 143,546
   * - Tree stage, clk_core at SS (late): mean and latest register
     - 374.4, 406.5
     - 374.4, 406.5
   * - Tree repair, func at SS: cells added, setup and hold after
     - 7,144, +0.3 and +6.2
     - 7,144, +0.3 and +6.2
   * - Tree repair, func at FF: cells added, hold after
     - 16,707, +0.2
     - 16,707, +0.2
   * - Tree repair, shift at SS and FF: cells added, hold after
     - 3,101, +29.3; 6,999, +9.1
     - 3,100, +29.3; 7,000, +9.1
   * - Global route: overflow, wire length, setup with its parasitics
     - none, 1,903,401 um, -55.9 (TNS -38,004.3)
     - none, 1,902,823 um, -75.8 (TNS -37,330.6)

Run main13 follows run main11 to the figure through the func mode's
tree repair passes. The shift mode's passes at SS and FF part from it by
one cell each, on a machine of another speed at the same thread count,
and global routing then reads 578 um less wire and 19.9 ps worse setup
on its own parasitics. The later stages are therefore not a copy of run
main11's.

2 Routed block and the ECO's passes
===================================

Detailed routing (twelve threads) took 1 h 8 min with a peak of 22.8
GB: 51,005, 7,257, 5,469, 179, 9, 4, 1, 1 and 0 violations in nine
iterations, 1,577,633 um of wire and 1,946,254 vias (run main11: six
iterations, 1,578,165 um). The project's clock report on the routed
database, extracted (flow/clock_report.tcl with CLOCK_ODB set to
5_route.odb, in a folder of its own):

.. code-block:: text

   Clocks of kimzeyite_ing at slow, func mode, 5_route.odb, parasitics extracted
     clk_core      22616    310.9    355.8    414.9    104.1      350
     clk_half       2563    363.9    392.6    411.7     47.8      420
     clk_qtr          84    349.1    357.7    362.1     13.0      420
     setup worst   -140.5  total   -13297.4
     hold  worst     -5.2  total       -7.5
   FAIL clk_core insertion 414.9 ps above 350 ps
   FAIL clk_core skew 104.1 ps above 80 ps
   FAIL 64 crossing register pairs with more than 80 ps of skew

   Clocks of kimzeyite_ing at fast, func mode, 5_route.odb, parasitics extracted
     clk_core      22616    208.0    242.7    300.4     92.4      350
     setup worst    193.1  total        0.0
     hold  worst    -29.9  total    -1302.5
   FAIL clk_core skew 92.4 ps above 80 ps

Run main11's routed block read -92.8 ps of setup, 411.1 ps of clk_core
insertion and 96.3 ps of skew at SS; every port register here is within
its limit (33.0 ps at most against 50 ps on clk_core). The ECO's passes
on this block:

.. code-block:: text

   5_3_eco_func_slow   setup -140.5 -> -35.5 ps (3,331 SLVT swaps, SLVT 9.2%), hold +9.4 ps, 48 cells
   5_3_eco_setup_slow  setup -35.5 -> +5.6 ps (2 endpoints), 8 cells
   5_4_eco_func_fast   hold at FF -23.4 -> +8.0 ps, 2,198 cells
   5_5_eco_shift_slow  hold at SS +16.3 ps, 6 cells for slew
   5_6_eco_shift_fast  hold at FF -12.0 -> +8.0 ps, 1,377 cells

against 5,162 swaps, 1,516 and 97 cells in run main11. Each pass took
four to eight minutes.

3 Trial of the clock leaf twin stage on the routed block
========================================================

flow/eco_clock.tcl ran on this run's routed database (5_route.odb) in a
build folder of its own, with the stem twin1: a plan at TT, the twins,
and the route pass of flow/eco_resize.tcl around kept wires. Then the
plan pass again on its result (stem twin1_after), to count what was
left, and the clock report at SS and FF.

.. code-block:: text

   Clock pin slew at TT on 5_route, func mode, extracted: 50 register clock pins over 54 ps, 40 over 60 ps, on 3 nets, worst 160.4 ps
     clknet_leaf_132_core_clk_regs: 30 loads, worst 107.9 ps, driver clkbuf_leaf_132_core_clk_regs; twin takes 15 loads at (57.1, 98.8) um
     clknet_leaf_11_half_clk_regs: 30 loads, worst 62.0 ps, driver clkbuf_leaf_11_half_clk_regs; twin takes 15 loads at (115.1, 217.3) um
     clknet_leaf_408_core_clk_regs: 30 loads, worst 160.4 ps, driver clkbuf_leaf_408_core_clk_regs; twin takes 15 loads at (77.7, 88.6) um
   Clock leaf twins on 5_route at slow, func mode, extracted parasitics of 5_route
     before         setup worst   -140.5 ps  total   -13297.4 ps  hold worst     -5.2 ps  total       -7.5 ps
     twins added: 3, nets changed: 9
     after twins    setup worst   -140.5 ps  total   -13588.2 ps  hold worst    -28.0 ps  total      -86.8 ps
   Route pass of twin1 around kept wires
     nets changed by the sizing and the slew splits: 9
     nets given new wires for pin access: 1 net32836
   Clock pin slew at TT on twin1, func mode, extracted: 0 register clock pins over 54 ps, 0 over 60 ps, on 0 nets, worst 0.0 ps

The leaf net of run main11's clocks miss (clknet_leaf_132) is among the
three, and one more clk_core leaf net is worse here (160.4 ps). After
the twins no register clock pin is over 54 ps at TT.

The route pass's first attempt stopped on DRT-1231 at another scan
enable pin (u_intake.u_tracker0.lookahead_chain[82]), whose net then got
new wires. The second attempt did not converge: 230, 52 and 48
violations, then 47 from its fourth iteration to its last, the 45th (36
shorts, 9 end-of-line keep-outs, one end-of-line spacing and one metal
spacing), nearly all between the rerouted clock nets (the three leaf nets, the twins' nets and the
upstream nets clknet_6_15 and clknet_6_26, which gained the twins'
inputs) and kept wires of signal nets, on M3, M5 and M6. The pass took
48 minutes and wrote its database with those violations, so the stage
is not taken by the final stage. The pass must give the nets that
short with the rerouted clock nets new wires too, as it does for a pin
without access; or the twins go ahead of the ECO's route pass, which
routes every net afresh along the global routes.

The clock report on the result, extracted (the shorts aside), against
the routed block of section 2:

.. code-block:: text

                         5_route.odb            twin1.odb
   SS clk_core   max, skew   414.9, 104.1 ps    398.5, 87.6 ps
   SS setup, hold            -140.5, -5.2 ps    -140.5, -5.1 ps (TNS -13,447.6)
   FF clk_core   max, skew   300.4, 92.4 ps     285.1, 77.1 ps
   FF hold                   -29.9 ps           -25.3 ps (total -1,225.4)
   crossing pairs over 80 ps at SS: 64 in both

The three leaf nets held the latest clk_core registers: their twins
took 16.4 ps off clk_core's latest arrival at SS and 16.5 ps off its
skew, and the skew at FF is now within 80 ps. The twin pass's own hold
figure at SS (-28.0 ps) was an estimate on nets that had no parasitics
yet; extracted, hold at SS did not change and hold at FF improved.

4 Route pass that fails on violations left
==========================================

The route pass then took two changes (flow/eco_nets.tcl): it reads the
detailed router's final violation report, and where violations remain
it gives the nets that they name new wires too, unless they are supply
nets or were routed again already, and runs the router again; and it
fails when violations remain that name no such net, where it had
written its database before. The same route pass on twin1's block, in
a folder of its own (twin2), ran 89 minutes with a peak of 23.4 GB:

.. code-block:: text

   route pass attempt 1: DRT-1231 on u_intake.u_tracker0.lookahead_chain\[82\]$_DFF_P_/SE, net net32836 loses its wires too
   route pass attempt 2: 47 violations left, nets _005776_ _005783_ _006351_ _006865_ _008122_ _018051_ _047731_ _048576_ _052222_ _059605_ _059612_ clknet_leaf_283_core_clk_regs g_bank\[12\].u_bank.rd_data\[43\] net22514 net23203 net27352 net29237 net29944 u_aligner.bank_data_next\[386\] lose their wires too
   Error: eco_resize.tcl, 67 route pass ended attempt 3 with 47 violations and no kept net to route again

The third attempt went 377, 62, 48 and then 47 violations to its last
iteration, and its report lists the same 47 violations with the same
boxes as the second's: giving the signal nets new wires does not clear
them. Their cause was not found in this run. The stage stays out of
the final stage; adding the twins ahead of the ECO's route pass, which
routes every net afresh along new global routes, is the next attempt.
