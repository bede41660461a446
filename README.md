# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks with max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with four threads over one forward and two backward add-compare-select arrays and six SRAMs) and a front end (`tdec_front`, with two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

**Status: not signed off.** See the table below and `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | not measured yet | |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | not measured yet | |
| Exchange latency | at most 6 cycles | not measured yet | |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | not measured yet | |
| Hold at SS and FF | WNS >= 0 | not measured yet | |
| SLVT share of cells | at most 25% | not measured yet | |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | not measured yet | |

## Layout

The layout pictures of each level are in `runs/`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, bus plan, design review table (reStructuredText) |
| `model/` | bit-exact Python model of the engine, and the generator of the bench's vectors |
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `slice/`, `front/`, `top/` |
| `tb/` | self-checking top-level testbench and simulation models |
| `tests/cases/` | vectors written by `model/gen_cases.py` (generated, not to be edited) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages after synthesis |
| `designs/`, `signoff/` | design descriptions and sign-off configurations per level |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Tests

The test command, which CI runs through `.ci/run`, is

    make ci
