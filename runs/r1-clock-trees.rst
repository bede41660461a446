R1: first clock trees of the partitions
=======================================

R1 built the first clock trees of the two partitions from their P2 placements, with the stage ``11_cts`` of ``flow/run.py``: the SRAM clock pins are taken off the net, the tree is built with BUFx4 to BUFx12f buffers and clock wires estimated on M5, each SRAM is hung on the nearest ungated leaf buffer, the constraints are read again with the tree built, and setup and then hold are repaired at SS and FF.

First trees
-----------

The front end met timing at once. The slice missed by 173 ps before repair, on 2,409 endpoints:

.. code-block:: text

   cts_before_repair SS setup -172.7 ps hold -87.1 ps
   0* | ... | -172.680 | -2978.9 | -50700.7 | 2409 | g_order[0].g_thread[2].u_backward_gate.u_icg/SE

   Clock clk
     447.8 source latency u_config.code[1]$_DFFE_PN0P_/CLK ^
    -163.3 target latency u_pipe_gate.u_icg/CLK ^

The tree balances each clock gate's registers with the ungated ones, so a gate's own clock pin arrives 250 to 300 ps before the registers. In the flow's own mode ``scan_en`` was free at the 1.25 ns period with a 625 ps input budget, so its net into 433 gate test pins and 10,800 scan-flop enables lost that much again. Sign-off never times these paths at 1.25 ns: ``func`` holds ``scan_en`` at 0 and ``shift`` runs at 10 ns. The partitions' constraints now give paths from ``scan_en`` eight cycles in the flow's mode, as the top's already did, so hold on the shift paths is still repaired.

The second tree missed by 115 ps on 763 endpoints, now at the enables of the channel-fetch unit gates:

.. code-block:: text

   cts_before_repair SS setup -114.9 ps hold -89.8 ps
   0* | ... | -114.881 | -2772.6 | -18798.6 | 763 | u_chan_fetch.g_buffer[2].g_unit[9].u_gate.u_icg/ENA

With ideal clocks the same enable had 69 ps to spare after 1,077 ps of logic, 30 cells deep, most of it the borrow chain of ``(64'd1 << unit_count) - 64'd1``. Each of the 32 units now compares its own offset from the first unit with the count, which is a few cells deep. ``tests/equiv/run.sh`` proves the two forms equal for every input (a Yosys miter and SAT), and finds a counterexample when the compare is made ``<=``. No other gate enable of the slice had less than 250 ps of ideal slack.

Third tree
----------

After the RTL change the slice placed at -7.0 ps with ideal clocks and missed by 98 ps after the tree, on 516 endpoints, with the worst one no longer at a clock gate:

.. code-block:: text

   cts_before_repair SS setup -97.6 ps hold -77.4 ps
   0* | ... | -97.554 | -2232.3 | -4504.3 | 516 | backward_partner[0]$_DFF_P_/D

================ ========= ================= ============ ===============
Level            Tree      Setup SS (ps)     Hold FF (ps) Endpoints
================ ========= ================= ============ ===============
``tdec_slice``   first     -172.7            -73.0        2,409
``tdec_slice``   second    -114.9            -67.9        763
``tdec_slice``   third     -97.6             -66.3        516
``tdec_front``   first     +49.3 / +17.1     -45.0 / +8.9 before / after repair
``tdec_front``   second    +68.7 / +66.6     -44.3 / +13.8 before / after repair
================ ========= ================= ============ ===============

The front end's repair added 2,179 hold buffers on the first tree and 2,896 on the second, most of them on scan shift paths, whose neighbouring flops sit on different leaves.
