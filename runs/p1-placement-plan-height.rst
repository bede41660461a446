P1: first placement at the planned partition height
===================================================

The first placement of every level used the planned partition core height of 147.96 um and the working RTL of about commit ``da5384c`` (the slice was synthesized from the tree of that time). Both partitions placed at 56% utilization with every SRAM, pin and strap where the floorplan scripts put them.

.. code-block:: text

   Floorplan of tdec_top
     front end 70.58 x 150.12 um, slice 179.60 x 150.12 um
     channels: port and middle 12.00 um, south 12.10 um, between neighbours 2.16 um
     die 820.99 x 163.39 um, aspect 5.02

The slice synthesizes to 63,560 cells, 2.6 times the planned 24,000, so at the planned height the die came out 5:1 against the 3:1 that the specification requires. The common core height now follows from the outline: with the partitions' core areas adding up to 114,441 um2, ``3 c^2 + 3.36 c - A = 0`` gives ``c`` = 194.67 um (721 rows) and a die of about 630 x 210 um. Run P2 uses it.

The slice missed by 4.2 ps after detailed placement. Its worst path runs from the half-iteration order register through the branch-metric select into the forward array's add-compare-select, about 40 cells in one cycle:

.. code-block:: text

   Startpoint: interleaved$_DFFE_PN0P_
   Endpoint: u_forward_array.stage_metrics[85]$_DFFE_PN0P_
    104.8  262.1 v _084838_/Y (OA211x2_ASAP7_75t_SL)
    ...
     32.4 1189.2 ^ u_forward_array.stage_metrics[85]$_DFFE_PN0P__scan_mux/Y (AO22x1_ASAP7_75t_L)
           -4.2   slack (VIOLATED)

The array does the whole add, compare and select in its first loop stage and follows it with plain registers, so the next RTL change should spread the add and the compare over those stages. That gives the clock tree and routing their margin.

The top placed its own cells in the channels. In the flow's own mode, which leaves ``scan_en`` free at the 1.25 ns period, it missed by 565 ps on the scan-enable net across the 821 um die, and in sign-off's ``func`` mode by 131 ps on a scan input that entered the top's own chain segment in the middle channel from the west edge. Two changes follow for P2. The flow gives paths from ``scan_en`` eight core cycles, since the enable changes only at the 10 ns shift period, and sign-off still times it in ``shift``. Chains 0 to 3 now run west to east through ``u_front``, ``u_slice0`` and ``u_slice1``, the top's own flops in the middle channel, ``u_slice2`` and ``u_slice3``, with their outputs on the east edge, so that no scan wire crosses the die.

============== =============== ============== =============== ===============
Level          Stage           Die (um)       WNS (ps)        TNS (ps)
============== =============== ============== =============== ===============
``tdec_slice`` detailed place  178.4 x 150.1  -4.2            -34.7
``tdec_front`` detailed place  70.6 x 150.1   +108.0          0
``tdec_top``   global place    821.0 x 163.4  -564.6 (flow)   -434,753 (flow)
============== =============== ============== =============== ===============

Hold, global routing and DRC were not run.
