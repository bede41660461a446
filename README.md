# Diffa-TDEC

Diffa-TDEC is the LTE/3G turbo and TBCC decoder engine of a multi-mode baseband modem, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). It takes 6-bit channel LLRs from the demapper on a 128-bit stream, decodes LTE turbo blocks of 40 to 6,144 bits, 3G turbo blocks of 40 to 5,114 bits and LTE tail-biting convolutional blocks by max-log-MAP and Viterbi decoding, checks CRC-24 with early termination, and sends the decoded bits on a 64-bit stream. Software reaches it over a 32-bit register ring at 100 MHz.

The engine is a top level (`tdec_top`) with five hardened partitions: four identical SISO slices (`tdec_slice`, each with `THREADS` = 4 threads over one forward and two backward add-compare-select arrays, and six SRAMs) and a front end (`tdec_front`, two SRAMs). The top holds the 4x4 extrinsic crossbar, iteration control and the register ring.

![Placed engine: front end, four slices, channels and the 26 SRAMs](runs/layout_small.png)

**The current design is that of run R22** (runs/r22-eco-rounds.rst), on the RTL with the R19 repairs (runs/r19-rtl-repairs.rst), which mend three decoding defects at the ports: 3G interleaver rows for eleven primes, the step rule at a start after a TBCC block, and 3G early termination. Every level is **`SIGNOFF PASS`**: the front end with 27 checks at `1364de9` (runs/signoff-front-end-r22.txt), the slice with 27 at `584f7cc` (runs/signoff-slice-r22.txt) and the top with 29 at `fe0f754` (runs/signoff-top-r22.txt). Flat timing of the whole engine is FLAT PASS (runs/flat-timing-r22.txt). Of the own checks, six of seven pass; the level report fails on the slice's utilization, 61.4% against the project's own bound of 61% (runs/level-report-r22.txt, Known weaknesses).

## Targets and measured results

Every figure is from R22: the sign-off runs named above, each with `--record` (runs/signoff.csv), flat timing and the level report at `fe0f754`, and `scripts/check_vt_share.py` on each level's `final.v`. Power and IR drop rest on typical-only SRAM views with each SRAM at 1.5 mW, and are estimates.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Half-iteration, 6,144-bit LTE block | at most 1,700 cycles | 1,697 | every level's R22 sign-off (bench) |
| Throughput, 6,144-bit LTE at six iterations | at least 240 Mb/s | 241 | same runs |
| Exchange latency | at most 6 cycles | 3 at the ports; 3 on every slice's exchange out and in, measured in the bench's 12 runs (LTE) | same runs; `tb/run_bus_latency.py` in the own checks at `1ec0509`, with the output of runs/bus-latency.txt |
| Setup at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | front end +44.3 ps, slice +3.9 ps, top +50.7 ps on the partitions' views; `shift`: +6,557, +6,281 and +5,548 ps; flat, whole engine: least +3.9 ps inside `u_slice3`, +26.1 ps on the demapper stream | runs/signoff-front-end-r22.txt (`1364de9`), runs/signoff-slice-r22.txt (`584f7cc`), runs/signoff-top-r22.txt (`fe0f754`); runs/flat-timing-r22.txt (`fe0f754`) |
| Hold at SS and FF | WNS >= 0 | front end +4.63 ps, slice +4.83 ps, top +5.08 ps, in `func` and `shift`, removal passing; flat at FF: least +4.6 ps at an SRAM write-data pin in `u_front`, +15.7 ps on the exchange out of `u_slice3`; `scan_en` into the `ring_clk` flops in `shift`: +176.5 ps at FF | same runs; runs/scan-en-shift-r22.txt (`fe0f754`) |
| Clock skew at port registers (sign-off `clocks`) | at most 62.5 ps at every corner | front end 24.6 ps, slice 57.6 ps, top 57.3 ps | same sign-off runs |
| Power | estimate | front end 15.59 mW, slice 44.81 mW, engine 199.35 mW | same sign-off runs |
| SLVT share of logic cells | at most 25% | front end 11.6% (3,705 of 31,949), slice 9.4% (7,643 of 80,932), top 5.6% (756 of 13,393); taps, fillers and decaps left out | `scripts/check_vt_share.py` and runs/level-report-r22.txt (`fe0f754`) |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | front end 0.179%, slice 0.232%, top 1.337% (9.36 mV); `ir` passes at every level | same sign-off runs |
| Outline | one 3:1 rectangle, 56% in each partition, channels at most 12 um | 631.68 x 210.43 um (3.002:1), partitions at 56.0% at the freeze, channels 11.90 um; routed, front end 57.6% and slice 61.4% | RTL freeze `88fb485`, `scripts/check_floorplan.py`; runs/level-report-r22.txt |
| Exchange buses, flat extracted slack | at least 0 | every exchange out and in bus passes in `func` and `shift` at SS and FF (least hold +15.7 ps on the exchange out of `u_slice3` at FF, +16.4 ps from `u_slice0`) | runs/flat-timing-r22.txt (`fe0f754`) |
| Coverage, lines and branches | at least 90% each | top 99.7% / 99.4%, slice 99.6% / 99.2%, front end 99.7% / 98.2% | same sign-off runs |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 16 of 20; slice 29 of 30, 15 of 20; front end 27 of 30, 18 of 20 | same sign-off runs |

