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

Slack and latency of the routed engine
--------------------------------------

Every bus was timed flat on the layouts of run R11, the top after its ECO stage with the front end and slices of run R9, by ``scripts/flat_timing.py``, which reads each level's routed netlist and each partition copy's own SPEF (runs/flat-timing-r11.txt). Setup is at SS and hold at FF, both in ``func``, except on the scan links, which are timed in ``shift`` alone. No bus has less slack in ``shift`` than in ``func``. The exchange in rows include ``xo_ready``. The scan output of one partition and the scan input of the next are one link wherever their figures agree, and the top's own flops in the middle channel stand between ``u_slice1`` and ``u_slice2``.

=============== ============ ============ ============== ============== ==================== ================
Bus             From         To           Setup SS (ps)  Hold FF (ps)   Latency bound        Measured latency
=============== ============ ============ ============== ============== ==================== ================
load            ``u_front``  ``u_slice0`` +485.7         +17.7          1 cycle              1 cycle
load            ``u_slice0`` ``u_slice1`` +376.5         +100.7         1 cycle              1 cycle
load            ``u_slice1`` ``u_slice2`` +390.9         +107.5         1 cycle              1 cycle
load            ``u_slice2`` ``u_slice3`` +435.3         +86.6          1 cycle              1 cycle
hard decisions  ``u_slice3`` ``u_slice2`` +535.5         +97.6          1 cycle              1 cycle
hard decisions  ``u_slice2`` ``u_slice1`` +549.7         +69.2          1 cycle              1 cycle
hard decisions  ``u_slice1`` ``u_slice0`` +548.7         +56.2          1 cycle              1 cycle
hard decisions  ``u_slice0`` ``u_front``  +567.8         +56.7          1 cycle              1 cycle
exchange out    ``u_slice0`` top          +171.4         +16.1          3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice1`` top          +366.0         +6.1           3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice2`` top          +293.3         +7.8           3 cycles, xo to xi   3 (LTE); see below
exchange out    ``u_slice3`` top          +109.5         +36.6          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice0`` +385.9         +11.9          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice1`` +544.8         +16.0          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice2`` +320.6         +27.3          3 cycles, xo to xi   3 (LTE); see below
exchange in     top          ``u_slice3`` +255.6         +59.8          3 cycles, xo to xi   3 (LTE); see below
control         top          ``u_slice0`` +784.6         +14.9          1 cycle              1 cycle
control         top          ``u_slice1`` +615.7         +83.0          1 cycle              1 cycle
control         top          ``u_slice2`` +421.3         +209.6         1 cycle              1 cycle
control         top          ``u_slice3`` +342.4         +144.0         1 cycle              1 cycle
control         top          ``u_front``  +719.8         +52.3          1 cycle              1 cycle
status          ``u_slice0`` top          +514.7         +39.2          1 cycle              1 cycle
status          ``u_slice1`` top          +488.6         +31.6          1 cycle              1 cycle
status          ``u_slice2`` top          +386.0         +53.9          1 cycle              1 cycle
status          ``u_slice3`` top          +236.0         +142.7         1 cycle              1 cycle
status          ``u_front``  top          +706.8         +35.2          1 cycle              1 cycle
reset           top          ``u_front``  +95.5          +148.4         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice0`` +51.6          +160.1         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice1`` +216.4         +85.0          8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice2`` +151.1         +134.3         8 cycles to dm_ready 2; dm_ready 2 to 4
reset           top          ``u_slice3`` +131.0         +137.9         8 cycles to dm_ready 2; dm_ready 2 to 4
demapper stream die pins     ``u_front``  +28.5          +22.2          1 cycle              1 cycle
decoded stream  ``u_front``  die pins     +40.4          +32.6          1 cycle              1 cycle
scan in         die pins     ``u_front``  +7,076.2       +25.6          1 shift cycle        not measured
scan out        ``u_front``  top          +9,514.7       +30.2          1 shift cycle        not measured
scan in         top          ``u_slice0`` +9,514.7       +30.2          1 shift cycle        not measured
scan out        ``u_slice0`` top          +9,460.0       +55.8          1 shift cycle        not measured
scan in         top          ``u_slice1`` +9,460.0       +55.8          1 shift cycle        not measured
scan out        ``u_slice1`` top          +9,541.1       +23.7          1 shift cycle        not measured
scan in         top          ``u_slice2`` +9,469.1       +65.1          1 shift cycle        not measured
scan out        ``u_slice2`` top          +9,530.4       +39.7          1 shift cycle        not measured
scan in         top          ``u_slice3`` +9,530.4       +39.7          1 shift cycle        not measured
scan out        ``u_slice3`` die pins     +7,232.0       +62.4          1 shift cycle        not measured
register ring   die pins     top          not timed flat not timed flat none stated          2 ring_clk cycles
=============== ============ ============ ============== ============== ==================== ================

