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

![Routed layout of run main3e: intake and aligner west, banks in two columns of pairs, queues along the north edge, reader around the banks, gearbox east](runs/main3e_routed.png)

**The design is not signed off.** It is routed at full size with a GDS (run
main3), and the ECO stage has run on that database (run main3e). It misses
setup, hold and some clock targets at SS; the open items below stand in
`signoff/pending` or in this file. Run main3 remains the best routed
database for timing, because main3e's route pass routed the clock trees
differently (section 3 of runs/main3e.rst). Run main8 takes the present
RTL and flow, with the platform's synthesis and the registered div_sync,
through placement (+0.4 ps on clk_core at SS) and the clock trees, where
setup is met at SS after the tree repair (+0.2 ps) and every FF clock
target passes (runs/main8.rst). It is routed with no overflow and no
detailed routing violation. Routed and extracted, before the ECO, it
misses setup at SS by 83.8 ps and hold by 4.4 ps at SS and 29.3 ps at FF,
because routing made part of the clk_core tree 32 ps later. Its ECO, GDS
and sign-off come next.

## Targets and results

The customer's targets are listed below with the best figure measured on the
landed repository and the run that gave it. Run records are in `runs/`.
Figures of runs main3 and main3e after the clock tree come from the RTL of
commit 06b0f95. Run main8 has the present RTL and flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, x4 and x2 workloads | at least 128 bytes per cycle | 128.0 | bench, test=workload and test=workload_x2 |
| Receive throughput, x1 with destination-chosen subports | at least 128 bytes per cycle | **124.2 (open after three attempts)** | bench, test=workload_x1; runs/reader_x1.rst |
| Grant to first subport data | at most 6 clk_half cycles | 4 | bench, test=latency |
| clk_core setup at SS, placed, ideal clocks | within about 5% of 1.0 ns (-50 ps) | +0.4 ps; -57.1 ps on the frozen RTL | main8; main2 and main3 |
| clk_core setup at SS, routed, extracted | met | **-97.7 ps, TNS -58,639 ps (open)**; -78.5 ps after the tree repair, -91.4 ps at global route; -107.2 ps after the ECO's route pass; on the present RTL +0.2 ps after the tree repair, -9.3 ps in the clock report on placement parasitics, -83.8 ps (TNS -25,042 ps) routed before the ECO | main3, main3e, clock report; main8 |
| clk_half setup at SS, placed | within about 5% of 2.0 ns | +234.6 ps (+229.4 ps on the frozen RTL) | main8; main2 and main3 |
| clk_qtr setup at SS, placed | within about 5% of 4.0 ns | +214.3 ps (+216.9 ps on the frozen RTL) | main8; main2 and main3 |
| Hold, func mode, routed, extracted | met | **-11.1 ps at SS, -16.9 ps at FF, TNS -694 ps (open)**; +8.0 ps in every ECO repair pass on main3's parasitics, then -16.7 ps at SS and -46.5 ps at FF after the route pass; -4.4 ps at SS and -29.3 ps at FF on the present RTL, routed before the ECO | main3, main3e, clock report; main8 |
| Cells | about 50,000 | **133,304 at synthesis, 140,047 placed, 176,805 routed (open)**; 186,248 after the ECO; 137,735 at synthesis and 143,546 placed on the present RTL | main3, main3e; main8 |
| Aligner positions | 8 planned, 4 to 16 accepted | 8 (16 gives 135,013 cells against 135,183, no saving) | synthesis of trial3's RTL |
| SLVT share | at most 25% of cells | 12.7% at synthesis, 8.6% routed, 8.1% after the ECO; 7.1% placed | main3, main3e, scripts/slvt_share.py; main8, placed report |
| Starting utilization | 48% | 47.4% (59.7% routed, 61.1% after the ECO); 48.6% on the present RTL | main3, main3e, scripts/utilization.tcl; main8, floorplan check |
| Outline | about 1.5 times taller than wide | 180.9 x 271.35 um (1.500), fixed at RTL freeze | main2, floorplan check |
| Keep-out, pin sides and layers, macro orientation, routing layers | as the plan | all met | main3, floorplan check |
| Global routing overflow | none | none after placement and at global route; none on the present RTL after 7 extra iterations | main3; main8 |
| Scan chains | sixteen, each inside one clock domain | 13 clk_core, 2 clk_half, 1 clk_qtr | main3 |
| Divider phase after reset | both divided clocks in the assumed phase | met in all four release phases | scripts/divider_phase.sh |
| No unknown control output after reset | none | none in 200 cycles | scripts/xprop.sh |
| Insertion delay from the clk_core pin, SS | 350 ps clk_core, 420 ps divided | **371.7 ps clk_core, 426.9 ps clk_half (open)**, 363.4 ps clk_qtr; 405.5, 438.5 and 362.3 ps after the ECO's route pass; 379.3, 406.1 and 359.5 ps on the present RTL's trees with placement parasitics, **411.3**, 401.4 and 364.4 ps routed | main3, main3e, routed, extracted; main8 |
| Insertion delay from the clk_core pin, FF | 350 ps clk_core, 420 ps divided | 261.8, 303.8 and 216.3 ps | main3, routed, extracted |
| Skew within a domain, SS and FF | at most 80 ps | 56.9 ps at SS, 50.7 ps at FF at most; **86.5 ps at SS after the ECO's route pass**; **98.1 ps at SS and 84.4 ps at FF in clk_core on the present RTL, routed before the ECO** | main3, main3e, routed, extracted; main8 |
| Skew at crossing register pairs, SS and FF | at most 80 ps | **95.0 ps at SS, 908 of 30,989 pairs over (open)**; 70.0 ps at FF; 106.5 ps and 3,004 pairs at SS after the ECO's route pass; 72.7 ps at SS and 59.2 ps at FF on the present RTL's trees with placement parasitics, 77.6 ps and 68.8 ps routed | main3, main3e, routed, extracted; main8 |
| Setup and hold in the sign-off run, extracted | met in both modes at SS and FF | **func: setup -97.7 ps at SS, hold -11.1 ps at SS and -16.9 ps at FF; shift: hold -36.6 ps at SS and -25.0 ps at FF (open)**; after the ECO's route pass hold -46.5 ps at FF in both modes | main3; main3e, sign-off timing reports |
| DRC | no class of error beyond a stock block's | V1.S.3: 167 markers in 107 of 532 windows on main3, none on main3e after the rail via change; **26 V1.M1.EN.1 markers on main3e from that change (open)** | main3, main3e, sign-off runs |
| LVS, placement, equivalence, crossings, structure | pass | pass | main3 and main3e, sign-off runs |
| Static IR drop | at most 3% of the supply | **VSS 3.30%, VDD 2.59% (open)** | main3e, sign-off run |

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
- The block is 2.7 times the planned cell count. The gearbox (41,213 cells)
  and the rest of the reader (about 50,700) hold most of it, against 22,000
  planned; the aligner has 18,719 and the release unit 11,956. Hold repair at
  FF added 16,918 buffers, most on the clk_core to clk_half paths into the
  gearbox.