## Status

RTL freeze is declared at commit `88fb485`, and the outline is fixed from its netlists (`doc/specification.rst`, Floorplan). Later RTL changes, each for a failing run or test: the slice's assertions are gated by reset (runs/r8), the core reset also clears the ring side's copy of the core's alive flag (runs/r10), the slice's gated `pipe_clk` runs during reset (runs/r12-r13-clock-tree-order.rst), and the R19 repairs (`ae3461e`, review rows P1 to P3): 14-bit row-prime reduction in `tdec_front_prime`, the code of a start's own block in the slice's step rule, and the held abort in the slice's counters, channel fetch and exchange output.

R22 (runs/r22-eco-rounds.rst) finishes R21's partitions (runs/r21-rebuild.rst) from their detailed routing with the ECO stage in three sessions a round, and builds the top on their views:

- Front end: two ECO rounds, the second with nothing to repair; **`SIGNOFF PASS`**, 27 checks, at `1364de9`. Its layout is that of R20 and R21.
- Slice: two ECO rounds, the first routed after one restart of its route step (DRT-1231 at an untouched reset pin), the second with 336 hold buffers; **`SIGNOFF PASS`**, 27 checks, at `584f7cc`. Picture: runs/tdec_slice_r22.png.
- Top: global route with no overflow, detailed route and three ECO rounds with no marker (the third had nothing to repair); the final stage read setup +4.0 ps at SS and hold +1.8 ps at FF in the flow's timing. **`SIGNOFF PASS`**, 29 checks, at `fe0f754`, after the crossing's bound in `shift` was set to one shift period (two earlier runs failed `constrained` and `exceptions` on the cross pairs through `scan_en`). Picture: runs/tdec_top_r22.png.
- Own checks: four-state check, bus latency and scan shift at every level pass at `1ec0509`; flat timing passes at `fe0f754`; the level report fails on the slice's utilization (61.4% against 61%). `make sdc-views` wrote the 18 constraint views from the three sign-off folders.

Earlier runs, failed ones included, are in `runs/runs.rst` and their records. The last layouts signed off before R22 are R18's (runs/r18-port-registers.rst), on the RTL before the R19 repairs, which decodes the 3G sizes of eleven primes wrongly.

Every open item is in `signoff/pending` with its figure and cause, and every run in `runs/runs.rst`.

## Known weaknesses

Found by runs or by reasoning, and not yet fixed:

