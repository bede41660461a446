P2: placement at the height that the 3:1 outline gives
======================================================

P2 placed every level at the common partition core height of 194.67 um (721 rows), which the specification derives from the 3:1 outline and the synthesized areas, and with the top's chains running west to east. The partitions shrank in width and the top came out at 3:1:

.. code-block:: text

   Floorplan of tdec_slice
     core at 56%           26080.7 um2 = 133.97 x 194.67 um (2481 sites by 721 rows)
   Floorplan of tdec_top
     front end 53.89 x 196.83 um, slice 136.13 x 196.83 um
     die 630.91 x 210.43 um, aspect 3.00

The slice still misses by 4.7 ps after detailed placement, within the 62 ps (5% of the period) that the RTL must reach before the clock tree. Its worst path has moved from the arrays to the block configuration, where the channel-word offsets of a new block size are computed with reciprocals:

.. code-block:: text

   Startpoint: u_config.next_length[8]$_DFFE_PN0P_
   Endpoint: u_config.offset_b[48]$_DFFE_PN0P_
         -4.7   slack (VIOLATED)

The configuration runs once a block, so one more pipeline stage costs nothing. The front end meets timing with 72.9 ps to spare, on its demapper input path. The top's worst path, in the flow's own mode:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_station_status.skid_data[16]$_DFFE_PP_
         -5.1   slack (VIOLATED)

The top first stopped in repair with ``RSZ-0025 max utilization reached``, because the partitions count as used area (91% of the core) and the shared repair script capped utilization at 70%. The top now has its own repair step without the cap. The top's channels then came out 12.10 um wide where a partition edge was snapped up to the 0.192 um block grid, over the specification's 12 um, and the floorplan check refused them:

.. code-block:: text

   FAIL  channels/width: port, neighbour and middle gaps and the south channel: 12.10 2.17 2.30 12.09 2.30 12.10 um (at most 12.00)

The channel setting of the top is now 11.8 um, so that a snapped edge stays within 12 um, and every channel measures 11.90 um. With the chains reordered, the scan-enable and scan-input paths that P1 missed by 565 and 131 ps are gone. The worst path left in the flow's own mode is the scan enable into the ring stations' skid registers, which sign-off does not time in ``func`` (the enable is held at 0) and times at 10 ns in ``shift``.

============== =============== ============== ========= ========= ===============
Level          Stage           Die (um)       WNS (ps)  TNS (ps)  SLVT share
============== =============== ============== ========= ========= ===============
``tdec_slice`` detailed place  136.1 x 196.8  -4.7      -47.6     7.4% of 72,302
``tdec_front`` detailed place  53.9 x 196.8   +72.9     0         8.4% of 31,679
``tdec_top``   detailed place  630.9 x 210.4  -5.1      -76.3     5.1% of 12,436
============== =============== ============== ========= ========= ===============

Hold, the clock trees, global routing and DRC were not run. The placed views of the partitions that the top reads are written before the clock tree, so the top's timing across the partition ports is an estimate.
