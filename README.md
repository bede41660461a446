# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed engine: front end, four slices, channels and the 26 SRAMs](runs/layout_small.png)

**Release 1.0 is commit `46724ae`.** `make -j3 signoff` from a clean checkout of it, with `build/` empty, rebuilt every level to GDS: `tdec_slice` and `tdec_front` end their sign-off with `SIGNOFF PASS`; `tdec_top` ends with `SIGNOFF FAIL` on two items, both in `signoff/pending`: one port register's clock at 70.4 ps from the mean against 62.5 ps, and the record check, whose R17 cell area the release's top undercuts by 3.9% (runs/release-1.0.rst). The release is therefore **not signed off at the top**. Run R17, built by the same flow from stages of earlier runs, was `SIGNOFF PASS` at every level.

**After the release, run R18 (commit `0b4b761`, runs/r18-port-registers.rst)** fixed the port register's clock at its cause and rebuilt the top from its clock tree on the release's partitions, which it kept because none of their inputs changed: both partitions `SIGNOFF PASS` again at that commit, and the top's full sign-off passes every check of `clocks` (port skew 13.1 ps) and records its figures; its verdict is `SIGNOFF FAIL` only because the two pending rows had nothing left under them, and they are removed (`6ad5591`). A second full top sign-off on the same layout at `6ad5591`, with the rows removed, ends **`SIGNOFF PASS`**, 30 checks (runs/signoff-top-r18b.txt). R18 is not a rebuild from an empty build folder.

## Targets and measured results

