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
