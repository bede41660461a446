Diffa-TDEC interface
====================

This page lists every port and register of the engine top (``tdec_top``) and of its two partitions (``tdec_front`` and ``tdec_slice``), with the rules that you need to drive or check them. The decoding rules themselves are in the specification. Every partition port is registered inside its partition, and every top-level port is registered inside the top or the partition that it reaches.

Conventions
-----------

All buses are little-endian (bit 0 is the least significant). A valid/ready handshake transfers a word in every cycle in which both are high at a rising edge of the port's clock. A sender keeps valid and its data steady until the transfer. A receiver may lower ready at any time. Resets are active low and asserted asynchronously.

Engine top: ``tdec_top``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
clk             in    1     Core clock, 800 MHz in ``func`` and 100 MHz in ``shift``
rst_n           in    1     Core reset, asynchronous assertion
ring_clk        in    1     Register ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n      in    1     Ring reset, asynchronous assertion
scan_en         in    1     Scan shift enable
test_mode       in    1     Held at 1 during scan; bypasses the reset synchronizers
scan_in         in    5     Scan chain inputs; chains 0 to 3 are in the ``clk`` domain, chain 4 in ``ring_clk``
scan_out        out   5     Scan chain outputs
=============== ===== ===== ==============================================================

Demapper stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
dm_valid        in    1     Beat valid
dm_ready        out   1     Beat accepted; low while the core is in reset
dm_data         in    128   Beat; the beat order and formats are given below
=============== ===== ===== ==============================================================

Every block arrives as a header beat, the region A beats, one tail beat and the region B beats, in this order and with no other beat between them. The next block's header may follow at once.

Header beat:

======= ======================================================================
Bits    Field
======= ======================================================================
1:0     ``code``: 0 LTE turbo, 1 3G turbo, 2 TBCC; 3 is reserved and treated as 0
14:2    ``k``: block size in bits (LTE 40 to 6144 in the QPP table, 3G 40 to 5114, TBCC 24 to 256)
16:15   ``crc``: 0 none, 1 CRC-24A, 2 CRC-24B; 3 is treated as 0
20:17   ``max_iter``: iterations, 1 to 15 (0 is treated as 1), ignored for TBCC
127:21  Ignored
======= ======================================================================

Region A beats (turbo): for each slice in order, ``ceil(q/10)`` beats, where ``q`` is the number of steps that the slice holds (see the specification). Beat ``w`` of a slice carries steps ``10w`` to ``10w+9`` of that slice. Step ``m`` of the beat uses bits ``12m+5:12m`` for the systematic LLR and ``12m+11:12m+6`` for the parity 1 LLR. A slice that holds no steps gets no beat.

Tail beat (turbo): twelve 6-bit LLRs at bits ``6n+5:6n``, in the order ``x(K)``, ``z(K)``, ``x(K+1)``, ``z(K+1)``, ``x(K+2)``, ``z(K+2)`` for the first encoder and the same six for the second encoder. Bits 127:72 are ignored.

Region B beats (turbo): for each slice in order, ``ceil(q/21)`` beats. Beat ``w`` of a slice carries the parity 2 LLRs of interleaved steps ``21w`` to ``21w+20`` of that slice, step ``m`` at bits ``6m+5:6m``.

TBCC blocks have a header, ``ceil(k/7)`` region A beats and no tail or region B beats. Step ``m`` of a beat uses bits ``18m+17:18m``, with the LLRs of the three coded bits (generators 133, 171 and 165 octal) from the low end.

Every bit of a region A, region B or TBCC beat that carries no LLR, unused steps included, must be zero.

Every LLR is a 6-bit two's-complement value of ``log(P(1)/P(0))``, so a positive LLR favours a one.

Decoded stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
dec_valid       out   1     Word valid; low while the core is in reset
dec_ready       in    1     Word accepted
dec_data        out   64    Decoded bits ``64w`` to ``64w+63`` of the block at bits 0 to 63
dec_last        out   1     Last word of the block
dec_crc_ok      out   1     With ``dec_last``: the CRC of the block passed; 0 where the block had no CRC
dec_iter        out   4     With ``dec_last``: iterations run (turbo), 0 for TBCC
=============== ===== ===== ==============================================================

Each block gives ``ceil(k/64)`` words in block order. Bits of the last word beyond ``k`` are zero. ``dec_last``, ``dec_crc_ok`` and ``dec_iter`` are zero on every other word.