- clk_core misses setup: -57.1 ps placed with ideal clocks, -78.5 ps after
  the tree repair and -97.7 ps routed at SS (run main3). By endpoint, 1,707
  misses are clk_core paths through the reader's arbitration and port
  choice, 1,508 are paths launched from the later clk_half tree, the worst
  from half_rst into the reader's flush, and the dividers miss by up to 62.3 ps from
  div_sync, whose budget counts from the mean clk_core arrival while the
  dividers sit at the root (runs/main3e.rst, section 5). A setup repair on
  the routed parasitics finished no iteration in 40 minutes, so the ECO stage
  repairs setup only by threshold swaps (below). The RTL changes after freeze aim at these
  groups (section RTL changes after freeze below). Run main8, which has
  them all, met setup at SS after the tree repair (+0.2 ps on placement
  parasitics). Routed, before its ECO, it misses by 83.8 ps, because
  routing made the latest clk_core register 32 ps later.
- At SS the latest clk_core register is 28.5 ps over its 350 ps insertion
  limit, and 23 crossing pairs are up to 2.1 ps over 80 ps of skew
  (runs/main3.rst). The divider path costs 134 ps at SS, and the targets
  were derived for a core of about 25,900 um2 where this one is 48,115 um2.
- The ECO stage (`make eco`, flow/eco.tcl) works on the routed database in
  one session per mode and corner, and changes only what misses. At SS the
  LVT cells on failing setup paths take their SLVT twins, which need no new
  wires. Slew and hold are repaired in every pass, and a net whose own wire
  breaks the slew limit is split by place behind new buffers. If any net
  changed, the route pass routes only those nets globally again and then
  routes the whole block in detail along the global routes. Tried on run
  main3's routed database (runs/main6.rst, section 3), the swaps took
  clk_core from -97.7 to -32.3 ps at SS (TNS -58,639 to -156 ps, SLVT
  12.4%), and the route pass kept clk_core insertion at 373.3 ps with hold
  at +9.7 ps at SS and +0.9 ps at FF. The route pass with fresh global
  routes had given 405.5 ps and -46.5 ps at FF (run main3e). The worst path
  left at SS is the divider's input from div_sync, whose port budget
  leaves 151 ps from the pin to the divider register at the clock root.
  Tree margins were lowered again after run main5, whose 60,613 hold
  buffers overflowed global routing.
