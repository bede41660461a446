R22: the ECO stage in sessions of its own and in two rounds at each partition
==============================================================================

R22 finishes the R21 partitions, whose stages up to detailed routing it keeps, with an ECO stage that routes in a session of its own and runs twice at each partition, and then builds the top on their views.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix (commit)
   * - the slice's ECO reroute after DRT-1231 held at 1,783 markers for eight iterations (R21)
     - the stage routed again in the session that had stopped, after a second incremental global route; a diagnostic copy that routed from the start with the named net's wire off came down to 6 markers in five iterations
     - the ECO stage runs as three steps, each in a session of its own: repair (``flow/eco.tcl``), route (``flow/eco_route.tcl``) and timing with swaps (``flow/eco_finish.tcl``); on DRT-1231 ``flow/run.py`` starts the route step again from the repair step's database, with the named net's wire taken off as well (``7f3db9c``)
   * - hold at FF -6.76 ps after the diagnostic's reroute, which 219 swaps did not move
     - the reroute of 7,285 scan nets and the new cells' wires change the paths that the repair had timed without them; the worst, ``forward_at8[5]``, has 138 ps of skew between launch and capture
     - each partition runs the ECO twice (``14_eco``, ``14_eco2``), as the top runs it three times; only the first round takes the scan nets' wires off (``7f3db9c``)
   * - the front end's second round changed one cell for hold at +4.63 ps (under the 5 ps margin, no miss), and its reroute stopped with DRT-1231 at an untouched scan-enable pin
     - each reroute of a routed block risks DRT-1231, which costs the route step a restart
     - a later round repairs hold only where the last round's reroute left a miss, and then to the margin (``053c218``)
   * - the slice's second round (336 hold buffers) stopped with DRT-1231 at an untouched scan-enable pin, as the front end's had
     - the later rounds kept the scan-enable nets' old wires
     - every round takes the wires off every scan-enable net, the first round off every scan-in net too (``1364de9``)
   * - a round with nothing to repair failed at the partitions (``return`` outside a procedure)
     - ``flow/eco.tcl`` is the partitions' stage script itself, and the top's sources it
     - the path ends with ``exit`` (``1364de9``)
   * - the top's first sign-off failed ``constrained`` (no bound on the paths from ``scan_en`` into the other clock's flops in ``shift``) and ``exceptions`` (the two false paths through ``scan_en`` covered no endpoint)
     - the cross pairs through ``scan_en`` were false paths in ``shift``, which removed the crossing's bound; a trial with 10 ns bounds through the port's loads passed ``constrained`` and still covered no endpoint in ``exceptions``, and a trial through the port's net stopped OpenROAD's sta with a segmentation fault
     - the crossing's bound is one core period of the mode, 10 ns in ``shift``, which holds the cross pairs and the reset bypass there; only the flow keeps the two false paths, so the flow's constraints are those that built the layout (``fe0f754``)

The run
-------

``flow/run.py LEVEL --keep 13_detail_route --to 16_views`` started both partitions at ``7f3db9c`` at 02:29, the slice on 12 route threads and the front end on 6 beside it. ``--keep`` kept the stages up to detailed routing of R21, which ``cd509c6`` had made stale only by the top's thread count in ``flow/route_settings.tcl``. While the two route steps ran together, a watcher script outside the flow paused the slice's route session for four minutes at 41 GB of the machine's 47, and later the front end's run was held between its rounds until the slice's first round ended.

The slice's first round repaired as in R21 (setup -19.3 ps at SS to +0.68 ps by 3 cells after RSZ-0074, hold -5.2 ps at FF to +5.03 ps by 62 buffers), took the wires off 139 changed and 7,285 scan-enable and scan-in nets, and routed. After two iterations the router stopped with DRT-1231 at ``u_forward_array.stage_metrics[82]$_DFFE_PN0P_/RESETN``, as in R21, and the route step started again from the repair step's database with that pin's net (``net13251``) off as well: 10,227, 1,924, 1,723 markers, and none at iteration 53. In the flow's timing the round ended at setup -2.80 ps, +4.34 ps after 20 swaps, and hold at FF -6.76 ps, which 219 hold swaps did not move, with three leaf clock-buffer inputs of the ``pipe_clk`` tree over the fast corner's slew limit. The round took 151.5 minutes.

