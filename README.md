# Kimzeyite-ING

Kimzeyite-ING is the ingress block of one x4 UALink switch station, which runs
as one x4 port, two x2 ports or four x1 ports. Each clk_core cycle it takes
four 32-byte receive slots (128 bytes), drops flit headers and CRC, finds the
transaction-layer requests of each port, stores them in a 16 KB credit pool of
sixteen 128x64 banks, and hands one 64-bit descriptor per request to the
central scheduler through four 64x64 queues. Granted requests are read back
per bank and packed onto four 512-bit crossbar subports at half rate. Credits
return to the link partner on a quarter-rate clock, and configuration sits
behind a 32-bit AXI4-Lite slave. The block is written in SystemVerilog and
implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts through synthesis
and the project's own OpenROAD stages after it.

![Final layout of run main11: intake and aligner west, banks in two columns of pairs, queues along the north edge, reader around the banks, gearbox east](runs/main11_routed.png)

**The design is not signed off.** Run main11 takes the present RTL and
flow from synthesis to a routed, filled database and GDS
(runs/main11.rst): no global routing overflow, no detailed routing
violation, hold met at SS (+8.7 ps) and FF (+0.6 ps), clk_core skew
within 80 ps at both corners (78.9 ps at SS, 73.4 ps at FF) and every
crossing register pair within 80 ps (71.4 ps at most). clk_core setup at
SS misses by 0.8 ps at one endpoint, whose data path is SLVT from end to
end and whose capture clock the skew stage could not delay further, and
clk_core insertion at SS is 404.6 ps against 350 ps, a figure that the
crossing pairs set (run cts3, runs/cts3.rst). The sign-off command's
results on that database are in runs/main11.rst, and every open item is
below or in `signoff/pending`. Run main8 was the last final database
before the skew stage (runs/main8.rst), and runs main3 and main3e were
the first routed databases of the frozen RTL (runs/main3.rst,
runs/main3e.rst).

The skew stage (`make skew`, flow/eco_skew.tcl) stands between the
swapped block and the final stage. It delays early clk_core registers
and the capture registers of near-failing paths by threshold swaps in
the tree, without new cells or wires. On run main11 it took setup at SS
from -15.1 to -0.8 ps (TNS -93.3 to -0.8 ps) and the clk_core spread at
SS from 92.8 to 78.9 ps with 67 swapped clock cells, and gave back none
for hold.

## Targets and results

