==============================================================
Run main17: slot clock trim on run main16's final block
==============================================================

This run takes run main16's blocks up to the hold raise stage
(``results/5_13_hold.odb`` and the final resize round's SPEF, RTL 926eab4)
and runs the slot clock trim stage (``flow/eco_trim.tcl``) and the final
stage of commit 0d8232d on them: ``make finish``, four threads a session
and twelve in the route pass. The hold raise stage ran again here, since
its content stamp had changed, and kept the same 33 raises as in run
main16.

Times are in ps, at SS in func mode unless another corner or mode is
named. Arrivals are midway between early and late, one corner a session,
as the clock report measures them.

1 Cause
=======

On run main16's final database the latest clk_core registers were the
gearbox slot registers, at 379.6 to 415.0 ps, the other clk_core
registers at most 394.1 ps (a probe of every leaf net on the final SPEF).
Each of the 64 slot gates has a trunk of one LVT BUFx4, or an LVT BUFx4
and an LVT BUFx2, ahead of it; 29 gates had their latest register over
404.6 ps. Hold at FF on the paths that the slot registers launch was 5.9
ps at worst (scan hops into other slot registers) and 12.7 ps into the
clk_half subport registers, so there was little room to move the slot
clocks earlier at FF, while at SS 10.4 ps was needed.

A probe that swapped every slot trunk buffer to its SLVT twin on the
final database moved the gates' latest registers 4.0 to 5.1 ps earlier at
SS for a BUFx4 and 7.6 to 9.0 ps for a BUFx4 and a BUFx2, but only 1.1 to
3.1 ps at FF. With every trunk swapped, the latest slot register read
406.6 ps.

2 Slot clock trim
=================

The stage swaps every slot trunk buffer to SLVT (81 buffers), and takes
out the trunk buffer that drives a gate whose latest register still
comes after a ceiling at SS, unless a path from its registers would then
fall under a floor of hold slack at FF in func or shift mode. The data
pins then under 3 ps of hold slack at FF, in either mode, get LVT BUFx2
delay buffers of their own where setup at SS leaves 30 ps a buffer and 20
ps besides.

A first version of the stage took out the trunk buffer of the 23 gates
over a ceiling of 402 ps and gave it back wherever a path from the gate's
registers then fell under 4 ps of hold at FF. Every removal was given
back (-6.5 to +2.0 ps), and 8 gates would have stayed over 404.6 ps. The
stage now keeps a removal down to -10 ps and buffers the pins, at a
ceiling of 403.5 ps:

.. code-block:: text

   slow  (SS, func)   81 swaps; 11 gates over 403.5 ps after them (404.0 to 406.9),
                      380.9 to 387.6 ps without their trunk buffer
   fast  (FF, func)   every removal kept, worst launched hold -5.3 ps;
                      547 data pins under 3 ps, nearly all scan inputs of slot
                      registers behind other gates, and valid_q[0] and [1] at -3.6
   shift (FF, shift)  every removal kept; 557 data pins under 3 ps
   apply (SS, func)   11 trunk buffers out, 560 hold buffers at 557 pins (3 with two),
                      setup +1.8 and hold +16.8 after; latest slot register 403.4 ps

The pins are mostly the scan inputs of slot registers of untrimmed gates,
which the chains reach from the trimmed gates' registers: the chains are
stitched by place and pass from gate to gate. valid_q[0] and valid_q[1]
had 642.4 and 626.5 ps of setup at SS, and took one buffer each.

3 Route pass
============

The first route pass, around the kept wires of every unchanged net,
routed the 1,127 changed nets globally without overflow (2,532 um) and
stopped in detailed routing with DRT-1231 (a pin without access point)
in each of its first three attempts, each time on the scan enable pin of
a slot register that had no hold buffer itself but stood beside one, at
about ten minutes an attempt. It was stopped there. A second version gave
new wires before routing to the signal nets on the cells that abut a new
cell in its row or overlap it in the rows above and below (4,678 nets,
none with less than 30 ps of setup slack at SS). Its first attempt
stopped on DRT-1231 at one of the same pins, and its second ended 64
iterations with 10,527 violations (shorts on M2 to M7 for the most part),
the same count from about its tenth iteration on, each iteration taking
no time: the violations lay where the router no longer worked. It was
stopped before a third attempt, which would have given new wires to
every net that they named, clock nets among them.

The route pass now routes the changed nets globally and then the whole
block afresh along the global routes, as the final resize round does.
Its database was written by a session started on the apply pass's
database of this commit's script, while the four timing passes ran again
through make on that script; the apply pass's database came out the same
(MD5 bcd3c9fbc05f84cd0ea7140cf38352a0 both times), and the route pass's
database was then given its content stamp.

It ended with 0 violations after six iterations (50,765, 6,813, 5,393,
268, 4, 0), with 1,550,399 um of wire and 1,863,509 vias, in 42 minutes
(22.6 GB). The final netlist has 170,808 cells (run main16: 170,259),
9.8% of them SLVT.

4 Final clock report
====================

``make clock-report`` on the final database (extracted parasitics):

.. code-block:: text

   SS  clk_core  338.1 / 369.9 / 403.9  skew 65.8
       clk_half  355.1 / 381.2 / 418.3  skew 63.2
       clk_qtr   361.9 / 365.1 / 367.7  skew  5.9
       crossing pairs: clk_half to clk_core -71.2 to 14.6, clk_core to clk_half -27.3 to 60.9,
                       clk_core to clk_qtr -16.4 to 27.2, clk_qtr to clk_core -22.1 to 16.4
       port registers: clk_core -29.9 to 18.7, clk_half -26.1 to 37.1, clk_qtr -3.2 to 2.7
       setup +3.2, hold +15.8
       FAIL clk_core insertion 403.9 ps above 350 ps
   FF  clk_core  223.3 / 251.4 / 281.9  skew 58.6
       clk_half  242.4 / 255.4 / 302.5  skew 60.1
       clk_qtr   212.2 / 215.5 / 218.2  skew  5.9
       crossing pairs within -71.4 to 55.0
       port registers: clk_core -21.6 to 26.8, clk_half -13.0 to 47.1, clk_qtr -3.2 to 2.7
       setup +219.2, hold +1.2
       PASS every clock target at fast

clk_core's insertion at SS is 403.9 ps, 11.1 ps earlier than run
main16's 415.0 ps and under the 404.6 ps of run main11; it stays open
against 350 ps. Its skew fell from 77.1 to 65.8 ps at SS. Every other
clock target holds at both corners. Setup at SS reads +3.2 ps (run
main16: +1.8) and hold at FF +1.2 ps (run main16: -3.6), on the flow's
own timing of the final block.

5 Sign-off parts
================

The sign-off command ran on the final database in parts, side by side,
each with ``--record`` (timing with four jobs, drc with two, the
structure group with two):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 2007 s
   PASS  electrical   13 of 13 items passed    (slew 0.308 ns at worst, FF)
   FAIL  slack        36 of 38 items passed    (only: nothing fails under the two
                                                hold rows of signoff/pending, remove them)
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1660 s   (107 of 532 windows)
   PASS  size, structure, equiv, grid, crossings, placement, lvs, macros
   PASS  routing      6 of 6 items passed, 1278 s

Setup in func mode reads +3.2 ps at SS, +161.8 ps at TT and +219.2 ps at
FF; hold +15.8, +7.9 and +1.2 ps in func mode and +14.1, +7.9 and +1.2 ps
in shift mode. The two hold rows were taken out of signoff/pending. The
drc part's record check gave no figure (ERROR, as on runs main15 and
main16).

