# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed engine: front end, four slices, channels and the 26 SRAMs](runs/layout_small.png)

**Status: not signed off.** RTL freeze is declared at commit `88fb485`, and the outline is fixed from its netlists (`doc/specification.rst`, Floorplan); two later RTL changes: the slice's assertions are gated by reset (a failing gate-level run, runs/r8), and the core reset also clears the ring side's copy of the core's alive flag (the bench's two-reset phase of `core_reset` deadlocked the ring, runs/r10). The partitions carry the second port budgets (`doc/budgets.rst`, Second budgets), and their timing views now carry the clock slew that the top gives them and their own on-chip variation, which the model writer leaves out (`doc/budgets.rst`, Timing views). The front end is signed off: `SIGNOFF PASS` on its full run (layout of run R9, run again at commit `aebf094` after the change in the top's RTL, `runs/signoff-front-end-r10.txt`), 28 checks, setup +25.2 ps, hold +4.6 ps. The slice is `SIGNOFF OPEN` (layout of run R9, run again at commit `666ceb7`, `runs/signoff-slice-r10.txt`): 26 checks pass, setup +2.3 ps and hold +0.05 ps among them; open are 37 pins over the slew limit and the router's two markers at SRAM pins, because its ECO stage can only swap threshold-voltage variants (its incremental detailed route stops with DRT-1231). The top was rebuilt from synthesis on the final views (run R10): detailed routing ends with no marker, and its ECO stage with buffers stopped with DRT-1231 as the slice's did, so it ran as threshold-voltage swaps. Its full sign-off run (R10, commit `b805718`, `runs/signoff-top-r10.txt`) is `SIGNOFF OPEN` with 23 checks passed: setup +66.3 ps at SS, crossings, gate-level runs (22 of 22), bench, coverage, mutants, LVS and the abstract pass, and DRC passes (on 282 of the die's 1,408 windows, which the tool draws); open are hold -1.6 ps at FF on 22 of the die's `dm_data` inputs into `u_front`, 9 pins over the slew limit (worst 0.341 ns), static IR drop (5.48% at the centre node of `u_slice3`, where the analysis puts the whole partition's current; 0.95% with the partitions' power left out), the RTL comparison's undecided `xo_ready`, equivalence on a `tool:` row, and the slice's own open run. The flow's own ECO stage then ran on the R10 routing with the scan-enable wires taken off (R11): 0 markers, and a partial sign-off run passes slack at every corner and mode (setup +65.2 ps, hold +1.4 ps at FF) and the slew, capacitance, routing, structure and placement checks (`runs/signoff-top-r11-partial.txt`); its full run is still to be made. Flat timing of the engine (R10, `runs/flat-timing-r10.txt`, and again on R11, `runs/flat-timing-r11.txt`) passes every inter-partition bus in both modes at SS and FF; it fails inside `u_slice3` (setup -8.6 ps at SS, hold -5.7 ps at FF at an SRAM address pin), where the slice's own thin margins do not cover what the hierarchy's clock takes. Every open item is in `signoff/pending`, with the runs in `runs/`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | `88fb485`, `signoff run signoff/tdec_top.toml --only design,bench` |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same run |
| Exchange latency | at most 6 cycles | 3 | same run |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | front end +25.2 ps (R9); slice +2.3 ps (R9); top +66.3 ps on the partitions' views (R10); flat, whole engine: every bus passes (demapper stream +33.1 ps), -8.6 ps inside `u_slice3` | sign-off runs: front end `9982f04` (runs/signoff-front-end-r9.txt), slice `e61b925` (runs/signoff-slice-r9.txt), top `b805718` (runs/signoff-top-r10.txt); flat: runs/flat-timing-r10.txt |
| Hold at SS and FF | WNS >= 0 | front end +4.6 ps (R9); slice +0.05 ps (R9); top -1.6 ps at FF on the die's `dm_data` inputs (R10), +1.4 ps after the ECO with buffers (R11, partial run `075eff8`, runs/signoff-top-r11-partial.txt); flat at FF: every bus passes (worst +5.5 ps), -5.7 ps inside `u_slice3` | same runs |
| Power | estimate | front end 15.27 mW, slice 44.99 mW, engine 199.7 mW (typical SRAM views, SRAMs at 1.5 mW: estimates) | R9 partition runs, R10 top run |
| SLVT share of cells | at most 25% | 7.4% slice, 7.7% front end, 3.2% top (routed, `scripts/level_report.py`) | runs/level-report-r10.txt |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | front end 0.219% (1.53 mV), slice 0.203% (1.42 mV) (R9); top 5.48% at the centre node of `u_slice3`, 0.95% with the partitions' power left out (R10) | sign-off runs; runs/r10 |
| Outline | one 3:1 rectangle, 56% in each partition, channels at most 12 um | 631.68 x 210.43 um (3.002:1), partitions at 56.0%, channels 11.90 um | RTL freeze `88fb485`, `scripts/check_floorplan.py` |
| Exchange buses, flat extracted slack | at least 0 | setup at SS: exchange out >= +118.5 ps, exchange in >= +241.8 ps; hold at FF: exchange out >= +5.5 ps, exchange in >= +11.9 ps | `scripts/flat_timing.py` on R10 (runs/flat-timing-r10.txt) |
| Coverage, lines and branches | at least 90% each | top 99.7% / 98.7%, slice 99.6% / 99.2%, front end 99.7% / 98.2% | `a2660a0`, `signoff run ... --only coverage` |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 16 of 20; slice and front end pass both bars | `a2660a0` to `2e8f639`, `--only mutants` at each level; the front end's again in its R4 run (runs/signoff-front-end-r4.txt) |