The customer's targets are listed below with the figure measured on run
main11 (RTL of commit 691d52e, flow of commit b19df69, rebuilt at commit
9ed36bc) unless another run is named. Run records are in `runs/`; the
figures of earlier runs are kept there.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, x4 and x2 workloads | at least 128 bytes per cycle | 128.0 | bench, test=workload and test=workload_x2 |
| Receive throughput, x1 with destination-chosen subports | at least 128 bytes per cycle | **124.2 (open after three attempts)** | bench, test=workload_x1; runs/reader_x1.rst |
| Grant to first subport data | at most 6 clk_half cycles | 4 | bench, test=latency |
| clk_core setup at SS, placed, ideal clocks | within about 5% of 1.0 ns (-50 ps) | +0.4 ps | main8, placed report (main11 repeats its placement to the cell) |
| clk_core setup at SS, routed, extracted | met | **-0.8 ps at 1 endpoint (open after four attempts)**; -92.8 ps routed before the ECO, +4.3 ps after its setup pass on the routing stage's parasitics, -58.8 ps after its route pass, -15.1 ps after the threshold swaps, -0.8 ps after the skew stage; run main8's two sizing rounds reached -21.7 and -12.2 ps after their route passes and were not taken | main11, clock report; main8 |
| clk_half and clk_qtr setup at SS, placed | within about 5% of 2.0 and 4.0 ns | +234.6 ps and +214.3 ps | main8, placed report |
| Hold, func mode, routed, extracted | met | +8.7 ps at SS, +0.6 ps at FF | main11, clock report |
| Cells | about 50,000 | **137,735 at synthesis, 143,546 placed, 182,017 final (open)** | main11; scripts/slvt_share.py |
| Aligner positions | 8 planned, 4 to 16 accepted | 8 (16 gives 135,013 cells against 135,183, no saving) | synthesis of trial3's RTL |
| SLVT share | at most 25% of cells | 10.1% final (7.1% placed on main8) | main11, scripts/slvt_share.py |
| Starting utilization | 48% | 48.6% (61.1% final) | main11, scripts/utilization.tcl |
| Outline | about 1.5 times taller than wide | 180.9 x 271.35 um (1.500), fixed at RTL freeze | main2, floorplan check |
| Keep-out, pin sides and layers, macro orientation, routing layers | as the plan | all met | main8, floorplan check |
| Global routing overflow | none | none after 7 extra iterations; none in the ECO's route pass | main11 |
| Scan chains | sixteen, each inside one clock domain | 13 clk_core, 2 clk_half, 1 clk_qtr | main11, scan stitch report |
| Divider phase after reset | both divided clocks in the assumed phase | met in all four release phases | scripts/divider_phase.sh |
| No unknown control output after reset | none | none in 200 cycles | scripts/xprop.sh |
| Insertion delay from the clk_core pin, SS | 350 ps clk_core, 420 ps divided | **404.6 ps clk_core (open)**, 401.4 ps clk_half, 357.7 ps clk_qtr | main11, clock report; cts3 |
| Insertion delay from the clk_core pin, FF | 350 ps clk_core, 420 ps divided | 290.8, 288.1 and 222.5 ps | main11, clock report |
| Skew within a domain, SS and FF | at most 80 ps | clk_core 78.9 ps at SS and 73.4 ps at FF (run main8, before the skew stage: 96.9 and 83.7 ps); clk_half 45.1 ps, clk_qtr 14.4 ps at most | main11, clock report |
| Skew at crossing register pairs, SS and FF | at most 80 ps | 71.4 ps at SS and 70.8 ps at FF at most, over 28,308 pairs (run main8: 80.6 ps at SS) | main11, clock report |
| Port registers near their clock's mean arrival | within 5% of the period or 30 ps | 29.7 ps at SS, 28.3 ps at FF, against 50 ps on clk_core | main11, clock report |
| Setup and hold in the sign-off run, extracted | met in both modes at SS and FF | **setup -0.8 ps in func mode at SS, 1 of 52,216 endpoints (open)**; hold met in both modes at SS, TT and FF (+0.6 ps at FF at least) | main11, sign-off run in parts |
| Slew and capacitance | Liberty's and the SDC's limits | **slew over 0.32 ns at FF in both modes on 5 pins of one scan enable net, worst 0.3226 ns (open)**; capacitance met (run main8 met both, worst slew 0.309 ns) | main11, sign-off run |
| DRC | no class of error beyond a stock block's | none of the deck's own rules (107 of 532 windows) | main11, sign-off run |
| LVS, routing, placement, equivalence, crossings, structure, grid, macros | pass | pass | main11, sign-off run |
| Static IR drop | at most 3% of the supply | VDD 2.66%, VSS 2.24% at 214.8 mW | main11, sign-off run |

## RTL freeze

The RTL is frozen at commit 0782a56, with the outline of 180.900 x 271.350 um
(core 178.74 x 269.19 um) that the first synthesis of the finished RTL gave
at 48% starting utilization (47.4% measured by the floorplan check). After
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit. From freeze on, CI runs the sign-off command's
coverage and mutant checks as well. Both stand in `signoff/pending`, because
each needs every bench run to pass and test=workload_x1 does not.

## Open items

