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
| `make ci` | The test command above |
| `make clean` | Removes `build/kimzeyite_ing/` |

The placed report is `reports/3_4_report.txt`, with the worst setup paths in
`reports/3_4_setup_paths.txt` and a picture of the placed cells, coloured by
unit, in `reports/3_4_placement.png`. Each stage's log, with its run time and
peak memory on the last line, is in `logs/`.