The latency bounds come from these rules:

* A slice passes every load word on to its east neighbour one cycle later (interface description, Load words).
* Every other partition port is registered inside its partition (specification, Port budgets), so a hard-decision link, a control or status line and each of the die's streams takes one cycle from register to register, and each scan link one shift cycle.
* The exchange takes exactly three cycles from a slice's ``xo`` register to the destination's ``xi`` register, against the specification's limit of 6 (specification, Exchange latency). The exchange out and in buses are the first and the last of these cycles. The bench's figure ``exchange_latency_cycles`` measures the three cycles as a whole, and reads 3 in the R10 sign-off run (runs/signoff-top-r10.txt).
* After the release of ``rst_n``, ``dm_ready`` rises within 8 cycles, and after that of ``ring_rst_n``, ``ring_in_ready`` rises within 4 ``ring_clk`` cycles (specification, Register ring and resets). The specification states no latency for a ring access.

The measured latencies come from ``tb/run_bus_latency.py``, which binds ``tb/tdec_bus_monitor.sv`` into the engine, runs the bench's 11 runs on the RTL, follows each bus from its sending register to its receiving register, and fails on a bus over its bound or with no sample (runs/bus-latency.txt). The bench itself checks what the die's ports show: the release of each reset to its ready, and the exchange in the drain sweep. The script was seen to fail on a bad input: with the LTE exchange-out bound set to 2 cycles in a copy of the bench, 9 of the 11 runs stop with "3 cycles, over its bound of 2" and it prints ``BUS LATENCY FAIL``.

* Load and hard decisions take one cycle a hop, so the load reaches ``u_slice0`` to ``u_slice3`` 1 to 4 cycles after ``u_front`` sends it, and each slice's hard decisions reach ``u_front`` 1 to 4 cycles after the slice sends them.
* The exchange takes 3 cycles in every LTE run and in the drain sweep. In 3G, colliding messages queue in the crossbar, and a message took 4 to 30 cycles; the limit of 6 cycles holds without contention, which only LTE's contention-free interleaver guarantees.
* The partitions' ``rst_n`` follows the die's by 2 cycles, and ``dm_ready`` rises 2 to 4 cycles after the release; ``ring_in_ready`` rises 2 to 4 ``ring_clk`` cycles after that of ``ring_rst_n``, and a passing ring packet takes 2 ``ring_clk`` cycles.
* The scan links are not measured, because the bench holds ``scan_en`` low; ``scripts/scan_shift.py`` shifts a pattern through every chain of the routed levels instead.

The register ring runs from the die pins to the stations in the middle channel and reaches no partition pin, so flat timing has no path to time it through. The top's own sign-off times it with the rest of the top, and passes slack at every corner and mode on R11 (runs/signoff-top-r11-partial.txt).

Tracks
------

