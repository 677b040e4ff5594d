=====================================================
Run synthcause: the setup cost of the kept flip-flops
=====================================================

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

3 Placement of the early memory mapping (run main9p)
====================================================

Run main9p placed the early memory mapping variant with the flow of run
main8 (commit 7f47b0b, `make place SYNTH_KEEP=1`). The placement repair
started at -244.5 ps at 2,477 endpoints and stopped at -28.5 ps at 935.
The placed reports compare as follows (SS, ideal clocks, func mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - main8, platform
     - main9p, memories mapped early
   * - clk_core worst setup (ps)
     - +0.4
     - -28.4, 941 endpoints, TNS -6,618.4
   * - clk_half / clk_qtr worst setup (ps)
     - +234.6 / +214.3
     - +216.0 / +214.2
   * - Cells, taps aside
     - 143,546
     - 144,029
   * - Utilization
     - 54.6%
     - 54.7%
   * - SLVT share
     - 7.1%
     - 8.0%

The variant placed 28 ps worse than the platform's netlist and 70 ps
better than the kept flip-flops of run main6. With ABC's spread of tens of
ps between netlists of one RTL, one placement does not show whether the
early mapping itself costs setup. The platform's synthesis stays the
default, and SYNTH_KEEP = 1 gives the netlist that the rtl check pairs.

4 Not checked
=============

- The bench, gate-level simulation and equivalence on the early mapping
  netlist.
- The variant that splits without keep was not synthesized.