Figures are those of the release run (`46724ae`, runs/release-1.0.rst) unless marked R18 (`0b4b761`, runs/r18-port-registers.rst: the release's partitions and a top rebuilt from its clock tree).

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | `46724ae`, release sign-off runs (bench) |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same runs |
| Exchange latency | at most 6 cycles | 3 at the ports; 3 on every slice's exchange out and in, measured in the bench's 11 runs (LTE) | same runs; `tb/run_bus_latency.py` in the release's own checks |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | front end +19.4 ps, slice +11.7 ps, top +39.7 ps on the partitions' views; flat, whole engine: least +11.7 ps inside `u_slice0`, +22.4 ps on the demapper stream. R18: top +44.1 ps; flat least +11.7 ps inside `u_slice3`, demapper +28.6 ps | release sign-off runs: runs/signoff-front-end-release-1.0.txt, runs/signoff-slice-release-1.0.txt, runs/signoff-top-release-1.0.txt; flat: runs/flat-timing-release-1.0.txt. R18: runs/signoff-top-r18.txt, runs/flat-timing-r18.txt |
| Hold at SS and FF | WNS >= 0 | front end +0.23 ps, slice +5.14 ps, top +5.03 ps, removal passes; flat at FF: least +1.6 ps, on the exchange out of `u_slice3`. R18: top +4.87 ps; flat least +1.7 ps on the exchange out of `u_slice0` | same runs |
| Clock skew at port registers (sign-off `clocks`) | at most 62.5 ps at every corner | partitions pass; release top 70.4 ps at `u_crossbar.in_message[3][2]` (scan_out[3]): **missed**. R18 top: 13.1 ps at SS, 3.6 ps at TT, 4.7 ps at FF: met | runs/signoff-top-release-1.0.txt; R18: runs/signoff-top-r18.txt |
| Power | estimate | front end 15.59 mW, slice 44.28 mW, engine 197.2 mW (R18: 197.27 mW) (typical SRAM views, SRAMs at 1.5 mW: estimates) | release sign-off runs; R18 top sign-off |
| SLVT share of cells | at most 25% | 8.4% slice, 8.1% front end, 3.3% top (routed, `scripts/level_report.py`) | release own checks, runs/level-report-release-1.0.txt |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | front end 0.192%, slice 0.197%, top 1.33% (9.3 mV); `ir` passes at every level | release sign-off runs |
| Outline | one 3:1 rectangle, 56% in each partition, channels at most 12 um | 631.68 x 210.43 um (3.002:1), partitions at 56.0%, channels 11.90 um | RTL freeze `88fb485`, `scripts/check_floorplan.py` |
| Exchange buses, flat extracted slack | at least 0 | every exchange out and in bus passes in `func` and `shift` at SS and FF (least hold +1.6 ps on the exchange out of `u_slice3` at FF, +1.8 ps from `u_slice0`; R18: +1.7 ps from `u_slice0`, +2.2 ps from `u_slice3`) | `scripts/flat_timing.py` in the release's own checks (runs/flat-timing-release-1.0.txt); R18: runs/flat-timing-r18.txt |
| Coverage, lines and branches | at least 90% each | top 99.7% / 98.7%, slice 99.6% / 99.2%, front end 99.7% / 98.2% | release sign-off runs |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 16 of 20; slice 29 of 30, 15 of 20; front end 27 of 30, 18 of 20 | release sign-off runs |

## Status

RTL freeze is declared at commit `88fb485`, and the outline is fixed from its netlists (`doc/specification.rst`, Floorplan). Three later RTL changes, each for a failing run: the slice's assertions are gated by reset (runs/r8), the core reset also clears the ring side's copy of the core's alive flag (runs/r10), and the slice's gated `pipe_clk` runs during reset through an `in_reset` register so that the registers behind it are cleared (the two-state gate-level failure at seed 3, runs/r10; runs/r12-r13-clock-tree-order.rst).

Release 1.0 (`46724ae`, runs/release-1.0.rst), every level rebuilt from an empty build folder by one command:

- Slice: **`SIGNOFF PASS`**, 28 checks (runs/signoff-slice-release-1.0.txt): setup +11.7 ps at SS, hold +5.14 ps, 44.28 mW (typical SRAM views: an estimate), IR 0.197%.
- Front end: **`SIGNOFF PASS`**, 28 checks (runs/signoff-front-end-release-1.0.txt): setup +19.4 ps at SS, hold +0.23 ps, 15.59 mW (an estimate).
- Top: **`SIGNOFF FAIL`**, 28 checks passed, `clocks` and `record` failed (runs/signoff-top-release-1.0.txt): setup +39.7 ps, hold +5.03 ps, levels, removal, IR 1.33%, DRC and LVS pass, 197.2 mW (an estimate). The port register of `scan_out[3]` is clocked 70.4 ps after the mean; the cell area is 3.9% under R17's recorded figure, because this build's register-ring tree needed 107 delay buffers where R17's needed 317.
- Own checks: 7 of 7 pass (`scripts/own_checks.sh`, run by hand after `make` stopped at the top's sign-off): flat timing FLAT PASS in `func` and `shift` at SS and FF (runs/flat-timing-release-1.0.txt), utilization 60.7% in the slice and 57.4% in the front end, clock-pin slew 14.8 to 23.3 ps at SS, the register ring's clock at 281.8 to 321.2 ps (runs/level-report-release-1.0.txt).

Run R18 (`0b4b761`, runs/r18-port-registers.rst), after the release: the top's registers on die-port paths are moved, at the clock tree, onto clock feeds of their own near the mean arrival (review row L12), and the top is rebuilt from its clock tree on the release's partitions (kept: their inputs are unchanged in content).

- Slice and front end, sign-off repeated at `0b4b761` on the unchanged layouts: **`SIGNOFF PASS`**, 28 checks each, figures as in the release (runs/signoff-slice-r18.txt, runs/signoff-front-end-r18.txt).
- Top, full sign-off with `--record` (runs/signoff-top-r18.txt): every other check passes and every item of `clocks` passes (port skew 13.1 ps at SS); setup +44.1 ps, hold +4.87 ps, 197.27 mW (an estimate), IR 1.338%, cell area 1,882.9 um2, DRC, LVS and `levels` pass. The verdict is `SIGNOFF FAIL` on `clocks` and `record` only because their rows in `signoff/pending` had nothing left under them; the rows are removed (`6ad5591`), and the second full run on the same layout ends `SIGNOFF PASS`, 30 checks (runs/signoff-top-r18b.txt).
- Own checks: 7 of 7 pass; flat timing FLAT PASS in `func` and `shift` at SS and FF (runs/flat-timing-r18.txt); level report runs/level-report-r18.txt. `make sdc-views` was not run on R18.

Run R17 (runs/r17-swaps-and-reset-hold.rst), built by the same flow from stages of earlier runs, was `SIGNOFF PASS` at every level (runs/signoff-slice-r17b.txt, runs/signoff-front-end-r17.txt, runs/signoff-top-r17b.txt), with FLAT PASS (runs/flat-timing-r17b.txt) and the own checks 7 of 7; the bus plan, budgets and integration notes give its figures.

Every open item is in `signoff/pending` with its figure and cause, and every run in `runs/runs.rst`. Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

## Known weaknesses

Found by runs or by reasoning, and not yet fixed:

- The register ring's clock tree is mended, not fixed at its cause (review row L11): the placer put nine ring-side crossing registers in the south channel, the tree was rooted beside them, and the top's ECO stage pads the ring leaves with delay buffers (317 in R17, 107 in release 1.0, 120 in R18). The ring-domain registers should stay with the stations at placement.
- The top's ECO stage runs three rounds, because each round times the cells that it adds without their wires until it routes them; the rounds are fixed in `flow/run.py`, not repeated until hold is met.
- The ECO stage runs its threshold-voltage touch-up only when hold at FF is below 0, not below its 5 ps margin (`flow/eco.tcl`), so the front end's ECO left hold at +0.75 ps in the flow's timing (+0.23 ps in sign-off).
- Flat timing reads hold on the exchange-out buses into the top at 1.6 ps (`u_slice3`) and 1.8 ps (`u_slice0`) at FF on the release layouts (0.7 and 2.3 ps from `u_slice0` and `u_slice1` in R17), where the top's ECO keeps 15 ps through the views: the views read those paths about 13 ps better than the flat netlist.
- The slice's clock pin is placed 48 nm wide and narrowed to 24 nm only in the final stage, which joins it to the clock net by hand-placed wire and mends setup by threshold-voltage swaps (review row L7); the ECO stage therefore times the clock net open at the pin. A pin placed 24 nm wide from the pin stage needs a slice rebuild.
- The partitions' flows read their constraints before any parasitics with two corners loaded, as the top's did (review row L8); only the top's core inputs get the correction. The partitions' own sign-off runs pass hold at every port.
- The top's registers are clocked about 745 ps after the clock port (R17 level report, mean 744.5 ps), because the slices' own insertion (mean 424.8 ps) and the feed to the farthest slice are matched by delay buffers at the register tree and at the taps.
- The slice's gated branches are balanced only coarsely by the tree builder: skew at its registers is 102.1 ps on R17.
- The front end passes hold by only 0.23 ps.
- The top's flow still stitches its own flops at the east ends of the scan chains, where the register tree has few sinks; since R18 the clock-tree stage moves those on port paths onto clock feeds of their own (3 and 4 buffers in R18) instead of placing them where the tree serves them.
- runs/signoff.csv holds the R18 top's figures (recorded) and R17's partitions' figures; `make signoff` runs without `--record`.
- Surviving mutants: the slice's 20, 91, 95, 97, 105 and 109 and the top's survivors have written reasons in the bench (`tb/tdec_tb.sv`), not new port-level tests.
- The eleven bench runs take 27.4 s one after another on an idle machine (under the 40 s that sign-off allows), but 42 to 55 s when sign-off starts them together on a loaded machine.
- Power figures rest on typical-only SRAM views with the SRAMs at 1.5 mW: estimates.
- The scan links' latency is not measured by the bench, which holds `scan_en` low (doc/bus_plan.rst); `scripts/scan_shift.py` shifts a pattern through every chain of the routed levels instead.
- The port-delay sums, each level timed alone, read the demapper stream at -59.0 ps of setup and the exchange out at -6.9 ps of hold at FF, where flat timing of the same R17 layouts passes them at +19.8 and +0.7 ps (runs/port-delays-final-r17.txt, doc/budgets.rst, Final budgets on the R17 layouts). The partitions' registers are clocked 62 to 80 ps after the top's reference register, which the sums take as zero; the rest of the difference is not analysed.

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
    make -j3 signoff                          # all of the above, sign-off of each level, the constraints by mode, then the own checks

`make -j3 signoff` builds the two partitions side by side, the top once both have their views, and each level's sign-off once its layout is done; the front end's sign-off waits for the slice's route, since the slice's detailed routing and ECO take up to 34 GB of the machine's 47. After all three sign-off runs, `make sdc-views` copies each level's effective constraints from its sign-off run into `build/LEVEL/views/LEVEL_MODE_CORNER.sdc` (modes `func` and `shift`, corners slow, typical and fast), with the mean clock arrival resolved to a reference register, so that they stand without the sign-off command's helpers.

After detailed routing, each level has an ECO stage, `flow/eco.tcl` (the top's `flow/tdec_top/eco.tcl` first balances its partition clock taps and its register ring's clock leaves again, times its core inputs' hold as sign-off does, and keeps 15 ps of hold at the partitions' pins; the top runs it three times, each round on the last one's routed result): it extracts the routed database, takes the wires off every scan-enable net, repairs setup, hold to 5 ps and the fast corner's input-pin slew limit, reroutes only the nets it touched, and then mends what is left of setup and hold by threshold-voltage swaps, which need no routing (`flow/vt_swap.tcl`). `flow/eco_swap.tcl` (swaps only) is kept for `--swap-eco`, which stamps the run. `flow/run.py LEVEL --early-views` writes a partition's views from its global route so that the top can start before the partition's detailed routing ends; `--keep STAGE` keeps a top built on them once the final views replace them, and `--skip STAGE` passes an ECO stage's input on unchanged, with a stamp that a later run does not accept. Both say so in the run's output.

`make` builds the hand-off views of every level: `build/LEVEL/final.gds`, `final.odb`, `final.def`, `final.v` and `final.spef`, and for every level, the top included, `build/LEVEL/views/LEVEL.lef` and `LEVEL_{slow,typical,fast}.lib` (each corner written in a session of its own; the top's by its stage `15_views`, first run in R15), with the constraints in `constraints/`. Each stage saves `build/LEVEL/N_stage.odb` and runs again only when the content of its inputs changes (`flow/run.py LEVEL --dry` shows which). `build/` is best a link to a folder outside the checkout.

In run R15 (eight threads a level, 15 cores), the slice took 26 minutes from synthesis to global route, 76 minutes of detailed routing and 76 minutes of ECO; the front end took 9 minutes to global route, 16 of detailed routing and 13 of ECO; the top took 10 minutes to its clock tree, 26 of global route, 39 of detailed routing and 25 of ECO. Sign-off took about 25 minutes a partition on four to six cores; at the top its drc check runs last and longest. In run R17 the slice's ECO stage took 70.5 minutes and the front end's 15.6; the top took 1.8 minutes of global placement, 3.7 of clock tree, 29.0 of global route, 32.4 of detailed routing and 30.2, 29.9 and 36.2 for its three ECO rounds, and its sign-off about 35 minutes, of which drc took 34 (runs/signoff-top-r17.txt).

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

It runs the model tests, the four-state check, the write-mask equivalence, `signoff` lock, design, bench, coverage and mutants on the top, the slice flow through global placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level. CI runs the slice flow through global placement. CI passed in 762 s at commit `4229a46` (the R18 record), within the aim of 20 minutes.

The sign-off command `signoff` is a tool that the project needs. It is not part of the repository and is never changed by it.
