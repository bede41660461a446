# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed front end and slice](runs/layout_small.png)

**Status: not signed off.** Every level is synthesized and placed; the clock trees, routing, GDS and the full sign-off runs are not built yet. The bench passes on the RTL. Open items are in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | `870674e`, `signoff run signoff/tdec_top.toml --only design,bench` (runs/b1) |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same run |
| Exchange latency | at most 6 cycles | 3 | same run |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | placed only, ideal clocks: slice see runs/p2, front +72.9 ps | `13a4808`, runs/p2 |
| Hold at SS and FF | WNS >= 0 | not measured (no clock tree yet) | |
| SLVT share of cells | at most 25% | 13.5% slice, 15.0% front, 11.3% top (synthesized netlists) | `13a4808`, synthesis |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | not measured | |
| Outline | one 3:1 rectangle, 56% in each partition | about 630 x 210 um from the derived height (runs/p2) | `13a4808` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `e8d9d38`, `signoff run ... --only mutants` (runs/b1) |

## Sizes

| Level | Cells after synthesis | Planned | SRAMs |
|---|---|---|---|
| `tdec_slice` (each of four) | 63,560 | 24,000 | 6 |
| `tdec_front` | 29,478 | 18,000 | 2 |
| `tdec_top` (own cells) | 8,186 | 10,000 | 0 |
| Engine | 291,900 | 124,000 | 26 |

The slice is 2.6 times its planned size. Most of it is the per-thread channel-LLR fetch buffers, the three arrays with their normalization, and the list readers; `THREADS` stays at 4 because the throughput target needs it and the memory maps are built for it. The specification's size table follows these counts.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, bus plan, port budgets, design review table (reStructuredText) |
| `model/` | bit-exact Python model of the engine, and the generator of the bench's vectors |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `front/`, `top/` |
| `tb/` | self-checking top-level testbench, the four-state check and simulation models |
| `tests/` | model tests, vectors written by `model/gen_cases.py`, unit tests of the RTL authors |
| `constraints/` | SDC by level; the mode comes from `SIGNOFF_MODE` |
| `flow/` | synthesis settings and the Tcl stages after synthesis, run by `flow/run.py` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `scripts/` | floorplan check, layout pictures, CI checks |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building

    make place-tdec_slice place-tdec_front    # synthesis through detailed placement
    make views                                # abstracts and timing views of the partitions
    make place-tdec_top                       # the top, with the partitions as blocks

Each stage saves `build/LEVEL/N_stage.odb` and runs again only when the content of its inputs changes. `build/` is best a link to a folder outside the checkout.

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Tests

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, the four-state check, `signoff` lock, design, bench and mutants on the top, the slice flow through placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level.