Register ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
ring_in_valid   in    1     Flit valid
ring_in_ready   out   1     Flit accepted; low while the ring is in reset
ring_in_data    in    32    Flit
ring_out_valid  out   1     Flit valid; low while the ring is in reset
ring_out_ready  in    1     Flit accepted
ring_out_data   out   32    Flit
=============== ===== ===== ==============================================================

Flits travel in packets of two: a header flit and a data flit. Every flit that enters leaves again, either unchanged or as a response.

======= ============================================================================
Bits    Header field
======= ============================================================================
31:30   ``kind``: 1 read request, 2 write request, 3 response, 0 idle packet
29:24   ``hop``: station count; a request with ``hop`` 0 or 1 is taken by this engine
23:16   ``tag``: returned unchanged in the response
15:0    ``addr``: register word address within the station
======= ============================================================================

A request with ``hop`` 0 goes to the control station and one with ``hop`` 1 to the status station. A request with a larger ``hop`` leaves with ``hop`` lowered by two. Responses and idle packets pass unchanged. A station that takes a request sends the response in its place, as a header with ``kind`` 3, ``status`` in bits 29:28 (0 done, 1 core in reset, 2 no such register), bits 27:24 zero, and the request's ``tag`` and ``addr``, followed by the read data (zero for a write). A station holds ``ring_in_ready`` low from the request's data flit until its response has left. The data flit of a write request carries the write data. On either ring port, a data flit may follow its header after idle cycles (valid low). A packet that a ring reset cuts is lost whole. A station never sends half a packet, and the first flit after the release is taken as a header.

Registers
~~~~~~~~~

All registers are in the ``clk`` domain and are reached through the ring-to-core crossing. Each access completes on the core side before its response leaves.

============= ======= ====== ===== ===================================================================
Station       Address Name   Reset Fields
============= ======= ====== ===== ===================================================================
control (0)   0x0     CTRL   0x1   bit 0 ``et_enable``: early termination on a passed CRC
control (0)   0x1     DRAIN  0x3   bits 3:0 ``drain``: cycles from the last exchange value sent to the next half-iteration start
control (0)   0x2     CLEAR  0x0   write 1 to bit 0 to clear ``late``, to bit 1 to clear the counters; reads 0
status (1)    0x0     STATUS 0x0   bit 0 ``late`` (sticky), bit 1 ``busy`` (a block is being decoded, from its first start until it ends), bits 7:4 ``dec_iter`` of the last block (0 for TBCC). A turbo block ends at the end of its interleaved half-iteration of iteration ``max_iter``, once the CRC of that iteration is known, or earlier on early termination, when any interleaved half-iteration that this stops has ended. A TBCC block ends when its slice finishes. The front end checks the CRC of iteration ``max_iter`` as it sends the block's output, so holding ``dec_ready`` low can delay the end of a turbo block with a CRC.
status (1)    0x1     BLOCKS 0x0   blocks decoded, each counted when it ends (see ``busy``), 32-bit wrapping counter
status (1)    0x2     FAILS  0x0   turbo blocks whose CRC failed after their last iteration, each counted when it ends (see ``busy``), 32-bit wrapping counter
status (1)    0x3     ID     --    constant 0x7DEC0004: engine code and ``THREADS``
status (1)    0x4     HALF   0x0   bits 15:0: longest turbo half-iteration that has ended since the counters were cleared, in cycles from its start until its last value is delivered and ``DRAIN`` has passed. The last half-iteration of a block counts, and a wait between half-iterations, such as for region B, does not. Saturates at 0xFFFF.
============= ======= ====== ===== ===================================================================

Bits that the table does not name read as 0, and writes to them are ignored. A TBCC block does not count in FAILS, and its CRC result shows only on ``dec_crc_ok``.

An access to any other address completes with status 2 and read data 0, and a write to a read-only register is ignored with status 0.

A request for the status station that follows one for the control station enters only after that one's response has left, so it sees its effect. A request for the control station that follows one for the status station may take effect first.

