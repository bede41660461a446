Bus plan
========

Every bus between partitions is registered at both ends, so each one is a single-cycle path whose budget is shared between the sending partition, the wire through the channel and the receiving partition. The table gives the routes and layers of the routed top of run R17 (Tracks, below). The partitions sit west to east in the order ``u_front``, ``u_slice0``, ``u_slice1``, middle channel, ``u_slice2``, ``u_slice3``, with a south channel under the slices and a port channel west of the front end. All four slices are placed in the same orientation, so the same port sides serve each copy.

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
     - M6 across the gaps and, with some on M4, across the middle channel; M6 over a slice's SRAM columns, M4 and M6 between them
     - one register in each slice
     - each slice passes the bus on to its east neighbour
   * - hard decisions
     - 32 data, valid and edge flag a lane; ``hd_in`` 3 lanes, ``hd_out`` 4 lanes (136 at the front end)
     - east to west, each slice adding its own lane 0
     - as the load
     - one register in each slice
     - three lanes pass through each slice
   * - exchange
     - ``xo`` 20 and valid, ``xo_ready``, ``xi`` 20 and valid (43 a slice)
     - slice south edge, south channel to the crossbar in the middle channel
     - M5 at the slice's south edge, M2, M4 and M6 along the south channel, M3 and M5 into the middle channel
     - crossbar input and output registers only
     - none
   * - control and status
     - 8 a slice (start, order, first, tag, abort, busy, late) and the 2-bit slice position; 28 at the front end
     - south channel to iteration control in the middle channel; the front end's from its south-east corner
     - M5 at the partition's south edge, M2, M4 and M6 along the south channel
     - one register at each end
     - none
   * - register ring
     - 32 data, valid and ready each way
     - north edge pins over ``u_slice1``, east along the strip above the slice to the stations in the middle channel
     - M2, M4 and M6 in the strip, M2 and M4 in the middle channel
     - two ring stations
     - none
   * - demapper and decoded streams
     - 130 in, 69 out with handshakes
     - west edge pins through the port channel to ``u_front``
     - M2, M4 and M6 to the port buffers, M2 from there to ``u_front``
     - registered in ``u_front``
     - none

The south channel carries about 130 signals west of the middle channel (the exchange and control buses of ``u_slice0``, ``u_slice1`` and ``u_front``) and about 100 east of it. At a 12 um height it offers about 250 M4 and 180 M6 tracks less the power straps, so both halves fit on those two layers. The load bus crosses the 12 um middle channel with 142 signals on M4 and M6, and crosses each slice's SRAM columns on M6, where the SRAMs leave the layer free.

The longest exchange route runs from the south edge of ``u_slice0`` to the crossbar, about 300 um, which takes about 200 ps with repeaters, so the exchange needs no station and keeps its latency of three cycles.

Slack and latency of the routed engine
--------------------------------------

Every bus was timed flat on the layouts of run R17 (the slice and front end after their ECO stages, the top after its third ECO round) by ``scripts/flat_timing.py``, which reads each level's routed netlist and each partition copy's own SPEF (runs/flat-timing-r17b.txt, FLAT PASS). Setup is at SS and hold at FF, both in ``func``, except on the scan links, which are timed in ``shift`` alone. No bus has less slack in ``shift`` than in ``func``; the hard-decision links between slices, the exchange in, control and status have no path in ``shift``, where ``scan_en`` holds their registers in the chains. The exchange in rows include ``xo_ready``. From R17 the top's own flops stand at the end of the chains, after ``u_slice3``, so each scan link between partitions is one wire from the sender's ``scan_out`` to the receiver's ``scan_in``, and the flat figures of a sender's output and its receiver's input are one path.

The tightest figures are the exchange out's hold at FF, +0.7 ps from ``u_slice0`` and +2.3 ps from ``u_slice1`` into the crossbar's input registers, and the demapper stream's setup at SS, +19.8 ps. The top's ECO stage kept at least 15 ps of hold on these paths as the partitions' timing views read them (runs/r17-swaps-and-reset-hold.rst), so the views read them about 14 ps better than the flat netlist does. The flat margin is small, and the README lists it among the weaknesses.

