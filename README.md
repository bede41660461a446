# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed engine: front end, four slices, channels and the 26 SRAMs](runs/layout_small.png)

**Status: not signed off.** RTL freeze is declared at commit `88fb485`, and the outline is fixed from its netlists (`doc/specification.rst`, Floorplan). Three later RTL changes, each for a failing run: the slice's assertions are gated by reset (runs/r8), the core reset also clears the ring side's copy of the core's alive flag (runs/r10), and the slice's gated `pipe_clk` runs during reset through an `in_reset` register so that the registers behind it are cleared (the two-state gate-level failure at seed 3, runs/r10; runs/r12-r13-clock-tree-order.rst).

What stands now. Run R16 moved the slice's clock pin to its south edge and rebuilt the slice from its pin stage and the top from its floorplan (runs/r16-slice-clock-pin.rst):

- Front end: **`SIGNOFF PASS`** on run R16 (layout of R15, final stage and views again at `14669ba`, `runs/signoff-front-end-r16.txt`): 27 checks, setup +19.4 ps at SS, hold +0.23 ps, 15.59 mW (typical SRAM views: an estimate).
- Slice: **`SIGNOFF FAIL`** on run R16 (flow of `14669ba`, `runs/signoff-slice-r16b.txt`): 26 of 27 checks pass, setup +9.6 ps at SS, hold +0.81 ps, 44.31 mW (estimate), utilization 60.7%; it fails port skew at SS (76.2 ps against 62.5 ps at 25 of 3,879 port registers), because the final stage's setup swaps sped up 29 clock-tree buffers (pending row `tdec_slice:clocks`). Its clock pin now stands in the middle of its south edge, narrowed to 24 nm and joined to its net by the final stage (review row L7).
- Top: R16 (flow of `14669ba`, on the partitions' R16 views) routed with 0 markers, ECO setup +29.4 ps at SS and hold +2.5 ps at FF. Its sign-off (`runs/signoff-top-r16.txt`) is **`SIGNOFF FAIL`** with 27 checks passed: grid, routing, LVS, IR (1.33%, 9.3 mV against 2.5%), electrical and drc now pass with the taps turned to their rows and the slew margins; setup +55.0 ps; 181.67 mW (estimate). It fails slack on removal in `shift` (-14.8 ps on `rst_n` into the core reset synchronizer, `tdec_top:slack`), and levels stays open on the slice's failing run; its item for the front end reads that no run of the front end's own has judged its GDS, which is not yet traced.
- Flat timing of the R16 layouts (`runs/flat-timing-r16.txt`) fails one path: hold -5.9 ps at FF on the status bus from `u_front` into the top. The die input `dec_ready` now passes setup by 29.4 ps (R15: -25.7 ps) and the path inside `u_slice3` by a margin (R15: -1.3 ps); every other bus passes in `func` at SS and FF. The own checks pass 6 of 7, the level report among them: the five clock pins see 14.8 to 23.8 ps at SS against the 40 ps budget (R15: up to 151.6 ps).

Every open item is in `signoff/pending` with its figure and cause, and every run in `runs/runs.rst`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | `88fb485`, `signoff run signoff/tdec_top.toml --only design,bench` |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same run |
| Exchange latency | at most 6 cycles | 3 at the ports; 3 on every slice's exchange out and in, measured in the bench's 11 runs (LTE) | same run; `tb/run_bus_latency.py` at `78f2249` (runs/bus-latency.txt) |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | front end +19.4 ps, slice +9.6 ps, top +55.0 ps on the partitions' views (R16); flat, whole engine: least +6.8 ps on the demapper stream, `dec_ready` into `u_front` +29.4 ps (R16) | R16 sign-off runs: runs/signoff-front-end-r16.txt, runs/signoff-slice-r16b.txt, runs/signoff-top-r16.txt (flow of `14669ba`); flat: runs/flat-timing-r16.txt |
| Hold at SS and FF | WNS >= 0 | front end +0.23 ps, slice +0.81 ps (R16); top: every hold item passes, removal in `shift` -14.8 ps at `rst_n` (R16); flat at FF: -5.9 ps on the status bus from `u_front` into the top | same runs |
| Power | estimate | front end 15.59 mW, slice 44.31 mW, engine 181.67 mW (R16; typical SRAM views, SRAMs at 1.5 mW: estimates) | R16 sign-off runs |
| SLVT share of cells | at most 25% | 8.7% slice, 8.1% front end, 3.2% top (routed, `scripts/level_report.py`) | R15 layouts, `scripts/own_checks.sh` at `175169e` |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | front end and slice: `ir` passes in their R16 sign-off runs; top: 1.33% (9.3 mV), `ir` passes (R16) | R16 sign-off runs |
| Outline | one 3:1 rectangle, 56% in each partition, channels at most 12 um | 631.68 x 210.43 um (3.002:1), partitions at 56.0%, channels 11.90 um | RTL freeze `88fb485`, `scripts/check_floorplan.py` |
| Exchange buses, flat extracted slack | at least 0 | every exchange out and in bus passes in `func` at SS and FF (least hold +5.5 ps on exchange out at FF) | `scripts/flat_timing.py` on R16 (runs/flat-timing-r16.txt) |
| Coverage, lines and branches | at least 90% each | top 99.7% / 98.7%, slice 99.6% / 99.2%, front end 99.7% / 98.2% | `a2660a0`, `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 16 of 20; slice and front end pass both bars | `a2660a0` to `2e8f639`, `--only mutants` at each level; the front end's again in its R4 run (runs/signoff-front-end-r4.txt) |

## Known weaknesses

Found by runs or by reasoning, and not yet fixed:

- The slice fails port skew at SS on R16 (`tdec_slice:clocks`), so the top's levels check fails too (`tdec_top:levels`). The final stage's setup swaps took the launch clock paths' cells one step faster along with the data paths', 29 clock-tree buffers among them; `flow/vt_swap.tcl` should swap data-path cells only.
- The top misses removal in `shift` by up to 14.8 ps on `rst_n` into the core reset synchronizer (`tdec_top:slack`): the flow's timing enables no recovery or removal check, so no stage repairs a reset release (review row L8).
- The slice's clock pin is placed 48 nm wide and narrowed to 24 nm only in the final stage, which joins it to the clock net by hand-placed wire and mends timing by threshold-voltage swaps (review row L7); a pin placed 24 nm wide from the pin stage needs a slice rebuild.
- The R16 top's global route and earlier stages read the slice's views of its ECO layout, whose clock net stood open at the pin; its detailed route, ECO, final and views stages read the views of the joined layout (clock insertion at SS 310.9 / 435.0 ps before, 328.9 / 447.9 ps after, shortest and longest). The abstract is byte for byte the same. A rebuild from the committed flow runs every top stage on the later views.
- The top's registers are clocked about 740 ps after the clock port (R16 level report, mean 738.2 ps), because the slices' own insertion (mean 398.1 ps) and the feed to the farthest slice are matched by delay buffers at the register tree and at the taps.
- The slice's gated branches are balanced only coarsely by the tree builder: skew at its registers is 102.3 ps on R16 before the final stage, and 140.0 ps after its swaps.
- The front end passes hold by only 0.23 ps.
- The integration notes (`doc/integration.rst`) give R15 clock and power figures; their outline, IR, scan and sign-off tables name earlier runs (R8 to R11).
- `make signoff` from a clean checkout has not been run as one command.
- Surviving mutants: the slice's 20, 91, 95, 97, 105 and 109 and the top's survivors have written reasons in the bench (`tb/tdec_tb.sv`), not new port-level tests.
- The eleven bench runs take 27.4 s one after another on an idle machine (under the 40 s that sign-off allows), but 42 to 55 s when sign-off starts them together on a loaded machine.
- Power figures rest on typical-only SRAM views with the SRAMs at 1.5 mW: estimates.

## Sizes

| Level | Cells after synthesis | Planned | SRAMs |
|---|---|---|---|
| `tdec_slice` (each of four) | 63,653 at RTL freeze | 24,000 | 6 |
| `tdec_front` | 29,478 | 18,000 | 2 |
| `tdec_top` (own cells) | 8,186 | 10,000 | 0 |
| Engine | 291,900 | 124,000 | 26 |

The slice is 2.6 times its planned size. Most of it is the per-thread channel-LLR fetch buffers, the three arrays with their normalization, and the list readers; Three threads would also meet the half-iteration limit (17 slots of 96 cycles), but `THREADS` stays at 4 because the RTL is built for four threads a slice (`doc/specification.rst`, Cells): a trial synthesis at `THREADS` = 3 gave 55,468 cells and failed every bench run (runs/t1-threads-trial.rst). The specification's size table follows these counts.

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
    make route-tdec_slice route-tdec_front    # clock tree, routing, GDS, abstract and one Liberty view a corner
    make route-tdec_top                       # the top, with the partitions as blocks, to GDS
    make signoff                              # all of the above, sign-off of each level, then the own checks

After detailed routing, each level has an ECO stage, `flow/eco.tcl` (the top's `flow/tdec_top/eco.tcl` first balances its partition clock taps again): it extracts the routed database, takes the wires off every scan-enable net, repairs setup, hold to 5 ps and the fast corner's input-pin slew limit, reroutes only the nets it touched, and then mends what is left of setup and hold by threshold-voltage swaps, which need no routing (`flow/vt_swap.tcl`). `flow/eco_swap.tcl` (swaps only) is kept for `--swap-eco`, which stamps the run. `flow/run.py LEVEL --early-views` writes a partition's views from its global route so that the top can start before the partition's detailed routing ends; `--keep STAGE` keeps a top built on them once the final views replace them, and `--skip STAGE` passes an ECO stage's input on unchanged, with a stamp that a later run does not accept. Both say so in the run's output.

`make` builds the hand-off views of every level: `build/LEVEL/final.gds`, `final.odb`, `final.def`, `final.v` and `final.spef`, and for every level, the top included, `build/LEVEL/views/LEVEL.lef` and `LEVEL_{slow,typical,fast}.lib` (each corner written in a session of its own; the top's by its stage `15_views`, first run in R15), with the constraints in `constraints/`. Each stage saves `build/LEVEL/N_stage.odb` and runs again only when the content of its inputs changes (`flow/run.py LEVEL --dry` shows which). `build/` is best a link to a folder outside the checkout.

In run R15 (eight threads a level, 15 cores), the slice took 26 minutes from synthesis to global route, 76 minutes of detailed routing and 76 minutes of ECO; the front end took 9 minutes to global route, 16 of detailed routing and 13 of ECO; the top took 10 minutes to its clock tree, 26 of global route, 39 of detailed routing and 25 of ECO. Sign-off took about 25 minutes a partition on four to six cores; at the top its drc check runs last and longest.

## Own checks

`scripts/own_checks.sh` runs, on the routed levels:

| Check | Script | Fails on |
|---|---|---|
| Four-state simulation: no control output unknown after reset | `tb/run_xcheck.sh` | an unknown output |
| Scan shift through every chain, the top's through the partitions | `scripts/scan_shift.py` | a chain that does not return its pattern, a chain that cannot be traced, an unknown cell |
| Utilization, channels, SLVT share, skew and insertion delay | `scripts/level_report.py` | SLVT over 25%, utilization over 61%, a channel over 12 um |
| Flat timing of the engine, each inter-partition bus apart | `scripts/flat_timing.py` | negative slack, a missing or partial SPEF, a bus with no path |
| Latency of every inter-partition bus in the bench's runs | `tb/run_bus_latency.py` | a bus over its bound, a bus with no sample, a failing run |

Each was seen to fail on a bad input (a swapped or open chain, an SLVT-heavy netlist, a widened channel, a renamed port, a partial SPEF). `tests/equiv/run.sh` proves the restructured channel-fetch write mask equal to its first form.

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Tests

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, the four-state check, the write-mask equivalence, `signoff` lock, design, bench, coverage and mutants on the top, the slice flow through global placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level. CI runs the slice flow through global placement. CI took 907 s on the last landing before R15, within the aim of 20 minutes.

The sign-off command `signoff` is a tool that the project needs. It is not part of the repository and is never changed by it.