The power part then passed power (210.89 mW; run main16: 210.85 mW) and
IR drop (VDD 2.29%, 16.0 mV; VSS 2.06%, 14.4 mV). From a fresh clone of
commit db0aadc with an empty HOME, ``.ci/run`` passed in 23 minutes,
beside the sign-off parts.

The rtl and gate-level part (three jobs) read as on run main15: 3,387 of
24,961 registers and 136 of 2,912 macro inputs of the final netlist
unpaired with the RTL (the rtl rows of signoff/pending), and 22 of 24
gate-level runs passing, test=workload_x1 failing on the synthesized and
the final netlist at 106.437 bytes per cycle from every start (4,832 and
5,033 s).

The constraint audit (four jobs) ended after 10,589 s: sdc (21 of 21
items), constrained (19 of 19) and exceptions (3 of 3) pass, and clocks
passes every item of its own (16 of 16) and fails only on the three
pending rows that no longer fail, which were taken out of
signoff/pending. port_skew on clk_core reads 31.1 ps at SS (the slot
register slot_q[99] of stream 1, beat 2, lane 3, at 400.9 ps against a
mean of 369.8 ps; run main15: 62.9 ps), 24.5 ps at TT and 26.8 ps at FF,
and the clock pin slew at TT 56.45 ps at worst over 25,287 pins (run
main15: 80.15 ps at u_clocks.half_rst).