The tracks were counted on the routed top of run R11 (``build/tdec_top/final.odb``) and, for the feedthroughs inside a slice, on the routed slice of run R9 (``build/tdec_slice/final.odb``), by ``scripts/bus_tracks.py`` (runs/bus-tracks-r11.txt and runs/bus-tracks-slice-r9.txt). The script crosses each channel with a cut line and counts every routed wire segment that crosses it, layer by layer, once for each track that it takes. The free tracks of a layer are its tracks across the cut less those that a supply wire, a via of the power grid or an obstruction takes within a wire's half width and spacing. A bus net is followed from its partition pin or die pin through repeaters only, so its count ends at the first register or gate. The wires that the crossbar's registers and queues use between themselves are counted as the crossbar's own.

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
     - M4 15, M6 141
     - M4 4,101, M6 3,076
     - M4 339, M6 243
   * - load, ``u_slice2`` to ``u_slice3``
     - gap ``u_slice2`` to ``u_slice3``
     - M6 142
     - M6 3,076
     - M6 245
   * - hard decisions, ``u_slice3`` to ``u_slice2``
     - gap ``u_slice2`` to ``u_slice3``
     - M6 102
     - M6 3,076
     - M6 245
   * - hard decisions, ``u_slice2`` to ``u_slice1``
     - middle channel
     - M4 8, M6 102
     - M4 4,101, M6 3,076
     - M4 339, M6 243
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
     - north strip over ``u_slice3``
     - M2 11, M4 11, M6 12
     - M2 68, M4 54, M6 40
     - M2 11, M4 11, M6 12
   * - exchange out, each slice
     - the slice's south edge
     - M5 21
     - M5 2,841
     - M5 63 or 64
   * - exchange in, each slice
     - the slice's south edge
     - M5 21
     - M5 2,841
     - M5 63 or 64
   * - exchange ready, each slice
     - the slice's south edge
     - M5 1
     - M5 2,841
     - M5 63 or 64
   * - exchange out and in, ``u_slice3``
     - south channel under the gap ``u_slice2`` to ``u_slice3``
     - M2 16, M4 25, M6 1
     - M2 271, M4 248, M6 186
     - M2 26, M4 34, M6 8
   * - exchange out and in, ``u_slice2`` and ``u_slice3``
     - south channel at the middle channel's west edge
     - M4 1, M6 7
     - M2 243, M4 247, M6 185
     - M2 97, M4 146, M6 98
   * - exchange, the crossbar's own wires
     - south channel under the gap ``u_slice0`` to ``u_slice1``
     - M2 52, M4 52, M6 11
     - M2 236, M4 248, M6 186
     - M2 75, M4 113, M6 46
   * - exchange, the crossbar's own wires
     - south channel at the middle channel's west edge
     - M2 65, M4 109, M6 44
     - M2 243, M4 247, M6 185
     - M2 97, M4 146, M6 98
   * - exchange, the crossbar's own wires
     - south channel at the middle channel's east edge
     - M2 77, M4 102, M6 52
     - M2 244, M4 247, M6 185
     - M2 92, M4 139, M6 82
   * - exchange, the crossbar's own wires
     - middle channel, entry from the south channel
     - M3 81, M5 27
     - M3 316, M5 236, M7 165
     - M3 145, M5 66, M7 4
   * - control and status, ``u_front``
     - the front end's south edge
     - M5 26
     - M5 1,123
     - M5 37
   * - control and status, each slice
     - the slice's south edge
     - M5 9 or 10, M3 up to 7
     - M3 3,787 or 3,788, M5 2,841
     - M3 up to 7, M5 63 or 64
   * - control and status
     - south channel under the gap ``u_front`` to ``u_slice0``
     - M2 9, M4 12, M6 5
     - M2 271, M4 248, M6 186
     - M2 11, M4 17, M6 10
   * - reset
     - each partition's south edge
     - M5 1
     - M5 1,123 (front end), 2,841 (slice)
     - M5 37 (front end), 63 or 64 (slice)
   * - scan, with ``scan_en`` and ``test_mode``
     - each partition's south edge
     - M5 10
     - M5 1,123 (front end), 2,841 (slice)
     - M5 37 (front end), 63 or 64 (slice)
   * - scan, the ``scan_en`` and ``test_mode`` trees of the top's flops
     - middle channel
     - M2 21, M4 24
     - M2 4,193, M4 4,101
     - M2 428, M4 339
   * - register ring
     - north strip over ``u_slice1``, beside the middle channel
     - M2 8, M4 32, M6 30
     - M2 68, M4 54, M6 40
     - M2 10, M4 32, M6 30
   * - register ring
     - middle channel
     - M2 30, M4 19
     - M2 4,193, M4 4,101
     - M2 428, M4 339
   * - demapper stream
     - port channel, between the pins and the port buffers
     - M2 74, M4 43, M6 1
     - M2 4,374, M4 3,372, M6 2,234
     - M2 85, M4 83, M6 27
   * - demapper stream
     - port channel, between the port buffers and ``u_front``
     - M2 130
     - M2 4,374
     - M2 206
   * - decoded stream
     - port channel, between the pins and the port buffers
     - M2 7, M4 39, M6 26
     - M2 4,374, M4 3,372, M6 2,234
     - M2 85, M4 83, M6 27
   * - decoded stream
     - port channel, between the port buffers and ``u_front``
     - M2 72
     - M2 4,374
     - M2 206
   * - every bus
     - over each partition, half way up
     - none
     - M7 1,871 to 1,881 over a slice, 742 over the front end
     - none
   * - load in, inside a slice
     - west SRAM column
     - M2 1, M6 141
     - M2 1,461, M4 1,181, M6 2,178
     - M2 146, M4 160, M6 205
   * - hard decisions out, inside a slice
     - west SRAM column
     - M2 26, M4 57, M6 46
     - M2 1,461, M4 1,181, M6 2,178
     - M2 146, M4 160, M6 205
   * - load out, inside a slice
     - middle of the slice
     - M2 6, M4 77, M6 74
     - M2 3,592, M4 3,603, M6 2,178
     - M2 1,010, M4 1,078, M6 540
   * - load out, inside a slice
     - east SRAM column
     - M2 2, M4 1, M6 141
     - M2 1,453, M4 1,428, M6 2,178
     - M2 132, M4 60, M6 241
   * - hard decisions in, inside a slice
     - east SRAM column
     - M2 19, M4 5, M6 14
     - M2 1,453, M4 1,428, M6 2,178
     - M2 132, M4 60, M6 241
   * - hard decisions out, inside a slice
     - east SRAM column
     - M2 22, M4 14, M6 35
     - M2 1,453, M4 1,428, M6 2,178
     - M2 132, M4 60, M6 241