- The x1 workload with destination-chosen subports reaches 124.2 bytes per
  cycle against 128 (listed in `signoff/pending`). A stream that has work
  queued reads about 29 of its 32 bytes per cycle, because it loses bank
  pairs to other streams and some reads land on a lane that is already
  taken. In-order release then holds credits back. A queueing estimate with
  the bench's traffic shows that 128 needs about 31 bytes per cycle per
  stream. Three attempts on the reader reached at best 127.5 over 20 seeds
  (125.9 at the bench's seed) and were not taken, because they lengthen the
  arbitration path or add about 7,000 cells (runs/reader_x1.rst). Because
  that run fails, the sign-off command's coverage, mutant and gate-level
  checks cannot start (each needs every run to pass), so they are listed
  too.
- The block has 137,735 cells at synthesis, 2.75 times the planned 50,000,
  and 182,017 in run main11's final netlist, of which 33,951 were added by
  the tree stage's repair passes, most of them hold buffers, and 1,664 by
  the ECO's passes, most of them hold buffers at FF. In run main3's
  synthesis the gearbox (41,213 cells) and the rest of the reader (about
  50,700) held most of it, against 22,000 planned; the aligner had 18,719
  and the release unit 11,956.
- clk_core misses setup at SS by 0.8 ps at one endpoint on run main11's
  final database, after four attempts. On run main8 the ECO's setup pass
  met setup on the routing stage's parasitics (+2.6 ps), but a later hold
  pass at FF, which sees no SS slack, put hold buffers on clk_qtr to
  clk_core paths, and the rerouted block missed by 56.9 ps until threshold
  swaps brought it to -11.5 ps. Two rounds of cell sizing then each met
  setup on their input's parasitics (+4.6 and +2.1 ps), and each missed
  again once the resized cells' nets were routed (-21.7 and -12.2 ps), so
  they are not taken (runs/main8.rst, sections 4 to 8). The fourth
  attempt, the skew stage, delays capture registers and early registers
  by threshold swaps in the tree: on run main11 it took the swapped block
  from -15.1 ps (TNS -93.3 ps) to -0.8 ps at one endpoint
  (runs/main11.rst, section 4). That path runs from stream 0's
  present_valid to stream 3's read queue_q[22]. Its data path is SLVT from
  end to end, the three clock cells ahead of its capture register are
  already LVT, and no cell on it has a larger size of the same footprint,
  so the last 0.8 ps needs a resize with a route pass of its nets. One
  resize, OR5x1 to OR5x2, met +3.5 ps on the skew stage's parasitics,
  but the route pass of its six nets stopped on a pin access error
  (DRT-1231) at a flip-flop far from the resized cell, and so did the
  same route pass with no cell changed, so the resize was not taken in
  run main11 (runs/main11.rst, section 6). The route pass now gives the
  net that DRT-1231 names new wires as well and routes again, and a final
  resize round on the skew stage's block (`make final-eco`,
  `results/5_11_resize.odb`, margin 5 ps) takes that resize (+3.5 ps
  before its route pass) and splits the scan enable net of the slew miss
  at FF behind five buffers. In run main12 its route pass stopped once on
  DRT-1231, gave that net new wires and ended with no violation, and the
  final stage wrote its database, but the machine was replaced before
  the clock report or the sign-off run on it had ended (runs/main12.rst).
- clk_core insertion at SS is 404.6 ps against 350 ps on run main11. Its
  skew is within 80 ps since the skew stage (78.9 ps at SS, 73.4 ps at
  FF; 92.8 ps at SS on the swapped block). On run main8's routed database
  the latest registers hang on eight leaf buffers of the west half; their
  branch wanders across five levels, and routing made it 34 ps later than
  the tree stage's estimate, mostly on a 59 um net between levels 1 and 3
  and on the 30-load leaf net (runs/main8.rst, section 3, from
  `scripts/clock_trace.tcl`). At the tree stage every clk_core register
  is 11 or 12 cells from the pin, and about 117 ps of its path carry the
  clock from the south-edge pin to the root of the register tree at the
  core's middle (runs/cts3.rst). The latest register's insertion is then
  set by the crossing pairs: the divider path costs about 121 ps at SS,
  clk_half's mean arrival is about 384 ps, so the tree stage holds
  clk_core's mean near 350 ps, and the latest register lies 30 ps above
  the mean at the tree stage and about 50 ps above it after routing. The
  targets were derived for a core of about 25,900 um2, where this one is
  48,115 um2. Smaller register clusters, for shorter leaf nets, made the
  tree stage's skew estimate worse (run cts2: 83.6 ps against 65.6 ps),
  and removing the tree builder's root buffers that sit beside their
  drivers did not make clk_half earlier, while the clk_core that it made
  earlier broke the crossing pairs (run cts3). Meeting 350 ps needs the
  divided clocks about 40 ps earlier as well as a smaller clk_core spread.
