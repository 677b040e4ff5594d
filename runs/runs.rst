==================
Kimzeyite-ING runs
==================

Every run that decided something is listed below, failed ones too, with the
stage it reached and its figures at SS. Times are in ps and areas in um2.
Each run has a record beside this file. Hold, overflow and DRC are given
where the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS clk_core / clk_half / clk_qtr
     - TNS clk_core
     - Hold
     - Overflow
     - DRC
     - Cells, core area
   * - trial1
     - first full RTL, first outline
     - detailed placement
     - -727.4 / +229.3 / +23.0
     - -3,713,885
     - not run
     - none
     - not run
     - 168,131, 52,566
   * - trial2
     - reader with registered port load, outline 180.9 x 271.35 um
     - detailed placement
     - -55.6 / +284.0 / +173.5
     - -55,124
     - not run
     - none
     - not run
     - 143,619, 48,115
   * - trial3
     - as trial2, rebuffer chains removed in repair
     - detailed placement
     - -20.6 / +284.0 / +173.5
     - -4,892
     - not run
     - none
     - not run
     - 143,619, 48,115
   * - main1
     - commits 5b1225c (RTL) and 3453e5a (flow)
     - detailed placement
     - -105.7 / +245.4 / -57.3
     - -269,094
     - not run
     - none
     - not run
     - 140,442, 48,115
   * - cts1
     - main1's placement, scan stitched, flow of fa2a8a0
     - first clock tree pass
     - -137.9 (all clocks, before repair)
     - not recorded
     - -234.3 at SS, -162.3 at FF
     - not run
     - not run
     - 140,442, 48,115
   * - main2
     - commit 06b0f95, scan stitched before repair
     - detailed placement
     - -57.1 / +229.4 / +216.9
     - -50,510
     - not run
     - none
     - not run
     - 140,047, 48,115
   * - main3
     - RTL of 06b0f95, flow of 5239ad1; trees in SLVT, hold repaired in both
       modes at SS and FF
     - routed, GDS
     - -97.7 (worst of all clocks, extracted)
     - -58,639
     - -11.1 at SS, -16.9 at FF (extracted)
     - none
     - 0 after detailed routing
     - 176,805, 48,115
   * - main3e
     - main3's routed database, first version of the ECO stage (repair
       passes, rail vias, route pass without constraints)
     - routed again, GDS
     - -107.2 (worst of all clocks, extracted, clock report)
     - -51,612
     - -16.7 at SS, -46.5 at FF (extracted)
     - none
     - 0 after detailed routing
     - 186,248, 48,115
   * - main4p
     - RTL with the reader changes after freeze, flow of main3
     - detailed placement
     - -5.1 / +225.3 / +161.1
     - -5
     - not run
     - none
     - not run
     - 143,233, 48,115
   * - rtlpair
     - commit 7d665f7: synthesis keeps every RTL flip-flop, queue field at
       the macro input
     - synthesis, sign-off rtl check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 138,969 at synthesis
   * - main5
     - main4p's placement, flow of 77b230c (tree margins 20 and 40 ps, rail
       vias in routing)
     - global routing, stopped in its overflow iterations (first FF shift
       pass failed placement)
     - -14.2 clk_core after the tree repair (placement parasitics)
     - -30.6
     - +12.9 at SS, -7.1 at FF after the func passes
     - not run
     - not run
     - 204,723 before the FF shift pass, 48,115
   * - synthtrial1
     - flow/synth_keep.tcl without its two memory mapping lines, so that
       the flip-flops are kept and the memories mapped in the usual step
       (a trial edit, not committed)
     - detailed placement
     - -109.9 / +226.8 / +35.6
     - -150,815
     - not run
     - none
     - not run
     - 144,353, 48,115
   * - main6
     - commit 7d665f7's synthesis and RTL, power grid of 068d645, flow of
       11d5b04 (tree margins 10, 5, 30 and 10 ps)
     - clock tree repair, shift mode at FF (stopped with the machine)
     - -98.7 clk_core placed; -134.7 after the tree repair at SS
     - -140,284 placed; -173,177 after the tree repair
     - +1.4 at SS, +3.6 at FF (func passes)
     - none after placement
     - not run
     - 138,969 at synthesis, 11,753 and 17,115 added by the func passes, 48,115
   * - ecotrial
     - run main3's routed database and parasitics, ECO of 11d5b04 (SLVT
       swaps, slew splits, route pass along kept global routes)
     - repair passes on main3; route pass on main3e's repair passes,
       extracted
     - -32.3 clk_core after the swaps (routed parasitics)
     - -156
     - +9.7 at SS, +0.9 at FF after the route pass
     - none
     - 0 violations in detailed routing
     - 9,694 added by the repair passes, 48,115
   * - main7
     - commit c1f18ba: the platform's synthesis, without the flip-flops
       kept, on the RTL and flow of main6
     - clock tree repair, func mode at SS (stopped with the machine)
     - -2.2 / +172.0 / +266.5 placed; -152.1 clk_core when the tree repair started
     - -7 placed
     - not run
     - none after placement
     - not run
     - 138,575 at synthesis, 48,115
   * - synthcause
     - commit 8fb87ff and the netlists of commit 7d665f7, synthesis only,
       four synthesis variants timed in OpenSTA
     - synthesis
     - +134.1 platform, +130.2 flip-flops kept, +149.5 memories mapped
       early (pin loads, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 137,735 to 139,548, not placed
   * - main8
     - commit 8fb87ff to the route stage: the platform's synthesis,
       div_sync registered before the dividers; ECO and threshold swaps of
       commit 03b9332
     - final database and GDS
     - +0.4 / +234.6 / +214.3 placed; +0.2 clk_core after the tree repair
       at SS; -83.8 routed, extracted; -11.5 final; -21.7 and -12.2 after
       the two sizing rounds, not taken
     - 0 placed; -25,042 routed; -53.3 final; -25.9 and -120.7 after
       the sizing rounds
     - +10.0 at SS, +0.9 at FF after the tree repair; -4.4 at SS, -29.3 at
       FF routed; +20.6 at SS, +2.0 at FF final
     - none after placement; none at global route after 7 extra
       iterations; none in the ECO's route pass
     - 0 violations in detailed routing, 0 after the ECO's route pass
     - 137,735 at synthesis, 143,546 placed, 33,804 hold buffers in the
       tree passes, 182,059 final, 48,115
   * - cts2
     - main8's placement, register clusters of 20 sinks and 50 um; clk_core
       skew 83.6 at the tree estimate, against 65.6 for main8
     - first tree pass
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - 143,546 placed, 48,115
   * - main9p
     - commit 7f47b0b with SYNTH_KEEP=1: memories mapped early
     - detailed placement
     - -28.4 / +216.0 / +214.2
     - -6,618
     - not run
     - none
     - not run
     - 139,328 at synthesis, 144,029 placed, 48,115
   * - skew1
     - main8's swapped block; threshold swaps in the clk_core tree, an
       earlier version of the skew stage of commit b19df69; reports lost
       with the machine
     - skew stage, before the final stage
     - -0.8 clk_core on the swapped block's parasitics (was -11.5)
     - -0.8
     - +0.2 at SS, +2.0 at FF, func and shift mode
     - no wire changes
     - not run
     - 182,059, 48,115
   * - main10
     - rebuild from synthesis of commit b19df69 and after: main8's RTL and
       flow with the skew stage
     - ECO route pass, ended there when its machine was replaced
       (runs/main10.rst)
     - -55.9 clk_core at global route
     - -38,004.3 at global route
     - +6.2 at SS, +0.2 at FF after the tree repair
     - none at global route
     - 0 violations in detailed routing
     - 137,735 at synthesis, 48,115
   * - cts3
     - main11's placement (commit 9ed36bc); the tree builder's root
       buffers beside their drivers removed, in two variants; clk_core
       latest 364.7 and 356.6 against 379.4 at the tree estimate, with
       crossing pairs over 80 ps (up to 97.9 and 100.6), not taken
     - first tree pass
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - 143,546 placed, 48,115
   * - main11
     - rebuild from synthesis at commit 9ed36bc (RTL of commit 691d52e,
       flow of commit b19df69): main8's RTL and flow with the skew stage
     - final database, GDS, sign-off in parts (runs/main11.rst)
     - -0.8 clk_core at 1 endpoint (-15.1 before the skew stage)
     - -0.8
     - +8.7 at SS, +0.6 at FF
     - none after 7 extra iterations; none in the ECO's route pass
     - 0 violations in detailed routing, 0 after the ECO's route pass
     - 137,735 at synthesis, 143,546 placed, 182,017 final, 48,115
   * - main12
     - run main11's build folder at commit f57c982: a final resize round
       on the skew stage's block (one OR5x1 to OR5x2, one scan enable net
       split for slew at FF) with a route pass around kept wires that
       gives a net new wires where DRT-1231 names its pin
     - final database, GDS; sign-off cut off when its machine was
       replaced (runs/main12.rst)
     - +3.5 clk_core after the sizing, before its route pass; not measured
       after it
     - 0.0 before the route pass
     - +8.7 at SS, +0.6 at FF before the route pass
     - not run (kept global routes)
     - 0 violations after the route pass (53, 1, 0)
     - 182,022 final (5 split buffers added), 48,115
   * - main13
     - rebuild from synthesis at commit f57c982 on a new machine, about
       half as fast as run main11's; parts from run main11 by one cell in
       each shift repair pass
     - the ECO's last repair pass (5_6_eco_shift_fast); its route pass
       not started (runs/main13.rst); the clock leaf twin stage tried on
       its routed block (twin1): no clock pin over 60 ps at TT, clk_core
       latest 398.5 ps and skew 87.6 ps at SS, 47 route violations left
     - -140.5 clk_core routed, extracted; +5.6 after the ECO's setup pass
       on the routed parasitics
     - -13,297.4 routed
     - -5.2 at SS, -29.9 at FF routed; +8.0 at FF after the hold passes
     - none at global route
     - 0 violations in detailed routing (nine iterations)
     - 137,735 at synthesis, 143,546 placed, 48,115
   * - main14
     - run main13's build folder, with the clock leaf twins ahead of
       the ECO's route pass, the skew stage's macro fix and hold buffers
       at FF in the final resize round
     - the final resize round's route pass, which failed with 132
       violations, also once every net that they named had new wires;
       no final database (runs/main14.rst)
     - -75.4 after the ECO's route pass, -9.9 after the swaps, -0.1
       after the skew stage, +2.4 after the final sizing before its
       route pass
     - -198.1 after the ECO's route pass
     - +1.3 at SS; -8.8 at FF at four pins until the final round's hold
       buffers (+0.5, estimated)
     - none in the ECO's route pass
     - 0 violations after the ECO's route pass (six iterations)
     - 182,695 after the ECO's route pass, 48,115
   * - main15a
     - RTL with three receive stages without reset (commit 3e855a1), a
       new machine
     - detailed placement; stopped after the tree stage
       (runs/main15.rst, section 1)
     - -117.8 / +202.9 / +71.1 placed, ideal clocks
     - -180,007.3 placed
     - not run
     - none at placement
     - not run
     - 144,955 at synthesis, 150,194 placed, 48,115
   * - main15
     - RTL with the release history (commit 926eab4), flow of commits
       f1d8d0d to 499c2c4
     - final database and GDS (runs/main15.rst)
     - -26.0 / +236.7 / +217.7 placed, ideal clocks; -44.8 after the tree
       repair; -100.2 at global route; -83.2 clk_core routed, extracted;
       +5.1 after the ECO's setup pass; -2.5 after its route pass and
       the swaps; +5.1 after the skew stage; +2.4 final
     - -11,034.2 placed; -79,022.2 at global route; -49,703.6 routed;
       -11.4 after the swaps; 0.0 final
     - +8.6 at FF in shift mode after the tree repair, placement
       parasitics; +1.2 at SS routed, extracted; -6.7 at SS and -22.2
       at FF after the ECO's route pass and the swaps; +1.3 at SS and
       +1.6 at FF final, func mode
     - none, no extra iteration (75,148 before the slot clock trunks)
     - 0 violations in detailed routing (eight iterations), in the
       ECO's route pass (nine) and in the final round's (eight)
     - 138,714 at synthesis, 144,006 placed, 175,463 routed, 180,586
       final, 48,115
   * - main16
     - run main15's synthesis and placement (RTL 926eab4), tree stage of
       commit e47a3ba, flow of commit 9851eb1
     - final database and GDS (runs/main16.rst)
     - -44.8 after the tree repair; -58.6 at global route; -51.2 clk_core
       routed, extracted; +2.6 after the ECO's swaps; +1.3 after its route
       pass and the swaps; +5.4 after the skew stage; +1.8 final
     - -16,324.7 after the tree repair; -24,856.1 at global route;
       -7,044.7 routed; 0.0 final
     - +6.2 at SS after the tree repair; -24.3 at FF after the ECO's route
       pass and the swaps; +12.6 at SS and -3.6 at FF final, func mode
     - none, after five extra iterations
     - 0 violations in detailed routing (six iterations), in the ECO's
       route pass (six) and in the final round's (nine)
     - 170,259 final, 48,115
   * - main17
     - run main16's blocks to the hold raise stage (RTL 926eab4), slot
       clock trim stage and flow of commit 0d8232d
     - final database and GDS (runs/main17.rst)
     - +3.2 final clk_core (clock report)
     - 0.0 final
     - +15.8 at SS and +1.2 at FF final, func mode
     - none in the trim's global routing of its 1,127 changed nets
     - 0 violations in the trim's route pass of the whole block (six
       iterations)
     - 170,808 final, 48,115