Front-end partition: ``tdec_front``
-----------------------------------

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
clk             in    1     Core clock
rst_n           in    1     Core reset, already synchronized by the top
scan_en         in    1     Scan shift enable
test_mode       in    1     Test mode
scan_in         in    4     Scan chain inputs
scan_out        out   4     Scan chain outputs
dm_valid        in    1     Demapper beat valid
dm_ready        out   1     Demapper beat accepted
dm_data         in    128   Demapper beat
dec_valid       out   1     Decoded word valid
dec_ready       in    1     Decoded word accepted
dec_data        out   64    Decoded word
dec_last        out   1     Last word of a block
dec_crc_ok      out   1     CRC passed, with ``dec_last``
dec_iter        out   4     Iterations run, with ``dec_last``
ld_out_valid    out   1     Load word valid
ld_out_type     out   3     Load word type
ld_out_slice    out   2     Destination slice
ld_out_addr     out   8     Word address
ld_out_data     out   128   Load word, undefined while ``ld_out_valid`` is low
hd_in_valid     in    4     Lane valid, lane ``n`` from slice ``n``
hd_in_edge      in    4     Lane carries an edge-metric half-word, not decisions
hd_in_data      in    128   Lanes, lane ``n`` at bits ``32n+31:32n``
ctl_blk_ready   out   1     A block is loaded up to its tail beat (level)
ctl_blk_code    out   2     That block's ``code``
ctl_blk_iter    out   4     That block's ``max_iter``
ctl_blk_crc     out   1     That block has a CRC
ctl_blk_slice   out   2     TBCC: the slice that holds the block
ctl_p2_ready    out   1     Region B of the running block is loaded (level)
ctl_crc_valid   out   1     Pulse: the CRC of the last natural half-iteration is known
ctl_crc_pass    out   1     With ``ctl_crc_valid``: that CRC passed
ctl_out_free    out   1     The decision buffer can take a new block (level)
ctl_accept      in    1     Pulse: the top has taken the ready block; the front may load the next
ctl_nat_start   in    1     Pulse: a natural half-iteration starts; its decisions follow
ctl_a_free      in    1     Pulse: region A of the running block will not be read again
ctl_final       in    1     Pulse: the running block has ended; send its decisions
ctl_final_iter  in    4     With ``ctl_final``: iterations run
ctl_slice_busy  in    4     TBCC: slice ``n`` is decoding
=============== ===== ===== ==============================================================

SISO slice partition: ``tdec_slice``
------------------------------------

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
clk             in    1     Core clock
rst_n           in    1     Core reset, already synchronized by the top
scan_en         in    1     Scan shift enable
test_mode       in    1     Test mode
scan_in         in    4     Scan chain inputs
scan_out        out   4     Scan chain outputs
ctl_slice_id    in    2     Position of this copy, tied at the top (0 is the west slice)
ld_in_valid     in    1     Load word valid, from the west neighbour
ld_in_type      in    3     Load word type
ld_in_slice     in    2     Destination slice
ld_in_addr      in    8     Word address
ld_in_data      in    128   Load word
ld_out_valid    out   1     Load word valid, to the east neighbour
ld_out_type     out   3     Load word type
ld_out_slice    out   2     Destination slice
ld_out_addr     out   8     Word address
ld_out_data     out   128   Load word, undefined while ``ld_out_valid`` is low
hd_in_valid     in    3     Lane valid, from the east neighbour
hd_in_edge      in    3     Lane carries an edge-metric half-word
hd_in_data      in    96    Lanes from the east neighbour
hd_out_valid    out   4     Lane valid, to the west neighbour; lane 0 is this slice's own
hd_out_edge     out   4     Lane carries an edge-metric half-word
hd_out_data     out   128   Lanes; ``hd_in`` lane ``n`` leaves as lane ``n+1``
xo_valid        out   1     Exchange message valid, to the crossbar
xo_data         out   20    Exchange message
xo_ready        in    1     The crossbar can take a message; low stalls the slice
xi_valid        in    1     Exchange message valid, from the crossbar
xi_data         in    20    Exchange message
ctl_start       in    1     Pulse: start a half-iteration (turbo) or a block (TBCC)
ctl_interleaved in    1     With ``ctl_start``: the half-iteration is interleaved
ctl_first       in    1     With ``ctl_start``: a half-iteration of the first iteration of a block (both orders)
ctl_tag         in    2     With ``ctl_start``: the half-iteration number modulo 4
ctl_abort       in    1     Pulse: stop the running half-iteration
ctl_busy        out   1     A half-iteration or TBCC block is running, or a message is not yet sent
ctl_late        out   1     Pulse: a message arrived with a stale tag
=============== ===== ===== ==============================================================

Load words
~~~~~~~~~~

