==================================================================
Run main14: clock leaf twins ahead of the ECO's route pass
==================================================================

This run continued run main13's build folder (runs/main13.rst) with the
flow of commit 000b24b (RTL of commit 691d52e), on the same machine, with
four threads a session as the flow pins them and twelve in detailed
routing: ``make build/kimzeyite_ing/results/6_final.odb``. The commits
since run main13 changed the ECO scripts, whose common opening lines and
extracted-timing load had moved into flow/eco_nets.tcl, and put the
clock leaf twin stage between the ECO's last repair pass and its route
pass, so the ECO's repair passes ran again from the routed block of
run main13.

Times are in ps, at SS in func mode unless another corner or mode is
named.

1 The ECO's repair passes again
===============================

The five repair passes on run main13's routed block gave the same
figures as in run main13, to the cell, with the shared prelude:

.. code-block:: text

   5_3_eco_func_slow   setup -140.5 -> -35.5 ps (3,331 SLVT swaps), hold +9.4 ps, 48 cells, 544 s
   5_3_eco_setup_slow  8 cells, 63 nets changed, 468 s
   5_4_eco_func_fast   2,198 cells, 4,308 nets changed, 384 s
   5_5_eco_shift_slow  6 cells, 12 nets changed, 312 s
   5_6_eco_shift_fast  1,377 cells, 2,725 nets changed, 248 s

2 Clock leaf twins ahead of the route pass
==========================================

The plan at TT on the last repair pass's block (5_6_clock_twins_plan,
304 s) named the same three leaf nets as run main13's trial on the
routed block, since the repair passes change no clock net:

.. code-block:: text

   Clock pin slew at TT on 5_6_eco_shift_fast, func mode, extracted: 50 register clock pins over 54 ps, 40 over 60 ps, on 3 nets, worst 160.5 ps
     clknet_leaf_132_core_clk_regs: 30 loads, worst 107.9 ps, driver clkbuf_leaf_132_core_clk_regs; twin takes 15 loads at (57.1, 98.8) um
     clknet_leaf_11_half_clk_regs: 30 loads, worst 62.0 ps, driver clkbuf_leaf_11_half_clk_regs; twin takes 15 loads at (115.1, 217.3) um
     clknet_leaf_408_core_clk_regs: 30 loads, worst 160.5 ps, driver clkbuf_leaf_408_core_clk_regs; twin takes 15 loads at (77.7, 88.6) um
   Clock leaf twins on 5_6_eco_shift_fast at slow, func mode, extracted parasitics of 5_6_eco_shift_fast
     before         setup worst    -73.8 ps  total     -170.7 ps  hold worst     20.8 ps  total        0.0 ps
     twins added: 3, nets changed: 9
     after twins    setup worst    -73.8 ps  total     -170.7 ps  hold worst    -28.0 ps  total      -54.3 ps

The figures of this pass are estimates: the repair passes' new nets
carry pin loads only, and the twins' nets no parasitics yet (run
main13's trial read -28.0 ps of hold here too, and +0.1 ps better than
its routed block once extracted).

3 Route pass
============

The ECO's route pass (5_eco, twelve threads) gave the 7,109 nets that
the repair passes and the twins changed new global routes (no overflow
after one extra iteration), removed the wires of all 178,435 routed
nets and routed the block afresh: 52,631, 7,686, 5,760, 143, 5 and 0
violations in six iterations, 1,590,252 um of wire and 1,976,614 vias,
in 1 h 28 min (5,274 s) with a peak of 23.4 GB. No violation was left
at the twins, where run main13's route pass around kept wires left 47.

4 Threshold swaps, and two faults found on the way
==================================================

.. code-block:: text

   Threshold swaps on 5_eco at slow, func mode, extracted parasitics
     before         setup worst    -75.4 ps  total     -198.1 ps  hold worst      1.3 ps  total        0.0 ps
     SLVT swaps 98 in 1 rounds, SLVT share 9.1% of 182695 cells
     after          setup worst     -9.9 ps  total       -9.9 ps  hold worst      1.3 ps  total        0.0 ps
   Threshold swaps on 5_eco at fast, func mode, extracted parasitics
     before         setup worst    188.3 ps  total        0.0 ps  hold worst     -8.8 ps  total      -16.7 ps
     swapped cells given back to LVT for hold: 0

Run main11's rerouted block read -58.8 ps before its swaps and -15.1
ps after them. Hold at FF misses at four pins after the fresh route,
the same in func and shift mode: the scan inputs of two clk_half
registers of gearbox subport 3 (data_q[285] -8.8 ps, data_q[29] -2.5
ps) and of u_clocks.half_pin_rst (-5.3 ps), and bank 4's read address
bit 3 (-0.2 ps). No later stage added cells, so these misses would have
reached the final database. A timing session on the swapped block's
SPEF at SS gave each of the four pins more than 690 ps of setup slack.

The skew stage's SS pass then took setup from -9.9 to -0.1 ps, and its
FF pass stopped: its give-back of swaps on hold misses follows the
clock chain from a register's CLK pin, and bank 4 has none. Two changes
followed (commit e5944fc), and the stages from the skew stage on ran
again:

