Integration notes
=================

Each decoder engine of the modem is one hard block, ``tdec_top``, which holds its front end (``u_front``) and four slices (``u_slice0`` to ``u_slice3``) and is placed twice. You place the block as a whole, feed it through its M9 supply pins, and drive its clocks, resets and streams at its die pins. The block is signed off at every level on run R22, on the RTL with the R19 repairs (README, Status). Every measured figure on this page comes from a committed run record and names its run. Each figure stands once, in one of the tables below.

Outline and pins
----------------

The block is one rectangle. From west to east it holds a port channel, the front end, two slices, the middle channel with the crossbar, iteration control and the ring stations, and two slices, with the south channel under all five partitions. Pins are placed by ``flow/tdec_top/pins.tcl``, and their exact positions are in the top's DEF.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Edge
     - Pins
     - Layers
   * - West
     - ``dm_valid``, ``dm_ready``, ``dm_data``, the ``dec_`` stream, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - M4, M6
   * - West, south end
     - ``clk``, level with the south channel
     - M4, M6
   * - East
     - ``scan_out[3:0]``
     - M4, M6
   * - North
     - every ``ring_`` pin, ``scan_in[4]`` and ``scan_out[4]``, within 40 um of the middle channel
     - M5, M7

The engine routes signals on M1 to M7 and carries its power mesh on M8 and M9, whose M9 straps are its supply pins. Plan your own routing around the block. No chip-level placement or route of the two engines has been built or checked.

Two engines share one register ring when ``ring_out`` of the first drives ``ring_in`` of the second. The first engine takes a request with ``hop`` 0 or 1 and passes a larger ``hop`` on lowered by two (interface description, Register ring), so the second engine answers ``hop`` 2 and 3. Both engines read the same ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Value
     - Run
   * - Die
     - 631.68 x 210.43 um
     - R22, runs/level-report-r22.txt
   * - Channel widths
     - port 11.90 um, between neighbours 2.17 to 2.22 um, middle 11.82 um, south 11.90 um
     - R22, runs/level-report-r22.txt
   * - Supply pin shapes on M9
     - 25 for each rail
     - R22, runs/signoff-top-r22.txt

Supplies and power
------------------

``VDD`` and ``VSS`` each enter on the M9 straps of the top's mesh. The top is designed for a bump array with each rail's bumps about 50 um apart (specification, Power). Every power figure below is an estimate, because each SRAM is taken as 1.5 mW, the SRAMs have typical timing views only, and the activity comes from a bench run without cell delays, which leaves glitch power out.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 50

   * - Level
     - Copies
     - Power (mW)
     - Run
   * - ``tdec_slice``
     - 4
     - 44.81 each
     - R22 (runs/signoff-slice-r22.txt)
   * - ``tdec_front``
     - 1
     - 15.59
     - R22 (runs/signoff-front-end-r22.txt)
   * - ``tdec_top``, its own cells
     - 1
     - 4.5
     - R22, the engine's figure less its partitions', from the same runs
   * - Engine
     - 1
     - 199.35
     - R22 (runs/signoff-top-r22.txt)

IR drop
-------

The specification's limit of 3% per rail is shared out as 0.5% inside a partition and 2.5% at the top, because the drops of the two levels add. Each analysis takes ideal supplies at the level's own supply pins, so the drop in your bumps, package and grid comes on top of these figures. The top's figure rests on the partitions' abstracts. Its analysis puts each partition's whole current on one node and feeds it through the abstract's supply pins, which cover the partition's M6 straps in full.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Level
     - Share
     - Measured
     - Run
   * - ``tdec_front``
     - 0.5%
     - 0.179% (1.26 mV), and the ``ir`` check passes
     - R22, runs/signoff-front-end-r22.txt
   * - ``tdec_slice``
     - 0.5%
     - 0.232% (1.62 mV), and the ``ir`` check passes
     - R22, runs/signoff-slice-r22.txt
   * - ``tdec_top``
     - 2.5%
     - 1.337% (9.36 mV), and the ``ir`` check passes
     - R22, runs/signoff-top-r22.txt

Each level's sign-off run prints a single drop figure for the level rather than one for each rail, and gives it against the 0.7 V supply.

Clocks and resets
-----------------

``clk`` enters at the south end of the west edge and runs along the south channel, which feeds a tap for each partition and the tree of the top's own registers. The partitions build their own trees from their ``clk`` pins. Because the partitions' registers sit well behind their clock pins, the top delays its own registers by a buffer chain at the root of their tree and each tap by a chain of its own, so that all registers meet near one mean arrival. ``ring_clk`` enters on the north edge and clocks only the ring stations and the ring side of the crossing.

