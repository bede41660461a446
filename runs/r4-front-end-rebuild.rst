R4: the front end on the denser grid
====================================

R4 rebuilt ``tdec_front`` from its power grid with the fixes of R2's sign-off misses, at commit ``4abf931``: M5 and M6 straps every 2.7 um instead of 5.4, and ``repair_tie_fanout`` ahead of the clock tree, which gave each tied pin its own tie cell:

.. code-block:: text

   [INFO RSZ-0042] Inserted 1098 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 32 tie TIELOx1_ASAP7_75t_L instances.

The denser straps took routing tracks, and detailed routing needed six stubborn-tile iterations and 65 minutes (against three iterations and 45 minutes in R2) before it ended clean. Setup lost 37 ps against R2:

=================== ============== ============== ========== ========================
Stage               Setup SS (ps)  Hold FF (ps)   Overflow   Notes
=================== ============== ============== ========== ========================
clock tree          +66.6          +13.8          --         2,896 hold buffers
global route        +19.1          +12.4          0          M2 54%, M3 56%, M5 26%
final (extracted)   +25.7          +1.9           --         0 router markers
=================== ============== ============== ========== ========================

The cell area is 5,996 um2 (60% of the core), with 182 mm of wire and 340,978 vias.

Sign-off
--------

``signoff run signoff/tdec_front.toml --record`` on the R4 layout (``signoff-front-end-r4.txt``) passed 24 checks, among them DRC, LVS, equivalence, crossings, all 22 gate-level runs, coverage, mutants and IR drop, now 0.219% (1.53 mV) against 0.53% and 0.60% in R2. Two misses are left:

.. code-block:: text

   fail hold/func/FF: -0.000671 ns (at least 0), dm_data[10] to u_input.entry1[10]$_DFFE_PP_/D; 1 of 8118 endpoints miss
   fail slew/func/FF: 12 pins over; worst _36200_/B 0.3257 ns (at most 0.32)

Setup at sign-off is +25.9 ps and the power 15.27 mW, an estimate because the SRAMs have typical views only and are taken at 1.5 mW each. Both misses are for an ECO on the routed database (a delay cell on the one input, larger drivers on the 12 nets), which has not been written yet.
