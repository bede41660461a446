Design review
=============

The architecture was reviewed before the RTL was written, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each row below is a case that failed on the plan as it then stood, the fix that the specification now carries, and the test or run that covers it. Rows D1 to D5 were found later, on the plan with the first fixes in. Rows S1 and S2 came up while the specification was written, and rows S3 and S4 in the first bench and mutant runs. Rows L1 to L12 were found on the routed layouts, and each of them says where its fix is still open. Rows P1 to P6 were found after sign-off, by blocks sent at the engine's ports and by reading the constraints and views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four threads, slot 0 needs first reads of window 0 (forward) and window 1 (dummy backward) from the single-port read bank, 256 reads in 128 cycles, so a 6,144-bit half-iteration takes about 1,792 cycles.
     - high
     - Window-0 values are also written at their index into a register file of ``THREADS x 32 x 8`` bits, and the bank serves only window 1 in slot 0.
     - ``FIGURE half_iteration_cycles`` in the ``workload`` run (limit 1,700); the RTL assertion that no SRAM gets two accesses in a cycle, in every run.
   * - R2
     - The dummy backward recursion of the last window of a slice needs the next slice's LLRs and a-priori values, which no bus carries.
     - high
     - Next-iteration initialization at every sub-block edge. Forward metrics cross a slice edge on the load chain and backward metrics on the hard-decision chain.
     - Bit-exact model and RTL on blocks whose windows straddle every slice edge (``lte_6144``, ``lte_mixed``, ``g3_sizes``); ``model/error_rate.py`` against an undivided max-log-MAP decoder.
   * - R3
     - With stations under each neighbour the far-to-far exchange path had five registers, so padding every path to four was impossible and the drain closed one cycle early.
     - high
     - No exchange stations. Every path has three registers, the drain count resets to 3 and counts from the last message leaving its slice.
     - ``FIGURE exchange_latency_cycles`` from the ``drain`` run (limit 6); ``STATUS.late`` checked after every run; flat extracted slack on each exchange path by ``scripts/flat_timing.py`` on the routed levels (run R8: in ``func`` at SS every exchange path passes, the least +86.2 ps setup and +39.6 ps hold; the fast corner and ``shift`` are in pending row ``exchange_flat_slack``).
   * - R4
     - ``u_chan`` could not hold two blocks, so the block load added about 880 cycles between blocks and the sustained rate was 222 to 236 Mb/s.
     - high
     - Two regions in ``u_chan``, each loaded in the half-iteration that does not read it; beats bypass staging; the rate is measured from block to block.
     - ``FIGURE decode_mbps`` in the ``workload`` run (limit 240).
   * - R5
     - TBCC with per-pass normalization chose 19% of survivors on biased metrics, and a window of 64 metrics needed 256 stack words.
     - high
     - One offset per step, the largest metric of the finished step before; wrap-around Viterbi with 64 survivor bits a step in one stack word.
     - ``tbcc`` run (40 and 256 bits, and a block near saturation), bit-exact with the model.
   * - R6
     - 3G interleavers put up to 72 values in one destination queue, and the exchange port could not stall a sender, so values were lost without a flag.
     - high
     - ``xo_ready`` stalls all four slices; queues per source and destination; 3G at one step every two cycles; the drain waits for empty queues.
     - ``g3_sizes`` run (40, 160, 4,710 and 5,114 bits) bit-exact, with ``STATUS.late`` clear; the RTL assertion that no queue overflows.
   * - R7
     - Both 3G lists need 33,254 bits against the 32,768 of ``u_addr``.
     - medium
     - 11-bit ``{thread, step}`` indices at 11 a word in ``u_addr`` and the 2-bit slice fields in the top 40 words of ``u_chan``.
     - Memory-map test of the model for every block size; ``g3_sizes`` run at 5,114 bits.
   * - R8
     - With ``rst_n`` low a ring write was executed after the reset, a toggle handshake repeated a command, and ``ring_rst_n`` cleared held data inside the core's capture window.
     - high
     - Each reset is synchronized into the other domain and clears request and acknowledge on both sides; held data changes only while the request is low; core-bound accesses fail at once while the core is in reset; ``ring_in_ready`` is low during ring reset.
     - ``core_reset`` and ``ring_reset`` runs, with ring accesses in the asserting cycle, during the reset and in the first cycle after it.
   * - R9
     - The SRAM column fixed the slice height, which left the front end at about 36% utilization in a 3:1 die.
     - medium
     - The stacks leave the columns (126 um tall), and each partition's width follows from its own area at 56% at the common height.
     - ``scripts/check_floorplan.py`` on each placed partition, and the outline computed at RTL freeze (``88fb485``, 631.68 x 210.43 um).
   * - R10
     - With one source point for each bump the top's drop was estimated at 2.2% against a share of 2%.
     - medium (an estimate)
     - The limit is shared as 0.5% in a partition and 2.5% at the top, and each bump is given to sign-off as points across its pad.
     - ``signoff`` ir at each level, with the sources in the top's configuration. The front end's first run gave 0.53% on VDD and 0.60% on VSS against its 0.5% share; with M5 and M6 straps every 2.7 um it gives 0.219% (runs R4 and R5). The slice and top have no run yet.
   * - D1
     - A decided block waits under ``dec_ready`` back-pressure while the next block's first natural half-iteration writes its decisions over it, because no store held the decided block.
     - high
     - ``u_stage1`` becomes the decision buffer and ``u_stage0`` alone stages demapper beats. Iteration control starts a block's first natural half-iteration only when the buffer is empty (``ctl_out_free``).
     - ``backpressure`` run.
   * - D2
     - In 3G mode the crossbar delivers up to one value a cycle to a slice that can write only one every two cycles, and the ``xi_`` port has no ready.
     - high
     - Each crossbar output sends at most one value every two cycles in 3G mode, so the backlog stays in the queues that drive ``xo_ready``.
     - ``g3_sizes`` run bit-exact with ``STATUS.late`` clear; the queue assertion.
   * - D3
     - Region B loads at a word a cycle into one slice while that slice reads region A at 0.3 reads a cycle, 1.3 accesses a cycle on a single port.
     - high
     - The front end sends ``u_chan`` words to any one slice at most every other cycle, and a slice fetches its LLR words at least two cycles early.
     - The RTL assertion that no SRAM gets two accesses in a cycle, in the ``workload`` and ``lte_6144`` runs.
   * - D4
     - A message needs 8 value bits, an 11-bit index and a 2-bit destination, 21 bits on a 20-bit port.
     - medium
     - Exchanged values are saturated to 7 bits at the sender and sign-extended at the receiver, in the model and the RTL alike.
     - Every turbo run, bit-exact with the model.
   * - D5
     - A 40-bit block cut into 16 sub-blocks of 2 or 3 steps starts every interior sub-block from equal metrics, and its first iterations give almost no extrinsic information.
     - medium
     - Blocks below 512 bits are one sub-block in thread 0 of slice 0.
     - ``model/error_rate.py`` for short blocks against an undivided decoder; ``lte_40`` and ``short`` runs.
   * - S1
     - The next block's configuration arrives while the running block's first-iteration interleaved half-iteration has yet to start, and would be taken by it.
     - medium
     - CFG and TAIL take effect only at a start with ``ctl_first`` high and ``ctl_interleaved`` low.
     - ``lte_et`` run, blocks 5 to 7: a 1,024-bit block of one iteration whose CRC fails, then a block of the reserved header values (taken as one iteration), then a block of three iterations, back to back and bit-exact with the model. The model gives 16 and 22 changed decisions in the later blocks if the earlier block's tail metrics were taken, so an early CFG or TAIL would show.
   * - S2
     - A size change rewrites the interleaver lists that the running block reads.
     - medium
     - The front end writes the lists only when no block runs.
     - ``lte_mixed`` and ``g3_sizes`` runs.
   * - S3
     - A ring write whose data flit is taken less than about two ``ring_clk`` cycles before ``rst_n`` falls is answered with status 1 (core in reset), yet the core carries it out after the release.
     - medium
     - The ring side's alive flag now follows its synchronized view of the core's, and after a core reset the core side takes no request until the ring side has lowered its flag, so it has seen both the reset and the release. A request that the reset overtakes is answered with status 1 and never carried out. A second core reset while the ring side's flag was still low from the first let the core side echo that stale flag: the crossing then either deadlocked (the core disarmed with a request already high) or carried out a write that it answered with status 1. The core reset now also clears the ring side's copy of the core's alive flag, so the ring side sees every core reset at once.
     - ``core_reset`` run, phase ``core_reset_in_write``: a write answered with status 1 must leave ``DRAIN`` at its reset value at every phase of the pulse. The check failed on the RTL before the first fix (five trials) and passes after it. Phase ``core_double_reset_in_write``: two pulses 0.5 to 4 ``ring_clk`` cycles apart, 16 trials across the handshake, judged the same way. It failed on the RTL before the second fix (the ring deadlocked in trial 0, at seeds 1 to 3) and passes after it.
   * - S4
     - Yosys read the variable-offset write of the tail-metric unit as a write of the state 0 metric alone, so the synthesized front end sent zero tail metrics while the RTL simulated correctly.
     - high
     - The write goes through one constant slice for each state.
     - The mutant runs, which simulate the RTL as Yosys reads it, and every bench run.
   * - L1
     - The slice's clock tree balances each clock gate's registers with the ungated ones, and the branches of neighbouring clock-gated groups differ by up to 80 ps, so the scan shift paths between the groups need hold buffers. The tree took 11,504 of them (run R6), a quarter of the slice's cells. They bring the routed slice to 64.3% utilization against the bound of 61%, and they are much of the router's work in its 302-minute detailed route.
     - high
     - Fixed in the flow: after the tree, ``flow/cts.tcl`` orders the scan chains along it so that shift neighbours share a leaf (``flow/scan_chains.tcl``), and hold is repaired to 5 ps before routing. The routed slice of run R15 carries 3,559 hold buffers, reads 60.8% utilization, routed clean in 76 minutes and passes sign-off with hold at +5.1 ps. The skew between gated branches (106.7 ps on R15) is not reduced.
     - ``scripts/level_report.py`` on the R15 slice (utilization 60.8% against at most 61%, runs/r15-rebuild.rst); the slice's sign-off (runs/signoff-slice-r15b.txt).
   * - L2
     - Each partition is signed off with its ``clk`` pin driven by a BUFx4, and its timing views were written with an ideal clock edge up to run R9, while the top drives the slices' ``clk`` pins with 56 to 105 ps of slew (run R9). The launch and capture branches, which split at the pin, take that slew differently. Flat timing of the engine therefore fails inside ``u_slice3``, with setup at -8.6 ps at SS (``u_config.code[0]`` to ``backward_partner[10]``) and hold at -5.7 ps at FF (``u_addr.u_ram/addr_in[4]``), where the slice's own sign-off passes setup by 2.25 ps on the same path and hold by 0.05 ps at its worst.
     - high
     - Fixed. Each partition is timed with a 40 ps clock-pin budget (a BUFx4 with 40 ps at its input drives ``clk`` in its flow and sign-off, and its views take 40 ps at the pin), and ``scripts/level_report.py`` fails a pin over the budget (464e35d, b4a20bb). On the R15 top the taps of ``u_slice0``, ``u_slice1`` and ``u_slice3`` stood in the south channel, since the 2.2 um gaps hold no row, and gave 71.1, 71.2 and 151.6 ps. From R16 the slice's clock pin stands in the middle of its south edge (def02b4), and every slice tap stands in the south channel 1.9 um under its pin: the R16 top gives the five pins 14.8 to 23.8 ps.
     - The level report's clock-pin slew on the R16 top (runs/r16-slice-clock-pin.rst); ``scripts/flat_timing.py`` on the R16 layouts (runs/flat-timing-r16.txt).
   * - L3
     - The partitions' abstracts give each M6 supply strap, 0.288 um wide in the slice, a pin shape 32 nm tall, and the top's IR analysis feeds each partition's whole current into one node through these pins. The top then reads 5.48% on VDD and 4.97% on VSS at the centre node of ``u_slice3`` against its share of 2.5%, and 0.95% with the partitions' power left out (run R10).
     - high (an estimate)
     - Fixed in the flow: ``scripts/abstract_power_pins.py`` widens each supply pin of the abstracts to its full strap, and the top lands its own M7 straps over each partition (commit 1b42a0b). OpenROAD's analysis of the R11 top with those pins reads 1.19% on VDD and 1.17% on VSS (an estimate). The R15 top's sign-off could not judge IR, because the clock taps' cut-off supply pins split VDD and VSS (pending row ``tdec_top:grid``).
     - ``signoff`` ir at the top (runs/signoff-top-r10.txt; R15 in runs/signoff-top-r15.txt, not judged); the R16 and R17 tops pass it (1.33% in runs/signoff-top-r16.txt; runs/signoff-top-r17.txt).
   * - L4
     - The partitions' registers sit behind their clock pins (the front end's by 223 ps and the slice's by 431 ps on average at SS, run R10's level report), so the top delays its own registers by a chain of 21 buffers at the root of their tree (mean arrival 791.6 ps in run R7b) and each partition's tap by a chain of its own. These buffers do nothing but delay, and the balance that they make holds only for the corner and parasitics it was made on. Balanced at SS, the taps left hold at -107 ps at FF into the exchange inputs of ``u_slice3`` (run R3). Retuned at global route, they delayed the slices' clocks by about 50 ps and left flat hold at -19.7 ps at FF on the exchange inputs of ``u_slice1`` (run R9).
     - medium
     - The taps are balanced again on the routed estimate at global route and on the extracted layout in the ECO stage, and the partitions' views carry the clock slew. From 40daea9 a tap stands beside its pin only where a channel row ends there, and in the south channel under the gap elsewhere, so that the feed runs straight along the south channel: on R15 the feed reaches ``u_slice3`` at 426 ps (616 ps with taps legalized away from the pins), and the top's registers are clocked at a mean of 784 ps by 24 delay buffers at their tree and 65 at the taps (147 before). The chains that remain match the slices' own insertion (mean 435.6 ps) and cannot go without a shorter slice tree. From ba08174 the retune works both ways: a late partition loses the balance's delay buffers nearest its tap. On R15's extraction the register tree came 90 ps earlier than on the routed estimate, and the add-only retune left every partition late (``u_front`` by 54 ps); in the R16 ECO stage the retune took four buffers off ``u_front``'s feed and one off ``u_slice0``'s, and the top's registers are clocked at a mean of 738.2 ps.
     - The level report and the flow's tap log on R15 (runs/r15-rebuild.rst) and R16 (``build/tdec_top/reports/eco_changes.txt``, excerpt in runs/r16-slice-clock-pin.rst); flat timing of every inter-partition bus at SS and FF (runs/flat-timing-r16.txt).
   * - L5
     - The flow stitches the top's own flops into chains 0 to 3 after placement, between the scan outputs of ``u_slice1`` and the scan inputs of ``u_slice2``, where the specification places them. The top's equivalence check and its RTL comparison then find the four scan inputs of ``u_slice2`` driven otherwise than in the synthesized netlist and the RTL (4 of 1,424 macro inputs). ``[[inserted]]`` takes the top's own ports only, so these inputs cannot be listed.
     - low
     - Fixed: ``flow/tdec_top/scan_stitch.tcl`` puts the top's own flops after ``u_slice3``, at the ends of the chains, so that every partition's scan pins stay as the RTL wires them (commit 7c75b35). The R15 top's sign-off passes equivalence (6 of 6) and the RTL comparison, and the two ``tool:`` rows are removed.
     - The equivalence and RTL checks of runs/signoff-top-r15.txt; ``scripts/scan_shift.py`` through every chain of the R15 top and its partitions (own checks).
   * - L6
     - The top's repair at global route ran without the partitions' slew margin, so 18 pins came out just over the 0.32 ns slew limit at SS on sign-off's extraction, and its ECO stage left six (R15, worst 0.3283 ns).
     - medium
     - Fixed in the flow: ``flow/tdec_top/global_route.tcl`` repairs with the partitions' margins of 20% on slew and 10% on capacitance (def02b4). The R16 top's ECO stage started with 2 slew pins and ended with none.
     - Sign-off's electrical check on the R16 top (runs/signoff-top-r16.txt).
   * - L7
     - The slice's clock pin was placed 48 nm wide on M5 at its south edge. It stood 12 nm from the pin of ``ctl_busy``, the top's router found no access point on it in the abstract, and the slice's ECO router left the clock net 10 um short of it with no marker (R16).
     - high
     - The abstract and the final layout narrow the pin to the layer's 24 nm on its track, and the final stage joins it to the clock net by one M4 jog and one M5 wire and mends the timing by threshold-voltage swaps (edb3634, b68b0eb, 14669ba). R16's final-stage swaps sped up 29 clock-tree buffers and failed port skew at SS; from 2a0ab8e the swaps leave the clock network alone, and the R17 slice's final stage made 19 data-path swaps (skew 102.1 ps). Still open as a weakness: the ECO stage times the clock net open at the wide pin, and a pin placed 24 nm wide from the start needs a slice rebuild.
     - Sign-off's routing, LVS and parasitics checks on the R16 slice (runs/signoff-slice-r16.txt fails them, runs/signoff-slice-r16b.txt passes them); the R17 slice's full sign-off, ``SIGNOFF PASS`` (runs/signoff-slice-r17b.txt).
   * - L8
     - The flow reads the top's constraints before any parasitics, with the slow and the fast corner loaded, and ``at_mean_arrival`` there names the register nearest the mean at both corners on unextracted wires: ``u_core_reset.stage1``, clocked 14.3 ps after the fast corner's mean once the routed wires are read. Sign-off, one corner at a time on its own extraction, names a register 8.6 ps before that mean. The flow's hold repair therefore timed the core inputs 22 ps later than sign-off does, and on the R16 top the release of ``rst_n`` into ``u_core_reset.stage2`` missed removal in ``shift`` by 13.5 to 14.8 ps at every corner. (The timer checks recovery and removal by default; the R16 records first took the miss for a disabled check.)
     - medium
     - In the flow, the core inputs' minimum delays move earlier by the named register's largest lateness against a corner's mean, less 10 ps for the register that sign-off may name (``flow_core_input_hold`` in ``constraints/tdec_top.sdc``), and the top's ECO stage applies it again once it has read the extracted wires (2a0ab8e). Replayed on the R16 top's final database, the flow then reads that removal at -19.5 ps, where sign-off read -14.4 ps.
     - Sign-off's slack check on the R17 top.
   * - L9
     - Flat timing of the R16 layouts read hold from the front end's ``ctl_p2_ready`` to ``u_iteration.p2_ready_q`` at -5.9 ps at FF, where the top, timed through the front end's view, kept 5.2 ps on the same path: the views read hold on the paths that leave a partition about 11 ps better than the flat netlist does. The ECO stage's retune had also taken four delay buffers off the front end's tap feed.
     - medium
     - The top's ECO stage keeps 15 ps of hold at FF on every path that starts at a partition's pin, or ends at one from a top register, by a delay buffer at the endpoint while setup at SS keeps 40 ps (``eco_extra_hold`` in ``flow/tdec_top/eco.tcl``, 2a0ab8e). Replayed on the R16 top's final database, 20 endpoints are under that margin: ``p2_ready_q``, ``u_slice1/xo_ready`` and the 18 bits of ``u_slice2/xi_data``. Paths from the die's inputs into a partition are left out, since flat timing reads them far better than the views (the demapper stream at 65.3 ps inside the front end against 7.5 ps at its pins).
     - Flat timing (``scripts/flat_timing.py``) on the R17 layouts.
   * - L10
     - ``failing_endpoints`` in ``flow/vt_swap.tcl`` converted its slack bound to seconds before ``find_timing_paths``, which converts it itself, so the hold swaps of the ECO and final stages, meant to bring every endpoint to the 5 ps margin, reached only endpoints below 0. The front end's hold therefore stayed at +0.23 ps and the slice's at +0.81 ps (R16). Found by replaying the selection on a routed database.
     - low
     - The bound is passed as it is, and the hold swaps take the 200 worst endpoints a round (2359a9b).
     - The ECO and final stages' hold figures on the R17 partitions.
   * - L11
     - The placer put nine of the crossing's ring-side registers (``u_crossing.register_write_data``, ``register_index``, ``register_write``) in the south channel under ``u_slice1``, next to the core-side logic that they feed, 150 um from the ring stations. The tree builder rooted the ``ring_clk`` tree beside them, its branches to the stations ran 420 and 520 um in the global route, and the nine were clocked 450 ps before the stations at FF: hold into ``u_crossing.ring_state`` failed by 208 ps at global route (R17), where repair could not delay the paths that the one-period bound from the core clock also holds.
     - medium
     - Mended in the ECO stage, not at its cause: ``balance_ring_clock`` in ``flow/tdec_top/eco.tcl`` pads every ring leaf to within 50 ps of the latest, in three ECO rounds on each other's routed results (eb27613, 1a21b23, 01ac863). The ring tree then carries 317 delay buffers and its registers' insertion is 652.9 to 702.6 ps at SS. The release 1.0 rebuild of the same flow needed 107 delay buffers on 23 leaves and left the ring's registers at 281.8 to 321.2 ps, so the placement of these registers varies from run to run rather than being held. Open: keep the ring-domain registers with the stations at placement, and root the ring tree there.
     - The R17 top's sign-off (runs/signoff-top-r17b.txt) and flat timing on the same layouts; release 1.0 (runs/release-1.0.rst, runs/level-report-release-1.0.txt).

   * - L12
     - The top's stitching ends each scan chain at the east end of its band of the south channel, next to the ``scan_out`` pins, where the register tree has few sinks. In release 1.0 the tree served the flop that drives ``scan_out[3]`` (``u_crossbar.in_message[3][2]``, at x = 550 um) from a leaf buffer 130 um away through three repeaters that the 60 um clock-wire limit added: placement's estimate after the tree clocked it 78.9 ps after the registers' mean at SS, and sign-off 70.4 ps after it, over the 62.5 ps bound on port registers (runs/signoff-top-release-1.0.txt).
     - medium
     - After the partition taps are balanced at the clock tree, each top register on a die port's path that lies more than 25 ps from the mean at SS is tried on every net above its own clock net, wired directly and through a feed of repeaters every 60 um with a leaf buffer beside it, and keeps the choice nearest the mean within 45 ps of slew at its clock pin and 60 ps at the feed's inputs (``center_port_registers`` in ``flow/tdec_top/partition_clocks.tcl``, 0b4b761). In R18 the two east-end registers moved onto feeds of three and four buffers, from 766.6 and 809.2 ps to 717.3 and 719.6 ps against a mean of 722.5 to 724.1 ps, and the top's ECO stage reports every port register's arrival on the extracted wires: the four lie 13.1 ps before to 4.5 ps after the mean.
     - The R18 top's sign-off, ``clocks`` (runs/r18-port-registers.rst).

   * - P1
     - A 3G block whose prime is 67, 97, 113, 131, 137, 139, 163, 197, 223, 227 or 241 (k = 1,241 to 1,360, 1,801 to 1,960, 2,201 to 2,280, 2,561 to 2,800, 3,161 to 3,280, 3,881 to 3,960, 4,241 to 4,560 and 4,801 to 4,840) is decoded wrongly from the second iteration: the shared shift-and-subtract remainder of ``tdec_front_prime`` was 10 bits wide, and ``period << shift`` and ``q << shift`` wrapped from q = 37 on, so r(T(i)) was wrong.
     - high
     - Divisor and comparison 14 bits wide (ae3461e).
     - ``g3_primes``: the least size of each of the eleven primes, two iterations, bit-exact (503 of 536 words wrong before the fix).
   * - P2
     - An LTE block after a 3G block and a TBCC block fired the crossbar's LTE collision assertion and came out with wrong decisions when its first start fell on an even cycle: at that start the slices that had held 3G waited for the odd phase, and ``u_slice0``, which had held TBCC, stepped at once and ran one cycle ahead for the whole block.
     - high
     - The step rule and every other use of the code take the code of the block that a start applies in that start's own cycle (ae3461e).
     - ``g3_tbcc_lte_25`` and ``g3_tbcc_lte_26``, whose LTE starts fall on opposite phases (the second failed before the fix).
   * - P3
     - 3G early termination that stopped the interleaved half-iteration on a cycle without a step cleared the schedule counters a step before the start line, and a stale start bit ran the stopped recursion again ("channel LLR word late" in ``u_slice0`` at 360 bits and ``u_slice1`` at 515 bits).
     - high
     - The counters, the channel fetch and the exchange output take the held abort, and the fetch lets an abort override a start still in the start line (ae3461e).
     - ``g3_et``: 360 and 515-bit blocks that pass their CRC at iteration 1, each with a block of the same size right behind.
   * - P4
     - No sign-off mode timed ``scan_en``: ``func`` held it at 0 and ``shift`` at 1, and only the flow gave its paths eight core cycles.
     - medium
     - ``shift`` leaves ``scan_en`` free and times its paths at the 10 ns shift period (ea7f7bd).
     - Every level's sign-off, ``slack`` in ``shift``.
   * - P5
     - The top's views timed the ``ring_clk`` inputs against ``clk``, as crossings with no hold check and no capture derate, so the engine's Liberty views read hold at the ring inputs without on-chip variation.
     - medium
     - ``flow/views.tcl`` times each input from the clock that its own paths start from (ea7f7bd).
     - The top's views stage, which prints the inputs it times on each clock.
   * - P6
     - ``scan_en`` reaches the 328 ``ring_clk`` flops of chain 4, but its input delay was referred to ``clk`` only. Its paths into them were a crossing, with hold cut and setup held to a 10 ns bound, so no mode checked their hold and the flow repaired none.
     - medium
     - ``constraints/tdec_top.sdc`` gives ``scan_en`` a second delay referred to ``ring_clk`` in ``shift`` and in the flow (ae48845). In ``shift`` the two cross pairs through it fall under the crossing's bound of one shift period, and in the flow they are false paths (fe0f754).
     - The R22 top's sign-off in ``shift`` (runs/signoff-top-r22.txt), whose ``slack`` check times the ``ring_clk`` group from ``scan_en`` for setup and hold; ``scripts/scan_en_shift.tcl`` reports those paths: hold +176.5 ps at FF and setup +6,253.9 ps at SS into the ``ring_clk`` flops (runs/scan-en-shift-r22.txt).