- The ECO stage (`make eco`) works on the routed database in one session
  per mode and corner (flow/eco.tcl). At SS the LVT cells on failing setup
  paths take their SLVT twins, and the timer's setup repair follows in a
  session of its own once fewer than 1,000 endpoints fail; slew and hold
  are repaired in every pass, and a net whose own wire breaks the slew
  limit is split by place behind new buffers. The clock leaf twin stage
  (flow/eco_clock.tcl) then gives each leaf net whose far clock pins come
  within 90% of the clocks check's 60 ps slew limit at TT a twin of its
  leaf buffer for the farther half of its loads. The route pass routes
  the changed nets globally again, keeps every other global route, and
  routes the whole block in detail. Threshold swaps then recover setup at SS on
  the rerouted block without new wires, with hold checked at FF
  (flow/eco_swap.tcl). On run main8: -83.8 ps before the ECO, +2.6 ps
  after its setup pass, -56.9 ps after the route pass and -11.5 ps after
  the swaps, with hold met at both corners. On run main11: -92.8, +4.3,
  -58.8 and -15.1 ps, and the route pass took 35 minutes on twelve
  threads. `make eco-resize` keeps the two
  sizing rounds for the record (flow/eco_resize.tcl). Their route passes
  keep every wire that did not change and took 37 minutes each, against
  1 h 28 min for the ECO's route pass, which removes every wire.
- The sign-off command's clocks, sdc, constrained, exceptions and record
  checks need its constraint audit, which traces each of the 3,777 ports
  alone, before and after the exceptions, in each mode. On run main11's
  final database it ran in a run of its own with two jobs in 2 h 55 min
  (runs/main11.rst, section 8): sdc, constrained and exceptions pass, and
  clocks passes 14 of 16 items, port_skew among them (clk_core's port
  registers within 29.7 ps, against 50 ps). It fails clock pin slew at TT
  in both modes: 22 of 25,265 register clock pins are over 60 ps, up to
  110.0 ps, at the far loads of one clk_core leaf net of 30 loads over 37
  x 99 um (clknet_leaf_132_core_clk_regs), a miss listed in
  `signoff/pending`. The clock leaf twin stage (flow/eco_clock.tcl)
  gives such a net a second leaf buffer for the half of its loads that
  lies farther from the first. Tried on run main13's routed block, it
  took the pins over 60 ps at TT from 40 on three leaf nets (worst 160.4
  ps) to none, and clk_core's latest register from 414.9 to 398.5 ps at
  SS and its skew from 104.1 to 87.6 ps at SS and from 92.4 to 77.1 ps at
  FF; but its route pass around kept wires ended with 47 shorts and
  spacing violations between the rerouted clock nets and kept signal
  wires, so the final stage does not take it yet (runs/main13.rst,
  section 3). Giving the signal nets that those violations name new
  wires brought the same 47 back at the same places (section 4), and the
  route pass now fails when violations remain. The stage now stands
  ahead of the ECO's route pass, which routes every net afresh: on run
  main14 the plan named the same three leaf nets, and the route pass
  with their twins ended with 0 violations in six iterations
  (runs/main14.rst, sections 2 and 3); no final database with the twins
  has been judged by the clocks check yet, because run main14's final
  resize round (three sizings, three slew splits and six hold buffers
  at FF) failed in its route pass around kept wires with 132
  violations, also after every net that they named had new wires; the
  cause is not yet found (runs/main14.rst, section 6). The record check needs a whole run, audit included, on
  one final database, and has not been run. On run main3e, with an
  earlier version, the clocks check failed port_skew at the two divider
  registers, which led to the fourth RTL change after freeze. The
  project's clock report also measures each port register against its
  clock's mean arrival: on run main11's final database every one of the
  3,691 is within its limit (29.7 ps at most, against 50 ps on clk_core).