=============== ============ ============ ============== ============== ==================== ================
Bus             From         To           Setup SS (ps)  Hold FF (ps)   Latency bound        Measured latency
=============== ============ ============ ============== ============== ==================== ================
load            ``u_front``  ``u_slice0`` +425.8         +31.9          1 cycle              1 cycle
load            ``u_slice0`` ``u_slice1`` +320.2         +96.3          1 cycle              1 cycle
load            ``u_slice1`` ``u_slice2`` +331.7         +101.1         1 cycle              1 cycle
load            ``u_slice2`` ``u_slice3`` +348.6         +106.4         1 cycle              1 cycle
hard decisions  ``u_slice3`` ``u_slice2`` +632.9         +74.8          1 cycle              1 cycle
hard decisions  ``u_slice2`` ``u_slice1`` +618.4         +72.5          1 cycle              1 cycle
hard decisions  ``u_slice1`` ``u_slice0`` +620.1         +60.3          1 cycle              1 cycle
hard decisions  ``u_slice0`` ``u_front``  +672.3         +35.2          1 cycle              1 cycle
exchange out    ``u_slice0`` top          +215.0         +0.7           3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice1`` top          +371.3         +2.3           3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice2`` top          +293.6         +6.3           3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice3`` top          +102.9         +16.3          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice0`` +483.9         +44.8          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice1`` +584.7         +23.7          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice2`` +342.3         +27.4          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice3`` +270.2         +73.7          3 cycles, xo to xi   3 (LTE); see below
control         top          ``u_slice0`` +751.1         +60.0          1 cycle              1 cycle
control         top          ``u_slice1`` +598.1         +106.3         1 cycle              1 cycle
control         top          ``u_slice2`` +400.0         +145.7         1 cycle              1 cycle
control         top          ``u_slice3`` +307.7         +185.9         1 cycle              1 cycle
control         top          ``u_front``  +685.9         +67.9          1 cycle              1 cycle
status          ``u_slice0`` top          +508.1         +9.3           1 cycle              1 cycle
status          ``u_slice1`` top          +457.8         +8.9           1 cycle              1 cycle
status          ``u_slice2`` top          +290.2         +63.1          1 cycle              1 cycle
status          ``u_slice3`` top          +179.1         +118.7         1 cycle              1 cycle
status          ``u_front``  top          +731.0         +16.6          1 cycle              1 cycle
reset           top          ``u_front``  +36.9          +254.7         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice0`` +114.5         +257.6         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice1`` +229.1         +169.9         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice2`` +274.7         +153.4         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice3`` +143.3         +227.7         8 cycles to dm_ready 2; dm_ready 2 to 4
demapper stream die pins     ``u_front``  +19.8          +31.8          1 cycle              1 cycle
decoded stream  ``u_front``  die pins     +42.0          +35.2          1 cycle              1 cycle
scan            die pins     ``u_front``  +7,068.6       +34.3          1 shift cycle        not measured
scan            ``u_front``  ``u_slice0`` +9,404.0       +46.4          1 shift cycle        not measured
scan            ``u_slice0`` ``u_slice1`` +9,351.7       +143.6         1 shift cycle        not measured
scan            ``u_slice1`` ``u_slice2`` +9,337.0       +147.1         1 shift cycle        not measured
scan            ``u_slice2`` ``u_slice3`` +9,371.0       +155.4         1 shift cycle        not measured
scan            ``u_slice3`` top          +9,486.3       +27.4          1 shift cycle        not measured
register ring   die pins     top          not timed flat not timed flat none stated          2 ring_clk cycles
=============== ============ ============ ============== ============== ==================== ================

The latency bounds come from these rules:

