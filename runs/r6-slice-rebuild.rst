R6: the slice on the denser grid
================================

R6 rebuilt ``tdec_slice`` from its power grid with the fixes that R4 brought the front end: M5 and M6 straps every 2.7 um instead of 5.4, and a tie cell for each tied pin ahead of the clock tree. Every stage from the power grid on ran with the stage scripts of commit ``4abf931``, which the later commits up to this record leave unchanged for these stages; the routing stages ran on twelve threads.

=================== ============== ============== ========== ==========================================
Stage               Setup SS (ps)  Hold FF (ps)   Overflow   Notes
=================== ============== ============== ========== ==========================================
clock tree          -4.0           -22.7          --         11,504 hold buffers, RSZ-0064 at the end
global route        -77.2 / +1.7   -34.0 / +14.0  0          before / after repair; 1,301 hold buffers
=================== ============== ============== ========== ==========================================

Global routing used 56% of M2, 54% of M3, 35% of M4 and 24% of M5 and M6, and took 62 minutes, most of it in repair. The cell area is 16,894 um2 (65% of the core).

Detailed routing
----------------

The router's first pass over the slice took about 45 minutes and left 21,718 violations; the next passes took about as long until the count fell, and it reached two violations in its sixth pass, about three hours and forty-five minutes after the stage began:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21718.
   [INFO DRT-0199]   Number of violations = 2828.
   [INFO DRT-0199]   Number of violations = 1783.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0267] cpu time = 02:35:43, elapsed time = 00:15:00, memory = 27678.01 (MB), peak = 32421.84 (MB)

The last two violations stayed through the stubborn-tile passes to the router's 64th and last pass; the stage took 302 minutes and its memory peaked at 32 GB. Both are M4 spacing at the first read-data pin of an SRAM, at the same place on each side of the slice:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:chan_rdata\[0\] inst:u_ext0.u_ram
   	bbox = (17.7760, 77.4240) - (17.8000, 77.4720) on Layer M4
   violation type: Metal Spacing
   	srcs: net:addr_rdata\[0\] inst:u_ext1.u_ram
   	bbox = (118.5500, 77.4240) - (118.5740, 77.4720) on Layer M4

The ECO stage was skipped (``flow/run.py tdec_slice --skip 14_eco``) so that sign-off could start within the session, and the final stage wrote the GDS (``tdec_slice_routed.png``). Its extracted timing, the flow's own with both corners loaded:

.. code-block:: text

   SS_setup_ps -10.8
   FF_hold_ps -4.0

The routed slice has 524 mm of wire and 886,906 vias.

The hold buffers of the clock tree (11,504, most of them on scan shift paths between clock-gated groups whose branches differ by up to 80 ps, as in R1) are a quarter of the slice's cells and much of the router's work. Balancing the gated branches better in the tree, so that those buffers are not needed, is the first step to a shorter slice route.
