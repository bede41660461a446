R10: partition views with slew and on-chip variation, the ring crossing's double reset, and the top from its floorplan
===================================================================================================================

Partition views read hold 15 to 25 ps better than flat timing
-------------------------------------------------------------

R9's flat timing of the engine missed hold at FF on the slices' exchange inputs (``u_slice1`` -19.7 ps) where the top, timed through the partitions' views, passed the same path (+5.9 ps). The same path in both analyses:

.. code-block:: text

   flat:  u_crossbar.xi_data[49] CLK 395.70  ->  u_slice1/xi_data_q[9] CLK 525.65, hold 11.34     slack -19.71
   top:   u_crossbar.xi_data[49] CLK 387.38  ->  u_slice1/clk 266.30, view hold constraint 153.22  slack  +5.93

Two causes were found. The views were written with an ideal clock edge, while the top drives each slice's ``clk`` pin from the south channel up the 2.16 um gap between partitions and gives it 56 to 105 ps of slew (the front end 33 to 35 ps), which slows the slice's first clock buffers by up to 14 ps at FF. And OpenSTA's ``write_timing_model`` sets the design's derates aside while it builds a view (``Sdc::moveDeratingFactors`` in its model maker), so the input constraints carry none of the slice's own 5% variation: the slice alone, with the derates removed, gives exactly the view's 153.22 ps for this pin, and 16.3 ps more with them.

``flow/views.tcl`` now sets the clock slew that the top gives (105 ps at the slices, 35 ps at the front end) and the median data-input slew (45, 30 and 20 ps at SS, TT and FF), writes the view, times every input from the clock edge with and without the derates, and ``scripts/view_ocv.py`` shifts each input's setup and hold constraints by the difference (``doc/budgets.rst``, Timing views). On the R9 top database the worst FF hold on the exchange inputs then reads -4.2, -17.3, -18.4 and +30.6 ps against flat timing's -4.9, -19.7, -16.5 and +33.5 ps.

Top grid: V6 spacing
--------------------

R9's DRC found 13,146 V6.S.1-2-3 markers in the top's grid. The stack from the M2 rails to the M7 straps had pdngen's default V6 arrays, eight cuts 34 nm apart (``via6_7_544_36_1_8_66_66``); ``flow/tdec_top/pdn.tcl`` now gives that connection ``-cut_pitch {0.34 0.08}``, and the rebuilt grid's V6 vias stand 308 nm apart in x and 48 nm in y.

Reset removal in shift
----------------------

R9 missed removal by 38 ps in ``shift`` from ``rst_n`` to ``u_core_reset.stage2``, a path that the flow never timed, because its mode drops hold from ``rst_n`` as ``func`` does. The flow's mode now times the release from the clock's mean arrival, as ``shift`` does, so that hold repair delays it.

Ring crossing: two core resets
------------------------------

A new phase of the ``core_reset`` test pulses ``rst_n`` twice, 0.5 to 4 ``ring_clk`` cycles apart, around a ring write to ``DRAIN`` (16 trials). On the RTL before this run the ring deadlocked in trial 0 at seeds 1 to 3:

.. code-block:: text

   BENCH FAIL: 1 errors in core_reset, first: nothing left the ring in place of packet 80220001, phase: two core resets around a ring write, trial 0

The second reset fell while the ring side's alive flag was still low from the first. The core side's synchronizer reset to 1 but reloaded the stale low, so the core raised ``core_alive`` 10.8 ns into the second reset; the ring side caught the low for one cycle only, raised a request on its old view, and the core side disarmed with that request already high. The core reset now also clears the ring side's copy of ``core_alive`` (``rtl/top/tdec_ring_crossing.sv``), and its release needs no synchronizer because ``core_alive`` is low on both sides of it. The bench passes 15 of 15 afterwards. The single-reset phase steps 4.1 ns a trial instead of 2.9 ns, since the ring side now refuses writes up to about 4.4 cycles after the data flit, and the old range gave no completed write.

Slice assertion at seed 3
-------------------------

R9's gate-level runs of the top's synthesized netlist failed at seed 3 on the slice assertion 'u_ext0 asked for two accesses in one cycle', 2 ns after reset. In that two-state run, ``u_core_reset.stage2`` starts at 0, so the slices' ``rst_n`` never falls, and the five register blocks on the gated ``pipe_clk`` (``start_line``, the stage valids, ``dummy_store``, ``forward_llr_store``, ``copy_store``) see no edge while the gate is closed. Two of them start at 1 and ask for two writes in the first cycle after the release. In silicon their ``DFFASRHQNx1`` clear is level-sensitive and holds them at 0 through reset, and with the assertion made non-fatal all 11 tests at seed 3 pass the bench's checks. A slice RTL change that lets ``pipe_clk`` run during reset would remove it in simulation; it needs the slice rebuilt and stays open.

