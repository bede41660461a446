R16: the slice's clock pin on its south edge, and the top's taps balanced both ways
===================================================================================

R15 left three slices' clock pins with 71 to 152 ps of slew at SS against the 40 ps that the slice assumes (the level report's ``clock_pin_slew``): the pins stood on the slices' west edges, facing the 2.2 um gaps between neighbours, which hold no row, so their taps stood in the south channel and drove the pin over 75 um of wire up the gap. R16 moves the slice's ``clk`` pin to the middle of its south edge, under the root of its own tree, and fixes four further causes found on the R15 top. Commands, 8 threads each: ``python3 flow/run.py tdec_slice --to 16_views`` (from the pin stage on), ``python3 flow/run.py tdec_front --to 16_views`` (final stage and views only), ``python3 flow/run.py tdec_top --to 15_views``, and ``signoff run signoff/LEVEL.toml --record`` at each level.

Changes
-------

* ``flow/tdec_slice/pins.tcl`` (def02b4): ``clk`` on M5 in the middle of the south edge. ``scripts/check_floorplan.py`` expects it there.
* ``flow/tdec_top/partition_clocks.tcl`` (def02b4): a pin on a partition's south edge gets its tap in the south channel's top row right under it. On a trial top from the slice's early views every slice tap stood 1.9 um from its pin, and ``u_front``'s 1.4 um from its own (west edge, port channel).
* ``flow/tdec_top/global_route.tcl`` (def02b4): the top's repair at global route takes the partitions' slew and capacitance margins (20% and 10%). R15 came out of global routing with 18 pins just over the 0.32 ns slew limit at SS on sign-off's extraction, of which its ECO left six (sign-off's electrical check, worst 0.3283 ns).
* ``flow/tdec_top/partition_clocks.tcl`` (ba08174): the taps are balanced both ways at global route and in the ECO stage. A late partition loses the balance's delay buffers nearest its tap (``remove_buffers`` stopped the global router's incremental mode with GRT-0703, so the buffer is taken out by odb and its nets lose their wires). On R15's extraction the register tree came 90 ps earlier than the routed estimate had it (mean 777.4 against 867.4 ps), so the buffers that the global-route retune had added left every partition late, ``u_front`` by 54 ps. Tried on R15's ECO input, the new retune took ``u_front``'s pin from 644.0 to 593.5 ps for a target of 589.7 and every slice's to within 10 ps of 397.5.
* ``flow/views.tcl`` and ``flow/early_views.tcl`` (edb3634): the abstract gives a clock pin on the south edge the layer's own width on its track (24 by 84 nm). The trial top's router found no access point on the 48 by 128 nm pin inside the abstract's obstruction of M5 (DRT-0073 on ``u_slice0/clk``), and reached the narrowed one (checked by ``pin_access`` on the trial top with each abstract).
* ``flow/final.tcl`` (b68b0eb, 6ddda8e, 14669ba): the final stage narrows the slice's clock pin to 24 by 84 nm in the layout too. The 48 nm pin stood 12 nm from the pin of ``ctl_busy`` on the next track, the one marker of the slice's detailed route. In the ECO stage the router found no access point on the wide pin and left the clock net 10 um short of its port, with no marker; the first sign-off of R16 found the port open (routing, LVS, partial parasitics; ``runs/signoff-slice-r16.txt``). Routing the clock net again in the final stage stopped at a scan-enable pin without access point (DRT-1231), the trap that the ECO stage avoids by taking every scan-enable wire off, at an hour's routing. The final stage now joins the pin to the net with one M4 jog and one M5 wire on the pin's free track, as a junction of the net's own wire, and mends setup and hold by the ECO stage's threshold-voltage swaps on the extracted result: the joined clock net carries 10 um more wire and the root's load, which took setup at SS from +7.7 to -13.8 ps (33 endpoints). 79 swaps brought it to +9.6 ps.

A rebuild from a clean checkout repeats all of this. A slice pin placed 24 nm wide from the start (``flow/tdec_slice/pins.tcl``) would let the router reach it in every stage and make the final stage's join and swaps unnecessary; that changes the pin stage and needs a slice rebuild, and is not done in R16.

Slice
-----

================================ ======================= =======================
Figure                           R15                     R16
================================ ======================= =======================
Hold buffers (tree, route, ECO)  3,545 + 0 + 14          3,223 + 505 + 59
Utilization                      60.8%                   60.7% (at most 61%)
Register insertion min/mean/max  384.4 / 435.6 / 491.1   352.3 / 401.0 / 454.6 ps (before the join)
Skew at the registers            106.7 ps                102.3 ps (before the join)
Detailed route                   76 min, 0 markers       72 min, 1 marker (the pin)
ECO                              76 min                  62 min of routing, 0 markers
Setup SS / hold FF (flow)        +16.4 / +5.1 ps         +9.6 / +0.8 ps (final stage, after the swaps)
================================ ======================= =======================