The chains cross every gap straight on M6, one track for each bit, and use under a tenth of the layer's tracks there. Only in the middle channel do some of them drop to M4 past the cells of the channel, with 15 load wires and 8 hard-decision wires crossing there on M4. Inside a slice the load bus crosses each SRAM column on M6, where the SRAMs block M1 to M4 and the slice's supply straps take 864 of the 3,042 M6 tracks.

The crossbar's registers and queues were placed along the south channel under ``u_slice0`` to ``u_slice2``, not only in the middle channel. The exchange of ``u_slice0`` and ``u_slice1`` therefore reaches its crossbar registers within the south channel under its own slice, and the crossbar's own wiring carries it on to the middle channel. ``u_slice3`` sends and receives its exchange along the south channel to and from the crossbar's registers under ``u_slice2``. The busiest cut of the south channel, at the middle channel's west edge, carries 341 signal wires on 675 free tracks of M2, M4 and M6, and the planned 250 M4 and 180 M6 tracks of a 12 um channel are there as 247 and 185.

The register ring's 70 pins stand on the north edge over ``u_slice1``, and their wires run east to the middle channel in the strip between the slices' obstructions and the die edge, which the slice's abstract leaves free over the top 0.95 um of its outline. Beside the middle channel they take 70 of the strip's 162 free tracks. The tied hard-decision inputs of ``u_slice3``, the chain's open east end, are tied partly through the same strip over ``u_slice3``. No wire crosses any partition on M7 at half its height.
