R5: an ECO stage on the routed front end
========================================

R5 added the stage ``14_eco`` (``flow/eco.tcl``) between detailed routing and the final stage of each partition, and ``13_eco`` at the top, and ran it on the front end's R4 routing at commit ``c903b70``. It repairs what sign-off found after R4: hold at FF 0.7 ps short at one input, and 12 pins 6 ps over the 0.32 ns slew limit at FF.

Cause of the slew miss
----------------------

The fast libraries bound every input pin at 320 ps (``default_max_transition : 320``), while the slow ones bound only their output pins and leave inputs at 4,000 ps. The flow's repair works at the slow corner, where slews are larger, so it never saw the far end of the net that ``dm_valid`` fans out on: one BUFx24 drives 128 write-enable gates of the input register across the partition, and the last twelve pins saw 0.3257 ns at FF.

What the stage does
-------------------

1. Extract the routed database in a session of its own (``flow/extract.tcl``) and time it at both corners. Extraction in the same session drops the router's patch wires from the database in memory; the first trial routed after it and found 369,716 violations, and was stopped.
2. On each net with a pin over its slew limit at either corner, move the loads at least as far from the driver as the nearest such pin behind a new buffer at their centre.
3. Repair setup below 0 and hold below 5 ps, the margin that flat timing takes off a block's hold.
4. Lock every unchanged cell, legalize, take the wires off the nets of new and resized cells, reroute globally and in detail, and time the result from a new extraction.

Result
------

From ``build/tdec_front/reports/eco_changes.txt``:

.. code-block:: text

   before SS_setup_ps 25.69 SS_hold_ps 26.35 SS_slew_pins 0 FF_setup_ps 222.07 FF_hold_ps 1.88 FF_slew_pins 12
   slew net net1306: 12 loads behind BUFx4_ASAP7_75t_R at 1.78 185.09
   changed or new cells 3
   nets rerouted 6
   violations 0
   after SS_setup_ps 6.80 SS_hold_ps 34.54 SS_slew_pins 0 FF_setup_ps 203.12 FF_hold_ps 7.17 FF_slew_pins 0

Hold repair found one endpoint under the 5 ps margin, ``u_input.entry1[10]`` behind ``dm_data[10]``, and gave it two buffers. The new buffer adds a stage to the ``dm_valid`` path, which now sets the worst setup slack (+6.8 ps at SS, from +25.7). The router's first iteration over the whole partition takes most of the stage's 31 minutes; it ended with 0 violations.

The sign-off run on this layout is in ``signoff-front-end-r5.txt``.