Sign-off: the first run on the ECO's layout (``runs/signoff-slice-r16.txt``) failed routing, LVS and parasitics at the open clock port and passed the other 24 checks, slack among them (+7.7 ps setup, +2.9 ps hold). A check of routing, LVS, parasitics and slack on the joined layout before the swaps passed the first three and failed slack at -13.8 ps. The run on the final layout (``runs/signoff-slice-r16b.txt``) ends ``SIGNOFF FAIL``, 26 checks passed (slack +9.6 ps setup, +0.81 ps hold, routing, LVS, parasitics, drc, mutants, 44.31 mW), on one: port skew at SS in ``func``, 76.2 ps against 62.5 ps at 25 of 3,879 port registers (worst ``backward_at5[25]`` at 293 ps against the mean of 369.2 ps). The final stage's setup swaps took every cell of each failing path one step faster, the launch clock path's among them, and so 29 clock-tree buffers (``build/tdec_slice/reports/final_swaps.txt``): the level report reads the registers' skew at 140.0 ps after the swaps (insertion 316.6 / 398.1 / 456.7 ps) against 102.3 ps before them. ``flow/vt_swap.tcl`` should swap data-path cells only; not changed in R16.

Front end
---------

Its layout is R15's; its final stage and views were run again because ``flow/final.tcl`` and ``flow/views.tcl`` changed (neither changes the front end's layout, whose clock pin is on its west edge). ``SIGNOFF PASS`` on its first R16 run (``runs/signoff-front-end-r16.txt``: setup +19.4 ps, hold +0.23 ps, 15.59 mW).

The flat setup miss on ``dec_ready``
------------------------------------

R15's flat timing failed setup by 25.7 ps at SS from the die input ``dec_ready`` into ``u_front``, where the top's own sign-off passes it by 42.4 ps. The constraints time die inputs from the register that lies nearest the mean clock arrival (``at_mean_arrival``). In the top's own timing that register is one of the top's (``u_crossbar`` at 770.1 ps, late, at SS), in flat timing one of the whole engine (``u_front/u_collect.queue[8][3]`` at 834.1 ps): the partitions' registers were clocked about 60 ps after the top's on average, because the add-only retune had left every tap late. At FF the two references were 414.0 and 452.0 ps. This was read from both timers on the R15 layouts; the balance both ways (ba08174) is its fix, and flat timing of R16 judges it.

Top
---

The top was built from its floorplan on the partitions' R16 views. Its global route and earlier stages read the slice's views of the ECO layout, whose clock net stood open at its pin; its detailed route, ECO, final and views stages read the views of the joined layout (the slow view's shortest and longest insertion 310.9 / 435.0 ps before, 328.9 / 447.9 ps after; the abstract is byte for byte the same).

At the clock tree every tap stood 1.4 um (``u_front``) or 1.9 um (the slices) from its pin, the register tree took 19 delay buffers (24 in R15) for a mean arrival of 782.6 ps, and the taps 30, 16, 11, 5 and 1. The ECO stage found the partitions late on the extracted layout again and, balancing both ways, took four delay buffers off ``u_front``'s feed (629.3 to 562.3 ps for 565.9) and one off ``u_slice0``'s, and added one to ``u_slice3``'s.

==================== =============== =============== ========= ========================
Stage (14669ba)      Setup SS (ps)   Hold FF (ps)    Markers   Time
==================== =============== =============== ========= ========================
Clock tree           +47.7           +5.0            --        3 min
Global route         +30.7           -4.7            --        30 min
Detailed route       --              --              0         about 35 min (held 15 min)
ECO (extracted)      +29.4           +2.5            0         31 min, 49 hold buffers, 0 slew pins (2 before)
==================== =============== =============== ========= ========================

Own checks (``scripts/own_checks.sh`` on the final layouts): 6 of 7 pass. The level report passes: the clock pins see 14.8 (``u_front``), 23.8, 23.4, 23.4 and 23.5 ps (``u_slice0`` to ``u_slice3``) at SS against the 40 ps budget, where R15 gave the three slices fed from the south channel 71.1, 71.2 and 151.6 ps; the top's registers are clocked at 706.7 / 738.2 / 788.4 ps (R15: mean 783.7). Flat timing (``runs/flat-timing-r16.txt``) fails one path: hold -5.9 ps at FF on the status bus from ``u_front`` into the top (``u_iteration.p2_ready_q``), which the top's own sign-off passes through ``u_front``'s view; the ECO stage's retune made ``u_front``'s clock earlier. ``dec_ready`` into ``u_front`` passes setup by 29.4 ps (R15: -25.7) and the path inside ``u_slice3`` passes hold (R15: -1.3 ps); the least setup is +6.8 ps on the demapper stream.

Sign-off (``signoff run signoff/tdec_top.toml -j 10 --record``, ``runs/signoff-top-r16.txt``) ended ``SIGNOFF FAIL tdec_top (not signed off): 27 passed; failed: slack; open: levels``. Grid, routing, LVS, IR (1.33%, 9.3 mV, against 2.5%), electrical and drc, which R15 failed or could not judge, pass; setup +55.0 ps at SS, 181.67 mW (an estimate). Slack fails on removal in ``shift``, -13.5 to -14.8 ps from ``rst_n`` into ``u_core_reset.stage2`` at every corner: the flow's timing enables no recovery or removal check, so no stage repairs it (review row L8). Levels is open on the slice's failing run; its item for the front end says that no run of the front end's own has judged its GDS, though ``runs/signoff-front-end-r16.txt`` ran on the front end's final GDS before the top's run started; not yet traced.

Not done in R16: ``make signoff`` as one command, and a slice rebuilt with a 24 nm clock pin.
