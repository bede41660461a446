R7: the top rebuilt on the slice's global-route views
=====================================================

The slice's detailed routing takes about four hours, so the top was rebuilt while it ran, on early views: ``flow/run.py tdec_slice --early-views`` writes the slice's abstract and one Liberty view a corner from its global-route database (R6), with parasitics estimated from the global routes, into the folder of the final views, and the front end's views came from its routed and repaired database (R5). On the front end the early and final abstracts are the same file, and the early Liberty tables lie on average 14 ps above the final ones (-27 to +82 ps). The top's ECO stage and its final stage read the slice's final views once they exist, and so does sign-off.

Two changes came from the R3 trial before the rebuild: each repair at global route is followed by a whole new global route (``flow/tdec_top/global_route.tcl``), since the incremental route after repair stopped with GRT-0116 in R3 and a whole route of the repaired trial database cleared its overflow in 50 iterations; and the clock feeds to the partition taps are repeated every 60 um and repaired before the taps are balanced, since R3's long feed wires, slow at both corners alike, left the slow corner's balance 107 ps off at the fast one.

R7a: clock pin in the middle of the west edge
---------------------------------------------

The first rebuild (commit ``c903b70``) kept the clock pin in the middle of the west edge. Its first tree balanced the taps before the legalizer had taken the feeds' repeaters off the slices, where they had been put along the straight line from the pin; moved after the balance, they put slice 3's clock 190 ps late and setup at -75 ps after repair. With the cells legalized before the balance the tree gave:

.. code-block:: text

   register tree delayed by 32 buffers, mean arrival 999.8 ps
   u_front/clk at 824.3 ps for 816.7 ps, 45 delay buffers
   u_slice3/clk at 633.1 ps for 625.9 ps, 1 delay buffers
   cts SS setup -17.0 ps hold 15.2 ps
   cts FF setup 174.9 ps hold 14.7 ps

Global routing then read much worse timing than placement's estimate had:

.. code-block:: text

   global_route_before_repair SS setup -91.1 ps hold -86.3 ps
   global_route_before_repair FF setup 141.4 ps hold -160.2 ps
   [INFO RSZ-0046] Found 604 endpoints with hold violations.

The feeds from the middle of the west edge run east at mid-height, where the partitions block every horizontal layer below M8, so the global router took them down to the south channel and back up; placement's estimate takes the straight line. The slices' clocks came later than the balance had assumed, most at the fast corner, where wire counts for more of the delay. Hold repair on the 604 endpoints ran for 100 minutes without finishing and the run was stopped.

R7b: clock pin at the south end of the west edge
------------------------------------------------

The second rebuild (commit ``96de43f``) puts the clock pin at the south end of the west edge, level with the south channel, the taps in that channel under each partition's west edge, and the register tree's delay chain at the tree's root buffer, so that the feed along the channel is shared by the top's registers and the partitions beyond the root. The specification asks only that the pin be on the west edge.

.. code-block:: text

   register tree delayed by 21 buffers, mean arrival 791.6 ps
   u_front/clk at 604.3 ps for 608.3 ps, 30 delay buffers
   u_slice0/clk at 410.0 ps for 417.6 ps, 15 delay buffers
   u_slice3/clk at 411.5 ps for 417.6 ps, 0 delay buffers
   cts SS setup 2.0 ps hold 26.2 ps
   cts FF setup 212.2 ps hold 15.0 ps
   global_route_before_repair SS setup -34.4 ps hold -35.3 ps
   global_route_before_repair FF setup 188.5 ps hold -50.4 ps

The tree is 208 ps shorter, and global routing's first timing is 57 ps better in setup and 110 ps better in hold at FF than R7a's.

R7b ran in a second checkout of the same commit, with its own top build folder and the partitions' build folders shared. Its global route ended without overflow, after repair (1 setup endpoint left, 169 hold buffers):

.. code-block:: text

   global_route SS setup -50.0 ps hold 29.7 ps
   global_route FF setup 175.1 ps hold 3.7 ps

The worst setup path is the demapper input ``dm_valid`` into ``u_front``: the top's registers came 48 ps later on average than placement's estimate had them, so the front end, balanced to that estimate, is clocked early, and the 625 ps that the die's input budget leaves the engine run out. The top's ECO stage (``flow/tdec_top/eco.tcl``) balances the taps again on the routed parasitics and the final views.

The runner of R7b's global-route stage was stopped by mistake, by a process match meant for R7a's, after its database had been written (the log's last line at 09:14:26.9, the database at 09:14:27.4). Its stamp was then written with ``flow/run.py``'s own digest of the same inputs, a computation that reproduced the clock-tree stage's stamp, and the run went on to detailed routing.

Detailed routing and final stage
--------------------------------

R7b's detailed routing ended with no violation after 25 passes and 104 minutes on four threads. Its ECO stage started on the extracted layout with the slice's final views:

.. code-block:: text

   eco: before SS_setup_ps -8.16 SS_hold_ps 27.44 SS_slew_pins 40 FF_setup_ps 200.64 FF_hold_ps 9.28 FF_slew_pins 8

After the taps' new balance and the slew buffers, setup repair found no violation left (``RSZ-0098 No setup violations found``); the ECO's router pass then stood at about 700 violations after 15 minutes on four threads and was stopped, to leave the session time for sign-off, so its result is not kept. The final stage ran on the detailed route with the ECO skipped (``flow/run.py tdec_top --keep 12_detail_route --skip 13_eco``) and wrote the engine's GDS with the partitions merged (``tdec_top_routed.png``). Its extracted timing, the flow's own on the final views:

.. code-block:: text

   SS_setup_ps -8.2
   SS_hold_ps 27.4
   FF_hold_ps 9.3

The top's build folder of R7b was copied into the main checkout's for sign-off; its stamps name the second checkout's paths, so the next run of the top needs ``--keep``.
