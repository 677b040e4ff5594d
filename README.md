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

![Placed layout of run main2: intake and aligner west, banks in four columns, queues along the north edge, reader around the banks, gearbox east](runs/main2_placed.png)

**The design is not signed off.** It is placed at full size; clock trees,
routing and the full sign-off run are not yet done on the landed RTL, and the
open items below stand in `signoff/pending` or in this file.

## Targets and results

The customer's targets are listed below with the best figure measured on the
landed repository and the run that gave it. Run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, x4 and x2 workloads | at least 128 bytes per cycle | 128.0 | bench, test=workload and test=workload_x2 |
| Receive throughput, x1 with destination-chosen subports | at least 128 bytes per cycle | **124.2 (open)** | bench, test=workload_x1 |
| Grant to first subport data | at most 6 clk_half cycles | 4 | bench, test=latency |
| clk_core setup at SS, placed, ideal clocks | within about 5% of 1.0 ns (-50 ps) | **-57.1 ps (open)**; -20.6 ps on the previous reader netlist | main2; trial3 |
| clk_half setup at SS, placed | within about 5% of 2.0 ns | +229.4 ps | main2 |
| clk_qtr setup at SS, placed | within about 5% of 4.0 ns | +216.9 ps | main2 |
| Cells | about 50,000 | **133,304 at synthesis, 140,047 placed (open)** | main2 |
| Aligner positions | 8 planned, 4 to 16 accepted | 8 (16 gives 135,013 cells against 135,183, no saving) | synthesis of trial3's RTL |
| SLVT share | at most 25% of cells | 12.7% at synthesis, 8.2% placed | main2 |
| Starting utilization | 48% | 47.4% | main2, floorplan check |
| Outline | about 1.5 times taller than wide | 180.9 x 271.35 um (1.500) | main2, floorplan check |
| Keep-out, pin sides and layers, macro orientation, routing layers | as the plan | all met | main2, floorplan check |
| Global routing overflow after placement | none | none | main2 |
| Scan chains | sixteen, each inside one clock domain | 13 clk_core, 2 clk_half, 1 clk_qtr | main2 |
| Divider phase after reset | both divided clocks in the assumed phase | met in all four release phases | scripts/divider_phase.sh |
| No unknown control output after reset | none | none in 200 cycles | scripts/xprop.sh |
| Insertion delay from the clk_core pin, SS | 350 ps clk_core, 420 ps divided | **405.9 and 508.2 ps (open)** | cts1, first tree pass before repair |
| Skew within a domain, SS and FF | at most 80 ps | 51.2 and 56.5 ps at most | cts1 |
| Skew at crossing register pairs, SS and FF | at most 80 ps | **133.3 ps at SS, 88.6 ps at FF (open)** | cts1 |
| Hold at FF, IR drop, DRC, LVS, routed timing | see the design specification, section 8 | **not yet measured on the full design** | |

## Open items

- The x1 workload with destination-chosen subports reaches 124.2 bytes per
  cycle. Bank contention holds each read stream to about 29.5 of its 32 bytes
  per cycle, request latency then holds back in-order release, and credits
  stop. Load-balanced subports reach 128. Listed in `signoff/pending`.
  Because that run fails, the sign-off command's coverage, mutant and
  gate-level checks cannot start (each needs every run to pass), so they are
  listed too.
- The block is 2.7 times the planned cell count. The gearbox (41,213 cells)
  and the rest of the reader (about 50,700) hold most of it, against 22,000
  planned; the aligner has 18,719 and the release unit 11,956.
- Placed clk_core slack is -57.1 ps at SS on the landed RTL (5.7% of the
  period), in the reader's one-cycle port choice, which needs a register
  stage (runs/main2.rst).
- The clock trees miss their insertion targets by 56 ps (clk_core) and 88 ps
  (clk_half) at SS, and crossing pairs reach 133 ps of skew (run cts1). The
  divider path costs about 146 ps, and the targets were derived for a core of
  about 25,900 um2 where this one is 48,115 um2.
- Routing, GDS, the hand-off views (LEF, Liberty, netlist, SPEF) and the full
  sign-off run have not run on the full design. The back-end scripts ran
  end to end only on a reduced scratch netlist outside the repository, whose
  figures are not results of this design.

## Checks of the project's own

The sign-off command checks function, logic, timing, layout and the decks. The
project's own scripts cover what it does not measure. Flat timing across a
hierarchy does not apply, because the block is one flat level.

| Script | What it holds | Seen to fail on |
|---|---|---|
| `scripts/divider_phase.sh` | Icarus run: clk_half, clk_qtr and the phase copy after rst_core_n is released at each phase of div_sync | div_sync moved by one cycle (`+shift=1`) |
| `scripts/xprop.sh` | Icarus four-state run: no control output unknown after reset, data inputs unknown | no reset (`+hold=0`) |
| `scripts/check_floorplan.tcl` | outline, utilization, keep-out, pin sides and layers, macro columns and orientations, routing layers | a bank flipped to R0 |
| `scripts/slvt_share.py` | SLVT share of cells at most 25% | a netlist with half its LVT cells renamed to SLVT (52.0%) |
| `scripts/utilization.tcl` | standard-cell plus macro area over core area | the placed netlist given in place of the synthesized one (54.1%) |
| `flow/clock_report.tcl` | insertion delay, skew and the table of skew at every crossing register pair, at SS and FF | four extra buffers ahead of one clk_half leaf buffer |
| `scripts/scan_shift.sh` | Icarus shift of a pseudo-random pattern through all sixteen chains of the placed netlist, every scan_out bit checked against its chain's length and inversion; passes on run main2's database (3,402 shift cycles, about 8 minutes) | a chain list with one length off by one, and a netlist with one chain broken |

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
threads it takes about a quarter of an hour, most of it in synthesis and
global placement.

The make targets are listed below.

| Target | Result |
|---|---|
| `make` or `make place` | Synthesis, floorplan, placement, repair and the placed report, then the floorplan check |
| `make synth` | `results/1_synth.v` and `1_synth.odb` from ORFS synthesis |
| `make synth-align16` | The same synthesis with ALIGN_POSITIONS = 16, under `align16/`, for its cell count |
| `make floorplan` | Outline, keep-out, macros, pins, taps, power grid and scan flip-flops (`results/2_6_scan_swap.odb`) |
| `make global_place` | Global placement and its checks of constraints, macros and supplies in both modes |
| `make cts`, `make route`, `make finish` | Clock trees, routing, and the final database, DEF, netlist and GDS (`results/6_final.*`) |
| `make clock-report` | Insertion delay, skew and the crossing-pair skew tables at SS and FF |
| `make signoff` | The whole chain to GDS, then `signoff run signoff/kimzeyite_ing.toml` and the project's own checks |
| `make ci` | The test command above |
| `make clean` | Removes `build/kimzeyite_ing/` |

The placed report is `reports/3_4_report.txt`, with the worst setup paths in
`reports/3_4_setup_paths.txt` and a picture of the placed cells, coloured by
unit, in `reports/3_4_placement.png`. Each stage's log, with its run time and
peak memory on the last line, is in `logs/`.