The port delays of the constraints count from the mean clock arrival at the engine's registers, not from the ``clk`` pin. Your registers on the ``dm_`` and ``dec_`` streams must therefore see their clock at the engine's insertion delay below, or the difference comes out of the budgets. The engine was timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, and its slew limit at any pin is 0.32 ns.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through two-stage synchronizers (``u_core_reset`` into ``clk``, ``u_ring_reset`` into ``ring_clk``). In ``func`` the release of ``rst_n`` is bounded at 1.25 ns from the pin and has no hold check, because it has no fixed phase to the clock. ``ring_rst_n`` is timed to ``ring_clk`` like the other ring inputs. In ``shift``, ``test_mode`` bypasses both synchronizers, so scan drives every reset pin directly. The specification's reset table bounds the time from each release to ``dm_ready`` and ``ring_in_ready`` (specification, Register ring and resets).

Every figure below is at SS with propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Figure
     - Value
     - Run
   * - ``clk`` pin to the top's registers
     - 762.2 to 840.4 ps, mean 779.0 ps, skew 78.2 ps
     - R22, level report (runs/level-report-r22.txt)
   * - ``clk`` pin to the partitions' ``clk`` pins
     - 369.9 to 594.4 ps
     - R22, level report (runs/level-report-r22.txt)
   * - Slice ``clk`` pin to its registers
     - 397.0 to 509.8 ps, mean 459.4 ps, skew 112.8 ps
     - R22, level report (runs/level-report-r22.txt)
   * - Front-end ``clk`` pin to its registers
     - 194.6 to 242.1 ps, mean 214.4 ps, skew 47.5 ps
     - R22, level report (runs/level-report-r22.txt)
   * - ``ring_clk`` pin to the ring registers
     - 292.1 to 324.5 ps, mean 311.9 ps, skew 32.4 ps, after the ECO stage's delay buffers on the ring tree's leaves (design review, L11)
     - R22, level report (runs/level-report-r22.txt)
   * - Slew at the slices' ``clk`` pins
     - 22.7 to 23.0 ps (budget 40 ps)
     - R22, level report (runs/level-report-r22.txt)
   * - Slew at the front end's ``clk`` pin
     - 14.5 ps
     - R22, level report (runs/level-report-r22.txt)

Modes
-----

Each level has one constraints file in ``constraints/`` (``tdec_top.sdc``, ``tdec_slice.sdc``, ``tdec_front.sdc``), and the environment variable ``SIGNOFF_MODE`` chooses the mode before the file is read. The files source ``/opt/signoff/sdc.tcl``, which finds the mean clock arrival, so read them where the sign-off command is installed. With ``TDEC_IDEAL_DRIVE`` set they leave out the driving cells, as the flow does when it writes the partitions' timing views.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 10 34

   * - Mode
     - ``SIGNOFF_MODE``
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
     - Largest die-pin delays, from the mean arrival
   * - Functional
     - ``func``
     - 1.25 ns
     - 10 ns
     - 0
     - 0
     - ``dm_`` 625 ps, ``dec_`` 500 ps, ``ring_`` 4.5 ns, scan ports 625 ps
   * - Scan shift
     - ``shift``
     - 10 ns
     - 10 ns
     - free
     - 1
     - every port 2.5 ns, ``scan_en`` against each clock
   * - Flow only
     - not set
     - 1.25 ns
     - 10 ns
     - free
     - 0
     - as in ``func``, with 8 cycles for the paths from ``scan_en``

Every minimum delay is 0. Setup uncertainty is 40 ps and hold uncertainty 10 ps on both clocks, with 5% on-chip variation (derates of 0.95 and 1.05). The two clocks are asynchronous, and only the crossing's synchronizers and the data that their request qualifies pass between them, so every path between the clocks is bounded at one core period and has no hold check: 1.25 ns in ``func``, and in ``shift``, where both clocks run at the shift period, 10 ns. ``scan_en`` is the exception, because it reaches the flops of both clocks. It has a delay referred to each clock, and it is timed for setup and hold into each clock's own flops against that clock. The two pairs that cross between the clocks through it time the same edge a second time, and fall under the bound of one shift period, in which ``scan_en`` changes at most once; the flow, at the core period, takes them as false paths. So does the path in ``shift`` where ``test_mode`` passes ``rst_n`` straight into the ring side's core-alive synchronizer. The partitions' files also carry their port budgets (port budgets, Second budgets).

Scan
----

