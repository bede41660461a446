R19: three RTL repairs, scan enable timed in shift, and every level rebuilt
==========================================================================

Three defects were reproduced at the engine's ports from a clean reset with legal input, and two timing items were found eased. All five are mended in one new layout, built from an empty build folder by ``make -j3 signoff``.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Fix (commit)
   * - 3G blocks whose prime is 67, 97, 113, 131, 137, 139, 163, 197, 223, 227 or 241 (1,160 of the 5,075 sizes) decoded wrongly from the second iteration
     - ``tdec_front_prime`` shares one 10-bit shift-and-subtract remainder between the test of q against p - 1 and the reduction q mod (p - 1). ``period << shift`` and ``q << shift`` wrapped from q = 37 on, so r(T(i)) was wrong. A bit-level model of the two loops at 10 bits gives exactly these eleven primes; at 14 bits it gives none.
     - divisor and comparison 14 bits wide (``ae3461e``)
   * - an LTE block after a 3G block and a TBCC block: crossbar collisions, 34 to 800 wrong decisions
     - ``advance`` took the step rule from the code already applied. At the start that applies the next block, the slices that had held 3G waited for the odd phase while ``u_slice0``, which had held TBCC, took the start at once and ran one cycle ahead for the whole block.
     - ``mode_3g`` and ``mode_tbcc`` come from the code that the start applies in that start's own cycle (``ae3461e``)
   * - 3G early termination: "channel LLR word late" about 190 cycles after the stop
     - an abort on a cycle without a step cleared the three schedule counters, while the start line was cleared only at the next step, where the counters saw its stale start bit and ran the stopped half-iteration's recursion again
     - the counters, the channel fetch and the exchange output take the held abort (``abort_step``), and the fetch lets an abort override a start still in the start line (``ae3461e``)
   * - no sign-off mode timed ``scan_en``
     - ``func`` held it at 0 and ``shift`` at 1 by case analysis
     - ``shift`` holds only ``test_mode`` and times ``scan_en`` at the 10 ns shift period; the top's bound on ``scan_en`` into the ring domain applies in ``shift`` too (``ea7f7bd``)
   * - the top's views read hold at the ring inputs without on-chip variation
     - ``flow/views.tcl`` referred every input to ``clk``, so the ``ring_clk`` inputs were timed as crossings
     - each input is timed from the clock that its own paths start from (``ea7f7bd``)

The bench gains one run, ``+test=g3_tbcc_lte_25,g3_tbcc_lte_26,g3_et,g3_primes``, whose cases each start from their own power-up (``model/gen_cases.py``). On the RTL before the repairs it fails: ``g3_tbcc_lte_26`` fires the crossbar's one-hot assertion (34 of 512 LTE decisions wrong with assertions off), ``g3_et`` fires "channel LLR word late" in ``u_slice0`` (360 bits) and ``u_slice1`` (515 bits), and ``g3_primes`` mismatches 503 of 536 words. On the repaired RTL every one of the twelve runs passes (``signoff --only bench``: 16 of 16 items, 73 s of runs in all), the top's mutants are as before (29 of 30, 16 of 20) and ``tb/run_bus_latency.py`` passes (runs/bus-latency.txt).

The SLVT share check, ``scripts/check_vt_share.py``, also counted taps, fillers and decaps, which come in all three flavours. It now counts logic cells only (``03eaaca``); ``tests/model/test_vt_share.py`` shows the old check passing a netlist of one SLVT cell in three logic cells and ten physical cells at 7.7%, and the new one failing it at 33.3%.

The run
-------

``make -j3 signoff`` started at 10:50 in a clean clone of ``03eaaca`` with an empty build folder; the clone was moved to ``3cf95e6`` (bench cases and documents only, no flow input) before any sign-off. The slice's ECO stage stopped after 46.7 minutes in its incremental detailed route with DRT-1231 at ``u_exchange_in.g_entry[46].entry_value[6]$_DFF_P_/SI``, a scan-in pin that the ECO had not touched. ``6a0905c`` takes the wires off every scan-in net as well as every scan-enable net, and routes again without the named pin's wire should DRT-1231 recur. ``make -j3 signoff`` was started again at that commit; every stage up to detailed routing was kept (inputs unchanged in content), and the ECO, final and views stages of both partitions ran again. The front end's first ECO attempt of that restart was stopped after 10.7 minutes, because with the slice's ECO it used 42 of the 47 GB, and it ran again after the slice's, beside the slice's sign-off.

