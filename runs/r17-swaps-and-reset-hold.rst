R17: swaps off the clock network, the core inputs' hold as sign-off times it, and hold at the partitions' pins
==============================================================================================================

R16 left three misses: the slice's port skew at SS (final-stage setup swaps had sped up 29 clock-tree buffers), the top's removal in ``shift`` at ``u_core_reset.stage2`` (-14.8 ps), and flat hold at FF on the status bus from ``u_front`` into the top (-5.9 ps). R17 fixes each at its cause and rebuilds from the stage that changed: the partitions from their ECO stage, the top from its scan stage on the partitions' new views. Commands: ``python3 flow/run.py LEVEL`` (8 threads a session, 12 for the slice's routing, 6 for the front end's, 4 for the top's), ``signoff run signoff/LEVEL.toml --record``, and ``scripts/own_checks.sh``.

Changes
-------

* ``flow/vt_swap.tcl`` (2a0ab8e): the threshold-voltage swaps leave every cell that drives a clock net alone, whether the tree builder typed the net as a clock or a clock reaches it in the timer (the top's taps and their delay buffers). A path's pins run back through the launch clock's tree, and R16's final stage had swapped 29 launch clock-tree buffers along with the data cells. ``flow/run.py`` now lists ``flow/vt_swap.tcl`` among the final stage's inputs, which it sources.
* ``flow/vt_swap.tcl`` (2359a9b): ``failing_endpoints`` converted its slack bound to seconds before ``find_timing_paths``, which converts it itself, so the bound was all but 0 and the hold swaps reached only endpoints below 0, not those under the 5 ps margin. Found by replaying the selection on the R16 top's final database. The hold swaps now take the 200 worst endpoints a round.
* ``constraints/tdec_top.sdc`` and ``flow/tdec_top/eco.tcl`` (2a0ab8e): in the flow, the core inputs' minimum delays move earlier by the reference register's largest lateness against a corner's mean, less 10 ps (``flow_core_input_hold``), and the top's ECO stage applies this again once it has read the extracted wires. The flow reads the constraints before any parasitics with two corners loaded, and ``at_mean_arrival`` there named ``u_core_reset.stage1``, 14.3 ps after the fast corner's mean on the extracted wires; sign-off named a register 8.6 ps before it. The timer checks recovery and removal by default (``sta::recovery_removal_checks_enabled`` reads 1), so R16's pending row, which blamed a disabled check, had the cause wrong. Replayed on the R16 top's final database, the flow reads the removal at -19.5 ps where sign-off read -14.4 ps.
* ``flow/tdec_top/eco.tcl`` and ``flow/eco.tcl`` (2a0ab8e): the top's ECO stage keeps 15 ps of hold at FF on every path that starts at a partition's pin, or ends at one from a top register, by a ``BUFx2_ASAP7_75t_R`` at the endpoint while its setup at SS keeps 40 ps. On R16 the views read the path into ``u_iteration.p2_ready_q`` at +5.2 ps and flat timing at -5.9 ps. Replayed on the R16 top, 20 endpoints fall under the margin.
* ``Makefile``: ``make sdc-views`` copies each level's effective constraints from its sign-off run, by mode and corner, into ``build/LEVEL/views/``; ``make signoff`` runs it. The front end's sign-off waits for the slice's route under ``make -j``.

Not changed, and seen in this run: the ECO stage runs its threshold-voltage touch-up only when hold at FF is below 0, not below its 5 ps margin (``flow/eco.tcl``), so the front end's ECO left hold at +0.75 ps in the flow's timing without a swap.

An interrupted first attempt: the slice's ECO stage was killed by the kernel for want of memory 26 minutes in (34 GB in detailed routing), when the front end's sign-off started beside it. It was run again from the start of the stage; the ``Makefile`` now keeps the two apart.

Slice
-----

==================================== ============================ ============================
Figure                               R16                          R17
==================================== ============================ ============================
Hold buffers (tree, route, ECO)      3,223 + 505 + 59             3,223 + 505 + 59
ECO                                  62 min of routing, 0 markers 70.5 min, 0 markers in its report
ECO's threshold-voltage swaps        --                           274 for hold (on the open clock pin's timing)
Final stage's swaps after the join   79, 29 of them clock buffers 19, none on the clock network
Setup SS / hold FF (flow, final)     +9.6 / +0.8 ps               +10.2 / +5.2 ps
==================================== ============================ ============================

The stages before the ECO were kept: their inputs did not change. The ECO stage still times a clock net that stands open at the wide pin until the final stage joins it (review row L7), so its own figures (setup +0.17 ps, hold -4.22 ps after its swaps) are not those of the final layout.

Sign-off: the first full run (``runs/signoff-slice-r17.txt``) passes every check but one, 26 of 27, and fails ``clocks`` only because nothing fails any more under the pending row for the port skew, which sign-off then asks to remove: setup +10.2 ps, hold +5.18 ps, 44.28 mW (typical SRAM views: an estimate), routing, LVS, drc, IR, mutants. With the row removed, the second full run is ``runs/signoff-slice-r17b.txt``.

Front end
---------

