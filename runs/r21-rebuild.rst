R21: both partitions rebuilt on the repaired RTL, scan enable into the ring domain
==================================================================================

R21 rebuilds both partitions from synthesis with the R19 RTL repairs, the freeze outline, the clock-tree stage's branch registers and ``pipe_clk`` root delay, and then the top on their views. It also times ``scan_en`` into the top's ``ring_clk`` flops.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix (commit)
   * - ``scan_en`` into the 328 ``ring_clk`` flops of chain 4 had no hold check in any mode
     - its input delay was referred to ``clk`` only, so those paths were a crossing, with hold cut by the clocks' false paths and setup held to a 10 ns bound
     - a second delay on ``scan_en`` referred to ``ring_clk`` (``-add_delay``) in ``shift`` and in the flow, and the two cross pairs through the port are false paths; ``flow_core_input_hold`` keeps the second delay (``ae48845``)
   * - the views' derate shift of an input with two clocks
     - ``flow/views.tcl`` referred each input to one clock
     - an input is timed against each clock that its paths start from, and the larger shift is written (``ae48845``)
   * - the slice's ECO stage stopped at its first setup repair with RSZ-0074 (global routes reaching 2 of 3 pins of the scan-in net ``_000480_``)
     - the global routes that the stage reads from the database miss a pin of that net; a new global route of every net in the stage failed the same way
     - a repair that stops with RSZ-0074 is repeated with ``-skip_buffering`` (sizing, swaps and buffer removal only) (``a6d5b01``; the new global route was ``ac5e82b``)
   * - the top's route stages ran on 4 threads
     - set when the top routed beside the partitions
     - 12 threads (``cd509c6``), since the top routes after both partitions

The run
-------

``flow/run.py`` ran each partition from its synthesis netlist at ``ae48845``, the slice on 8 threads to placement and 12 from its clock tree, the front end on 8 and 6. The front end ran every stage after synthesis in 49 minutes and its layout equals R20's: its sign-off at ``ae48845`` is ``SIGNOFF PASS tdec_front: 28 passed`` (runs/signoff-front-end-r21.txt), setup +44.3 ps, hold +4.63 ps, 15.59 mW (an estimate), with ``record`` within 2% of R20's recorded figures.

The slice's clock stage put three BUFx12f buffers at the root of the ``pipe_clk`` tree (1,360 registers, 37.1 ps before the registers' mean at SS, then 0.4 ps on placement's estimate). Its global route had no overflow and took 40.1 minutes with the front end's routing beside it (R19: 24.2), and ended at setup -11.9 ps at SS (an SRAM write-data pin) and hold -2.5 ps. Detailed routing took 96.4 minutes (R19: 82.4) and left one marker, the spacing of the 48 nm clock pin to the pin of ``ctl_busy``, which the final stage removes by narrowing the clock pin (review row L7).

The ECO stage read setup -19.3 ps at SS and hold -5.2 ps at FF on the extracted wires. Its first setup repair stopped with RSZ-0074, and the stage was changed and run again on the same routed database (``--keep 13_detail_route``, which keeps the three route stages although ``cd509c6`` changed ``flow/route_settings.tcl``, an input of theirs, only in the top's thread count). Without buffering, setup repair reached +0.68 ps with 3 resized cells and hold repair +5.03 ps with 62.

After the repair, the stage took the wires off every changed, scan-in and scan-enable net and routed them again. Its detailed route stopped after its second iteration with DRT-1231 at ``u_forward_array.stage_metrics[82]/RESETN``, a reset pin that the stage had not touched, and routed again without the wire of its net (``net13251``, 59 reset pins). That second route came down from 24,117 markers to 1,786 in five iterations and then stayed at 1,783 for eight more (3.7 minutes each). It was not converging, so it was stopped after 13 iterations, 2 hours 34 minutes into the stage. The router writes its marker report only when it ends, so the markers' kind and place were not seen.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - ``tdec_front``, every stage after synthesis
     - 49
     - +43.2
     - +4.63
     - the ECO stage's figures, equal to R20's
   * - ``tdec_slice`` clock tree
     - 8.3
     - +8.7
     - +4.3
     - three delay buffers at the ``pipe_clk`` root
   * - ``tdec_slice`` global route
     - 40.1
     - -11.9
     - -2.5
     - no overflow
   * - ``tdec_slice`` detailed route
     - 96.4
     - --
     - --
     - one marker (clock pin to ``ctl_busy`` pin)
   * - ``tdec_slice`` ECO
     - stopped after 154
     - -19.3, then +0.68 after repair
     - -5.2, then +5.03 after repair
     - second detailed route held at 1,783 markers

A diagnostic copy of the stage (not a flow run: the same database, code of ``a6d5b01`` with the reset net ``net13251``'s wire taken off beside the scan nets before the first route, and the router capped at 5 iterations) repaired the same 66 cells, took the wires off 139 changed and 7,285 scan nets, and routed with no DRT-1231: 10,227, 1,924, 1,723, 40 and 6 markers. The 6 left are the clock pin's spacing to ``ctl_busy``, three spacing, end-of-line and short markers of two signal nets against the M3 supply rails, and two recheck markers of one net. In the flow's timing it ended at setup -2.8 ps, then +4.34 ps after 20 swaps, and hold at FF -6.76 ps, which 219 swaps did not move, with 3 pins over their slew limit. The stall therefore lies in the stage's second route after DRT-1231, not in the repair, and the slice's hold after the reroute also needs work.

Not run
-------

The slice's final and views stages, its sign-off, the top's flow and sign-off, flat timing, ``make sdc-views`` and the own checks on R21. The last layouts signed off at every level remain R18's, on the RTL before the R19 repairs.