- The sign-off command's clocks, sdc, constrained and exceptions checks wait
  on its constraint audit, which traces each of the 3,777 ports alone,
  before and after the exceptions, in each mode. Run on run main3e with
  `--only clocks` on two cores, it took 4 h 48 min, and the clocks check
  failed port_skew at the two divider registers (0.321 ns at SS against
  0.05 ns) and passed its other 13 items. That failure led to the fourth
  RTL change after freeze. The sdc, constrained, exceptions and record
  checks have not reported yet and stand in `signoff/pending` as tool rows,
  because they need a run of about that length on a routed database.
  Meanwhile the early run in CI passes sdc, constrained and exceptions on
  the placed database, and flow/clock_report.tcl measures the trees.
- The timing models (`make views`) time every data port from the clk_core
  pin. OpenROAD's write_timing_model drops the paths of clocks generated
  inside the block, so the view stage measures the ports on clk_half and
  clk_qtr itself, on the extracted parasitics, and adds their arcs
  (flow/model_arcs.tcl). On run main3e's database 3,696 of 3,777 ports have
  arcs at SS and at FF; the rest are 68 inputs that reach no cell, two tied
  outputs and the scan and supply ports. Both models read into OpenSTA
  without a warning. The top must give those ports the multicycle relation
  of their clock (integration notes, section 5). The clock-to-output arcs
  hold the latest arrival, so on 18 valid and ready outputs a hold check at
  the top is optimistic by up to 345 ps at SS, as the integration notes say.
- Sign-off of run main3e (runs/main3e.rst, section 4) ran in two parts with
  `--only`. Lock, design, size, structure, equivalence, placement, crossings
  and grid pass; bench, coverage and mutants stay open on workload_x1. Hold
  misses by 46.5 ps at FF in both modes, and 29 to 39 scan enable pins are
  over the 0.32 ns slew limit (worst 0.404 ns). The rtl check gives the
  same 2,876 unpaired registers as on run main3, and gate-level simulation
  fails only workload_x1, on both netlists. DRC reports no V1.S.3 marker
  any more, but 26 V1.M1.EN.1 markers, because the single rail cuts lost the
  M1 pad where no rail runs under them; the route pass now keeps that pad.
  A third part passes routing, LVS, macros, power (212.0 mW), parasitics
  and corners, and fails IR drop on VSS (3.30% against 3%, VDD 2.59%). The
  worst pins sit on the first VSS rail above each bank pair, which ran
  27 um without a via because the core straps stopped at the 2 um macro
  halo. The power grid stage now stops them at 1.8 um, and no rail then
  runs more than 5.4 um without a via; the drop itself waits for the next
  run.
- `make signoff` has not been run end to end from a clean checkout. The
  stages of runs main3 and main3e ran one by one in the build folder, and
  the sign-off runs were split by `--only` (runs/main3e.rst, section 4).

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
| `flow/clock_report.tcl` | insertion delay, skew and the table of skew at every crossing register pair, at SS and FF; each port register within 5% of its clock's period or 30 ps of the clock's mean arrival, standing in for the sign-off clocks check's port_skew item while that check's constraint audit outlasts a session | four extra buffers ahead of one clk_half leaf buffer; with `CLOCK_FAULT=1`, one intake port register clocked at the root (-320.1 ps on run main8's tree database) |
| `scripts/scan_shift.sh` | Icarus shift of a pseudo-random pattern through all sixteen chains, every scan_out bit checked against its chain's length and inversion; passes on the routed netlists of runs main3 and main3e (3,402 shift cycles, about 35 minutes each) and on run main2's placed one | a chain list with one length off by one, and a netlist with one chain broken |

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
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees, routing (global routing with the rail V1 arrays cut to one cut before pin access, then detailed routing in a session of its own), the ECO on the routed database (SLVT swaps on failing setup paths, slew and hold repair per mode and corner where they miss, then routing of the changed nets along kept global routes), and the final database, DEF, netlist and GDS (`results/6_final.*`) |
| `make views` | The hand-off views: abstract LEF, SPEF, and a timing model for SS and for FF (`results/6_final*`) |
| `make clock-report` | Insertion delay, skew and the crossing-pair skew tables at SS and FF |
| `make signoff` | The whole chain to GDS, then `signoff run signoff/kimzeyite_ing.toml --record`, the views and the project's own checks |
| `make ci` | The test command above |
| `make clean` | Removes `build/kimzeyite_ing/` |

The placed report is `reports/3_4_report.txt`, with the worst setup paths in
`reports/3_4_setup_paths.txt` and a picture of the placed cells, coloured by
unit, in `reports/3_4_placement.png`. Each stage's log, with its run time and
peak memory on the last line, is in `logs/`.
