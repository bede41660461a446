R18: the top's port registers on clock feeds of their own
=========================================================

Release 1.0's top failed sign-off's ``clocks`` check on one item: the flop that drives ``scan_out[3]`` (``u_crossbar.in_message[3][2]``, the top's last flop on scan chain 3) was clocked 70.4 ps after the registers' mean at SS, over the 62.5 ps bound (runs/signoff-top-release-1.0.txt). Read on release 1.0's clock-tree database, the flop sits at x = 550 um in the east end of the south channel, where the register tree has few sinks; its leaf buffer stood 130 um away at x = 418 um, and the 60 um clock-wire limit had put three repeaters between them: placement's estimate after the tree clocked it 78.9 ps after the mean, and ``u_crossbar.in_message[3][14]`` beside it 44.1 ps after (review row L12).

Change (0b4b761): ``center_port_registers`` in ``flow/tdec_top/partition_clocks.tcl`` runs at the clock tree, after the partition taps are balanced. It finds the top registers of ``clk`` on a die port's path (backward from each output, forward from each data input other than the scan, test and reset controls) and tries each one more than 25 ps from the mean at SS on every net above its own clock net, wired directly and through a feed of repeaters every 60 um with a leaf buffer beside it. It keeps the choice nearest the mean with at most 45 ps of slew at the clock pin and 60 ps at the feed's inputs. The top's ECO stage reports every port register's arrival on the extracted wires. The same four port registers as sign-off's were found.

The run
-------

In the release checkout at 0b4b761, with release 1.0's build folder: ``flow/run.py`` kept every partition stage and every top stage up to detailed placement (their inputs' content unchanged) and ran the top from its clock tree, eight threads a session and four for routing. The partitions' sign-off runs were repeated at the same commit on their unchanged layouts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - clock tree
     - 5.5
     - +38.3
     - +5.0
     - two port registers moved: 766.6 to 717.3 ps (feed of 3 buffers from ``clknet_2_3_0_clk``), 809.2 to 719.6 ps (feed of 4 buffers from ``clknet_1_1_0_clk``), mean 722.5 to 724.1 ps; 575 hold buffers
   * - global route
     - 13.9
     - +34.0
     - -4.8
     - no overflow
   * - detailed route
     - 44.2
     - --
     - --
     - 0 violations
   * - ECO 1
     - 35.5
     - +49.0
     - -0.8
     - ring clock: 120 delay buffers on 23 leaves; 21 partition-hold buffers; 0 violations
   * - ECO 2
     - 32.1
     - +49.2
     - +3.7
     - 2 partition-hold buffers
   * - ECO 3
     - 32.3
     - +49.2
     - +4.9
     - port registers on the extracted wires: 13.1 ps before to 4.5 ps after the mean of 706.6 ps
   * - final, views
     - 1.7
     - --
     - --
     -

Sign-off
--------

- ``tdec_slice``: ``SIGNOFF PASS``, 28 checks (runs/signoff-slice-r18.txt), figures equal to release 1.0's: setup +11.7 ps, hold +5.14 ps, 44.28 mW (an estimate).
- ``tdec_front``: ``SIGNOFF PASS``, 28 checks (runs/signoff-front-end-r18.txt): setup +19.4 ps, hold +0.23 ps, 15.59 mW (an estimate).
- ``tdec_top``, full run with ``--record`` (runs/signoff-top-r18.txt): every item of ``clocks`` passes, port skew at SS 13.1 ps (``in_message[3][2]`` at 693.5 ps, mean 706.6 ps; release 1.0: 70.4 ps), 3.6 ps at TT and 4.7 ps at FF; clock-pin slew 48.4 ps at TT. Setup +44.1 ps, hold +4.87 ps, 197.27 mW (an estimate), IR 1.338%, cell area 1,882.9 um2, DRC and LVS pass, ``levels`` passes. The run wrote its 16 figures to runs/signoff.csv. Its verdict is ``SIGNOFF FAIL`` on ``clocks`` and ``record`` only because their two rows in signoff/pending had nothing left under them ("nothing fails under the pending row: remove the row"); the rows were removed (6ad5591). drc took 50 minutes of the run's 70.
- A second full top sign-off without ``--record``, on the same layout with the rows removed, at 6ad5591: ``SIGNOFF PASS``, 30 checks passed, ``record`` within 2% of the recorded figures (runs/signoff-top-r18b.txt).

Own checks (``scripts/own_checks.sh`` on the R18 layouts): 7 of 7 pass. Flat timing FLAT PASS in ``func`` and ``shift`` at SS and FF (runs/flat-timing-r18.txt): least setup +11.7 ps inside ``u_slice3``, demapper stream +28.6 ps, least hold +1.7 ps on the exchange out of ``u_slice0`` at FF and +2.2 ps from ``u_slice3``. Level report (runs/level-report-r18.txt): top registers at 732.4 to 812.4 ps late insertion at SS (mean 755.2 ps, skew 80.0 ps; release 1.0: 726.4 to 819.8 ps), register ring 288.5 to 327.3 ps, slice clock pins at 23.1 to 23.4 ps of slew.

Not run: ``make sdc-views`` on the R18 sign-off folders, and ``make -j3 signoff`` from an empty build folder at this commit; the partitions' layouts are those that release 1.0 built from empty at 46724ae, kept because no input of theirs changed in content. Picture: runs/tdec_top_r18.png (``scripts/layout_picture.py``, both partitions drawn in).