## Known weaknesses

Found by runs or by reasoning, and not yet fixed:

- The slice's clock tree needs 11,504 hold buffers, most on scan shift paths between clock-gated groups whose branches differ by up to 80 ps; they are a quarter of its cells, much of the five hours of its detailed routing, and what takes its utilization to 64.3% against the 61% bound (runs/r1, runs/r6, runs/r8).
- The slice's detailed routing takes five hours and ends with two M4 spacing markers at two SRAM read-data pins that none of its passes clears (runs/r6); the sign-off deck passes them.
- The incremental detailed route of an ECO stops with DRT-1231 at an untouched scan-enable pin, on the slice twice at the same pin (runs/r9) and on the top (runs/r10), so both levels' ECO stages ran as threshold-voltage swaps: the slice keeps 37 pins over the slew limit and a hold margin of 0.05 ps, the top 9 slew pins and -1.6 ps of hold at FF on its `dm_data` inputs. `flow/eco.tcl` now takes the wires off every scan-enable net as well; on the top that ECO then routed to 0 markers, and a partial sign-off run passes slack and the slew limit (R11); the slice has not yet been run with it, and the top's full sign-off on it is still to be made.
- Flat timing fails inside `u_slice3` (setup -8.6 ps at SS, hold -5.7 ps at FF at an SRAM address pin) where the slice alone passes by 2.3 ps and 0.05 ps: its own sign-off drives `clk` with a BUFx4, while the top gives that pin 56 to 105 ps of slew, and the slice needs margin for it (runs/r10).
- The top's IR analysis puts each partition's whole current on one node, fed through the 32 nm M6 pin shapes of the slice's abstract (its straps are 0.288 um wide); it reads 5.48% at the centre of `u_slice3` and 0.95% without the partitions (runs/r10). Wider supply pins in the abstract, or denser M7 straps over the partitions, need a rebuild.
- In a two-state gate-level run whose top reset synchronizer starts at 0, the slices' `rst_n` never falls, and the five register blocks on the gated `pipe_clk` keep random values through reset (silicon's clear is level-sensitive). It failed R9's top runs at seed 3 and passes on R10's netlist by chance of the start values; a slice RTL change that runs `pipe_clk` during reset would remove it (runs/r10).
- The front end's ECO split the far loads of the `dm_valid` write-enable net behind a new buffer, whose routed delay the repairs before routing cannot see; a threshold-voltage touch-up after routing now mends such paths (runs/r9), and the demapper stream rests on it.
- The partitions' stages before their ECO stage were built with the first port budgets and kept by `--keep` (runs/r9); a rebuild from a clean checkout uses the second budgets in every stage and has not been run.
- The top's clock reaches its own registers through a delay chain of 21 buffers (mean arrival 792 ps) and each partition through a tap with its own chain, so that the partitions' registers, about 180 ps (front end) and 370 ps (slice) behind their clock pins, meet the top's; 82 buffers do nothing but delay. The taps are balanced at the slow corner on placement's estimate after the tree, and again on the routed estimate at global route (runs/r3, runs/r7, runs/r9).
- Surviving mutants without a port-level test are listed in the sign-off runs; the slice's mutant 95 is a timing-dependent effect with no short test.
- CI took about 30 minutes on its last landing, against the aim of 20; most of it is the top's mutant run and the slice's flow through placement side by side.

