R12 to R14: scan order along the clock tree, hold margin, clock-pin budget
==========================================================================

What changed
------------

* ``flow/scan_chains.tcl`` (7c75b35): after the clock tree is built, ``flow/cts.tcl`` orders each partition's scan chains along the tree (``restitch_along_tree``), so that shift neighbours share a leaf or a gated branch. The top's own flops now end the chains after ``u_slice3`` (``flow/tdec_top/scan_stitch.tcl``), so that every partition's scan pins stay as the RTL wires them.
* Hold repair before routing targets 5 ps, as the ECO stage does, in place of 15 ps (``flow/route_settings.tcl``, fcdceb6).
* Slice RTL (5327bd7): the gated ``pipe_clk`` runs during reset through an ``in_reset`` register, so that the five register blocks behind it are cleared (the two-state gate-level failure at seed 3, runs/r10). Taking ``!rst_n`` straight into the gate's enable failed setup by 262.7 ps at the clock gate's ENA pin at the clock tree; the register removes that path.
* Partition clock pins: a 40 ps slew budget (464e35d), the top's taps beside each pin (``flow/tdec_top/partition_clocks.tcl``), and from b4a20bb a BUFx4 driving cell with the budget at its input, which sign-off's sdc check asks for.
* Global route repairs with 20% slew and 10% capacitance margin (b96dbb6); the slice's SRAMs keep 1.08 um between stacked macros (6d47888).

Commands: ``python3 flow/run.py tdec_slice --to 16_views`` and ``python3 flow/run.py tdec_front --to 16_views`` (8 threads each), then ``signoff run signoff/tdec_front.toml -j 4 --record``.

Slice clock tree, before and after
----------------------------------

All figures at the slow corner from the flow's logs and ``scripts/level_report.py``; R9/R10 from runs/level-report-r10.txt.

===================================== ================= ====================== ==================
Figure                                R9 tree, stock    Along the tree, 15 ps  Along the tree, 5 ps
                                      order, 15 ps      (R12 trial)            (R12, R13)
===================================== ================= ====================== ==================
Hold endpoints repaired at the tree   7,764             4,480                  845
Hold buffers                          11,504            7,698                  3,510
Utilization                           64.3% (routed)    61.7% (tree)           60.5% (tree), 61% (global route)
Skew at the registers                 121.6 ps          108 ps                 108 ps
Insertion min / mean / max            -- / 430.8 / --   365.6 / 413.7 / 473.6  365.6 / 413.7 / 473.6
Setup SS / hold FF at the tree        --                --                     +3.6 / +4.2 ps
Setup SS / hold FF at global route    --                --                     +0.8 / -0.4 ps
Detailed route time                   about 5 h (12 th) --                     not measured
===================================== ================= ====================== ==================

On the R9 tree, shift neighbours on different leaves fell from 5,610 (6,260 with the stock order) to 1,203 once ordered along the tree, and fast-corner hold misses on shift inputs from 1,822 to 10. With a 15 ps target, 2,690 same-leaf shift hops lay between 10 and 15 ps of hold slack and were buffered for no sign-off need; the 5 ps target leaves them. The buffers that remain are mostly on SRAM inputs, whose 50 ps hold the fakeram views ask, and on the reset's removal paths.

Not addressed: the gated branches are still balanced only coarsely by the tree builder (skew 108 ps), and the slice's insertion delay did not fall, so the top's delay chains (class of its clock taps) stay as they were.

Front end
---------

R12 (hold margin 15 ps up to global route): 1,350 hold buffers at the tree (2,896 in R4), global route +12.7 ps setup at SS, +3.8 ps hold at FF, utilization 58%; detailed route 0 markers in 49 minutes; ECO +44.9 ps setup at SS, +6.5 ps hold at FF, 0 markers. Its sign-off was cut off with the machine.

R13 (fcdceb6, on a faster machine): detailed route 15.7 minutes, 0 markers; ECO 13.2 minutes, +49.6 ps setup and +6.9 ps hold at SS, +4.0 ps hold at FF, no slew or capacitance pin. Sign-off (runs/signoff-front-end-r13.txt): ``SIGNOFF FAIL``, 24 checks pass, among them slack (48 of 48, setup +47.6 ps, hold +4.9 ps), drc, lvs, gatesim and coverage; three fail:

* sdc: ``clk`` had only ``set_input_transition``; sign-off wants a driving cell on clocks too. Fixed in b4a20bb.
* clocks: 8 of 4,550 register clock pins at 63.97 ps of slew at TT against 60, at the far end of a 27-sink leaf (driver 40 ps, its own wire the rest, 17 ps of wire delay). The front end's leaves are smaller from b4a20bb (``-sink_clustering_size 16 -sink_clustering_max_diameter 20``).
* electrical: ``scan_in[3]`` met a scan flop with no buffer: ``buffer_ports`` skips scan inputs before they are stitched, and in R9 hold repair had put a buffer on each by chance. ``port_side_net`` now gives such a port its own buffer (R14's placement log shows it on all four).

Slice R12 and R13
-----------------

R12 was cut off with the machine in global routing. R13 (fcdceb6) reproduced R12's tree exactly (845 endpoints, 3,510 buffers) and reached global route in 26 minutes from synthesis: 0 overflow, setup +0.8 ps at SS, hold -0.4 ps at FF at an SRAM write-data pin (the ECO stage repairs hold to 5 ps). Its detailed routing was stopped after about 75 minutes at the sixth pass (751 violations left) so that the rebuild could take the fixes of b4a20bb, which change the partitions' constraints and so every stage.

R14 (b4a20bb)
-------------

Front end: 594 hold buffers at the tree with the smaller leaves (+8.7 ps setup at SS, +5.7 ps hold at FF), global route +11.0 ps / -2.7 ps, ECO +19.4 ps setup at SS and +0.75 ps hold at FF with no slew or capacitance pin. Its first sign-off run (runs/signoff-front-end-r14.txt) passed every check except the three pending rows that the fixes had closed (sdc, clocks, electrical: "nothing fails under the pending row"); setup +19.4 ps, hold +0.23 ps, 15.59 mW. The rows were removed and the run repeated (runs/signoff-front-end-r14b.txt).

Slice: 3,545 hold buffers at the tree (+6.1 ps setup at SS, +4.2 ps hold at FF), global route +7.7 ps at SS and +3.0 ps hold at FF after 380 more hold buffers, 0 overflow. Detailed routing started at 14:25 and was at its first pass (1,223 violations at 30%) an hour later, when the session landed; it did not finish within the session.

What went unchecked
-------------------

* No slice layout with the new order has been detail-routed, ECO-repaired or signed off, so its detailed-route time, final utilization, slew pins and router markers are unknown.
* The top has not been rebuilt with the new stitching, taps, straps and views; equivalence, the RTL comparison, IR and flat timing stand at R10/R11.
* The front end's smaller clock leaves were not judged at the tree before the rebuild.
