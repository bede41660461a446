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

The top started at about 15:15 on the partitions' new views.
