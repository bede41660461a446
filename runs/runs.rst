Runs
====

Each row is one flow run of one level, at the stage named. Setup slack is at the slow corner (SS) and hold at the fast corner (FF), with the SDC's 5% derates and 40 ps (setup) and 10 ps (hold) of uncertainty. Rows up to P2 use placement parasitics and ideal clocks; later rows are the flow's own figures with both corners loaded, from placement parasitics after the tree, routed estimates after global routing and OpenRCX after detailed routing, unless marked as sign-off. DRC is the router's marker count. Area is the die. The commit is that of the flow scripts and RTL the run used.

===== ========= ============== ================ ========== ========== ====== ========= ====== ================
Run   Commit    Level          Stage reached    WNS (ps)   TNS (ps)   Hold   Overflow  DRC    Die (um)
===== ========= ============== ================ ========== ========== ====== ========= ====== ================
P1    da5384c   ``tdec_slice`` detailed place   -4.2       -34.7      --     --        --     178.4 x 150.1
P1    da5384c   ``tdec_front`` detailed place   +108.0     0          --     --        --     70.6 x 150.1
P1    da5384c   ``tdec_top``   global place     -564.6     -434,753   --     --        --     821.0 x 163.4
P2    8a4a215   ``tdec_slice`` detailed place   -4.7       -47.6      --     --        --     136.1 x 196.8
P2    8a4a215   ``tdec_front`` detailed place   +72.9      0          --     --        --     53.9 x 196.8
P2    43a2eb1   ``tdec_top``   detailed place   -5.1       -76.3      --     --        --     630.9 x 210.4
R1    b5f118a   ``tdec_slice`` clock tree       -2.1       --         -22.8  --        --     136.4 x 196.8
R1    b5f118a   ``tdec_front`` clock tree       +66.6      0          +13.8  --        --     53.9 x 196.8
R2    50b875c   ``tdec_front`` global route     +30.2      0          +13.2  0         --     53.9 x 196.8
R2    50b875c   ``tdec_front`` final            +62.9      0          +5.3   0         0      53.9 x 196.8
R2    88fb485   ``tdec_front`` sign-off         +62.1      0          +3.5   0         0      53.9 x 196.8
R1    50b875c   ``tdec_slice`` global route     +6.4       --         +14.0  0         --     136.4 x 196.8
R4    4abf931   ``tdec_front`` final            +25.7      0          +1.9   0         0      53.9 x 196.8
R4    9ded812   ``tdec_front`` sign-off         +25.9      0          -0.7   0         0      53.9 x 196.8
R3    9ded812   ``tdec_top``   global route     -333.0     --         -321.3 GRT-0116  --     631.7 x 210.4
R5    c903b70   ``tdec_front`` ECO (extracted)  +6.8       0          +7.2   --        0      53.9 x 196.8
R5    73c713c   ``tdec_front`` sign-off         +6.5       0          +4.7   0         0      53.9 x 196.8
R6    4abf931   ``tdec_slice`` clock tree       -4.0       --         -22.7  --        --     136.4 x 196.8
R6    4abf931   ``tdec_slice`` global route     +1.7       0          +14.0  0         --     136.4 x 196.8
R6    4abf931   ``tdec_slice`` final            -10.8      0          -4.0   0         2      136.4 x 196.8
R7a   c903b70   ``tdec_top``   clock tree       -17.0      --         +14.7  --        --     631.7 x 210.4
R7a   c903b70   ``tdec_top``   global route     -91.1      --         -160.2 0         --     631.7 x 210.4
R7b   96de43f   ``tdec_top``   clock tree       +2.0       --         +15.0  --        --     631.7 x 210.4
R7b   96de43f   ``tdec_top``   global route     -50.0      --         +3.7   0         --     631.7 x 210.4
R7b   96de43f   ``tdec_top``   final            -8.2       --         +9.3   0         0      631.7 x 210.4
R8    68b9534   ``tdec_slice`` sign-off         -10.8      -20.6      -4.0   0         2      136.4 x 196.8
R8    d12c3b2   ``tdec_top``   sign-off (views) passes     --         passes 0         --     631.7 x 210.4
R9    6aa23fb   ``tdec_slice`` ECO, twice       --         --         --     --        --     136.4 x 196.8
R9    66b1463   ``tdec_slice`` ECO (swaps)      +2.3       0          +0.1   --        2      136.4 x 196.8
R9    e61b925   ``tdec_slice`` sign-off         +2.3       0          +0.05  0         2      136.4 x 196.8
R9    61d9272   ``tdec_front`` ECO (extracted)  +25.2      0          +7.1   --        0      53.9 x 196.8
R9    9982f04   ``tdec_front`` sign-off         +25.2      0          +4.6   0         0      53.9 x 196.8
R9    e61b925   ``tdec_top``   global route     +7.8       0          -10.3  0         --     631.7 x 210.4
R9    db4022f   ``tdec_top``   final (swaps)    +53.7      0          -7.5   0         0      631.7 x 210.4
R9    037a44f   ``tdec_top``   sign-off         +53.7      --         -38.2  0         13,146 631.7 x 210.4
R10   666ceb7   ``tdec_slice`` sign-off         +2.3       0          +0.05  0         2      136.4 x 196.8
R10   aebf094   ``tdec_front`` sign-off         +25.2      0          +4.6   0         0      53.9 x 196.8
R10   85449bf   ``tdec_top``   clock tree       +17.7      --         +13.8  --        --     631.7 x 210.4
R10   85449bf   ``tdec_top``   global route     +17.0      0          -1.5   0         --     631.7 x 210.4
R10   85449bf   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R10   53ed84e   ``tdec_top``   ECO, buffers     +58.6      0          +2.8   --        --     631.7 x 210.4
R10   53ed84e   ``tdec_top``   final (swaps)    +58.6      0          +2.8   0         0      631.7 x 210.4
R10   b805718   ``tdec_top``   sign-off         +66.3      0          -1.6   0         0      631.7 x 210.4
R11   666ceb7   ``tdec_top``   ECO (extracted)  +57.4      0          +4.9   --        0      631.7 x 210.4
R11   666ceb7   ``tdec_top``   sign-off, part   +65.2      0          +1.4   0         --     631.7 x 210.4
R11   dcce2ef   ``tdec_top``   sign-off, full   pass       --         pass   --        ?      631.7 x 210.4
R12   fcdceb6   ``tdec_slice`` clock tree       +3.6       --         +4.2   --        --     136.4 x 196.8
R12   464e35d   ``tdec_front`` ECO (extracted)  +44.9      --         +6.5   --        0      --
R13   fcdceb6   ``tdec_slice`` global route     +0.8       --         -0.4   0         --     136.4 x 196.8
R13   fcdceb6   ``tdec_front`` ECO (extracted)  +49.6      --         +4.0   --        0      --
R13   fcdceb6   ``tdec_front`` sign-off         +47.6      --         +4.9   --        pass   --
R14   b4a20bb   ``tdec_slice`` global route     +7.7       --         +3.0   0         --     136.4 x 196.8
R14   b4a20bb   ``tdec_front`` ECO (extracted)  +19.4      --         +0.8   --        0      --
R14   dcb7b6a   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   --
R15   e0c856c   ``tdec_slice`` clock tree       +6.1       --         +4.2   --        --     136.4 x 196.8
R15   e0c856c   ``tdec_slice`` global route     +7.7       0          +3.0   0         --     136.4 x 196.8
R15   e0c856c   ``tdec_slice`` detailed route   --         --         --     --        0      136.4 x 196.8
R15   e0c856c   ``tdec_slice`` ECO (extracted)  +16.4      0          +5.1   --        0      136.4 x 196.8
R15   40daea9   ``tdec_slice`` sign-off         +16.4      --         +5.1   --        open   136.4 x 196.8
R15   58ffb5c   ``tdec_slice`` sign-off         +16.4      --         +5.1   --        pass   136.4 x 196.8
R15   e0c856c   ``tdec_front`` clock tree       +8.7       --         +5.7   --        --     53.9 x 196.8
R15   e0c856c   ``tdec_front`` global route     +11.0      0          -2.7   0         --     53.9 x 196.8
R15   e0c856c   ``tdec_front`` ECO (extracted)  +19.4      0          +0.8   --        0      53.9 x 196.8
R15   c32d233   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   53.9 x 196.8
R15   40daea9   ``tdec_top``   detailed route   --         --         --     --        18     631.7 x 210.4
R15   0e1aed1   ``tdec_top``   clock tree       +23.5      --         +5.1   --        --     631.7 x 210.4
R15   0e1aed1   ``tdec_top``   global route     +30.1      0          -5.1   --        --     631.7 x 210.4
R15   0e1aed1   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R15   0e1aed1   ``tdec_top``   ECO (extracted)  +15.0      0          +4.5   --        0      631.7 x 210.4
R15   31d08ac   ``tdec_top``   sign-off         pass       --         pass   --        fail   631.7 x 210.4
R16   def02b4   ``tdec_slice`` clock tree       -3.7       --         +1.0   --        --     136.4 x 196.8
R16   def02b4   ``tdec_slice`` global route     -0.2       0          +3.0   0         --     136.4 x 196.8
R16   def02b4   ``tdec_slice`` detailed route   --         --         --     --        1      136.4 x 196.8
R16   def02b4   ``tdec_slice`` ECO (extracted)  +7.7       0          -0.5   --        0      136.4 x 196.8
R16   b68b0eb   ``tdec_slice`` sign-off         pass       --         pass   --        fail   136.4 x 196.8
R16   14669ba   ``tdec_slice`` final (joined)   +9.6       0          +0.8   --        --     136.4 x 196.8
R16   14669ba   ``tdec_slice`` sign-off         pass       --         pass   --        fail   136.4 x 196.8
R16   14669ba   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   53.9 x 196.8
R16   14669ba   ``tdec_top``   clock tree       +47.7      --         +5.0   --        --     631.7 x 210.4
R16   14669ba   ``tdec_top``   global route     +30.7      0          -4.7   0         --     631.7 x 210.4
R16   14669ba   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R16   14669ba   ``tdec_top``   ECO (extracted)  +29.4      0          +2.5   --        0      631.7 x 210.4
R16   d82e541   ``tdec_top``   sign-off         +55.0      --         fail   --        pass   631.7 x 210.4
R17   2359a9b   ``tdec_slice`` ECO (extracted)  +0.2       0          -4.2   --        0      136.4 x 196.8
R17   2359a9b   ``tdec_slice`` final (joined)   +10.2      0          +5.2   --        --     136.4 x 196.8
R17   2359a9b   ``tdec_slice`` sign-off         +10.2      --         +5.2   --        pass   136.4 x 196.8
R17   2359a9b   ``tdec_front`` ECO (extracted)  +19.4      0          +0.8   --        0      53.9 x 196.8
R17   2359a9b   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   53.9 x 196.8
R17   2359a9b   ``tdec_top``   clock tree       +31.4      --         +4.7   --        --     631.7 x 210.4
R17   2359a9b   ``tdec_top``   global route     -30.7      0          -207.9 0         --     631.7 x 210.4
R17   2359a9b   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R17   eb27613   ``tdec_top``   ECO (extracted)  +40.7      0          -48.3  --        0      631.7 x 210.4
R17   1a21b23   ``tdec_top``   ECO 2 (extr.)    +40.5      0          -0.8   --        0      631.7 x 210.4
R17   1a21b23   ``tdec_top``   sign-off         +39.3      --         -0.8   --        pass   631.7 x 210.4
R17   01ac863   ``tdec_top``   ECO 3 (extr.)    +40.5      0          +5.1   --        0      631.7 x 210.4
R17   01ac863   ``tdec_top``   sign-off         +39.3      --         +1.1   --        pass   631.7 x 210.4
1.0   46724ae   ``tdec_front`` global route     +11.0      0          -2.7   0         --     53.9 x 196.8
1.0   46724ae   ``tdec_front`` ECO (extracted)  +19.4      0          +0.8   --        0      53.9 x 196.8
1.0   46724ae   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   53.9 x 196.8
1.0   46724ae   ``tdec_slice`` global route     -0.2       0          +3.0   0         --     136.4 x 196.8
1.0   46724ae   ``tdec_slice`` detailed route   --         --         --     --        1      136.4 x 196.8
1.0   46724ae   ``tdec_slice`` ECO (extracted)  +1.7       0          -4.3   --        0      136.4 x 196.8
1.0   46724ae   ``tdec_slice`` sign-off         +11.7      --         +5.1   --        pass   136.4 x 196.8
1.0   46724ae   ``tdec_top``   clock tree       +46.7      --         +5.0   --        --     631.7 x 210.4
1.0   46724ae   ``tdec_top``   global route     +45.0      0          -4.8   0         --     631.7 x 210.4
1.0   46724ae   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
1.0   46724ae   ``tdec_top``   ECO (extracted)  +36.3      0          -0.8   --        0      631.7 x 210.4
1.0   46724ae   ``tdec_top``   ECO 2 (extr.)    +36.6      0          +5.0   --        0      631.7 x 210.4
1.0   46724ae   ``tdec_top``   ECO 3 (extr.)    +36.6      0          +5.0   --        0      631.7 x 210.4
1.0   46724ae   ``tdec_top``   sign-off         +39.7      --         +5.0   --        fail   631.7 x 210.4
R18   0b4b761   ``tdec_slice`` sign-off         +11.7      --         +5.1   --        pass   136.4 x 196.8
R18   0b4b761   ``tdec_front`` sign-off         +19.4      --         +0.2   --        pass   53.9 x 196.8
R18   0b4b761   ``tdec_top``   clock tree       +38.3      --         +5.0   --        --     631.7 x 210.4
R18   0b4b761   ``tdec_top``   global route     +34.0      0          -4.8   0         --     631.7 x 210.4
R18   0b4b761   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R18   0b4b761   ``tdec_top``   ECO (extracted)  +49.0      0          -0.8   --        0      631.7 x 210.4
R18   0b4b761   ``tdec_top``   ECO 2 (extr.)    +49.2      0          +3.7   --        0      631.7 x 210.4
R18   0b4b761   ``tdec_top``   ECO 3 (extr.)    +49.2      0          +4.9   --        0      631.7 x 210.4
R18   0b4b761   ``tdec_top``   sign-off         +44.1      --         +4.9   --        fail   631.7 x 210.4
R18   6ad5591   ``tdec_top``   sign-off         +44.1      --         +4.9   --        pass   631.7 x 210.4
R19   6a0905c   ``tdec_slice`` ECO (extracted)  +2.2       0          -3.4   --        0      136.4 x 196.8
R19   6a0905c   ``tdec_slice`` sign-off         +2.2       --         +4.5   --        fail   136.4 x 196.8
R19   6a0905c   ``tdec_front`` ECO (extracted)  +11.6      0          +2.5   --        0      53.9 x 196.8
R19   6a0905c   ``tdec_front`` sign-off         +4.1       --         +4.3   --        fail   53.9 x 196.8
R19   6a0905c   ``tdec_top``   global route     --         --         --     GRT-0116  --     631.7 x 210.4
R20   495bc1e   ``tdec_front`` ECO (extracted)  +43.2      0          +4.6   --        0      53.9 x 196.8
R20   495bc1e   ``tdec_front`` sign-off         +44.3      --         +4.6   --        fail   53.9 x 196.8
R20   a66df7f   ``tdec_front`` sign-off         +44.3      --         +4.6   --        pass   53.9 x 196.8
R21   ae48845   ``tdec_front`` sign-off         +44.3      --         +4.6   --        pass   53.9 x 196.8
R21   ae48845   ``tdec_slice`` clock tree       +8.7       --         +4.3   --        --     136.4 x 196.8
R21   ae48845   ``tdec_slice`` global route     -11.9      --         -2.5   0         --     136.4 x 196.8
R21   ae48845   ``tdec_slice`` detailed route   --         --         --     --        1      136.4 x 196.8
R21   a6d5b01   ``tdec_slice`` ECO (extracted)  -19.3      --         -5.2   --        --     136.4 x 196.8
R22   7f3db9c   ``tdec_front`` ECO (extracted)  +43.2      0          +4.6   --        0      53.9 x 196.8
R22   1364de9   ``tdec_front`` sign-off         +44.3      --         +4.6   --        pass   53.9 x 196.8
R22   7f3db9c   ``tdec_slice`` ECO (extracted)  +4.3       0          -6.8   --        0      136.4 x 196.8
R22   584f7cc   ``tdec_slice`` ECO2 (extracted) +3.9       0          -5.2   --        0      136.4 x 196.8
R22   584f7cc   ``tdec_slice`` final            +3.9       --         +3.9   --        --     136.4 x 196.8
R22   584f7cc   ``tdec_slice`` sign-off         +3.9       --         +4.8   --        pass   136.4 x 196.8
R22   584f7cc   ``tdec_top``   clock tree       +43.4      --         +4.9   --        --     631.7 x 210.4
R22   584f7cc   ``tdec_top``   global route     +19.6      0          -1.8   0         --     631.7 x 210.4
R22   7d2b6c3   ``tdec_top``   detailed route   --         --         --     --        0      631.7 x 210.4
R22   7d2b6c3   ``tdec_top``   ECO (extracted)  +5.1       0          -3.1   --        0      631.7 x 210.4
R22   7d2b6c3   ``tdec_top``   ECO 2 (extr.)    +4.0       0          +1.8   --        0      631.7 x 210.4
R22   7d2b6c3   ``tdec_top``   final            +4.0       --         +1.8   --        --     631.7 x 210.4
R22   1ec0509   ``tdec_top``   sign-off         --         --         --     --        fail   631.7 x 210.4
R22   9f73b8a   ``tdec_top``   sign-off         --         --         --     --        fail   631.7 x 210.4
R22   fe0f754   ``tdec_top``   sign-off         +50.7      --         +5.1   --        pass   631.7 x 210.4
===== ========= ============== ================ ========== ========== ====== ========= ====== ================