Flow stage times in minutes (``flow/run.py``'s report):

.. list-table::
   :header-rows: 1

   * - Level
     - synth to power grid
     - global place
     - resize, detail place
     - clock tree
     - global route
     - detail route
     - ECO
     - final, views
   * - ``tdec_slice``
     - 3.6
     - 7.9
     - 3.5
     - 5.6
     - 24.2
     - 82.4
     - 83.2
     - 6.8
   * - ``tdec_front``
     - 1.8
     - 2.3
     - 0.8
     - 1.1
     - 3.4
     - 20.6
     - 16.1
     - 2.6
   * - ``tdec_top``
     - 1.1
     - 1.2
     - 0.8
     - 5.1
     - stopped after 4.6
     -
     -
     -

The slice's ECO stage rerouted every scan-in and scan-enable net and ended, in the flow's timing, at setup +2.2 ps at SS and hold -3.4 ps at FF after its swaps (release 1.0: +1.7 and -4.3 ps); the front end's at +11.6 ps and +2.5 ps, after 77 changed cells and 3,540 scan nets rerouted. The flow reads its constraints before the parasitics (README, Known weaknesses), so its hold figure is not sign-off's.

Sign-off of the partitions
--------------------------

Both runs end ``SIGNOFF FAIL``, 26 checks passed, on ``clocks`` and ``record`` (runs/signoff-slice-r19.txt, runs/signoff-front-end-r19.txt). ``slack`` passes every item in ``func`` and in ``shift``, which now times ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdec_slice``
     - ``tdec_front``
   * - setup at SS, ``func``
     - +2.2 ps
     - +4.1 ps
   * - hold at FF
     - +4.52 ps
     - +4.27 ps
   * - setup at SS, ``shift`` (``scan_en`` timed)
     - +6,205 ps
     - +6,665 ps
   * - power (typical SRAM views: an estimate)
     - 44.80 mW
     - 15.66 mW
   * - IR drop
     - 0.223%
     - 0.175%
   * - clock skew, port skew at SS
     - 141.4 ps, 72.9 ps (``shift``), 68.0 ps (``func``)
     - 46.1 ps, 31.4 ps
   * - SLVT share of logic cells (``scripts/check_vt_share.py`` on ``final.v``)
     - 9.2% (7,475 of 80,882)
     - 11.5% (3,690 of 32,145)

What failed:

* Slice ``clocks``: ``port_skew/func/SS/clk`` is 68.0 ps against 62.5 ps. 19 of 3,877 port registers lie over it, the earliest ``dummy_at4[23]`` at 348.8 ps against the mean of 416.7 ps; TT (55.6 ps) and FF (48.1 ps) pass. This tree spreads the slice's registers over 141.4 ps, against 94.8 ps in release 1.0, and no flow step holds a partition's port registers near the mean.
* Front-end ``clocks``: clock slew at TT is 91.6 ps against 60 ps at ``u_reader.queue[5][21]/CLK``. The tree builder hung that register directly on ``clknet_5_0_0_clk``, a BUFx8 net that otherwise drives 17 leaf buffers, 12 um across and 18 um up from its driver.
* ``record`` at both levels: timed endpoints rose from 45,943 to 53,465 (slice) and from 18,896 to 22,348 (front end), because ``shift`` now times ``scan_en`` into every scan enable, and wire length moved by 4.3% and -2.7%. These figures move with the constraint change, and a run with ``--record`` writes them once the rest passes.

Each is in ``signoff/pending``.

The top
-------

The top started on these views at about 15:40. Its global route stopped with GRT-0116 after 4.6 minutes, with 484 overflowing edges (M2 89, M3 260, M4 39, M5 11, M6 85); release 1.0's top, on the same floorplan, routed with none. The cause was not analysed in this run, so the top has no R19 layout and no R19 sign-off.

After R19
---------

The partition floorplans derived each core's width from the current netlist at 56%, although the specification keeps the RTL-freeze outline for later RTL changes. On the R19 netlists the slice came out one site wider (136.458 um against 136.404 um) and the front end three (54.054 um against 53.892 um), which moved every partition and the top's east die edge by 0.384 um. The congestion of the top's global route lay in the south-east corner of ``u_slice3`` (x = 600 to 631 um, y = 0 to 40 um), on the nets of the tie cells of its unused ``hd_in_data`` pins; whether the shifted outline is its cause was not shown. From ``59a422c`` each partition keeps the freeze outline (slice 2,486 sites, front end 958), at which the R19 netlists fill 56.0% and 56.2%.

From ``010fa4d`` and ``495bc1e`` the partitions' clock-tree stage moves every register that the tree builder left on a branch net of the ungated tree to the nearest leaf net. On the R19 front end's routed database it finds exactly ``u_reader.queue[5][21]``, and on the R19 slice's clock-tree database none. The first version took the tree builder's dummy loads for clock buffers and moved 2,510 of the front end's registers; that run was stopped in global routing.

R20: the front end on the freeze outline
----------------------------------------

``flow/run.py tdec_front`` at ``495bc1e`` kept synthesis and ran every later stage: floorplan at 53.892 um (56.2%), clock tree with no register on a branch net, global route 2.6 minutes, detailed route 20.5, ECO 15.5 (34 changed cells, 3,554 scan nets rerouted, no violation; setup +43.2 ps at SS and hold +4.63 ps at FF in the flow's timing), final and views 2.3.

Its first sign-off, with ``--record``, passed every check and recorded its figures, and failed only on the two front-end rows of ``signoff/pending``, which had nothing left under them (runs/signoff-front-end-r20.txt): setup +44.3 ps at SS, hold +4.63 ps at FF, clock slew at TT 54.1 ps, port skew 24.6 ps, clock skew 42.5 ps, 15.59 mW (an estimate), IR drop 0.179%, utilization 58.1% as sign-off counts it, SLVT 11.6% of logic cells (3,705 of 31,949). The rows are removed (``a66df7f``), and the second sign-off on the same layout at that commit ends ``SIGNOFF PASS tdec_front: 28 passed`` (runs/signoff-front-end-r20b.txt), with the same figures and ``record`` within 2% of them.

The slice's early port registers
--------------------------------

Read on the R19 slice's routed database with its extracted parasitics at SS (the registers' mean 416.7 ps), the earliest leaf nets all belong to the tree behind the pipeline's clock gate, ``pipe_clk`` (``clknet_leaf_50`` to ``clknet_leaf_71_pipe_clk``, 349.1 to 356.4 ps, 10 to 23 registers each), and the latest to the channel fetch's gated unit clocks (up to 489.6 ps). The tree builder balances each gated tree apart from the others, so the whole ``pipe_clk`` tree, which holds the port registers that miss, arrives about 65 ps early. The clock stage now puts delay buffers between the pipeline's clock gate and its tree until the tree's mean lies within 10 ps of the registers' mean at SS (``clock_balanced_gates`` in the slice's settings). On the slice's clock-tree stage at the freeze outline it found the ``pipe_clk`` tree's 1,360 registers 37.1 ps before the mean on placement's estimate and added three BUFx12f buffers, leaving 0.4 ps. The stage ended after 8.4 minutes at setup +8.7 ps at SS and hold +4.3 ps at FF on placement's estimate (``build/tdec_slice/reports/cts.txt``); the slice has not been routed with it.

Not run
-------

The top's flow past global routing, its sign-off, flat timing, ``make sdc-views`` and the rest of the own checks. The slice has no layout on the freeze outline beyond detailed placement, and no flow step yet holds its port registers near the mean, so the last layouts signed off at every level remain R18's, on the RTL before these repairs.