The worst hold path after it, ``forward_stage[63]`` to ``forward_at8[5]``, has its capture clock at 337.0 ps and its launch at 199.2 ps at FF, and its scan mux drives 10.8 fF to the flop; the next two are ``ld_out_data[17]`` (-1.02 ps) and an SRAM write-data pin (-0.60 ps).

The front end's first round put 34 hold buffers on hold at FF -1.74 ps, took the wires off 68 changed and 3,554 scan nets, and routed with no marker in 21 minutes (6 threads beside the slice); it ended at setup +43.2 ps and hold +4.63 ps. Its second round at ``7f3db9c`` repaired one cell for hold under the 5 ps margin, and its route stopped with DRT-1231 at ``u_collect.queue[12][7]$_DFFE_PP_/SE``, a scan-enable pin of an untouched register with no new cell beside it; the run was stopped there. At ``053c218`` the round found nothing to repair and failed at its ``return``; at ``1364de9`` it passed its input on, and the final and views stages followed. Its sign-off at ``1364de9`` is ``SIGNOFF PASS tdec_front: 27 passed`` (runs/signoff-front-end-r22.txt; ``record`` not applicable with ``--record``): setup +44.3 ps, hold +4.63 ps, port skew 24.6 ps, 15.59 mW (an estimate), IR 0.179%, the figures that runs/signoff.csv held for R20. SLVT: 3,705 of 31,949 logic cells (11.6%, ``scripts/check_vt_share.py`` on ``final.v``).

The slice's second round at ``053c218`` repaired hold at FF from -6.76 ps with 336 buffers (138 endpoints under the margin) and split the three slew pins' net (``clknet_3_5_0_pipe_clk``, 12 leaf buffers behind a BUFx12f); its route, with the scan-enable wires kept, stopped with DRT-1231 at ``u_backward_list.g_holder[1].holder_value[56]$_DFF_P_/SE`` after 25 minutes and was stopped by hand. At ``1364de9`` the same repair took the wires off 633 changed and 223 scan-enable nets; after two iterations (5,803 and 1,363 markers, 45 minutes) the router stopped with DRT-1231 at ``backward_at3[18]$_DFF_PN0_/RESETN``, and the run was stopped before its restart. At ``584f7cc`` the round also takes the wires off every reset and set net: 633 changed nets and 4,060 scan-enable, reset and set nets.

At ``584f7cc`` the route took seven iterations with no DRT-1231 (7,119, 1,465, 1,186, 17, 2, 2 and 0 markers), and the round took 62.7 minutes. In the flow's timing it ended at setup +3.94 ps at SS, hold +10.42 ps at SS and -5.16 ps at FF, which 164 hold swaps did not move, and no pin over its slew limit. The ECO stage times the slice's clock net open at its clock pin (README, Known weaknesses); the final stage, after narrowing the pin and joining it to the net, read setup +3.9 ps at SS and hold +6.7 ps at SS and +3.9 ps at FF, and made no swap (2.7 minutes). SLVT: 7,643 of 80,932 logic cells (9.4%, ``scripts/check_vt_share.py`` on ``final.v``).

The slice's sign-off with ``--record`` started at 07:54 at ``584f7cc``, beside the top's flow, and is ``SIGNOFF PASS tdec_slice: 27 passed`` in 32 minutes (runs/signoff-slice-r22.txt; ``record`` not applicable with ``--record``): setup +3.9 ps at SS, hold +4.83 ps, port skew 57.6 ps (limit 62.5 ps), clock slew 49.9 ps, 44.81 mW (an estimate), IR 0.232%, DRC 0, shift setup +6,281 ps. Picture of the final layout: runs/tdec_slice_r22.png (``scripts/layout_picture.py`` on ``final.odb``).

The top
-------

The top started on the R22 views at 07:54 at ``584f7cc`` (``flow/run.py tdec_top --to 16_views``, 8 threads) and built its stages up to global routing; that session ended during global routing, and the run at ``7d2b6c3`` (the same flow inputs) kept them and went on. The clock-tree stage read setup +43.4 ps at SS and hold +4.9 ps at FF after repair (3.2 minutes). Global routing had no overflow; it read setup -15.9 ps at SS and hold -5.1 ps at FF before repair and +19.6 ps and -1.8 ps after it (19.0 minutes). Detailed routing ended with no marker in 19.5 minutes.