* A slice passes every load word on to its east neighbour one cycle later (interface description, Load words).
* Every other partition port is registered inside its partition (specification, Port budgets), so a hard-decision link, a control or status line and each of the die's streams takes one cycle from register to register, and each scan link one shift cycle.
* The exchange takes exactly three cycles from a slice's ``xo`` register to the destination's ``xi`` register, against the specification's limit of 6 (specification, Exchange latency). The exchange out and in buses are the first and the last of these cycles. The bench's figure ``exchange_latency_cycles`` measures the three cycles as a whole, and reads 3 in the R17 sign-off run (runs/signoff-top-r17b.txt).
* The release of ``rst_n`` and of ``ring_rst_n`` is followed by ``dm_ready`` and ``ring_in_ready`` within the bounds of the specification's reset table (specification, Register ring and resets). The specification states no latency for a ring access.

The measured latencies come from ``tb/run_bus_latency.py``, which binds ``tb/tdec_bus_monitor.sv`` into the engine, runs the bench's 12 runs on the RTL, follows each bus from its sending register to its receiving register, and fails on a bus over its bound or with no sample (runs/bus-latency.txt). The bench itself checks what the die's ports show: the release of each reset to its ready, and the exchange in the drain sweep. The script was seen to fail on a bad input: with the LTE exchange-out bound set to 2 cycles in a copy of the bench, 9 of the then 11 runs stop with "3 cycles, over its bound of 2" and it prints ``BUS LATENCY FAIL``.

* Load and hard decisions take one cycle a hop, so the load reaches ``u_slice0`` to ``u_slice3`` 1 to 4 cycles after ``u_front`` sends it, and each slice's hard decisions reach ``u_front`` 1 to 4 cycles after the slice sends them.
* The exchange takes 3 cycles in every LTE run and in the drain sweep. In 3G, colliding messages queue in the crossbar, and a message took 4 to 30 cycles; the limit of 6 cycles holds without contention, which only LTE's contention-free interleaver guarantees.
* The partitions' ``rst_n`` follows the die's by 2 cycles, and ``dm_ready`` rises 2 to 4 cycles after the release; ``ring_in_ready`` rises 2 to 4 ``ring_clk`` cycles after that of ``ring_rst_n``, and a passing ring packet takes 2 ``ring_clk`` cycles.
* The scan links are not measured, because the bench holds ``scan_en`` low; ``scripts/scan_shift.py`` shifts a pattern through every chain of the routed levels instead.

The register ring runs from the die pins to the stations in the middle channel and reaches no partition pin, so flat timing has no path to time it through. The top's own sign-off times it with the rest of the top, and its slack check passes at every corner and mode on R17 (runs/signoff-top-r17b.txt).

Tracks
------