Full scan covers every flip-flop except the reset synchronizers. Chains 0 to 3 run in the ``clk`` domain from the west edge through the matching chains of ``u_front`` and ``u_slice0`` to ``u_slice3``, and then through the top's own flops, which lie in the south channel, to their ``scan_out`` pins on the east edge. Chain 4 holds the ``ring_clk`` flops, with both its pins on the north edge. Shift at 100 MHz with ``scan_en`` and ``test_mode`` held at 1, and change ``scan_en`` for the capture only while the clocks run at that rate. Sign-off times its paths at that period, into the ``clk`` flops against ``clk`` and into the ``ring_clk`` flops of chain 4 against ``ring_clk``. The ASAP7 scan flop has only an inverted output, so a chain inverts at every flop, and a chain of an odd length returns its pattern inverted.

On the R22 layouts every chain of the top passes the scan shift simulation of ``scripts/scan_shift.py`` through the partitions, and every chain of each partition passes it alone (``scripts/own_checks.sh``, runs/r22-eco-rounds.rst). In ``shift`` at FF, ``scan_en`` has 176.5 ps of hold into the ``ring_clk`` flops and 24.1 ps into the ``clk`` flops (runs/scan-en-shift-r22.txt).

Hand-off views
--------------

``make`` builds every level to its final stage and writes the views below into ``build/``, which is best a link to a folder outside the checkout. ``make views`` builds the partitions up to their abstracts and timing views, which the top needs, and ``make route-tdec_top`` builds the top on them.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - View
     - File
     - Levels
     - Corners
   * - GDS
     - ``build/LEVEL/final.gds``
     - every level, the top's with the partitions in it
     -
   * - Abstract (LEF)
     - ``build/LEVEL/views/LEVEL.lef``
     - every level, the top's for placing the engine twice
     -
   * - Liberty
     - ``build/LEVEL/views/LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``
     - every level
     - SS, TT and FF, each written in a session of its own
   * - Netlist
     - ``build/LEVEL/final.v``
     - every level
     -
   * - DEF and database
     - ``build/LEVEL/final.def``, ``build/LEVEL/final.odb``
     - every level
     -
   * - SPEF
     - ``build/LEVEL/final.spef``
     - every level
     - one extraction serves SS and FF
   * - SDC, as written
     - ``constraints/LEVEL.sdc``
     - every level
     - ``func`` and ``shift``, by ``SIGNOFF_MODE``
   * - SDC, resolved
     - ``build/LEVEL/views/LEVEL_MODE_CORNER.sdc`` (``make sdc-views``, after sign-off)
     - every level
     - ``func`` and ``shift`` at slow, typical and fast, each as its sign-off run read it

The partitions' Liberty views take the clock slew that the top gives their ``clk`` pins and their own on-chip variation, which the model writer leaves out (port budgets, Timing views). The top's netlist holds the partitions as cells, so a flat netlist needs the partitions' netlists with it, as ``scripts/flat_timing.py`` reads them. The top's own abstract and timing views (stage ``16_views`` of ``flow/run.py``) model the engine as one cell at chip level; like the partitions' views, they are written from the final layout one corner a session. The resolved constraints name the reference register that sign-off chose for the mean clock arrival, and need no helper from the sign-off command.

Estimates
---------

These figures rest on a model that is not the silicon's, and are estimates wherever they appear.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Rests on
   * - Power of every level and of the engine
     - each SRAM taken as 1.5 mW, typical-only SRAM views, and activity without cell delays
   * - IR drop of every level
     - the same power, and at the top each partition's current on one node, fed through its abstract's supply pins (widened to the full straps from R11)
   * - Slack on any path through an SRAM pin
     - the SRAMs' typical-only timing views, which the partitions' constraints derate by 10% each way
   * - The top's own slack
     - the partitions' Liberty views in place of their netlists (the engine is timed flat by ``scripts/flat_timing.py``)

Sign-off state
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Level
     - State
     - Run
   * - Front end
     - ``SIGNOFF PASS`` with 27 checks (setup +44.3 ps at SS, hold +4.63 ps at FF)
     - R22, runs/signoff-front-end-r22.txt
   * - Slice
     - ``SIGNOFF PASS`` with 27 checks (setup +3.9 ps at SS, hold +4.83 ps at FF)
     - R22, runs/signoff-slice-r22.txt
   * - Top
     - ``SIGNOFF PASS`` with 29 checks, levels among them (setup +50.7 ps at SS, hold +5.08 ps at FF)
     - R22, runs/signoff-top-r22.txt
   * - Engine, flat
     - ``FLAT PASS`` in ``func`` and ``shift`` at SS and FF: every inter-partition bus and every path inside the partitions (least setup +3.9 ps, least hold +4.6 ps)
     - R22, runs/flat-timing-r22.txt

The faults found on the routed layouts, with their fixes or the reason for none, are in the design review table, and the buses' slack, latency and tracks are in the bus plan.
