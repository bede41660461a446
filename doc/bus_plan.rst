Bus plan
========

Every bus between partitions is registered at both ends, so each one is a single-cycle path whose budget is shared between the sending partition, the wire through the channel and the receiving partition. The partitions sit west to east in the order ``u_front``, ``u_slice0``, ``u_slice1``, middle channel, ``u_slice2``, ``u_slice3``, with a south channel under the slices and a port channel west of the front end. All four slices are placed in the same orientation, so the same port sides serve each copy.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 14 14 14

   * - Bus
     - Width
     - Route
     - Layers
     - Stations
     - Feedthroughs
   * - load
     - 128 data, valid, 3 type, 2 slice, 8 address (142)
     - ``u_front`` east edge to ``u_slice0`` west edge, then slice to slice, west to east, across the middle channel between ``u_slice1`` and ``u_slice2``
     - M4 and M6 through the slices and across the channels
     - one register in each slice
     - each slice passes the bus on to its east neighbour
   * - hard decisions
     - 32 data, valid and edge flag a lane; ``hd_in`` 3 lanes, ``hd_out`` 4 lanes (136 at the front end)
     - east to west, each slice adding its own lane 0
     - M4 and M6
     - one register in each slice
     - three lanes pass through each slice
   * - exchange
     - ``xo`` 20 and valid, ``xo_ready``, ``xi`` 20 and valid (43 a slice)
     - slice south edge, south channel to the crossbar in the middle channel
     - M4 and M6 in the south channel, M5 and M7 where it turns north
     - crossbar input and output registers only
     - none
   * - control and status
     - 8 a slice (start, order, first, tag, abort, busy, late) and the 2-bit slice position; 28 at the front end
     - south channel to iteration control in the middle channel; the front end's from its south-east corner
     - M4 and M6
     - one register at each end
     - none
   * - register ring
     - 32 data, valid and ready each way
     - north edge pins at the middle channel to the stations in the middle channel
     - M7
     - two ring stations
     - none
   * - demapper and decoded streams
     - 130 in, 69 out with handshakes
     - west edge pins through the port channel to ``u_front``
     - M4 to M7
     - registered in ``u_front``
     - none

The south channel carries about 130 signals west of the middle channel (the exchange and control buses of ``u_slice0``, ``u_slice1`` and ``u_front``) and about 100 east of it. At a 12 um height it offers about 250 M4 and 180 M6 tracks less the power straps, so both halves fit on those two layers. The load bus crosses the 12 um middle channel with 142 signals on M4 and M6, and crosses each slice's SRAM columns on M6, where the SRAMs leave the layer free.

The longest exchange route runs from the south edge of ``u_slice0`` to the crossbar, about 300 um, which takes about 200 ps with repeaters, so the exchange needs no station and keeps its latency of three cycles.