Top rebuilt from the floorplan
------------------------------

The top was built again from synthesis on the final partition views (``flow/run.py tdec_top``, commit ``85449bf``), so that its floorplan reads the slices' final abstract and its grid has the new via pitch. Figures are the flow's own, with both corners loaded:

========================= ============ ========== ======== ===========================================
Stage                     Setup SS     Hold FF    Overflow Note
========================= ============ ========== ======== ===========================================
Clock tree                +17.7 ps     +13.8 ps   --       1,687 hold buffers (the views' new hold)
Global route              +17.0 ps     -1.5 ps    0        18 min; taps retuned by 1 or 2 buffers each
Detailed route            --           --         --       83.5 min, 0 markers
ECO, ``flow/eco.tcl``     +58.6 ps     +2.8 ps    --       stopped with DRT-1231, see below
ECO, swaps only           +58.6 ps     +2.8 ps    --       7 swaps, slew pins at SS 15 to 9
========================= ============ ========== ======== ===========================================

The ECO stage with buffers (27 hold buffers on the ``dm_data`` inputs of ``u_front`` at a 5 ps margin, and the slew splits) stopped in its incremental detailed route, 15.6 minutes into the first pass, at an untouched scan-enable pin, as the slice's did in R9:

.. code-block:: text

       Completing 60% with 334 violations.
   [ERROR DRT-1231] Pin u_crossbar.g_destination\[3\].g_source\[1\].u_queue.g_entry\[2\].word\[8\]$_DFFE_PP_/SE does not have access point

The router raises DRT-1231 when a worker takes a pin into a net from the net's existing wiring and none of the pin's access points lies inside the worker's routing box (``FlexDRWorker::initNet_term_helper``). In all three stops the pin was the scan-enable input of an SDFHx1 that the ECO had not touched, so the existing wire meets the pin away from every access point that the ECO session's pin access computed. This was not pursued further in this run. The ECO stage was run again as threshold-voltage swaps (``--swap-eco``), which needs no routing.

Sign-off set-up and the IR drop
-------------------------------

A fast sign-off run (every check but DRC, LVS, the RTL comparison, coverage and mutants) found two new misses, both from the ring crossing's change: the core reset's path into the ring side's synchronizer was an unlisted crossing, and in ``shift``, where ``test_mode`` passes ``rst_n`` straight to it, its recovery missed by 2.46 ns under the 1.25 ns bound between the clocks. The crossing is listed with the reset scheme, and in ``shift`` the path is bounded by one 10 ns shift period, with the reason in the SDC; both then pass. The gate-level runs (23 of 23) and the abstract comparison pass on this build.

IR drop stays at 5.48% on VDD and 4.97% on VSS, as in R9, at the centre node of ``u_slice3``; the other slices' centres read 3.3% to 4.9%, and the worst of the top's own cells 0.95% (``clkbuf_3_6__f_clk``, 0.6933 V). The same analysis with the partitions' power set to zero reads 0.95% too, at that cell:

.. code-block:: text

   u_slice3,VDD,M1,561.6150,109.7310,0.661656      (sign-off, 45 mW a slice)
   Worstcase IR drop: 6.68e-03 V   Percentage drop: 0.95 %     (partitions at 0 mW)

Each partition's power enters at one node, and reaches the top's M7 straps through the M6 pin shapes of the slice's abstract, which are 32 nm tall where the slice's supply straps are 0.288 um wide. Wider pins in the abstract, or denser M7 straps over the partitions, need a rebuild; the row stays open.

Top sign-off
------------

The full run (``signoff-top-r10.txt``, repository at ``b805718``) is ``SIGNOFF OPEN`` with 23 checks passed. It passes placement, the grid, size, structure, parasitics, corners, crossings (9 of 9), design, the abstract comparison, clocks, constraints, exceptions, SDC, routing, the bench (15 of 15), gate-level runs (22 of 22), power (199.7 mW, an estimate on typical SRAM views), coverage, mutants, LVS and DRC (0 judged markers on the 282 of the die's 1,408 windows that the tool drew; the V6 spacing class of R9 is gone). Setup passes at every corner and mode, +66.3 ps at SS. Open, each with its row in ``signoff/pending``:

================== ============================================================================================
Check              Miss
================== ============================================================================================
``slack``          hold -1.6 ps at FF on 22 of the die's ``dm_data`` inputs into ``u_front``, -1.2 ps at TT
``electrical``     9 pins over the 0.32 ns slew limit at SS, worst ``place1774/A`` 0.341 ns
``ir``             5.48% at the centre node of ``u_slice3`` (see above)
``rtl``            ``u_crossbar.xo_ready``'s next state undecided, and ``u_slice2``'s scan inputs
``equiv``          ``u_slice2``'s scan inputs (a ``tool:`` row)
``levels``         the slice's own run is open, and both partitions' runs predate the change in ``rtl/top``
================== ============================================================================================

Flat timing and the own checks
------------------------------

Flat timing of the R10 layouts (``flat-timing-r10.txt``) passes every inter-partition bus in ``func`` and ``shift`` at SS and FF. Against R9, the demapper stream went from +20.8 to +33.1 ps at SS, the reset into ``u_slice3`` from -9.6 to +119.8 ps, and the exchange inputs' hold at FF from -19.7 ps to at least +11.9 ps. It fails inside ``u_slice3``:

.. code-block:: text

   flat timing: violated: func SS all - - setup -8.6 ps   (u_config.code[0] to backward_partner[10])
   flat timing: violated: func FF all - - hold -5.7 ps    (u_addr.u_ram/addr_in[4])

The slice alone passes the same setup path by 2.25 ps, with its ``clk`` driven by a BUFx4; in the hierarchy the pin's slew is 71 ps and the path's launch and capture branches, which split at the pin, take it differently. The slice's margins need to cover the hierarchy's clock, which needs a slice rebuild. The first command's ``func_FF`` session stopped in ``read_sdc`` on a line that the constraints do not hold (``set_inpuut_delay``, line 124) and was run again on its own, with the same files; the cause was not found.

The four-state check and scan shift on the slice, the front end and the top through the partitions pass. The level report (``level-report-r10.txt``) fails the slice's utilization, 64.3% against 61%, as in R9; SLVT is 7.4%, 7.7% and 3.2%.

ECO route experiment
--------------------

To test the access-point explanation of DRT-1231, the top's ECO stage was run again from the routed database with the wires taken off every scan-enable net as well (59 nets beyond those of the changed cells), on 4 threads. The first pass of the incremental route finished, with 1,252 violations at 100%, where the stage had stopped at 60 to 70% before. ``flow/eco.tcl`` now does the same. The later passes brought the markers to 1,642, 239 and then 0 in the fourth guide-tiles pass, so the ECO with its 27 hold buffers and slew splits routed clean. Its figures after extraction (the flow's own, both corners loaded):

.. code-block:: text

   eco: before SS_setup_ps 58.61 SS_hold_ps 5.65 SS_slew_pins 15 FF_setup_ps 245.83 FF_hold_ps 2.80 FF_slew_pins 0
   eco: after  SS_setup_ps 57.45 SS_hold_ps 8.20 SS_slew_pins 0  FF_setup_ps 244.68 FF_hold_ps 4.92 FF_slew_pins 0

That database, made by a scratch copy of the stage on 4 threads, was not carried further; the flow's own ECO stage, now with the same change, is the next run of the top.

R11: the flow's own ECO stage on the R10 top
--------------------------------------------

With the change in ``flow/eco.tcl``, the top's ECO stage was run through the flow on 8 threads (``flow/run.py tdec_top --keep 12_detail_route``, commit ``666ceb7``): 27 hold buffers on the ``dm_data`` inputs, 9 slew splits, one tap buffer, 74 nets and the 59 scan-enable nets routed again, 0 markers after the fourth guide-tiles pass. The flow's figures after extraction are those of the experiment (setup +57.4 ps at SS, hold +4.9 ps at FF, no slew pin). A partial sign-off run (``signoff-top-r11-partial.txt``) passes slack at every corner and mode (setup +65.2 ps at SS, hold +1.4 ps at FF) and the electrical, routing, structure and placement checks; the only failures it prints are the R10 rows for slack and electrical, under which nothing fails any more, and they were removed. The full sign-off of this layout was not run in this session.

Flat timing of the R11 layouts (``flat-timing-r11.txt``, all four sessions in one run) matches R10's: every inter-partition bus passes (worst setup +28.5 ps at SS, worst hold +6.1 ps at FF), and the same two paths inside ``u_slice3`` fail (setup -8.6 ps, hold -5.7 ps). The partitions' sign-off runs were made again on their R9 layouts, since their configurations read the top's RTL: the front end passes with 28 checks (``signoff-front-end-r10.txt``) and the slice is open with 26 (``signoff-slice-r10.txt``), as before. Scan shift through every chain of the R11 top, through the partitions, passes (``scripts/scan_shift.py``, chains of 12,426 to 328 cycles).
