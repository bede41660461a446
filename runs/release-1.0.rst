Release 1.0: ``make -j3 signoff`` from a clean checkout
=======================================================

The release run rebuilds every level from a clean checkout of commit ``46724ae`` (the flow, constraints, RTL and bench of run R17) with an empty ``build/``, signs each level off, writes the constraints by mode and runs the own checks, all by one command:

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make -j3 signoff

No stage was kept from an earlier run, so no database carries a ``--keep``, ``--skip`` or ``--swap-eco`` stamp. The command started at 12:31 and its output is summarised below; the thread counts are the flow's own (8 a session, 12 for the slice's routing, 6 for the front end's, 4 for the top's, and ``-j 8`` for each sign-off run).

Partitions
----------

Flow stage times, in minutes (``flow/run.py``'s own report):

.. list-table::
   :header-rows: 1

   * - Level
     - synth
     - scan to power grid
     - global place
     - resize
     - detail place
     - clock tree
     - global route
     - detail route
     - ECO
     - final
     - views
   * - ``tdec_slice``
     - 1.8
     - 1.2
     - 5.5
     - 0.9
     - 1.1
     - 4.1
     - 13.1
     - 67.7
     - 62.1
     - 2.7
     - 1.8
   * - ``tdec_front``
     - 0.8
     - 0.8
     - 1.6
     - 0.2
     - 0.4
     - 0.9
     - 3.4
     - 16.9
     - 12.8
     - 0.7
     - 0.9

The partitions were routed side by side and reached their views at about 15:15. Each ECO stage ended, in the flow's own timing, as in R17: the slice at setup +1.7 ps (SS) and hold -4.3 ps (FF) after its swaps (R17: +0.2 and -4.2 ps), the front end at +19.4 ps and +0.8 ps. The flow reads its constraints before the parasitics (README, Known weaknesses), so its hold figure is not the sign-off one; the final stage reads the slice at +11.7 ps and +5.2 ps.

Sign-off of the partitions (runs/signoff-slice-release-1.0.txt and runs/signoff-front-end-release-1.0.txt, rendered from each run's report by ``scripts/signoff_summary.py``, since the two runs print side by side):

* ``tdec_slice``: ``SIGNOFF PASS tdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``. Setup +11.7 ps at SS, hold +5.14 ps at FF, 44.28 mW (typical SRAM views: an estimate), utilization 61.0% as sign-off counts it, IR drop 0.197% (1.38 mV), clock skew 94.8 ps, 19.3 minutes.
* ``tdec_front``: ``SIGNOFF PASS tdec_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``. Setup +19.4 ps at SS, hold +0.23 ps at FF, 15.59 mW (an estimate), the same figures as R17.

Both runs' ``record`` check passes: every main figure lies within 2% of the R17 rows of runs/signoff.csv.

Top
---

The top started at about 15:15 on the partitions' new views and reached its views at 17:33. Stage times in minutes: synthesis to detailed placement 3.4, clock tree 3.6, global route 14.0 (no overflow), detailed route 36.3 (0 markers), ECO rounds 30.9, 25.1 and 0.6, final 0.8, views 0.6.

The first ECO round padded 23 register-ring clock leaves with 107 delay buffers (R17: 317 over three rounds, on a placement that had put nine ring-side registers in the south channel) and put 16 delay buffers on partition-pin paths; routed, it left hold at FF at -0.8 ps. The second round added one more and ended at setup +36.6 ps and hold +5.0 ps in the flow's timing, and the third found nothing to repair.

Sign-off of the top (runs/signoff-top-release-1.0.txt): ``SIGNOFF FAIL tdec_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults``.

* ``clocks``, 15 of 16 items: ``port_skew/func/SS/clk`` is 70.4 ps against the 62.5 ps bound. One of the four port registers, ``u_crossbar.in_message[3][2]``, the top's last flop on scan chain 3, which drives ``scan_out[3]``, is clocked at 768.0 ps against the mean of 697.6 ps. R17's top, on a different placement of the same flow, passed this item. The flow stitches the top's own flops at the chain ends and places and clocks them with no regard to their port.
* ``record``, 17 of 18 items: cell area 1,879.3 um2 against the 1,955.5 um2 recorded for R17 (3.9%, against 2%), mostly the 210 ring delay buffers that this build did not need. ``make signoff`` does not record its runs, so runs/signoff.csv still holds R17's rows.
* Everything else passes: setup +39.7 ps at SS, hold +5.03 ps at FF (R17: +39.3 and +1.12 ps), levels (both partitions' runs on the same GDS), removal, IR, DRC, LVS, equivalence and the RTL comparison, 197.2 mW for the engine (an estimate), wire length 164,990 um.

``make`` stopped after the top's failing sign-off, so ``make sdc-views`` and ``make own-checks`` were run by hand in the same checkout on the same build, with no other change.

Pictures of the release layouts (``scripts/layout_picture.py``, cells as a density map, SRAMs and partitions as blocks): ``tdec_top_release_1.0.png`` with both partitions drawn in, ``tdec_slice_release_1.0.png``, ``tdec_front_release_1.0.png``, and the README's ``layout_small.png``.

Own checks
----------

``make`` stopped at the top's failing sign-off, so ``make sdc-views`` (18 constraint files written) and ``make own-checks`` ran by hand at 18:02 in the same checkout: ``own checks: 7 passed, 0 failed`` in about 27 minutes.

* Flat timing (runs/flat-timing-release-1.0.txt): FLAT PASS in ``func`` and ``shift`` at SS and FF. Least setup +11.7 ps at SS inside ``u_slice0``, +22.4 ps on the demapper stream; least hold +1.6 ps at FF on the exchange out of ``u_slice3`` into the crossbar (+1.8 ps from ``u_slice0``).
* Level report (runs/level-report-release-1.0.txt): utilization 60.7% in the slice and 57.4% in the front end, SLVT 8.4%, 8.1% and 3.3%, clock-pin slew 14.8 to 23.3 ps at SS; the top's registers at 726.4 / 745.5 / 819.8 ps, the register ring's at 281.8 / 301.4 / 321.2 ps (R17, after padding: 652.5 / 672.8 / 702.0 ps).
* The four-state check, the bus latency of the bench's 11 runs, and the scan shift through every chain of the slice, the front end and the top pass.

Against the README
------------------

The README's targets table took the release figures: the partitions' sign-off figures are the R17 ones within 1.5 ps of setup and 0.04 ps of hold, the top's hold rose from +1.12 to +5.03 ps, flat hold from +0.7 to +1.6 ps, and the top fails two items, both listed in signoff/pending. The release is not signed off at the top.

What went unchecked: the release's sign-off figures are not recorded in runs/signoff.csv. The bus plan's tracks, the port budgets' final table and the integration notes give R17's layouts, not the release's; the release differs from R17 mainly in the register ring's clock tree.