==== ======== ========================================================================================
Type Name     Use
==== ======== ========================================================================================
0    CHAN     Write ``ld_data`` to word ``ld_addr`` of ``u_chan`` in slice ``ld_slice``
1    ADDR     Write ``ld_data`` to word ``ld_addr`` of ``u_addr`` in slice ``ld_slice``
2    ENTRY    Read-modify-write one list entry in slice ``ld_slice`` (fields in the specification)
3    CFG      Block configuration, taking effect at the next start with ``ctl_first`` high and ``ctl_interleaved`` low
4    TAIL     Tail metrics of both encoders for slice ``ld_slice``, taking effect at the same start as CFG
5    EDGE     Forward edge metrics from slice ``ld_slice - 1`` to slice ``ld_slice``
==== ======== ========================================================================================

Fields of the load words other than CHAN and ADDR:

======= ======= ==============================================================================================
Type    Bits    Field
======= ======= ==============================================================================================
CFG     1:0     ``code``: 0 LTE, 1 3G, 2 TBCC
CFG     14:2    ``k``: block size
CFG     23:15   ``f1`` (LTE)
CFG     33:24   ``f2`` (LTE)
CFG     34      ``single``: the block is one sub-block in thread 0 of slice 0 (turbo ``k`` below 512)
CFG     35      ``broadcast``: every slice takes the word; otherwise only slice ``ld_slice`` (TBCC)
ENTRY   1:0     lane format: 0 for 16-bit lanes of ``u_addr``, 1 for 11-bit lanes of ``u_addr``, 2 for 2-bit lanes of ``u_chan``
ENTRY   13:8    lane number
ENTRY   31:16   entry value, from bit 16
TAIL    63:0    tail metrics of the first encoder, state ``s`` at bits ``8s+7:8s``, stored form
TAIL    127:64  tail metrics of the second encoder
EDGE    63:0    stored forward metrics at the end of thread ``THREADS-1`` of the sending slice
======= ======= ==============================================================================================

In an ENTRY word ``ld_addr`` is the word address. Lane ``n`` of a 16-bit format is bits ``16n+15:16n``, of an 11-bit format bits ``11n+10:11n``, and of a 2-bit format bits ``2n+1:2n``. The slice reads the word, replaces the lane and writes the word back. An EDGE word carries the metrics of the half-iteration that is running when it arrives. A slice sends its EDGE word on ``ld_out`` in a cycle in which ``ld_in_valid`` is low, and the front end leaves at least one idle cycle in every 16.

A slice takes a word whose ``ld_slice`` equals its ``ctl_slice_id`` (every slice takes CFG) and passes every word on to its east neighbour one cycle later, so that the words arrive at each slice in the order sent. The front end sends at most one CHAN or ENTRY word to any one slice in two consecutive cycles.

Exchange messages
~~~~~~~~~~~~~~~~~

======= ==================== ====================================
Bits    ``xo_data``          ``xi_data``
======= ==================== ====================================
6:0     value                value
17:7    index                index
19:18   destination slice    tag of the half-iteration that sent it
======= ==================== ====================================

The index is ``{thread[1:0], step[8:0]}`` of the position in the receiving slice. The crossbar delivers every message to its destination slice and replaces the destination with the tag. In LTE mode the path from a slice's ``xo`` register to the destination's ``xi`` register takes exactly three cycles.

Hard-decision lanes
~~~~~~~~~~~~~~~~~~~

A slice sends on lane 0 either 32 decisions of one window (bit ``n`` is the decision of step ``32w+n`` of its thread) or one half of an edge-metric word, with ``hd_out_edge`` set. In a natural half-iteration the slice sends, for each window number ``w`` from 0 to ``W-1`` (``W`` the largest window count of its threads) and for each thread in order, one decision word, after the slot in which that window's real backward recursion ends. A thread that has no window ``w`` sends a zero word, which the front end drops. The front end places each decision word by counting. Decisions beyond the end of a window are zero. In a TBCC block the slice sends ``ceil(k/32)`` words of decoded bits from the last word to the first.

An edge-metric word is the stored backward metrics at the start of thread 0 of the sending slice, states 0 to 3 (bits 31:0) first and states 4 to 7 second. A slice takes the edge half-words that arrive on ``hd_in`` lane 0 for its own thread ``THREADS-1`` and passes them on like every other lane. The front end ignores edge half-words. An edge word carries the metrics of the half-iteration that is running when it arrives.