- The timing models (`make views`) time every data port from the clk_core
  pin. OpenROAD's write_timing_model drops the paths of clocks generated
  inside the block, so the view stage measures the ports on clk_half and
  clk_qtr itself, on the extracted parasitics, and adds their arcs
  (flow/model_arcs.tcl). The views were not written again for run
  main11's final database. On run main8's final database, one session a
  corner, the divided-clock arcs cover 155 of 223 inputs and 2,468 of
  2,470 outputs at SS and at FF, every data port has arcs, and 70
  unconnected or tied ports have none (run main3e: 3,696 of 3,777 ports
  with arcs; its models read into OpenSTA without a warning, which was not
  checked again on run main8's). The top must give those ports the multicycle relation
  of their clock (integration notes, section 5). The clock-to-output arcs
  hold the latest arrival, so on 18 valid and ready outputs a hold check at
  the top is optimistic by up to 345 ps at SS on run main3e (the spread of
  clock-to-output is up to 464.5 ps at SS on run main8), as the integration
  notes say.
- The sign-off command ran on run main11's final database in parts with
  `--only` (runs/main11.rst, section 7). Lock, design, size, structure,
  equivalence, placement, crossings, grid, macros, routing, goals, LVS,
  DRC, parasitics, corners, power (214.8 mW) and IR drop (VDD 2.66%, VSS
  2.24%) pass; slack fails only setup in func mode at SS (-0.8 ps at one
  endpoint), and electrical fails on slew at FF on one scan enable net
  (0.3226 ns against 0.32 ns), both listed in `signoff/pending`. bench,
  coverage and mutants stay open on workload_x1. The constraint audit,
  run apart, passes sdc, constrained and exceptions and fails clock pin
  slew at TT (above); record was not run.
  The rtl check is open on its pending rows only (3,282 registers and 136
  macro inputs that differ from the RTL, all behind memory words), and
  gatesim on test=workload_x1 alone, on both netlists (22 of 24 runs
  pass).
- `make signoff` has not been run end to end from a clean checkout: the
  stages to the final database take about four hours from an empty build
  folder (run main11: about 3.6 hours to the skew stage's final
  database), and the whole sign-off run with its constraint audit about
  three more, so the two do not fit in one working session. Run main11's
  sign-off was split by `--only`, and its audit ran apart.

## RTL changes after freeze

Two changes follow from the setup report of run main3 (clk_core -97.7 ps
at SS, runs/main3e.rst, section 5), and run main4p records them.

- The read streams now work out, from registers only, the lowest lane, row
  and beat of every level of every bank pair, so the arbiter selects them
  with the winning level instead of waiting for the stream's own select
  after arbitration. One-hot copies of the nearest waiting ranks and of the
  pairs (640 flip-flops) are kept beside the rank registers. At synthesis
  the rank registers to the bank read rows went from 742.7 to 644.9 ps, for
  4.2% more cells.
- The reader's flush takes a clk_core copy of half_rst, loaded from the
  same inputs at the clk_core edges that are also clk_half edges, so it
  equals half_rst in every cycle but launches from the clk_core tree.

Every bench log is unchanged. A Yosys proof against the frozen RTL left 464
of 16,829 points undecided, those behind the new one-hot registers, so it
is not complete (runs/main4p.rst, section 2). Placed with the landed flow
(run main4p, SS, ideal clocks), clk_core misses by 5.1 ps at one endpoint,
against -57.1 ps at 2,120 endpoints for the frozen RTL; the remaining path
is the port choice between streams. Run main5 takes that RTL through the
tree and routing.

A third change follows from the sign-off rtl check, which could not pair
2,876 registers of run main3's netlist with the RTL (run rtlpair records
it). The four queue bits of the descriptor queue's write register hold a
constant with no reset, and synthesis tied them off. The queue field is now
inserted at each macro's write data instead. The bench logs are unchanged.
With it, synthesis at first kept every RTL flip-flop as a one-bit cell of
its own, and the rtl check passed on the synthesized netlist (16 of 81,717
points rest on random cycles). That netlist placed at -98.7 ps on clk_core
(run main6), where the platform's synthesis of the same RTL placed at
-2.2 ps (run main7), although both time alike at synthesis (run
synthcause). The same run found that the check needs only the memories
mapped to flip-flops word by word before Yosys's coarse step, and accepts
merged registers. `make synth SYNTH_KEEP=1` now does that mapping alone
(flow/synth_keep.tcl). Synthesis takes the platform's script by default,
whose netlist fails the check on 3,304 memory words, so the rtl rows stay
in `signoff/pending`.