Its ECO, final and views stages ran again on their changed inputs and gave the R16 layout's figures (setup +19.4 ps, hold +0.75 ps in the flow). ``SIGNOFF PASS`` on its R17 run (``runs/signoff-front-end-r17.txt``): setup +19.4 ps, hold +0.23 ps, 15.59 mW (an estimate).

Top
---

The top was rebuilt from its scan stage on the partitions' R17 views. At the clock tree every tap stood 1.4 um (``u_front``) or 1.9 um (the slices) from its pin, as in R16 (setup +31.4 ps, hold +4.7 ps at FF on placement's estimate).

Global route ended with setup -30.7 ps and hold -207.9 ps at FF after repair. The cause was the register ring's clock: the placer put nine of the crossing's ring-side registers (``u_crossing.register_write_data``, ``register_index``, ``register_write``) in the south channel under ``u_slice1``, 150 um from the ring stations in the middle channel, the tree builder rooted the ``ring_clk`` tree beside them at (205, 9) um, and its branches to the stations ran 420 and 520 um in the global route. The nine registers were clocked 450 ps before the stations at FF, and hold into ``u_crossing.ring_state`` failed by 208 ps, where repair could not delay the paths, which the one-period bound from the core clock also holds. The tree was already 271 ps skewed at the tree stage (``10_cts.log``). The balance of the ring leaves in the ECO stage (eb27613) was added while the detailed route ran.

==================== =============== =============== ========= ============================================================
Stage                Setup SS (ps)   Hold FF (ps)    Markers   Time and changes
==================== =============== =============== ========= ============================================================
Clock tree           +31.4           +4.7            --        3.7 min
Global route         -30.7           -207.9          --        29.0 min, 205 hold buffers
Detailed route       --              --              0         32.4 min
ECO (extracted)      +40.7           -48.3           0         30.2 min (eb27613): taps back by 3, 2, 2, 1 and 1 delay buffers, 220 on the ring leaves (arrivals 319.0 to 729.2 ps at SS before), 14 at the partitions' pins, 11 slew pins mended
ECO 2 (extracted)    +40.5           -0.8            0         29.9 min (1a21b23): 97 more on the ring leaves (478.5 to 703.8 ps before), 1 at a partition's pin
ECO 3 (extracted)    +40.5           +5.1            0         36.2 min (01ac863): no ring leaf to pad, 1 delay buffer at a partition's pin
==================== =============== =============== ========= ============================================================

Each ECO round times the cells that it adds without their wires until it routes them. The first round padded the ring leaves before its slew repair put buffers into the ring tree's long branches (``eco_slew_33690`` alone takes 87 to 98 ps), so it came out of routing with the ring leaves still 225 ps apart; the second round, on the first's routed and extracted result, brought them to 49.7 ps (level report: ``ring_clk`` insertion 652.9 / 673.2 / 702.6 ps). The core inputs' hold offset was -10.5 ps on the extracted wires in both rounds: the register that ``at_mean_arrival`` named in R17 sat at the mean, so only the 10 ps allowance for sign-off's register applied.
The third round ran after the second round's sign-off (``runs/signoff-top-r17.txt``: ``SIGNOFF OPEN``, 28 checks passed, levels and removal among them, and only hold at FF open, -0.834 ps from ``u_station_control.response_data[29]`` to the scan input of ``u_station_control.response_status[0]``). Flat timing on that layout (``runs/flat-timing-r17.txt``) failed on the same path alone.

Sign-off and flat timing of the final layouts
---------------------------------------------

* ``tdec_top`` (``runs/signoff-top-r17b.txt``): ``SIGNOFF PASS``, 29 checks, levels among them: setup +39.3 ps at SS, hold +1.12 ps at FF, removal at ``u_core_reset.stage2`` passes in ``shift``, IR drop 1.26% on VDD and 1.33% on VSS (largest drop in its voltage files against 0.7 V), 197.3 mW for the engine (an estimate), drc 28 minutes.
* Flat timing (``runs/flat-timing-r17b.txt``): ``FLAT PASS`` in ``func`` and ``shift`` at SS and FF. Worst setup +11.2 ps inside ``u_slice0``, worst hold +0.7 ps at FF on the exchange out of ``u_slice0`` into the crossbar (2.3 ps from ``u_slice1``), where the top's ECO kept 15 ps through the views. The status bus from ``u_front`` that failed R16 by 5.9 ps passes.
* Own checks (``scripts/own_checks.sh``): 7 of 7 pass. Level report (``runs/level-report-r17b.txt``): slice utilization 60.7% and skew 102.1 ps (R16 after its swaps: 140.0 ps), front end 57.4%, SLVT 8.4%, 8.1% and 3.2%, clock-pin slew 14.8 to 23.6 ps at SS, the top's registers at 728.9 / 744.5 / 816.8 ps, the ring's at 652.5 / 672.8 / 702.0 ps.

Not run: ``make signoff`` from a clean checkout as one command; the partitions' stages before their ECO and the top's first two stages were kept because their inputs' content had not changed. Not checked: the ring-domain placement that the ECO's padding stands in for (review row L11).

Pictures of the final layouts, cells as a density map with SRAMs and partitions as blocks (``scripts/layout_picture.py``): ``tdec_top_final_r17.png`` (the top with both partitions drawn in) and ``tdec_slice_final_r17.png``.