The tracks were counted on the routed top of run R17 after its third ECO round (``build/tdec_top/final.odb``) and, for the feedthroughs inside a slice, on the routed slice of run R17 after its ECO stage (``build/tdec_slice/final.odb``), by ``scripts/bus_tracks.py`` (runs/bus-tracks-r17.txt and runs/bus-tracks-slice-r17.txt). The script crosses each channel with a cut line and counts every routed wire segment that crosses it, layer by layer, once for each track that it takes. The free tracks of a layer are its tracks across the cut less those that a supply wire, a via of the power grid or an obstruction takes within a wire's half width and spacing. A bus net is followed from its partition pin or die pin through repeaters only, so its count ends at the first register or gate. The wires that the crossbar's registers and queues use between themselves are counted as the crossbar's own. The strips over a partition are the 0.95 um between the top of its abstract's obstructions and the die's north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 20 20

   * - Bus
     - Channel or feedthrough
     - Bus wires
     - Free tracks
     - All signal wires
   * - load, ``u_front`` to ``u_slice0``
     - gap ``u_front`` to ``u_slice0``
     - M6 142
     - M6 3,076
     - M6 278
   * - load, ``u_slice0`` to ``u_slice1``
     - gap ``u_slice0`` to ``u_slice1``
     - M6 142
     - M6 3,076
     - M6 244
   * - load, ``u_slice1`` to ``u_slice2``
     - middle channel
     - M4 14, M6 128
     - M4 4,101, M6 3,076
     - M4 336, M6 223
   * - load, ``u_slice2`` to ``u_slice3``
     - gap ``u_slice2`` to ``u_slice3``
     - M6 142
     - M6 3,076
     - M6 244
   * - hard decisions, ``u_slice3`` to ``u_slice2``
     - gap ``u_slice2`` to ``u_slice3``
     - M6 102
     - M6 3,076
     - M6 244
   * - hard decisions, ``u_slice2`` to ``u_slice1``
     - middle channel
     - M4 9, M6 93
     - M4 4,101, M6 3,076
     - M4 336, M6 223
   * - hard decisions, ``u_slice1`` to ``u_slice0``
     - gap ``u_slice0`` to ``u_slice1``
     - M6 102
     - M6 3,076
     - M6 244
   * - hard decisions, ``u_slice0`` to ``u_front``
     - gap ``u_front`` to ``u_slice0``
     - M6 136
     - M6 3,076
     - M6 278
   * - tied hard-decision inputs of ``u_slice3``
     - strip over ``u_slice3``, half way across
     - M2 10, M4 14, M6 10
     - M2 69, M4 55, M6 41
     - M2 10, M4 14, M6 10
   * - tied hard-decision inputs of ``u_slice3``
     - gap ``u_slice2`` to ``u_slice3``
     - M2 8, M4 3
     - M2 5,103, M4 4,101
     - M2 8, M4 3
   * - exchange out, each slice
     - the slice's south edge
     - M5 21
     - M5 2,842
     - M5 64 or 65
   * - exchange in, each slice
     - the slice's south edge
     - M5 21 (``u_slice2`` also M2 1, M3 2)
     - M5 2,842
     - M5 64 or 65
   * - exchange ready, each slice
     - the slice's south edge
     - M5 1
     - M5 2,842
     - M5 64 or 65
   * - exchange out and in, ``u_slice3``
     - south channel under the gap ``u_slice2`` to ``u_slice3``
     - M2 16, M4 18, M6 3
     - M2 271, M4 248, M6 186
     - M2 39, M4 29, M6 10
   * - exchange out and in, ``u_slice2`` and ``u_slice3``
     - south channel at the middle channel's west edge
     - M6 9
     - M2 253, M4 247, M6 185
     - M2 86, M4 156, M6 104
   * - exchange, the crossbar's own wires
     - south channel under the gap ``u_slice0`` to ``u_slice1``
     - M2 32, M4 45, M6 11
     - M2 240, M4 248, M6 186
     - M2 69, M4 104, M6 42
   * - exchange, the crossbar's own wires
     - south channel at the middle channel's west edge
     - M2 65, M4 107, M6 48
     - M2 253, M4 247, M6 185
     - M2 86, M4 156, M6 104
   * - exchange, the crossbar's own wires
     - south channel at the middle channel's east edge
     - M2 83, M4 112, M6 53
     - M2 238, M4 247, M6 185
     - M2 96, M4 141, M6 74
   * - exchange, the crossbar's own wires
     - middle channel, entry from the south channel
     - M3 100, M5 19
     - M3 314, M5 235, M7 164
     - M3 137, M5 71, M7 9
   * - control and status, ``u_front``
     - the front end's south edge
     - M5 26
     - M5 1,123
     - M5 37
   * - control and status, each slice
     - the slice's south edge
     - M5 10, M3 up to 2
     - M3 3,789, M5 2,842
     - M3 up to 6, M5 64 or 65
   * - control and status
     - south channel under the gap ``u_front`` to ``u_slice0``
     - M2 10, M4 9, M6 7
     - M2 271, M4 248, M6 186
     - M2 12, M4 13, M6 11
   * - reset
     - each partition's south edge
     - M5 1
     - M5 1,123 (front end), 2,842 (slice)
     - M5 37 (front end), 64 or 65 (slice)
   * - scan, with ``scan_en`` and ``test_mode``
     - each partition's south edge
     - M5 10
     - M5 1,123 (front end), 2,842 (slice)
     - M5 37 (front end), 64 or 65 (slice)
   * - scan, the ``scan_en`` and ``test_mode`` trees of the top's flops
     - middle channel
     - M2 22, M4 32
     - M2 4,212, M4 4,101
     - M2 407, M4 336
   * - register ring
     - strip over ``u_slice1``, beside the middle channel
     - M2 13, M4 32, M6 25
     - M2 69, M4 55, M6 41
     - M2 15, M4 32, M6 25
   * - register ring
     - middle channel
     - M2 25, M4 43, M6 2
     - M2 4,212, M4 4,101, M6 3,076
     - M2 407, M4 336, M6 223
   * - demapper stream
     - port channel, between the pins and the port buffers
     - M2 109, M4 10, M6 2
     - M2 4,374, M4 3,372, M6 2,234
     - M2 121, M4 49, M6 28
   * - demapper stream
     - port channel, between the port buffers and ``u_front``
     - M2 130
     - M2 4,374
     - M2 215
   * - decoded stream
     - port channel, between the pins and the port buffers
     - M2 7, M4 39, M6 26
     - M2 4,374, M4 3,372, M6 2,234
     - M2 121, M4 49, M6 28
   * - decoded stream
     - port channel, between the port buffers and ``u_front``
     - M2 72
     - M2 4,374
     - M2 215
   * - every bus
     - over each partition, half way up
     - none
     - M7 1,872 over a slice, 742 over the front end
     - none
   * - load in, inside a slice
     - west SRAM column
     - M4 8, M6 134
     - M2 1,433, M4 1,185, M6 2,178
     - M2 203, M4 130, M6 196
   * - hard decisions out, inside a slice
     - west SRAM column
     - M2 9, M4 40, M6 61
     - M2 1,433, M4 1,185, M6 2,178
     - M2 203, M4 130, M6 196
   * - load in, inside a slice
     - middle of the slice
     - M2 4, M4 6, M6 6
     - M2 3,481, M4 3,603, M6 2,178
     - M2 948, M4 1,095, M6 420
   * - load out, inside a slice
     - middle of the slice
     - M2 17, M4 127, M6 70
     - M2 3,481, M4 3,603, M6 2,178
     - M2 948, M4 1,095, M6 420
   * - hard decisions out, inside a slice
     - middle of the slice
     - M4 47, M6 52
     - M2 3,481, M4 3,603, M6 2,178
     - M2 948, M4 1,095, M6 420
   * - load out, inside a slice
     - east SRAM column
     - M2 1, M4 9, M6 131
     - M2 1,377, M4 1,426, M6 2,178
     - M2 196, M4 86, M6 164
   * - hard decisions in, inside a slice
     - east SRAM column
     - M2 45, M4 21, M6 13
     - M2 1,377, M4 1,426, M6 2,178
     - M2 196, M4 86, M6 164
   * - hard decisions out, inside a slice
     - east SRAM column
     - M2 29, M4 26, M6 20
     - M2 1,377, M4 1,426, M6 2,178
     - M2 196, M4 86, M6 164