The first ECO round balanced the partition clock taps again (delay buffers taken off at ``u_front`` and three slices, each tap now within 4.9 ps of its target), put 125 delay buffers on 22 leaves of the ``ring_clk`` tree (mean leaf arrivals 178.9 to 332.0 ps at SS before, 282.5 to 297.8 ps after), and 153 hold buffers on hold at FF of -6.44 ps; it took the wires off 443 changed and 1,741 scan nets and routed in 24 iterations to no marker. It ended at setup +5.10 ps at SS and hold -3.08 ps at FF after 14 swaps (15.8 minutes). The second round put 31 hold buffers on hold at FF of -3.08 ps, one delay buffer at a partition pin and a slew buffer on one net, took the wires off 65 changed and 500 scan-enable, reset and set nets, and routed to no marker in four iterations: setup +3.98 ps, hold +1.82 ps at FF (14.4 minutes). The third round found nothing to repair. The final stage read setup +4.0 ps at SS and hold +1.8 ps at FF (0.9 minutes), and the views stage took 1.5 minutes. SLVT: 756 of 13,393 logic cells (5.6%, ``scripts/check_vt_share.py`` on ``final.v``). Picture: runs/tdec_top_r22.png (``scripts/layout_picture.py`` with both partitions drawn in).

The top's first sign-off at ``1ec0509`` failed ``constrained`` and ``exceptions`` at the cross pairs through ``scan_en`` (Changes, above) and was stopped after ``ir``. The second, at ``9f73b8a`` with 10 ns bounds through the port's loads, passed ``constrained``, failed ``exceptions`` and was stopped after ``gatesim``. Every other check that they ran passed. The constraint change at ``fe0f754`` leaves the flow's constraints as they were, so the top's stages were kept with ``--keep 15_final``. Its views stage ran again at ``9f73b8a``, whose bounds lengthened the setup arcs of ``scan_en`` to ``ring_clk`` (by 13.4 ps at SS), and at ``fe0f754``, which wrote the views of ``7d2b6c3`` byte for byte. The sign-off with ``--record`` at ``fe0f754`` is ``SIGNOFF PASS tdec_top: 29 passed`` in 56 minutes on eight jobs, with ``drc`` ending last at 3,350 s (runs/signoff-top-r22.txt; ``record`` not applicable with ``--record``): setup +50.7 ps at SS in ``func`` and +5,548.5 ps in ``shift``, hold +5.08 ps at FF, port skew 57.3 ps (limit 62.5 ps), clock slew 39.9 ps, 199.35 mW for the engine (an estimate: typical-only SRAM views), IR 1.34% (9.36 mV), DRC 0, lines 99.7%, branches 99.4%, mutants 29 of 30 and 16 of 20. Its exceptions cover 4,698 endpoints, against R18's 388, because the crossing's bound now holds the paths from ``scan_en`` into the other clock's flops in ``shift``.

``scripts/scan_en_shift.tcl`` reports the paths from ``scan_en`` in ``shift`` on the sign-off folder (runs/scan-en-shift-r22.txt): into the ``ring_clk`` flops, hold +296.6 ps at SS and +176.5 ps at FF, setup +6,253.9 ps at SS against ``ring_clk``, and +5,548.5 ps under the crossing's bound from the ``clk`` reference; into the ``clk`` flops, hold +44.4 ps at SS and +24.1 ps at FF (at ``u_front``'s pin).

Flat timing of the whole engine (``scripts/flat_timing.py`` at ``fe0f754``, runs/flat-timing-r22.txt) is FLAT PASS: least setup +3.9 ps at SS, inside ``u_slice3``, and least hold +4.6 ps at FF, at an SRAM write-data pin inside ``u_front``; every exchange bus passes, the least being the exchange out of ``u_slice3`` at +15.7 ps of hold at FF. The own checks at ``1ec0509`` passed six of seven (four-state check, bus latency, scan shift at every level, flat timing); the level report fails on the slice's utilization, 61.4% against the project's bound of 61% (runs/level-report-r22.txt), after the second ECO round's 336 hold buffers; the front end is at 57.6%. The level report was run again at ``fe0f754`` with the same result. ``make sdc-views`` wrote the 18 constraint views from the three sign-off folders.

Not run
-------

``make -j3 signoff`` from an empty build folder at the final commit: the partitions' layouts come from R21's stages up to detailed routing and R22's ECO rounds, each at the commit named above, and the top's stages from ``7d2b6c3`` with the views stage again at ``fe0f754``.
