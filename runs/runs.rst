Runs
====

Each row is one flow run of one level. Setup slack is at the slow corner with the SDC's 5% derates and 40 ps of uncertainty, from placement parasitics and ideal clocks. Hold, global-route overflow and DRC need a clock tree and routing, which no run has reached yet. Area is the die.

===== ========= ============== ================ ========== ========== ====== ========= ===== ================
Run   Commit    Level          Stage reached    WNS (ps)   TNS (ps)   Hold   Overflow  DRC   Die (um)
===== ========= ============== ================ ========== ========== ====== ========= ===== ================
P1    da5384c   ``tdec_slice`` detailed place   -4.2       -34.7      --     --        --    178.4 x 150.1
P1    da5384c   ``tdec_front`` detailed place   +108.0     0          --     --        --    70.6 x 150.1
P1    da5384c   ``tdec_top``   global place     -564.6     -434,753   --     --        --    821.0 x 163.4
P2    8a4a215   ``tdec_slice`` detailed place   -4.7       -47.6      --     --        --    136.1 x 196.8
P2    8a4a215   ``tdec_front`` detailed place   +72.9      0          --     --        --    53.9 x 196.8
P2    43a2eb1   ``tdec_top``   detailed place   -5.1       -76.3      --     --        --    630.9 x 210.4
===== ========= ============== ================ ========== ========== ====== ========= ===== ================

P1 ran on the working tree of about the commit named. The top's P1 figure is in the flow's own mode, with ``scan_en`` free at the 1.25 ns period.

Records:

- ``b1-bench-and-mutants.rst``: the bench and the first mutant runs.
- ``p1-placement-plan-height.rst``: the first placement at the planned height, which gave a 5:1 die.
- ``p2-placement-derived-height.rst``: placement at the height that the 3:1 outline gives.