- The register ring's clock tree is mended, not fixed at its cause (review row L11): the placer put nine ring-side crossing registers in the south channel, the tree was rooted beside them, and the top's ECO stage pads the ring leaves with delay buffers (125 on 22 leaves in R22). The ring-domain registers should stay with the stations at placement.
- The ECO stage runs two rounds at each partition and three at the top, because each round times the cells that it adds without their wires until it routes them; the rounds are fixed in `flow/run.py`, not repeated until hold is met, and a later round leaves hold between 0 and the 5 ps margin as it finds it.
- The ECO stage runs its threshold-voltage touch-up only when hold at FF is below 0, not below its 5 ps margin (`flow/eco_finish.tcl`), so the R22 top's ECO left hold at FF at +1.82 ps in the flow's timing (+5.08 ps in sign-off).
- Flat timing reads the least hold of the whole engine at +4.6 ps at FF, at an SRAM write-data pin inside `u_front`, and the least setup at +3.9 ps at SS inside `u_slice3` (R22), the same as the front end's and the slice's own sign-off figures to 0.1 ps: the engine keeps no margin beyond the partitions' 4 to 5 ps.
- The slice's clock pin is placed 48 nm wide and narrowed to 24 nm only in the final stage, which joins it to the clock net by hand-placed wire and mends setup by threshold-voltage swaps (review row L7); the ECO stage therefore times the clock net open at the pin. A pin placed 24 nm wide from the pin stage needs a slice rebuild.
- The partitions' flows read their constraints before any parasitics with two corners loaded, as the top's did (review row L8); only the top's core inputs get the correction. The partitions' own sign-off runs pass hold at every port.
- The top's registers are clocked about 780 ps after the clock port (R22 level report, mean 779.0 ps), because the slices' own insertion (mean 459.4 ps) and the feed to the farthest slice are matched by delay buffers at the register tree and at the taps.
- The slice's gated branches are balanced only coarsely by the tree builder: skew at its registers is 112.8 ps on R22.
- No flow step holds a partition's port registers near its mean clock arrival: the R19 slice missed port skew at SS (19 registers up to 68.0 ps early), because the tree behind its pipeline clock gate (`pipe_clk`) arrives about 65 ps before the registers' mean (runs/r19-rtl-repairs.rst). The clock stage now delays that tree at its root (`clock_balanced_gates`); the R22 slice passes port skew at 57.6 ps against 62.5 ps, a margin of 4.9 ps.
- The ECO stage takes the wires off every scan-enable and scan-in net in its first round, and every scan-enable, reset and set net in a later one, and reroutes them, because the incremental detailed route otherwise stops with DRT-1231 at untouched pins of those nets; the cause inside the router is not known. Each such stop costs the route step a restart: in R22 the slice's first round stopped so after 35 minutes and took 151.5 minutes in all, and two attempts at its second round stopped after 25 and 45 minutes (runs/r22-eco-rounds.rst). How much of the wire length the reroutes add was not measured.
- Repair in the ECO stage can stop with RSZ-0074, where the global routes that it reads from the database reach fewer pins of a net than it has (the R21 slice); the stage then repairs without buffering.
- The top's flow still stitches its own flops at the east ends of the scan chains, where the register tree has few sinks; since R18 the clock-tree stage moves those on port paths onto clock feeds of their own (3 and 4 buffers in R18) instead of placing them where the tree serves them.
- The routed slice is at 61.4% utilization, over the project's own bound of 61% in `scripts/level_report.py` (the specification fixes 56% at RTL freeze), after the second ECO round's 336 hold buffers (runs/r22-eco-rounds.rst); the own checks therefore fail on it. No run has tried to take it back under the bound.
- runs/signoff.csv holds the R22 figures of every level, each recorded by a sign-off run with `--record`; `make signoff` runs without it.
- Surviving mutants: the slice's 20, 91, 95, 97, 105 and 109 and the top's survivors have written reasons in the bench (`tb/tdec_tb.sv`), not new port-level tests.
- The twelve bench runs take 80 s in all when the top's sign-off starts them together (R22), over the 40 s that sign-off aims at, which makes its gate-level simulation and mutant runs slow (the top's mutant check ended 1,853 s into the R22 run); most of it is the 3G lists of `g3_primes`, about 9 cycles a bit for eleven sizes.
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

