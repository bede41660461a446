R2: routing and sign-off of the front end
=========================================

R2 took ``tdec_front`` from its second clock tree (R1) through global and detailed routing, GDS and routed views, with the flow stages at commit ``50b875c``, and ran ``signoff run signoff/tdec_front.toml`` on the result.

First detailed routing
----------------------

The first detailed routing ran all 64 iterations and stopped with 12 markers, all at four demapper pins on the west edge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12.
   violation type: Rect Only
        srcs: net:dm_data[30]
        bbox = (0.0960, 92.3360) - (0.1280, 92.3840) on Layer M6

M6 allows only rectangles (``LEF58_RECTONLY``) and wires of 0.032 um, and the side-edge pins were 0.064 um tall, two tracks, so each wire joined its pin in an L. The router found another way in at most pins and not at these four, where the SRAM column leaves no M5 access. Global routing now narrows every horizontal-layer pin to the layer's wire width on its own track, and detailed routing keeps its database and reports what is left instead of stopping, so that sign-off can list any marker.

Second detailed routing
-----------------------

With the narrowed pins the router ended clean after three iterations, in 45 minutes on six threads instead of 85:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8652.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.        (3rd iteration)

=================== ============== ============== ========== ========================
Stage               Setup SS (ps)  Hold FF (ps)   Overflow   Notes
=================== ============== ============== ========== ========================
clock tree          +66.6          +13.8          --         2,896 hold buffers
global route        +30.2          +13.2          0          M2 54%, M3 56%
final (extracted)   +62.9          +5.3           --         0 router markers
=================== ============== ============== ========== ========================

The final figures are the flow's own, from OpenRCX and both corners loaded in one session. The sign-off figures are in ``signoff-front-end.txt``. The cell area is 5,946 um2 (59% of the core, against 56% before the tree), and the routed wire is 183 mm long with 338,267 vias.

Own checks on the routed front end
----------------------------------

``scripts/scan_shift.py`` and ``scripts/level_report.py`` ran on the R2 netlist and database (copies in ``build/own-front``):

.. code-block:: text

   pass chain 0: pattern back after 1137 cycles inverted, traced 1137 cycles inverted
   pass chain 1: pattern back after 1138 cycles straight, traced 1138 cycles straight
   pass chain 2: pattern back after 1137 cycles inverted, traced 1137 cycles inverted
   pass chain 3: pattern back after 1138 cycles straight, traced 1138 cycles straight
   scan shift tdec_front: PASS
   pass  utilization: 58.5% (4483 um2 of cells and 1404 um2 of SRAMs in a 10071 um2 core; target 56%, at most 61%)
   pass  slvt: 79352 cells, LVT 21092, RVT 51957, SLVT 6303 (7.9%, limit 25%)
   info  clock/clk: 4550 register clock pins at SS with propagated clocks, late insertion min 211.0, mean 223.4, max 239.4 ps, skew 28.3 ps
   info  clock/clk: 2 SRAM and partition clock pins, arrival 234.7 to 236.6 ps

The SRAMs, hung on the nearest ungated leaf after the tree, are clocked 11 to 13 ps after the registers' mean.

Sign-off misses and the rebuild
-------------------------------

The sign-off run left two misses of the front end's own. The grid dropped 0.53% on VDD and 0.60% on VSS against the partition's 0.5% share, worst at a clock buffer beside the SRAM column, so the partitions' M5 and M6 straps now stand every 2.7 um instead of 5.4. One TIEHI cell drove the unused set pins of 1,098 flops at an 18 ns slew, so the clock-tree stage now runs ``repair_tie_fanout`` first (1,098 TIEHI and 32 TIELO cells in the rebuild). The gate-level runs first failed at the first ring clock edge, where the bench judged ``ring_in_ready`` before an asynchronous reset that Verilator can miss at time 0 had acted; with the bench waiting two ring clock cycles, all 22 runs pass on the synthesized and routed netlists.
