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

![Final layout of run main17: intake and aligner west, banks in two columns of pairs, queues along the north edge, reader around the banks, gearbox east](runs/main17_routed.png)

## Status

**The design is not signed off.** Run main17 (runs/main17.rst) takes run
main16's blocks of the present RTL (commit 926eab4) up to the hold raise
stage and runs the slot clock trim stage and the final stage of commit
0d8232d to a final database and GDS with no detailed routing violation.
On that database the project's clock report meets every skew and
crossing target and the divided clocks' insertion at SS and FF;
clk_core's insertion at SS is 403.9 ps against 350 ps. The sign-off
command ran on run main17's final database in parts: slack (setup +3.2
ps at SS, hold +1.2 ps at FF), electrical, parasitics, corners, DRC, LVS,
structure, size, equivalence, crossings, placement, grid, macros and
routing, power (210.9 mW), IR drop and the constraint audit (clocks,
with port_skew and clock pin slew, sdc, constrained, exceptions) pass;
the rtl and gate-level checks fail only on their rows of
`signoff/pending`. What stays open is listed below.

## Targets and results

The customer's targets are listed below with the figure measured and the
run that measured it. Run records are in `runs/`. The throughput rows are
measured on the present RTL with the bench's workload runs, at full rate on
every active port with requests of 64 to 272 bytes (payload of 48 to 256
bytes in 16-byte steps), over 12,000 clk_core cycles after 3,000 of warm-up,
at seeds 1 to 4 (runs/throughput.rst, `scripts/throughput.py`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, x4, subports chosen by least load | at least 128 bytes per cycle | 128.000 at every seed | test=workload; runs/throughput.rst |
| Receive throughput, x2, subports chosen by least load | at least 128 bytes per cycle | 128.000 at every seed | test=workload_x2; runs/throughput.rst |
| Receive throughput, x1, subports chosen by least load | at least 128 bytes per cycle | **127.659 to 127.856 (open)** | test=workload_x1 with +policy=0; runs/throughput.rst |
| Receive throughput, x4, subports chosen by destination | at least 128 bytes per cycle | **126.237 to 127.619 (open)** | test=workload with +policy=1; runs/throughput.rst |
| Receive throughput, x2, subports chosen by destination | at least 128 bytes per cycle | **121.768 to 123.824 (open)** | test=workload_x2 with +policy=1; runs/throughput.rst |
| Receive throughput, x1, subports chosen by destination | at least 128 bytes per cycle | **105.107 to 108.763 (open, 106.437 at the bench's seed)** | test=workload_x1; runs/throughput.rst |
| Grant to first subport data | at most 6 clk_half cycles | 4 | bench, test=latency |
| clk_core setup at SS, placed, ideal clocks | within about 5% of 1.0 ns (-50 ps) | -26.0 ps at 1,078 endpoints on run main15 | main15, placed report |
| clk_core setup at SS, routed, extracted | met | +3.2 ps on run main17's final database | main17, clock report |
| clk_half and clk_qtr setup at SS, placed | within about 5% of 2.0 and 4.0 ns | +236.7 ps and +217.7 ps on run main15 | main15, placed report |
| Hold, func mode, routed, extracted | met | +15.8 ps at SS, +1.2 ps at FF on run main17 | main17, clock report |
| Cells | about 50,000 | **138,714 at synthesis on run main15, 170,808 in run main17's final netlist (open)** | main15 synthesis report; main17, scripts/slvt_share.py |
| Aligner positions | 8 planned, 4 to 16 accepted | 8 (16 gives 135,013 cells against 135,183, no saving) | synthesis of trial3's RTL |
| SLVT share | at most 25% of cells | 9.8% final on run main17 | main17, scripts/slvt_share.py |
| Starting utilization | 48% | 48.8% on run main15 (60.9% final) | main15, scripts/utilization.tcl |
| Outline | about 1.5 times taller than wide | 180.9 x 271.35 um (1.500), fixed at RTL freeze | main2, floorplan check |
| Keep-out, pin sides and layers, macro orientation, routing layers | as the plan | all met on run main8 | main8, floorplan check |
| Global routing overflow | none | none on run main16, after five extra iterations, and in run main17's route pass | main16, main17 |
| Scan chains | sixteen, each inside one clock domain | 13 clk_core, 2 clk_half, 1 clk_qtr on run main15 | main15, scan stitch report |
| Divider phase after reset | both divided clocks in the assumed phase | met in all four release phases on the present RTL | scripts/divider_phase.sh |
| No unknown control output after reset | none | none in 200 cycles on the present RTL | scripts/xprop.sh |
| Insertion delay from the clk_core pin, SS | 350 ps clk_core, 420 ps divided | **403.9 ps clk_core (open)**, 418.3 ps clk_half, 367.7 ps clk_qtr on run main17 | main17, clock report |
| Insertion delay from the clk_core pin, FF | 350 ps clk_core, 420 ps divided | 281.9, 302.5 and 218.2 ps on run main17 | main17, clock report |
| Skew within a domain, SS and FF | at most 80 ps | clk_core 65.8 ps at SS and 58.6 ps at FF, clk_half 63.2 and 60.1 ps, clk_qtr 5.9 ps on run main17 | main17, clock report |
| Skew at crossing register pairs, SS and FF | at most 80 ps | every one of the 28,308 pairs within 71.2 ps at SS and 71.4 ps at FF on run main17 | main17, clock report |
| Port registers near their clock's mean arrival | within 5% of the period or 30 ps | the project's clock report reads clk_core's port registers within 29.9 ps at SS and 26.8 ps at FF on run main17; the sign-off clocks check passes port_skew, clk_core within 31.1 ps at SS (a gearbox slot register), 24.5 ps at TT and 26.8 ps at FF, on run main17 | main17, clock report and constraint audit |
| Setup and hold in the sign-off run, extracted | met in both modes at SS and FF | setup +3.2 ps in func mode at SS; hold +15.8 ps at SS, +7.9 ps at TT and +1.2 ps at FF in func mode, +14.1, +7.9 and +1.2 ps in shift mode, on run main17 | main17, sign-off timing part |
| Slew and capacitance | Liberty's and the SDC's limits | met in both modes at every corner, slew 0.308 ns at worst against 0.32 ns, on run main17 | main17, sign-off timing part |
| Clock pin slew at TT | 60 ps (clocks check) | 56.45 ps at worst over 25,287 register clock pins on run main17 | main17, constraint audit |
| DRC | no class of error beyond a stock block's | none of the deck's own rules on run main17 (107 of 532 windows) | main17, sign-off drc part |
| LVS, routing, placement, equivalence, crossings, structure, grid, macros, size, parasitics, corners | pass | pass on run main17 | main17, sign-off parts |
| Static IR drop | at most 3% of the supply | VDD 2.29%, VSS 2.06% at 210.9 mW on run main17 | main17, sign-off power part |

## Open items

Each open item is listed below with its figure, and each that the sign-off
command fails stands in `signoff/pending`.

- Receive throughput misses 128 bytes per cycle in x1 with either subport
  choice and in x2 and x4 with subports chosen by destination (table
  above). A read stream with work queued loses bank pairs to other streams
  and some of its reads land on a lane that is already taken, so it reads
  less than its 32 bytes per cycle (about 29 with 64- and 80-byte
  requests), and in-order release then holds credits back. Three attempts
  on the reader reached at best 127.5 bytes per cycle over 20 seeds with
  the earlier 64- and 80-byte workload and were not taken, because they
  lengthen the arbitration path or add about 7,000 cells
  (runs/reader_x1.rst). Because test=workload_x1 fails, the sign-off
  command's coverage, mutant and gate-level checks cannot start, each
  needing every bench run to pass.
- The block has 138,714 cells at synthesis on run main15, 2.8 times the
  planned 50,000, and run main17's final netlist has 170,808; run
  main16's tree stage's repair passes added 21,882, most of them hold
  buffers. In run main3's synthesis the gearbox (41,213 cells) and the
  rest of the reader (about 50,700) held most of it, against 22,000
  planned.
- clk_core insertion at SS is 403.9 ps against 350 ps on run main17
  (281.9 ps at FF). Its latest registers are the gearbox slot registers,
  whose clock trunks set them just under the mean arrival of the clk_half
  subport registers that capture them, so that those crossings need few
  hold buffers (without any trunk, run main15's first tree put 7,474 hold
  buffers there and global routing overflowed; runs/main15.rst, section
  3). The slot registers follow clk_half, whose tree carries the divider
  path of about 121 ps at SS. The slot clock trim brings the latest slot
  registers to 403.5 ps at SS on the routed block, which costs 560 hold
  buffers on the scan hops and crossings out of the 11 gates that lose a
  trunk buffer (runs/main17.rst, section 2); a lower ceiling would trim
  more gates and cost more. The targets were derived for a core of about
  25,900 um2, where this one is 48,115 um2.
- The rtl check pairs every register and macro input of the synthesized
  netlist with the RTL only with `make synth SYNTH_KEEP=1`; the platform's
  synthesis, the default, maps the memory words late under other names
  (3,387 registers and 136 macro inputs unpaired on run main17's final
  netlist), so the rtl rows stay in `signoff/pending`. The gate-level
  check passes 22 of its 24 runs on run main17's netlists and fails only
  test=workload_x1, on the synthesized and the final netlist (106.437
  bytes per cycle).
- runs/signoff.csv holds the figures that the sign-off parts with
  `--record` wrote: cell, core and die area, wire length, setup and hold
  slack, power and the constraint audit's figures from run main17's
  final database. No whole run has yet compared a run's figures with the
  file.

## Flow

ORFS synthesizes the block, and the project's own OpenROAD stages take it
from the floorplan to the final database (`flow/`). The stages after
detailed routing work on the routed database, one session per mode and
corner, and are listed below in order.

| Stage | Script | Work |
|---|---|---|
| ECO repair passes (`results/5_3` to `5_6`) | flow/eco.tcl | SLVT swaps on failing setup paths at SS, the timer's setup repair, then slew and hold repair in each mode at SS and FF |
| Clock leaf twins (`results/5_6_clock_twins`) | flow/eco_clock.tcl | A second leaf buffer for each clock leaf net whose far clock pins come within 90% of the 60 ps slew limit at TT |
| ECO route pass (`results/5_eco`) | flow/eco.tcl | Global routing of the changed nets, then detailed routing of the whole block afresh |
| Threshold swaps (`results/5_7`, `5_8`) | flow/eco_swap.tcl | LVT to SLVT on failing setup paths at SS, given back where hold then misses at FF; combinational cells on paths still missing hold at FF take a higher threshold voltage where their FF setup slack is 600 ps or more |
| Skew stage (`results/5_9_skew`) | flow/eco_skew.tcl | Threshold swaps in the clk_core tree that delay the capture registers of near-failing paths, and the registers more than 76 ps under the latest where at most 500 lie there, given back on hold misses in both modes |
| Final resize round (`results/5_11_resize`) | flow/eco_resize.tcl | Sizing for setup at SS with a 5 ps margin, slew splits, hold buffers for the pins that miss hold at FF or at SS, then a route pass of the whole block afresh |
| Threshold swaps (`results/5_12_swap`) | flow/eco_swap.tcl | As after the ECO's route pass, on the final round's block |
| Hold raises (`results/5_13_hold`) | flow/eco_hold.tcl | Every cell of a path within 1 ps of a hold miss at FF, launch register included, one threshold voltage up, kept where setup at SS keeps 20 ps |
| Slot clock trim (`results/5_14_trim`) | flow/eco_trim.tcl | SLVT twins for the gearbox slot gates' trunk buffers; the trunk buffer that drives a gate whose latest register still arrives after 403.5 ps at SS is taken out, unless a path from its registers would fall under -10 ps of hold at FF; LVT BUFx2 delay buffers at each data pin under 3 ps of hold at FF in either mode; then a route pass of the changed nets globally and of the whole block afresh |
| Final stage (`results/6_final`) | flow/finish.tcl | Fill, final database, DEF, netlist, GDS and picture |

The ECO's and the final resize round's route passes are followed by
stages that change only threshold voltages, which keep every wire; the
slot clock trim's route pass is the last before the final stage.
`make eco-resize` keeps two
sizing rounds on the swapped block with route passes around kept wires,
which the final stage does not take; they ran at commit 59cf5ea on run
main8 (runs/main8.rst, sections 7 and 8).

The timing models (`make views`) time every data port from the clk_core
pin. OpenROAD's write_timing_model drops the paths of clocks generated
inside the block, so the view stage measures the ports on clk_half and
clk_qtr itself, on the extracted parasitics, and adds their arcs
(flow/model_arcs.tcl). The top must give those ports the multicycle
relation of their clock, and a hold check at the top on the valid and
ready outputs must allow for the spread of their clock-to-output delay
(integration notes, section 5).

## RTL changes after freeze

The RTL was frozen at commit 0782a56, with the outline of 180.900 x
271.350 um (core 178.74 x 269.19 um) that the first synthesis of the
finished RTL gave at 48% starting utilization. Each later change has its
reason in its commit and its run record. They are listed below.

| Change | Reason | Record |
|---|---|---|
| The read streams work out the lowest lane, row and beat of every bank pair level from registers, and the reader's flush takes a clk_core copy of half_rst | clk_core setup at SS on run main3 (-97.7 ps) | runs/main4p.rst |
| The queue field is inserted at each descriptor queue macro's write data | the rtl check could not pair 2,876 registers | runs/rtlpair.rst |
| div_sync is registered on the clk_core tree, and the dividers load the phase one cycle later | the clocks check's port_skew at the divider registers on run main3e | runs/main8.rst |
| The reader's per-level offers pass through unpacked copies | Icarus could not elaborate the reader for `scripts/xprop.sh` | commit message |
| The intake keeps the flit headers and tag checks of the three cycles after rst_core_n rises, which the core reset's lag clears, in registers without reset | a flit header in the first three clk_core cycles after rst_core_n rose was lost | commit message |
| The two divider registers stand in a module of their own (ing_divider) | only they are kept out of mutation | commit message |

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
| `flow/clock_report.tcl` | insertion delay, skew and the table of skew at every crossing register pair, at SS and FF; each port register within 5% of its clock's period or 30 ps of the clock's mean arrival, beside the sign-off clocks check's port_skew item; on run main17's final database every target passes at FF, and at SS every one but clk_core's insertion (403.9 ps against 350 ps) | four extra buffers ahead of one clk_half leaf buffer; with `CLOCK_FAULT=1`, one intake port register clocked at the root (-320.1 ps on run main8's tree database) |
| `scripts/scan_shift.sh` | Icarus shift of a pseudo-random pattern through all sixteen chains, every scan_out bit checked against its chain's length and inversion; passes on the final netlist of run main15 (3,502 shift cycles) and of run main8 (3,498), on the routed netlists of runs main3 and main3e (3,402 cycles) and on run main2's placed one | a chain list with one length off by one, and a netlist with one chain broken |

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

The build needs the tools above, with OpenROAD-flow-scripts at `$FLOW_HOME`
(default `/opt/orfs/flow`). Every result is written under
`build/kimzeyite_ing/`, which is never committed. Each stage reruns only when
the content of one of its inputs changes.

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the testbench with the sign-off command's lock, design, bench,
coverage and mutant checks (`signoff run signoff/kimzeyite_ing.toml --only
lock,design,bench,coverage,mutants`), the flow through global placement
with its checks, the early sign-off (`signoff run
signoff/kimzeyite_ing.toml --early
build/kimzeyite_ing/results/3_1_global_place.odb`) and
`scripts/check_floorplan.tcl`. It fails when any of them fails. A check
that fails only on rows of `signoff/pending` reads OPEN and does not fail
the command, as bench, coverage and mutants do on test=workload_x1.
From a fresh clone of commit db0aadc with an empty HOME, `.ci/run` took
23 minutes on four threads, beside sign-off parts of run main17.

The make targets are listed below.

| Target | Result |
|---|---|
| `make` or `make place` | Synthesis, floorplan, placement, repair and the placed report, then the floorplan check |
| `make synth` | `results/1_synth.v` and `1_synth.odb` from ORFS synthesis with the platform's script |
| `make synth SYNTH_KEEP=1` | The same with the memories mapped to flip-flops word by word before the coarse step (`flow/synth_keep.tcl`), the netlist that the rtl check pairs |
| `make synth-align16` | The same synthesis with ALIGN_POSITIONS = 16, under `align16/`, for its cell count |
| `make floorplan` | Outline, keep-out, macros, pins, taps, power grid and scan flip-flops (`results/2_6_scan_swap.odb`) |
| `make global_place` | Global placement and its checks of constraints, macros and supplies in both modes |
| `make cts`, `make route`, `make eco`, `make finish` | Clock trees and their repair, routing (global routing with the rail V1 arrays cut to one cut before pin access, then detailed routing in a session of its own), the ECO stages to the threshold swaps after its route pass (`results/5_8_swap_fast.odb`), and the final database, DEF, netlist and GDS (`results/6_final.*`) |
| `make eco-resize` | The two sizing rounds on the swapped block, each with a route pass around kept wires (`results/5_10_resize.odb`), which ran at commit 59cf5ea and are not taken by the final stage |
| `make skew`, `make final-eco` | The skew stage (`results/5_9_skew.odb`), then the final resize round on its block with a route pass of the whole block afresh (`results/5_11_resize.odb`), threshold swaps on the rerouted block (`results/5_12_swap.odb`), the hold raises (`results/5_13_hold.odb`) and the slot clock trim with its route pass (`results/5_14_trim.odb`), which the final stage takes |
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