After detailed routing, each level has an ECO stage in three steps, each in a session of its own, which `flow/run.py` runs in turn (each partition runs the stage twice, `14_eco` and `14_eco2`, and the top three times, each round on the last one's routed and extracted result; the top's `flow/tdec_top/eco.tcl` first balances its partition clock taps and its register ring's clock leaves again, times its core inputs' hold as sign-off does, and keeps 15 ps of hold at the partitions' pins). The repair step, `flow/eco.tcl`, extracts the routed database, repairs setup, hold to 5 ps and the fast corner's input-pin slew limit (in a later round only where the last reroute left a miss, to the same margins), legalizes only new and resized cells, and takes the wires off every net that they touch and, in the first round, every scan-enable and scan-in net. The route step, `flow/eco_route.tcl`, routes them; where the router stops with DRT-1231 at a pin whose net kept its wire, `flow/run.py` starts the step again from the repair step's database with that net's wire taken off as well, at most four times. The last step, `flow/eco_finish.tcl`, times the extracted result and mends what is left of setup and hold by threshold-voltage swaps, which need no routing (`flow/vt_swap.tcl`). `flow/eco_swap.tcl` (swaps only) is kept for `--swap-eco`, which stamps the run; the current build does not use it, and it last ran at `53ed84e` (R10). `flow/run.py LEVEL --early-views` (`flow/early_views.tcl`, last run at `96de43f`, R7) writes a partition's views from its global route so that the top can start before the partition's detailed routing ends; `--keep STAGE` keeps a top built on them once the final views replace them, and `--skip STAGE` passes an ECO stage's input on unchanged, with a stamp that a later run does not accept. Both say so in the run's output.

`make` builds the hand-off views of every level: `build/LEVEL/final.gds`, `final.odb`, `final.def`, `final.v` and `final.spef`, and for every level, the top included, `build/LEVEL/views/LEVEL.lef` and `LEVEL_{slow,typical,fast}.lib` (each corner written in a session of its own; the top's by its stage `16_views`), with the constraints in `constraints/`. Each stage saves `build/LEVEL/N_stage.odb` and runs again only when the content of its inputs changes (`flow/run.py LEVEL --dry` shows which). `build/` is best a link to a folder outside the checkout.

In run R15 (eight threads a level, 15 cores), the slice took 26 minutes from synthesis to global route, 76 minutes of detailed routing and 76 minutes of ECO; the front end took 9 minutes to global route, 16 of detailed routing and 13 of ECO; the top took 10 minutes to its clock tree, 26 of global route, 39 of detailed routing and 25 of ECO. Sign-off took about 25 minutes a partition on four to six cores; at the top its drc check runs last and longest. In run R17 the slice's ECO stage took 70.5 minutes and the front end's 15.6; the top took 1.8 minutes of global placement, 3.7 of clock tree, 29.0 of global route, 32.4 of detailed routing and 30.2, 29.9 and 36.2 for its three ECO rounds, and its sign-off about 35 minutes, of which drc took 34 (runs/signoff-top-r17.txt). In run R22 (eight threads), the top took 19.0 minutes of global route, 19.5 of detailed routing, 15.8, 14.4 and 0.7 for its three ECO rounds, 0.9 for the final stage and 1.5 for its views; the slice's two ECO rounds took 151.5 and 62.7 minutes; the top's sign-off took 56 minutes on eight jobs, and its drc check ended last, at 3,350 s (runs/r22-eco-rounds.rst).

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

It runs the model tests, the four-state check, the write-mask equivalence, `signoff` lock, design, bench, coverage and mutants on the top, the slice flow through global placement with its floorplan check, the synthesis of the front end and the top, and `signoff run --early` on every level. CI runs the slice flow through global placement. CI passed in 1,001 s at commit `24e1680`, from a fresh clone with an empty HOME on an otherwise idle machine, within the aim of 20 minutes (1,696 s at `584f7cc` beside the slice's sign-off).

The sign-off command `signoff` is a tool that the project needs. It is not part of the repository and is never changed by it.
