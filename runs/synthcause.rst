=========================================================
Run synthcause: the setup cost of the kept flip-flops
=========================================================

Run main6 placed the netlist that kept every RTL flip-flop as a one-bit
cell at -98.7 ps on clk_core, and run main7 placed the platform's netlist
of the same RTL at -2.2 ps. This run looked for the cause at synthesis and
tried the synthesis variants that the rtl check might accept. No placement
was run in it.

1 Method
========

Every netlist was timed in OpenSTA at SS with the func constraints, ideal
clocks and the SS libraries that flow/corner.tcl reads. Three loads were
used: pin loads only, pin loads with the synthesis buffers given no delay
(global placement removes them), and a rough wire load of 0.5 fF plus
0.5 fF per fanout. The netlists of runs main6 and main7 were rebuilt from
their commit, and came out with the same cell counts (138,969 and 138,575).
The rtl check ran on each variant's synthesized netlist through a copy of
the sign-off configuration that points at it, with `--only rtl`, as in run
rtlpair.

2 Results
=========

The table gives clk_core at SS. No netlist fails a clock with pin loads
only, and every worst path runs inside the read streams.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Pin loads only (ps)
     - Buffers without delay (ps)
     - Wire load (ps)
     - rtl check
   * - run main6's, flip-flops kept (placed at -98.7)
     - 138,969
     - 25,496
     - +158.8
     - +195.4
     - -132.7
     - not run
   * - run main7's, platform (placed at -2.2)
     - 138,575
     - 25,264
     - +157.9
     - +206.5
     - -166.6
     - not run
   * - present RTL, platform (run main8's)
     - 137,735
     - 25,265
     - +134.1
     - +173.4
     - -170.4
     - FAIL, 3,304 registers differ, all memory words
   * - present RTL, flip-flops kept
     - 139,059
     - 25,497
     - +130.2
     - +191.0
     - -169.2
     - PASS, 12 of 81,720 points on random cycles
   * - present RTL, memories mapped early only
     - 139,328
     - 25,265
     - +149.5
     - +218.2
     - -148.5
     - PASS, 13 of 81,738 points on random cycles
   * - present RTL, memories mapped early and keep, no split
     - 139,548
     - 25,501
     - +122.7
     - +187.2
     - -202.4
     - not run

At synthesis the netlists of runs main6 and main7 are equal, so the 100 ps
opened during placement and repair, not in the synthesized logic. Fanout,
logic depth and leftover keep attributes (the database holds no
dont_touch) were compared and do not separate them. The netlists differ in
232 merged flip-flops, the names of memory words, the CSR state encoding
and about 1,200 inverters. Each changes ABC's input, and ABC maps the whole
flat design again, so four netlists of one RTL span 27 ps with pin loads
and 54 ps with the wire load whether or not the flip-flops are kept. Which
placement step separates runs main6 and main7 was not found.

The rtl check accepts merged flip-flops. What it needs is the early memory
mapping, which maps each memory to flip-flops word by word before Yosys's
coarse step. The platform's netlist fails only on memory words. With
SYNTH_KEEP = 1, synthesis now does that mapping alone, without the one-bit
split and the keep attribute (flow/synth_keep.tcl).

3 Not checked
=============

- Placed timing of the early memory mapping variant, which run main9p
  measures.
- The bench, gate-level simulation and equivalence on that netlist.
- The variant that splits without keep was not synthesized.