The chains cross every gap straight on M6, one track for each bit, and use under a tenth of the layer's tracks there. Only in the middle channel do some of them drop to M4 past the cells of the channel, with 14 load wires and 9 hard-decision wires crossing there on M4. Inside a slice the load bus crosses the west SRAM column with 134 of its 142 wires on M6 and the east one with 131 of 141, where the SRAMs block M1 to M4 and the slice's supply straps take 864 of the 3,042 M6 tracks.

The crossbar's registers and queues were placed along the south channel under ``u_slice0`` to ``u_slice2``, not only in the middle channel. The exchange of ``u_slice0`` and ``u_slice1`` therefore reaches its crossbar registers within the south channel under its own slice, and the crossbar's own wiring carries it on to the middle channel. ``u_slice3`` sends and receives its exchange along the south channel to and from the crossbar's registers under ``u_slice2``. The busiest cut of the south channel, at the middle channel's west edge, carries 346 signal wires on 685 free tracks of M2, M4 and M6, and the planned 250 M4 and 180 M6 tracks of a 12 um channel are there as 247 and 185.

The register ring's 70 pins stand on the north edge over ``u_slice1``, and their wires run east to the middle channel in the strip between the slices' obstructions and the die edge. Beside the middle channel they take 70 of the strip's 165 free tracks. The tied hard-decision inputs of ``u_slice3``, the chain's open east end, are tied partly through the same strip over ``u_slice3`` (34 wires half way across it). No wire crosses any partition on M7 at half its height.
