# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed engine: front end, four slices, channels and the 26 SRAMs](runs/layout_small.png)

**Status: not signed off.** Every level is synthesized and placed on its floorplan; the clock trees, routing, GDS and the full sign-off runs are not built yet, and RTL freeze is not declared. The bench passes on the RTL, and the mutant bars are met. Open items are in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | `4ff80a2`, `signoff run signoff/tdec_top.toml --only lock,design,bench` (runs/b1) |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same run |
| Exchange latency | at most 6 cycles | 3 | same run |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 after routing | not routed yet; after placement with ideal clocks: slice -4.7 ps, front +72.9 ps, top -5.1 ps | `8a4a215` and `43a2eb1`, runs/p2 |
| Hold at SS and FF | WNS >= 0 | not measured (no clock tree yet) | |
| SLVT share of cells | at most 25% | 7.4% slice, 8.4% front, 5.1% top (placed netlists, `scripts/check_vt_share.py`) | runs/p2 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | not measured | |
| Outline | one 3:1 rectangle, 56% in each partition, channels at most 12 um | 630.91 x 210.43 um (3.00:1), partitions at 56.0%, channels 11.90 um (`scripts/check_floorplan.py`) | `43a2eb1`, runs/p2 |
| Exchange buses, flat extracted slack | at least 0 | not measured (no routed level) | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `858547f`, `signoff run signoff/tdec_top.toml --only mutants` (runs/b1) |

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

It runs the model tests, the four-state check, `signoff` lock, design, bench and mutants on the top, the slice flow through placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level. It takes about 40 minutes on 15 cores, most of it the mutant run and the slice flow side by side.
