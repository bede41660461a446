Diffa-TDEC specification
========================

Diffa-TDEC decodes LTE and 3G turbo codes and the LTE 64-state tail-biting convolutional code (TBCC) for one of the two decoder engines of a multi-mode baseband modem. It is built in ASAP7 for a core clock of 800 MHz at the slow corner (SS, 0.63 V, 100 C). The engine takes log-likelihood ratios (LLRs) from the demapper on a 128-bit stream, decodes one code block at a time with up to 15 max-log-MAP iterations, checks CRC-24 on the hard decisions, and sends the decoded bits on a 64-bit stream to the transport-block buffer. Software reaches its registers over a 32-bit register ring at 100 MHz.

The engine is a top level (``tdec_top``) that holds five hardened partitions: four identical SISO slices (``tdec_slice``, instances ``u_slice0`` to ``u_slice3``) and one front end (``tdec_front``, instance ``u_front``). The ports and registers are listed in the interface description (``doc/interface.rst``). This page gives the decoding rules, which the Python model in ``model/`` follows bit for bit, and then the structure, clocks, floorplan and budgets of the hardware.

Codes
-----

Turbo codes
~~~~~~~~~~~

Both turbo codes use two identical 8-state recursive systematic encoders with feedback polynomial 1 + D^2 + D^3 and parity polynomial 1 + D + D^3, as in 3GPP TS 36.212 section 5.1.3.2.1 and TS 25.212 section 4.2.3.2.1. The state of an encoder is ``s = 4 r1 + 2 r2 + r3``, where ``r1`` holds the most recent feedback bit. For an input bit ``u`` the feedback bit is ``a = u ^ r2 ^ r3``, the parity bit is ``p = a ^ r1 ^ r3``, and the next state is ``4a + 2 r1 + r2``. Each encoder starts in state 0 and is driven back to state 0 by three tail steps with ``u = r2 ^ r3``, which give three systematic and three parity tail bits.

The second encoder codes the interleaved block ``c'(k) = c(pi(k))``. LTE uses the quadratic permutation polynomial ``pi(k) = (f1 k + f2 k^2) mod K`` for the 188 block sizes and the coefficients of TS 36.212 table 5.1.3-3. 3G uses the prime interleaver of TS 25.212 section 4.2.3.2.3 for every size from 40 to 5,114 bits.

TBCC
~~~~

The TBCC is the rate 1/3, constraint length 7 code of TS 36.212 section 5.1.3.1, with generators 133, 171 and 165 (octal). The state before step ``t`` is ``s = sum(u(t-i) << (6-i), i = 1..6)``, so ``u(t-1)`` is bit 5. After step ``t`` the state is ``(u(t) << 5) | (s >> 1)``. Coded bit ``c(j)`` is the parity of ``g(j)`` masked over ``u(t), u(t-1), ..., u(t-6)``, with ``u(t)`` on the most significant of the seven generator bits. The encoder starts in the state that its last six input bits leave, so the trellis closes on itself.

CRC
~~~

CRC-24A uses the polynomial 0x864CFB and CRC-24B uses 0x800063 (TS 36.212 section 5.1.1). A block passes when the remainder of all ``K`` decoded bits, first bit first, is zero.

Decoding arithmetic
-------------------

LLRs follow the sign convention ``log(P(1)/P(0))``. Channel LLRs are 6-bit two's-complement values. The model and the hardware use the same integer arithmetic everywhere, and every rule below is exact.

========================= ======= ============================================================
Quantity                  Bits    Range and rule
========================= ======= ============================================================
Channel LLR               6       -32 to 31, as received
Exchanged value           7       -64 to 63, saturated at the sender
Stored extrinsic          8       the exchanged value, sign-extended
State metric in the loop  10      -512 to 0 after normalization
Stored state metric       8       ``min(255, -m)``, restored as ``-stored``
Raw extrinsic             11      difference of two maxima
========================= ======= ============================================================

Branch metrics
~~~~~~~~~~~~~~

A trellis branch with input bit ``u`` and parity bit ``p`` has the metric ``gamma = u * Lu + p * Lp``. In a natural half-iteration ``Lu = Ls + La``, the sum of the systematic LLR and the a-priori value, and ``Lp`` is the parity 1 LLR. In an interleaved half-iteration ``Lu = V``, the value received from the natural half-iteration (which already holds the systematic LLR), and ``Lp`` is the parity 2 LLR.