P1 ran on the working tree of about the commit named. R7a's global-route figures are those before repair; its hold repair was stopped after 100 minutes. R8's top row is its sign-off timing on the partitions' views; the run had not ended (runs/r8). R9's first slice row is the ECO stage with buffers, whose detailed route stopped twice with DRT-1231; its second is the threshold-voltage ECO on the same routing. R9's top sign-off hold figure is the removal check in ``shift``; its DRC count is the deck's V6 spacing markers. R10's ECO row with buffers gives the figures before its repairs; its incremental detailed route stopped with DRT-1231, and the final row is the threshold-voltage ECO on the same routing. R11 is the R10 top's routing with the flow's own ECO stage (the scan-enable wires taken off); its sign-off row is a partial run of slack, electrical, routing, structure and placement (``signoff-top-r11-partial.txt``). R3's figures are those before repair: the incremental global route after repair stopped with GRT-0116 (congestion). The top's P1 figure is in the flow's own mode, with ``scan_en`` free at the 1.25 ns period. R11's full sign-off row gives its verdicts as the run printed them (its log was on a machine that was replaced, and runs/signoff-top-r11.txt keeps the verdict lines read at the time). R12 and R13 are the rebuilds with the scan chains restitched along the clock tree and a 5 ps hold margin; the slice's detailed routing of each was stopped (R12 by the loss of the machine, R13 for the sign-off fixes of b4a20bb), and R14, from b4a20bb, was still running when the session landed. The front end's R12 sign-off did not finish; its R13 sign-off failed sdc, clocks and electrical (runs/r12-r13-clock-tree-order.rst). The slice's figures are hold at FF; the front end's R13 ECO hold is at FF (+6.9 ps at SS). Release 1.0 rebuilt every level from an empty build folder by ``make -j3 signoff``; its top sign-off row fails clocks (one port register's clock skew) and record (cell area against R17's record), runs/release-1.0.rst. R18 rebuilt the top from its clock tree at 0b4b761 on release 1.0's partitions, whose stages it kept (inputs unchanged in content) and whose sign-off it repeated; its top sign-off row, run with ``--record``, fails only on the two pending rows that it left empty (runs/r18-port-registers.rst). R22 kept R21's partition stages up to detailed routing and ran the ECO stage in its three sessions and two rounds (runs/r22-eco-rounds.rst); the slice's ECO row is its first round after its swaps, its ECO2 row the second round, both in the flow's timing with the clock net open at the clock pin, and its final row the final stage's timing with the pin joined; the front end's sign-off ran on its second round, which had nothing to repair. The top's third ECO round had nothing to repair; its first sign-off row failed ``constrained`` and ``exceptions`` and was stopped after ``ir``, and its second, with 10 ns bounds in place of the false paths, failed ``exceptions`` and was stopped after ``gatesim``; neither printed its figures. The passing row at fe0f754 is on the same layout. R21 rebuilt both partitions from synthesis at ae48845 (runs/r21-rebuild.rst); the front end's layout equals R20's, and the slice's ECO row gives the figures before its repairs. R20 is the front end rebuilt from its floorplan at 495bc1e; its first sign-off row, with ``--record``, fails only on its two pending rows that it left empty, and its second row passes. R19 rebuilt both partitions from an empty build folder with the RTL repairs of ae3461e; their sign-off rows fail clocks and record, and the top's global route stopped with congestion (runs/r19-rtl-repairs.rst). R15 rebuilt every level from an empty build folder; its first top (40daea9) was stopped in detailed routing with 18 rect-only markers, and the top's sign-off row gives the slack check's verdict and the failure of its grid, routing and LVS checks at the clock taps (runs/r15-rebuild.rst).

Records:

- ``b1-bench-and-mutants.rst``: the bench and the first mutant runs.
- ``p1-placement-plan-height.rst``: the first placement at the planned height, which gave a 5:1 die.
- ``p2-placement-derived-height.rst``: placement at the height that the 3:1 outline gives.
- ``r1-clock-trees.rst``: the partitions' first clock trees, the scan-enable constraint and the channel-fetch write mask.
- ``r2-front-end-routing.rst``: routing of the front end, the narrowed edge pins, and its sign-off run (``signoff-front-end.txt``).
- ``r3-top-trial.rst``: the top on the slices' clock-tree views, and its clock taps.
- ``r4-front-end-rebuild.rst``: the front end on the denser grid with a tie cell for each tied pin, and its sign-off run (``signoff-front-end-r4.txt``).
- ``r5-front-end-eco.rst``: the ECO stage on the routed front end, and its passing sign-off run (``signoff-front-end-r5.txt``).
- ``r6-slice-rebuild.rst``: the slice on the denser grid, and the length of its detailed routing.
- ``r7-top-rebuild.rst``: the top on the slice's global-route views, and the clock pin moved level with the south channel.
- ``r9-rebudget-and-eco.rst``: the second port budgets, the slice's ECO stage (DRT-1231, then threshold-voltage swaps) and its sign-off (``signoff-slice-r9.txt``), the front end's ECO on the new budget, and the top on the final views.
- ``r10-views-and-top-rebuild.rst``: the partition views with the top's clock slew and their own on-chip variation, the ring crossing's double core reset, the top rebuilt from its floorplan and its sign-off (``signoff-top-r10.txt``), and flat timing (``flat-timing-r10.txt``).
- ``r15-rebuild.rst``: every level rebuilt from an empty build folder, both partitions signed off (``signoff-front-end-r15.txt``, ``signoff-slice-r15.txt``, ``signoff-slice-r15b.txt``), the top's clock taps and its failing sign-off (``signoff-top-r15.txt``), and flat timing (``flat-timing-r15.txt``).
- ``r12-r13-clock-tree-order.rst``: the slice's scan chains restitched along the clock tree, the 5 ps hold margin, the clock-pin budget, the top's full R11 sign-off and the front end's R13 sign-off (``signoff-front-end-r13.txt``).
- ``r17-swaps-and-reset-hold.rst``: swaps kept off the clock network, the core inputs' hold timed as sign-off times it, hold at the partitions' pins, the register ring's clock leaves balanced in three ECO rounds; ``SIGNOFF PASS`` at every level (``signoff-slice-r17b.txt``, ``signoff-front-end-r17.txt``, ``signoff-top-r17b.txt``; ``signoff-slice-r17.txt`` and ``signoff-top-r17.txt`` are the runs before), flat timing (``flat-timing-r17.txt`` on the second ECO round, ``flat-timing-r17b.txt`` final) and the level report (``level-report-r17.txt``, ``level-report-r17b.txt``).
- ``r16-slice-clock-pin.rst``: the slice's clock pin on its south edge, its narrowing and join in the final stage, the taps balanced both ways, the slice's and the front end's sign-off runs (``signoff-slice-r16.txt``, ``signoff-slice-r16b.txt``, ``signoff-front-end-r16.txt``), the top's (``signoff-top-r16.txt``) and flat timing (``flat-timing-r16.txt``).
- ``release-1.0.rst``: release 1.0, ``make -j3 signoff`` from a clean checkout of ``46724ae`` with an empty build folder: every level rebuilt and signed off (``signoff-slice-release-1.0.txt``, ``signoff-front-end-release-1.0.txt``, ``signoff-top-release-1.0.txt``), the constraints by mode and the own checks.
- ``r19-rtl-repairs.rst``: the three RTL repairs, scan enable timed in shift, each input of the views on its own clock, the ECO stage's scan-in wires, both partitions rebuilt and their failing sign-off runs (``signoff-slice-r19.txt``, ``signoff-front-end-r19.txt``), the top's congested global route, and R20, the front end on the freeze outline (``signoff-front-end-r20.txt``, ``signoff-front-end-r20b.txt``).
- ``r21-rebuild.rst``: scan enable timed into the ring domain, the ECO stage's repair after RSZ-0074, both partitions rebuilt on the repaired RTL and the front end's sign-off (``signoff-front-end-r21.txt``).
- ``r22-eco-rounds.rst``: the ECO stage in three sessions with its route step restarted on DRT-1231, two rounds at each partition, the top on their views and its crossing bound in ``shift``, the sign-off of every level (``signoff-front-end-r22.txt``, ``signoff-slice-r22.txt``, ``signoff-top-r22.txt``), flat timing (``flat-timing-r22.txt``), level report (``level-report-r22.txt``), the scan-enable paths in ``shift`` (``scan-en-shift-r22.txt``), pictures ``tdec_slice_r22.png`` and ``tdec_top_r22.png``.
- ``r18-port-registers.rst``: the top's port registers on clock feeds of their own, the top rebuilt from its clock tree on release 1.0's partitions; sign-off of every level (``signoff-slice-r18.txt``, ``signoff-front-end-r18.txt``, ``signoff-top-r18.txt``), flat timing (``flat-timing-r18.txt``), level report (``level-report-r18.txt``), picture ``tdec_top_r18.png``.
- ``r8-slice-and-top-sign-off.rst``: the first sign-off runs of the routed slice and top (``signoff-slice-r6.txt``, ``signoff-top-r7b.txt``), and flat timing of the whole engine (``flat-timing-r8.txt``).
