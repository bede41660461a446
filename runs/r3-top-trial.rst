R3: the top on the slices' clock-tree views
===========================================

The slice's detailed routing takes over two hours, so R3 built the top on early views: the slice's abstract and Liberty views were written from its clock-tree database, with the commands of ``flow/views.tcl`` and placement parasitics in place of the SPEF, in sessions run by hand, and the front end's came from its routed database (R2). The abstracts have the same size, pins and blocked layers (M1 to M6) as the routed ones, so the top's layout stays valid, but its timing across the slice ports is an estimate until the top is rebuilt on the routed views.

The tree builder and the partitions
-----------------------------------

With the placed views, which were written before the partitions had trees, the slice's clock pin carried 2,804 fF and a 3,978 ps insertion delay, and the top's tree came out 17 ns deep. With the clock-tree views the first tree split its sinks in two:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 69 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 545 sinks.
   cts_before_repair SS setup -1079.1 ps hold -142.8 ps
   [ERROR RSZ-0060] Max buffer count reached.

The 69 "macros" were the five partitions and the 64 clock gates of the crossbar queues, which the builder clocked with the partitions, about 600 ps ahead of the top's registers; their enables missed by up to 1 ns and hold repair ran out of buffers. The queue entries now load by enable (commit ``88fb485``). The next tree met the gates' problem no more but placed two branch buffers of the partitions' tree above the core, which the legalizer could not place (``DPL-0036``), and moving them beside the partitions gave 300 ps of extra wire on the slice clock pins and -340 ps of hold into ``u_slice0``.

Clock taps
----------

The partitions' clock pins are now taken off the net before the tree, and each is fed after it from a tap buffer in the channel beside the pin (``flow/tdec_top/partition_clocks.tcl``). The register tree is delayed until no partition's registers would be late, and each tap until its partition's registers, taken as the mean of the view's shortest and longest insertion delays behind the pin, meet the top's mean register arrival:

.. code-block:: text

   register tree delayed by 15 buffers, mean arrival 656.1 ps
   u_front/clk at 478.9 ps for 474.0 ps, 24 delay buffers
   u_slice0/clk at 299.3 ps for 292.5 ps, 11 delay buffers
   u_slice1/clk at 293.1 ps for 292.5 ps, 7 delay buffers
   u_slice2/clk at 299.6 ps for 292.5 ps, 4 delay buffers
   u_slice3/clk at 301.6 ps for 292.5 ps, 1 delay buffers
   cts_before_repair SS setup 47.8 ps hold -78.4 ps

=========================== ============== ============== ===========================
Tree                        Setup SS (ps)  Hold FF (ps)   Result
=========================== ============== ============== ===========================
builder, gated queues       -1079.1        -104.8         hold repair out of buffers
builder, buffers moved      -166.1         -340.1         after repair
taps, before repair         +47.8          -75.5
taps, after repair          -111.1         -107.3         1,241 hold buffers
=========================== ============== ============== ===========================

Repair after the taps left setup at -111 ps, from ``u_slice3`` to the iteration control in the middle channel, across ``u_slice2`` on M7, and hold at -107 ps at the fast corner into ``u_slice3``'s exchange inputs, whose view asks for 164 ps of hold there. The taps are balanced at the slow corner only, and the fast view's insertion delay differs, so hold into the slices is the next thing to balance.

Global routing of the trial started at -101.0 ps setup and -222.4 ps hold (FF) before repair, and was stopped after 50 minutes of repair on four threads, to leave memory for the slice's detailed routing (30 GB) and the front end's rebuild (11 GB) on the 47 GB machine. No detailed routing or GDS of the top exists yet.

A second attempt, with the tie-cell step in the clock-tree stage, reached the same tree and started global routing at -333.0 ps setup and -321.3 ps hold (FF) with no overflow, but the incremental route after ``repair_design``, which inserted 68 buffers on 35 nets with slew misses, ended with congestion:

.. code-block:: text

   [INFO RSZ-0038] Inserted 68 buffers in 35 nets.
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion map has not been read yet. The likely cause is repair buffers on the long nets that cross the partitions on M7, legalized into the 2.16 um gaps between them.