Add, compare, select and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward recursion computes ``alpha(k+1, s') = max(alpha(k, s) + gamma(k, s, u))`` over the two branches into ``s'``. The backward recursion computes ``beta(k, s) = max(beta(k+1, next(s, u)) + gamma(k, s, u))`` over the two branches out of ``s``. The maximum takes the first branch (``u = 0``) when both are equal. After every step the largest of the eight new metrics is subtracted from each of them, and each result below -512 is set to -512. The largest metric of every step is therefore zero.

Metrics are stored as 8 bits whenever they leave the recursion loop: on the forward-metric stack, from a dummy backward recursion to a real one, between iterations and between slices. The stored form of a metric ``m`` is ``min(255, -m)``, and a stored metric ``x`` is read back as ``-x``. Note that a recursion that continues from one window to the next in the same thread keeps its 10-bit metrics.

Extrinsic values and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For step ``k`` the raw extrinsic value is

``E = max(alpha(k, s) + p * Lp + beta(k+1, s'), u = 1) - max(alpha(k, s) + p * Lp + beta(k+1, s'), u = 0)``

where each maximum runs over the eight branches with that input bit, ``alpha`` is the stored forward metric read back from the stack and ``beta`` is the 10-bit backward metric. The scaled value is ``Es = (3 E) >> 2``, an arithmetic shift that rounds towards minus infinity. The value that a natural half-iteration sends is ``sat7(Ls + Es)``, and the value that an interleaved half-iteration sends is ``sat7(Es)``, where ``sat7`` limits to -64 and 63. A natural half-iteration also makes the hard decision ``d = 1`` when ``Ls + La + E > 0``, else ``d = 0``.

Sub-blocks and windows
~~~~~~~~~~~~~~~~~~~~~~

A block of ``K`` steps is split into sub-blocks, one for each thread of each slice. With ``K`` of 512 or more it has 16 sub-blocks: sub-block ``b`` (slice ``b / 4``, thread ``b mod 4``) covers steps ``floor(b K / 16)`` to ``floor((b+1) K / 16) - 1``. A shorter block is one sub-block, held by thread 0 of slice 0, because a sub-block shorter than a window gives the first iterations almost no coding gain. The same split holds for the natural and the interleaved order.

Each thread divides its sub-block of ``L`` steps into windows of 32 steps, the last one shorter when ``L`` is not a multiple of 32, so it has ``W = ceil(L / 32)`` windows. It runs ``W + 1`` slots. In slot ``n`` it runs the dummy backward recursion on window ``n + 1``, the forward recursion on window ``n`` and the real backward recursion, with extrinsic output, on window ``n - 1``, each where that window exists.

================================= ===================================================================================
Recursion start                   Metrics
================================= ===================================================================================
forward, block start              state 0 at 0, every other state at -255
forward, other sub-block start    stored forward metrics at the end of the previous sub-block from the previous iteration
forward, later windows            the thread's own 10-bit metrics from the previous window
dummy backward                    all zero at the end of its window
real backward, inner window       stored result of the dummy backward recursion on the next window
real backward, last window        stored backward metrics at the start of the next sub-block from the previous iteration
real backward, block end          tail metrics (below)
================================= ===================================================================================

The dummy backward recursion starts from zero on every window, the last window of a sub-block included. The forward edge metrics of a sub-block are its forward metrics after its last step, and its backward edge metrics are the backward metrics at its first step, after the real backward recursion has finished window 0. Both are kept in stored form. Slice ``s`` holds steps ``floor(s K / 4)`` to ``floor((s+1) K / 4) - 1`` in both orders when ``K`` is 512 or more, and its beats number the steps from that start. Slice 0 holds every step of a shorter block, and the other slices hold none. In the first iteration every metric that would come from the previous iteration is zero. An iteration is a natural half-iteration followed by an interleaved one, and each order keeps its own edge metrics. The tail metrics of an encoder are computed from its six tail LLRs ``x(K+t)`` and ``z(K+t)``. For every state ``s`` the tail steps that return the encoder from ``s`` to state 0 give ``raw(s) = sum(u(t) x(K+t) + p(t) z(K+t), t = 0..2)``. The tail metric is ``raw(s) - max(raw)``, in stored form.

Iterations and early termination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The a-priori values of the first natural half-iteration are zero. Every later half-iteration uses the values sent by the one before. After each natural half-iteration of a block with a CRC, the CRC of its hard decisions is checked. When it passes and ``CTRL.et_enable`` is 1, the block ends and the running interleaved half-iteration is stopped. Otherwise the block ends after the interleaved half-iteration of iteration ``max_iter``. The decoded bits are the hard decisions of the last natural half-iteration that ran, and ``dec_iter`` is its iteration number. ``dec_crc_ok`` is the CRC result of those decisions whenever the block has a CRC, whatever ``et_enable`` is. Because the interleaved half-iteration of the last iteration changes no output, the model leaves it out, while the hardware runs it as the time in which the next block's region A loads.

TBCC decoding
~~~~~~~~~~~~~

A TBCC block is decoded by wrap-around Viterbi decoding. The branch metric of a step is ``sum(c(j) L(j))`` over the three coded bits. For step ``t`` the metric of each of the 64 states is ``max(M(t-1, p0) + gamma0, M(t-1, p1) + gamma1) - N``, where ``p0`` and ``p1`` are the predecessors with bit 0 of 0 and 1, ``N`` is the largest metric of step ``t - 1``, and the result is limited to -512 and 511. The survivor bit of a state is 1 when the second candidate is strictly larger. All metrics start at zero. The decoder runs the ``K`` steps twice, continuing with the metrics that the first pass leaves, and keeps the survivor bits of the second pass. The traceback starts at the state with the largest final metric (the lowest such state index) and steps back through the second pass: at step ``t`` the decoded bit is bit 5 of the state, and the state before it is ``((s & 31) << 1) | survivor(t, s)``.

Engine operation
----------------

Block flow
~~~~~~~~~~

A block enters as a header beat, the region A beats (systematic and parity 1 LLRs), one tail beat and the region B beats (parity 2 LLRs). The front end sends each beat on the load bus to the ``u_chan`` memory of the slice that holds its steps, computes the tail metrics and sends them to the slice that holds the block end, and sends the block configuration to every slice. A beat goes straight to the load bus when its region of ``u_chan`` is free, and waits in the staging buffer ``u_stage0`` when it is not.

Iteration control in the top starts each half-iteration in all slices together. A slice reads its channel LLRs from ``u_chan``, runs its threads, and sends every extrinsic value through the crossbar to the slice that holds the same bit in the other order. A natural half-iteration also sends 32 hard decisions for each window on the slice's hard-decision lane to the front end, which keeps them in the decision buffer ``u_stage1``. Once every value of a half-iteration has been delivered, iteration control starts the next one. When the block ends, the front end reads the decision buffer in block order, checks the CRC of the result again for the status, and sends it on the ``dec_`` stream.

The interleaved half-iteration reads only parity 2, because the systematic LLR reaches it with the a-priori value, and the natural half-iteration never reads parity 2. Region A of the next block is therefore loaded during the last interleaved half-iteration of a block, and region B during the first natural half-iteration of the next block. A new block starts its first half-iteration once its region A and tail are loaded, the previous block has ended, and the decision buffer has been emptied. If region B has not fully arrived when the first natural half-iteration ends, the interleaved half-iteration waits for it. The last condition stops the decisions of a new block from overwriting a block that is still held back by ``dec_ready``.

When the block size or code changes, the front end first waits until no block runs or waits for output, and then writes the interleaver lists of the new size into every slice, one entry at a time. This happens only on a change of size or code, so back-to-back blocks of one size pay nothing. The 3G generator keeps its table of ``s(j)`` in ``u_stage1`` while it runs.

========== ========= ======================
Code       K         List cycles
========== ========= ======================
LTE        6,144     6,556
LTE        504       1,011
3G         5,114     42,768
3G         4,710     39,700
3G         160       1,498
========== ========= ======================

The front end starts sending a block's output as soon as the natural half-iteration of iteration ``max_iter`` has delivered its decisions, and checks the CRC on the same pass, so that the next block does not wait for the output. After an early termination it sends the output when the block ends.

Threads and recursions
~~~~~~~~~~~~~~~~~~~~~~

``THREADS`` (4, in the package ``tdec_pkg``) threads share one forward and two backward add-compare-select arrays in each slice. Each array has eight radix-2 units, one for each state, and the threads take turns cycle by cycle, so each array advances one trellis step per cycle and each recursion loop is ``THREADS`` cycles long. Add, compare and select take ``THREADS - 1`` of these cycles, and the normalization (the maximum of the eight metrics and its subtraction) takes the last one. The two backward arrays serve the dummy and the real recursion, and their roles do not swap.

The forward recursion pushes the stored metrics of each step onto the forward-metric stack (``u_stk0`` and ``u_stk1``, which alternate by window). The real backward recursion reads them back in reverse order one slot later and feeds the LLR unit, which computes the extrinsic value and the hard decision and hands them to the exchange port.

The dummy backward recursion leads, the forward recursion follows one round (``THREADS`` cycles) later and the real backward recursion one round after that. The real backward recursion takes its channel LLRs from a ring in ``u_addr`` that the forward recursion fills, so that each LLR word of ``u_chan`` is read once for the forward and once for the dummy recursion.

In 3G mode a slice advances one step every two cycles, so that the single-port extrinsic bank can read and write each arriving value at its index. Every pipeline step, exchange message and memory access that belongs to a step happens on alternate cycles, and each arrival is read in the cycle after it lands and written back in the next. 3G sub-blocks differ in length by one step, so the threads of a slice can have different window counts. A slice then runs as many slots as its longest thread needs, and a thread sends a zero decision word for a window that it does not have. Only the real backward recursion reads the 3G lists.

Exchange
~~~~~~~~

Each message carries a 7-bit value, the 11-bit index of its position in the receiving slice as ``{thread, step}``, and the 2-bit destination slice. The crossbar registers each input and each output, so in LTE mode every path from a slice's output register to the destination's input register takes exactly three cycles. The crossbar replaces the destination with the 2-bit tag of the sending half-iteration. A slice that receives a message whose tag differs from that of its running half-iteration drops it and pulses ``ctl_late``, which sets ``STATUS.late``.

In LTE mode the QPP interleaver is contention-free for windows of ``K / 4``, so in every cycle each slice receives at most one value. The receiver writes the arrivals eight to a word, in arrival order, into its write bank. The value that belongs to position ``{thread, step}`` of the receiving slice came from the producer position that the receiver's own interleaver entry names. A thread produces its steps in the order of its real backward recursion, so the receiver finds a value at the arrival number ``rank * T + t``. Here ``t`` is the producing thread, ``T`` the number of threads in use, and ``rank = 32 w + wlen(w) - 1 - o`` for producer step ``32 w + o`` in a window of ``wlen(w)`` steps. Values of window 0 also go into a register file of ``THREADS x 32 x 8`` bits, written at their index, because in slot 0 the forward recursion of window 0 and the dummy backward recursion of window 1 would otherwise both need first reads from the single-port read bank. A value read for the dummy backward recursion is kept in a staging ring for the forward and real backward recursions of the next two slots.

3G interleavers are not contention-free. The receiver writes each value at its index by read-modify-write, and each crossbar output sends at most one value every two cycles. The crossbar holds collisions in short queues, one for each source and destination pair, and lowers ``xo_ready`` to every slice while any queue is nearly full. A slice holds its whole pipeline while ``xo_ready`` is low, so no value is lost.

Iteration control starts the next half-iteration ``DRAIN`` cycles after the last message of the running one has left its slice, and in 3G mode after every queue is empty. ``DRAIN`` resets to 3, the exchange latency. A slice lowers ``ctl_busy`` in the cycle in which its last message sits in its ``xo`` register, and switches its tag in the cycle in which the start reaches it. A message that arrives with the old tag in that cycle or later is dropped and raises ``STATUS.late``. So ``DRAIN`` 3 is exactly enough in LTE mode, and ``DRAIN`` 2 raises ``late``.

Interleaver lists
~~~~~~~~~~~~~~~~~

In the natural order, slice ``s`` needs for each of its positions the producer of the same bit in the interleaved order, that is the owner of ``pi^-1(i)``, and it reads this from a list in ``u_addr``. In the interleaved order, an LTE slice computes ``pi(k)`` itself by the recursion ``pi(k+1) = pi(k) + g(k)``, ``g(k+1) = g(k) + 2 f2`` (mod ``K``) in each thread, and a 3G slice reads a second list. A list entry is ``{slice, thread, step}`` of the partner position (2, 2 and 9 bits). The front end writes each entry with an ENTRY load word.

TBCC blocks
~~~~~~~~~~~

The front end sends each TBCC block to one slice, in turn from slice 0 to slice 3, so that four blocks can be decoded at once. The slice runs the forward array over the 64 states in eight passes of eight states per step, and waits for the last pass of a step before it starts the next step, because the normalization offset of a step is the largest metric of the step before. The passes of a step run in the order 0, 4, 1, 5, 2, 6, 3, 7, and a step takes 12 cycles. The survivor bits of each step fill one 64-bit word of the stack, and the second pass overwrites those of the first. The traceback takes one step a cycle, so a 256-bit block takes about 6,400 cycles. After the traceback the slice sends the decoded bits as 32-bit words on its lane, from the last word to the first. The front end sends the blocks on the ``dec_`` stream in the order in which they arrived. Turbo and TBCC blocks are not decoded at the same time.

Register ring and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The ring stations are in the ``ring_clk`` domain. A station that takes a request passes the address, write data and direction to the core through a request and acknowledge crossing. The ring side holds the data steady while the request is high and changes it only while the request is low, and the core side takes the data after it has synchronized the request. After an access the ring side waits for the acknowledge to fall before it raises the next request.

Each domain's reset is synchronized into the other domain. The two resets have these effects:

============================ =====================================================================================
Event                        Effect
============================ =====================================================================================
``rst_n`` low                Every core register is reset, ``dm_ready`` and ``dec_valid`` are low, and a block in flight is lost. The ring keeps running, and every request for a register whose data flit enters while ``rst_n`` is low completes without a core access, with status 1 (core in reset) and data 0, unless ``rst_n`` is released before its response has left. It may then be carried out instead and answered with status 0. With ``ring_out_ready`` high and no packet ahead of it, its response header leaves within 6 ``ring_clk`` cycles of its data flit. ``clk`` may stop while ``rst_n`` is low. The crossing's request and acknowledge are cleared on both sides.
``rst_n`` released           The core starts empty, with registers at their reset values. ``dm_ready`` is high by the 8th rising edge of ``clk`` after the release at the latest. A ring request whose data flit enters within 4 ``ring_clk`` cycles of the release may still complete with status 1, and every later one is carried out.
``ring_rst_n`` low           The ring stations are reset, ``ring_in_ready`` and ``ring_out_valid`` are low, and a packet in flight is lost. The crossing's request and acknowledge are cleared on both sides. Decoding goes on.
``ring_rst_n`` released      ``ring_in_ready`` is high by the 4th rising edge of ``ring_clk`` after the release at the latest. An access in the first cycle that ``ring_in_ready`` is high is carried out normally.
============================ =====================================================================================

A ring request that a core reset overtakes is either answered with status 1 and never carried out, or carried out and answered with status 0. This holds however close together core resets follow each other, because the core reset also clears the ring side's copy of the core's alive flag at once. The ring side then sees every core reset, and the core side takes no request until the ring side has lowered its own flag after the last one. The 4-cycle window after a release counts from the last release.

Memories
--------

Every SRAM is single-port with no write mask, so every write is a whole word, and no memory needs more than one access in a cycle. In each slice:

========== ==================== ======================================================================= =====================
Instance   Macro                Contents                                                                 Accesses per cycle
========== ==================== ======================================================================= =====================
u_chan     fakeram_256x128      region A at words 0 to 153 (10 steps a word), region B at words 154 to   0.3 reads plus load
                                227 (21 steps a word); 3G list slice fields at words 216 to 255          writes
u_addr     fakeram_256x128      LTE: natural-order list, 8 entries of 16 bits a word (192 words). 3G:    1/8 list reads,
                                natural list at words 0 to 116 and interleaved list at 117 to 233,       1/8 ring writes,
                                11-bit ``{thread, step}`` at 11 a word. Both: the channel-LLR ring of    1/8 ring reads
                                the real backward recursion at words 234 to 249
u_ext0/1   fakeram_256x64       ping-pong extrinsic banks, 8 values a word; LTE arrivals at words 0 to   read bank 1, write
                                191 and the staging ring at 192 to 239 of the write bank; 3G values at   bank 1/2
                                their index at ``40 thread + step / 8``, and the staging ring at 192 to
                                239 of the read bank
u_stk0/1   fakeram7_128x64      stored forward metrics of one window per bank (8 states of 8 bits), or   1
                                TBCC survivor words (step ``t`` at ``u_stk0`` word ``t`` below 128,
                                else ``u_stk1`` word ``t - 128``)
========== ==================== ======================================================================= =====================

In the front end ``u_stage0`` (fakeram_256x64) is the input staging buffer, 128 beats of two words, and ``u_stage1`` (fakeram_256x64) is the decision buffer, with the 32 decisions of window ``w`` of sub-block ``b`` at word ``16 b + w``.

The load bus gives any one slice at most one ``u_chan`` write in two cycles, and a slice fetches each LLR word at least two cycles before it needs it. The ``u_chan`` port therefore carries at most 0.5 writes and 0.3 reads in a cycle while region B loads during a natural half-iteration.

Sizes and budgets
-----------------

Cells
~~~~~

The planned sizes were 24,000 cells for a slice, 18,000 for the front end and 10,000 for the top. The first synthesis at the slow corner gives the counts below, and the floorplan follows them. Three threads would meet the half-iteration limit with 17 slots of 96 cycles, but ``THREADS`` stays at 4 because the RTL is built for four threads a slice: the front end splits each block into 16 sub-blocks and collects the decisions four threads to a window, the slice numbers its sub-blocks ``4 s + t``, and the forward recursion's last push onto the metric stack in a window comes one cycle ahead of the real backward recursion's first pop only when a round is four cycles long.

================ ======== ========= ===========================================================================
Level            Planned  Measured  Largest parts
================ ======== ========= ===========================================================================
``tdec_slice``   24,000   63,560    channel-LLR fetch buffers (about 9,400), three ACS arrays (about 4,000 each),
                                    configuration (3,900), window-0 register file (3,100), LLR unit (2,500),
                                    list readers, TBCC control (2,700)
``tdec_front``   18,000   29,478    interleaver list generators, decision collection, CRC, staging
``tdec_top``     10,000   8,186     crossbar queues, iteration control, ring stations and crossing
Engine           124,000  291,900
================ ======== ========= ===========================================================================

Half-iteration length
~~~~~~~~~~~~~~~~~~~~~

A 6,144-bit LTE block gives each of the 16 threads 384 steps, which are 12 windows and 13 slots. A slot is 32 steps of ``THREADS`` cycles, 128 cycles, so the slots take 1,664 cycles. The pipeline from the first LLR fetch to the last message leaving a slice, the three-cycle exchange and the start of the next half-iteration add about 30 cycles, which leaves the half-iteration within the limit of 1,700 cycles. Six iterations take 12 half-iterations, about 20,300 cycles, which is 242 Mb/s at 800 MHz. The next block's region A (618 beats) loads during the last interleaved half-iteration, so the engine does not wait between blocks.

Exchange latency
~~~~~~~~~~~~~~~~

The exchange is three register stages in the top: the crossbar input, the crossbar output, and the slice input register. The longest route, from ``u_slice0`` to the crossbar in the middle channel, is about 300 um, about 200 ps with repeaters, so the path needs no further station. The latency is 3 cycles against the limit of 6.

Port budgets
~~~~~~~~~~~~

Every partition port is registered inside its partition. The budgets of the partition ports follow from the floorplan's wire delays and are given in the port budget table (``doc/budgets.rst``).

IR drop
~~~~~~~

The static IR-drop limit of 3% per rail is shared out as 0.5% inside each partition and 2.5% at the top, because the drops of the two levels add.

Clocks and modes
----------------

================= ========== ========== =================================================================
Clock             ``func``   ``shift``  Use
================= ========== ========== =================================================================
``clk``           1.25 ns    10 ns      Core: front end, slices, crossbar, iteration control, registers
``ring_clk``      10 ns      10 ns      Register ring stations and the ring side of the crossing
================= ========== ========== =================================================================

The two clocks are asynchronous. The only paths between them are the request, acknowledge and reset synchronizers of the crossing and the held data that the request qualifies. In ``shift`` both clocks run at 100 MHz with ``test_mode`` held at 1. ``scan_en`` is high while a pattern shifts and low for the capture, and it changes only while the clocks run at 100 MHz, so its paths are timed in ``shift`` at that period, and by the flow at eight core cycles. Its paths into each clock's flops are timed against that clock.

Every partition builds its own clock tree from its ``clk`` pin: the front end's is on its west edge at the port channel, a slice's in the middle of its south edge over the south channel, so that the top drives each pin from a tap a few microns away. The top tree drives the five partition ``clk`` pins and the top's own registers, and it is balanced with the insertion delays that the partitions' timing views give, so that the registers on partition ports lie within the port skew limit of the mean clock arrival. SRAM clock pins join the register tree of their partition.

Test
----

Full scan uses every flip-flop except the reset synchronizers. Clock gates are ICG cells whose test enable is ``scan_en``, so a shift reaches every flop. Chains stay within one clock domain and never end on the first stage of a synchronizer. Each partition has four chains. The top has five. Chains 0 to 3 run west to east through the matching chains of ``u_front`` and the four slices, linked as the RTL links them, and then through the top's own ``clk`` flops, which lie in the south channel, west along one band of rows and back east, to their ``scan_out`` pins. A top flop between two partitions would change a partition's scan input, which the comparison of the layout with the RTL cannot set aside. Within each partition the chains follow its clock tree, so that neighbours in shift share a branch (``flow/scan_chains.tcl``). Chain 4 holds the ``ring_clk`` flops. The ``scan_in`` pins of chains 0 to 3 are on the west edge, their ``scan_out`` pins on the east edge, and the pins of chain 4 on the north edge beside the ring. The scan flop of ASAP7 has only an inverted output, so a chain inverts at every flop.

Power
-----

Partitions use followpin rails on M1 and M2, straps on M5 and M6, and supply pins on M6. The top routes signals on M7 over the partitions and on M1 to M7 in the channels, and M8 and M9 carry its power mesh, joined to the partitions' M6 pins through sparse M7 straps. The top is fed from a bump array with each rail's bumps about 50 um apart, and each bump is given to sign-off as points across its pad on the M9 straps. Each SRAM is taken as 1.5 mW.

Floorplan
---------

The die is one 3:1 rectangle. From west to east it holds a 12 um port channel, ``u_front``, ``u_slice0``, ``u_slice1``, a 12 um middle channel with the crossbar, iteration control and the ring stations, ``u_slice2`` and ``u_slice3``, with a 12 um south channel under all five partitions. Neighbouring partitions stand 2.16 um apart. The ``dm_``, ``dec_``, ``clk`` and reset pins are on the west edge, and the ring pins on the north edge at the middle channel. All four slices are placed in the same orientation, because the load and hard-decision chains need the same port sides in each copy.

Each partition has its own width at a common core height ``c``, with 56% of its core taken by its cells and SRAMs. With ``A`` the sum of the partitions' core areas, each partition adding a 1.08 um core margin on every side, the die is ``W = 42.36 + A / c`` wide and ``H = 15.24 + c`` high, so the 3:1 outline gives ``3 c^2 + 3.36 c - A = 0``.

========================= ================ ================ ================
Quantity                  ``tdec_slice``   ``tdec_front``   Engine
========================= ================ ================ ================
Cells and buffers, um2    9,688            4,234
SRAMs, um2                4,936            1,404
Core at 56%, um2          26,113           10,068           114,521 (``A``)
Core, um                  134.19 x 194.67  51.73 x 194.67
Die, um                   136.35 x 196.83  53.89 x 196.83   631.68 x 210.43
========================= ================ ================ ================

The outline is fixed at RTL freeze, from the synthesized netlists with scan flops at commit ``88fb485``. The equation gives ``c`` = 194.82 um for that ``A``, and the partitions keep the core height of 194.67 um (721 rows) that the first netlists gave, 0.15 um less, which leaves the die 631.68 um wide and 210.43 um high (132,926 um2, 3.002:1). Channels are set to 11.8 um, so that a partition edge snapped up to the 0.192 um placement grid leaves each channel at 11.90 um. Later RTL changes keep this outline.

In a slice ``u_chan`` stands over ``u_ext0`` in a column at the west edge, mirrored so that their pins face the logic, and ``u_addr`` over ``u_ext1`` at the east edge, 126 um tall. ``u_stk0`` and ``u_stk1`` stand back to back in the middle of the arrays with their pins facing outwards. Every SRAM has a strip beside its pin edge that placement may fill only to half density, wide enough for five hold buffers on each input pin. The bus ports at the west and east edges cross the SRAM columns on M6.