- the skew stage follows a memory macro's chains from each of its
  inputs on a clock net;
- the final resize round's FF pass gives each pin that still misses
  hold a buffer of its own in front of it, up to three, until its hold
  slack reaches 3 ps, where the pin has at least 600 ps of setup slack
  at FF. Tried on the swapped block's SPEF in a scratch session, it
  added six buffers and took the four pins to +11.1, +12.2, +11.3 and
  +6.3 ps, with the worst hold at FF +0.5 ps (estimated, new nets with
  pin loads only).

5 Skew stage and final resize round
===================================

.. code-block:: text

   Clock skew swaps on 5_8_swap_fast at SS, func mode, extracted parasitics of 5_8_swap_fast
     before         setup worst     -9.9 ps  total       -9.9 ps  hold worst      1.3 ps  total        0.0 ps
     clk_core at SS  min  308.5  mean  352.1  max  394.3 ps, floor  318.3
     clk_core at FF  min  207.7  mean  241.5  max  283.7 ps, floor  207.7
     swaps 46, registers still in need 2
     clk_core at SS  min  318.4  max  394.3 ps after the swaps
     after          setup worst     -0.1 ps  total       -0.1 ps  hold worst      1.3 ps  total        0.0 ps
   FF pass: 33 swaps applied, none given back for hold (hold -8.8 ps, the four pins of section 4)
   shift mode at FF and SS: none given back
   Cell sizing on 5_9_skew at slow, func mode, extracted parasitics of 5_9_skew
     before         setup worst     -0.1 ps  total       -0.1 ps
     cells resized or with swapped pins: 3, not legalized
     after          setup worst      2.4 ps  total        0.0 ps
   Cell sizing on 5_9_skew at fast, func mode, extracted parasitics of 5_9_skew
     nets split for slew within 5% of the limit 3: net30128 net32628 net32576
     resized cells given back their old cell for hold: 0
     hold buffers at g_bank[4].u_bank.u_ram/raddr_in[3]: 1, hold -0.2 -> 11.1 ps
     hold buffers at u_clocks.half_pin_rst$_DFF_P_/SI: 2, hold -5.3 -> 12.2 ps
     hold buffers at u_reader.u_gearbox.g_subport[3].data_q[285]$_DFF_P_/SI: 2, hold -8.8 -> 11.3 ps
     hold buffers at u_reader.u_gearbox.g_subport[3].data_q[29]$_DFF_P_/SI: 1, hold -2.5 -> 6.3 ps
     nets changed: 48
     after          setup worst    188.3 ps  total        0.0 ps  hold worst      0.5 ps  total        0.0 ps

The skew stage's input had 10.3 ps less clk_core latest arrival at SS
than run main11's (394.3 against 404.6 ps), and its swaps left a spread
of 75.9 ps at SS. Its 46 swaps took setup from -9.9 to -0.1 ps (run
main11: 67 swaps, -15.1 to -0.8 ps). The final resize round's three
sizings reached +2.4 ps before its route pass.

6 The final resize round's route pass
=====================================

The route pass around kept wires (5_11_resize, twelve threads) stopped
in its first attempt on DRT-1231 at a scan enable pin
(u_reader.u_gearbox.g_stream[1].g_beat[2].g_lane[3].slot_q[105]), whose
net net32650 then lost its wires too. The second attempt went 400, 135,
133 and then 132 violations, and from its fourth iteration on the
router spent no time and changed nothing. The last report held 62
shorts, 39 end-of-line keep-outs, 18 metal spacings, 8 cut spacings, 3
end-of-line spacings and 2 cut shorts, 65 of them on M2. They named 96
nets: 25 of the round's 48 changed nets (the slew split nets net71182,
net68644 and net71181 most often, 42 times between them), 12 times a
supply net, and kept signal and clock nets. As in run main13's twin
trial, the pass gave only the kept nets new wires (69 of them) and ran
a third attempt; it was stopped after 7 minutes. The changed nets'
wires of the second attempt were kept wires to the third, so it could
not move them, which would also explain why run main13's 47 violations
came back at the same places; this was reasoned from the reports, not
shown by a run.

The route pass then gave every net that the report names new wires
once, changed nets too (commit 7efca2d), and ran again from the round's
FF pass with ``make -o build/kimzeyite_ing/results/5_11_resize_fast.odb
build/kimzeyite_ing/results/6_final.odb`` (the change to
flow/eco_nets.tcl makes make rerun the ECO from its first pass, whose
results it does not touch). Its first two attempts repeated the first
run's to the violation (DRT-1231 at the same pin, then 400, 135, 133
and 132). The third gave all 94 nets that the report named new wires:
1,378 violations in its first iteration, then 132 again to its last,
and the pass failed after 1 h 47 min. So the kept wires of changed
nets were not the cause either; the cause is not yet found. What the
reports show is that the violations lie around the round's new cells
and nets (the slew splits and hold buffers of section 5) and that 12
name a supply net, which suggests that a new cell's pins or its
legalized place conflict with the rails or with pin access; this was
not checked. No final database of run main14 was written, so the
clock report and sign-off were not run on it.