A fourth change follows from the sign-off clocks check on run main3e,
which failed port_skew at the two divider registers (0.321 ns at SS
against 0.05 ns), and from run main7's tree stage, which started at
-152.1 ps on the divide-by-4 register's input. The dividers sit at the
clock root, about 375 ps ahead of the mean leaf, while the div_sync budget
counts from the mean arrival. div_sync is now registered by a flip-flop on
the clk_core tree, and the dividers load the phase one cycle later.
`scripts/divider_phase.sh` passes in all four release phases and every
bench log is unchanged (15 of 16 runs pass, test=workload_x1 at 124.240).

Separately, `scripts/xprop.sh` could not elaborate the RTL in Icarus from
the reader's per-level offers on (74 errors), because Icarus takes a loop
index in only one packed dimension of an array. The offers now pass
through unpacked copies, a Yosys equivalence proof (equiv_simple and
equiv_induct) shows both reader modules unchanged, and the script passes
again.

## Checks of the project's own

The sign-off command checks function, logic, timing, layout and the decks. The
project's own scripts cover what it does not measure. Flat timing across a
hierarchy does not apply, because the block is one flat level.

| Script | What it holds | Seen to fail on |
|---|---|---|
| `scripts/divider_phase.sh` | Icarus run: clk_half, clk_qtr and the phase copy after rst_core_n is released at each phase of div_sync | div_sync moved by one cycle (`+shift=1`) |
| `scripts/xprop.sh` | Icarus four-state run: no control output unknown after reset, data inputs unknown | no reset (`+hold=0`) |
| `scripts/check_floorplan.tcl` | outline, utilization, keep-out, pin sides and layers, macro columns and orientations, routing layers, no M1 rail run over 5.4 um without a via | a bank flipped to R0; the grid with the core straps stopped at the 2 um macro halo (a 27 um VSS rail run) |
| `scripts/slvt_share.py` | SLVT share of cells at most 25% | a netlist with half its LVT cells renamed to SLVT (52.0%) |
| `scripts/utilization.tcl` | standard-cell plus macro area over core area | the placed netlist given in place of the synthesized one (54.1%) |
| `flow/clock_report.tcl` | insertion delay, skew and the table of skew at every crossing register pair, at SS and FF; each port register within 5% of its clock's period or 30 ps of the clock's mean arrival, beside the sign-off clocks check's port_skew item (which passed on run main11's final database) | four extra buffers ahead of one clk_half leaf buffer; with `CLOCK_FAULT=1`, one intake port register clocked at the root (-320.1 ps on run main8's tree database) |
| `scripts/scan_shift.sh` | Icarus shift of a pseudo-random pattern through all sixteen chains, every scan_out bit checked against its chain's length and inversion; passes on the final netlist of run main8 (3,498 shift cycles, 30 minutes), on the routed netlists of runs main3 and main3e (3,402 cycles) and on run main2's placed one | a chain list with one length off by one, and a netlist with one chain broken |

`scripts/clock_trace.tcl` is no check: it lists the leaf buffers of the
latest clk_core registers and traces the latest one's branch to the pin,
with each buffer's arrival, on a routed database with its SPEF or on the
tree database with the tree stage's estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD, OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with its built-in slang front end, Verilator, Icarus
Verilog and KLayout, and Python 3 for the reference model (`model/`), which
uses only the standard library.

## How to build and test

The build needs OpenROAD, Yosys with its built-in slang front end, KLayout,
Verilator, Icarus Verilog, the `signoff` command and OpenROAD-flow-scripts at
`$FLOW_HOME` (default `/opt/orfs/flow`). Every result is written under
`build/kimzeyite_ing/`, which is never committed. Each stage reruns only when
the content of one of its inputs changes.

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the testbench through `signoff run signoff/kimzeyite_ing.toml --only lock,design,bench`,
the flow through global placement with its checks, the early sign-off
(`signoff run signoff/kimzeyite_ing.toml --early build/kimzeyite_ing/results/3_1_global_place.odb`)
and `scripts/check_floorplan.tcl`. It fails when any of them fails. On four
threads it took 43 minutes from a fresh clone of the commit that recorded
run main8's placement, beside that run's routing, most of it in synthesis
and global placement.

The make targets are listed below.

| Target | Result |
|---|---|
| `make` or `make place` | Synthesis, floorplan, placement, repair and the placed report, then the floorplan check |
| `make synth` | `results/1_synth.v` and `1_synth.odb` from ORFS synthesis with the platform's script |
| `make synth SYNTH_KEEP=1` | The same with the memories mapped to flip-flops word by word before the coarse step (`flow/synth_keep.tcl`), the netlist that the rtl check pairs |
| `make synth-align16` | The same synthesis with ALIGN_POSITIONS = 16, under `align16/`, for its cell count |
| `make floorplan` | Outline, keep-out, macros, pins, taps, power grid and scan flip-flops (`results/2_6_scan_swap.odb`) |
| `make global_place` | Global placement and its checks of constraints, macros and supplies in both modes |
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees, routing (global routing with the rail V1 arrays cut to one cut before pin access, then detailed routing in a session of its own), the ECO on the routed database (SLVT swaps on failing setup paths, the timer's setup repair, slew and hold repair per mode and corner where they miss, a twin leaf buffer for each clock leaf net whose far clock pins come near the clocks check's slew limit at TT (flow/eco_clock.tcl, `results/5_6_clock_twins.odb`), global routing of the changed nets with the other global routes kept and detailed routing of the whole block afresh, then threshold swaps at SS with hold checked at FF and no new wires), and the final database, DEF, netlist and GDS (`results/6_final.*`) |
| `make eco-resize` | The two cell sizing rounds on the swapped block, each with a route pass of the changed nets (`results/5_10_resize.odb`), kept for the record and not taken by the final stage |
| `make skew`, `make final-eco` | The skew stage (threshold swaps in the clk_core tree, `results/5_9_skew.odb`), then the final resize round on its block (sizing for setup at SS, slew splits and hold buffers at FF) with a route pass around kept wires (`results/5_11_resize.odb`), which the final stage takes |
| `make views` | The hand-off views: abstract LEF, SPEF, and a timing model for SS and for FF (`results/6_final*`) |
| `make clock-report` | Insertion delay, skew and the crossing-pair skew tables at SS and FF |
| `make signoff` | The whole chain to GDS, then `signoff run signoff/kimzeyite_ing.toml --record`, the views and the project's own checks |
| `make ci` | The test command above |
| `make clean` | Removes `build/kimzeyite_ing/` |

The placed report is `reports/3_4_report.txt`, with the worst setup paths in
`reports/3_4_setup_paths.txt` and a picture of the placed cells, coloured by
unit, in `reports/3_4_placement.png`. Each stage's log, with its run time and
peak memory on the last line, is in `logs/`.

Detailed routing and the ECO's route passes take about 23 GB on twelve
threads (run main11: 22.6 GB), so on a machine of 47 GB no route pass
runs beside another one or beside a gate-level simulation's compile (up
to 9 GB for one C++ compiler process); run main12's sign-off groups,
started side by side with such a compile, had one group stopped by the
out-of-memory killer. Stage times differ by machine: run main11's stages
ran 1.5 to 2 times as fast as run main10's, and run main13's about half
as fast as run main11's.