## Sizes

| Level | Cells after synthesis | Planned | SRAMs |
|---|---|---|---|
| `tdec_slice` (each of four) | 63,653 at RTL freeze | 24,000 | 6 |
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
    make route-tdec_slice route-tdec_front    # clock tree, routing, GDS, abstract and one Liberty view a corner
    make route-tdec_top                       # the top, with the partitions as blocks, to GDS
    make signoff                              # all of the above, sign-off of each level, then the own checks

After detailed routing, each level has an ECO stage. The front end and the top use `flow/eco.tcl` (the top's `flow/tdec_top/eco.tcl` first balances its partition clock taps again): it extracts the routed database, repairs setup, hold to 5 ps and the fast corner's input-pin slew limit, reroutes only the nets it touched, and then mends what is left of setup and hold by threshold-voltage swaps, which need no routing (`flow/vt_swap.tcl`). The slice uses `flow/eco_swap.tcl`, which swaps threshold-voltage variants only, because its incremental detailed route stopped with DRT-1231 at an untouched pin (runs/r9); it cannot repair slew that needs a buffer. `flow/run.py LEVEL --early-views` writes a partition's views from its global route so that the top can start before the partition's detailed routing ends; `--keep STAGE` keeps a top built on them once the final views replace them, and `--skip STAGE` passes an ECO stage's input on unchanged, with a stamp that a later run does not accept. Both say so in the run's output.

`make` builds the hand-off views of every level: `build/LEVEL/final.gds`, `final.odb`, `final.def`, `final.v` and `final.spef`, and for each partition `build/LEVEL/views/LEVEL.lef` and `LEVEL_{slow,typical,fast}.lib`, with the constraints in `constraints/`. Each stage saves `build/LEVEL/N_stage.odb` and runs again only when the content of its inputs changes (`flow/run.py LEVEL --dry` shows which). `build/` is best a link to a folder outside the checkout.

On this machine the slice takes about 30 minutes to placement and the front end 10; detailed routing takes 65 minutes for the front end on six threads and about four hours for the slice on twelve (32 GB), and the top's takes over an hour on four.

## Own checks

`scripts/own_checks.sh` runs, on the routed levels:

| Check | Script | Fails on |
|---|---|---|
| Four-state simulation: no control output unknown after reset | `tb/run_xcheck.sh` | an unknown output |
| Scan shift through every chain, the top's through the partitions | `scripts/scan_shift.py` | a chain that does not return its pattern, a chain that cannot be traced, an unknown cell |
| Utilization, channels, SLVT share, skew and insertion delay | `scripts/level_report.py` | SLVT over 25%, utilization over 61%, a channel over 12 um |
| Flat timing of the engine, each inter-partition bus apart | `scripts/flat_timing.py` | negative slack, a missing or partial SPEF, a bus with no path |

Each was seen to fail on a bad input (a swapped or open chain, an SLVT-heavy netlist, a widened channel, a renamed port, a partial SPEF). `tests/equiv/run.sh` proves the restructured channel-fetch write mask equal to its first form.

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Tests

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model tests, the four-state check, the write-mask equivalence, `signoff` lock, design, bench, coverage and mutants on the top, the slice flow through placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level. It took 30 minutes (1,796 s) on the last landing's CI, most of it the mutant run and the slice flow side by side.

The sign-off command `signoff` is a tool that the project needs. It is not part of the repository and is never changed by it.
