R22: the ECO stage in sessions of its own and in two rounds at each partition
==============================================================================

R22 finishes the R21 partitions, whose stages up to detailed routing it keeps, with an ECO stage that routes in a session of its own and runs twice at each partition, and then builds the top on their views.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix (commit)
   * - the slice's ECO reroute after DRT-1231 held at 1,783 markers for eight iterations (R21)
     - the stage routed again in the session that had stopped, after a second incremental global route; a diagnostic copy that routed from the start with the named net's wire off came down to 6 markers in five iterations
     - the ECO stage runs as three steps, each in a session of its own: repair (``flow/eco.tcl``), route (``flow/eco_route.tcl``) and timing with swaps (``flow/eco_finish.tcl``); on DRT-1231 ``flow/run.py`` starts the route step again from the repair step's database, with the named net's wire taken off as well (``7f3db9c``)
   * - hold at FF -6.76 ps after the diagnostic's reroute, which 219 swaps did not move
     - the reroute of 7,285 scan nets and the new cells' wires change the paths that the repair had timed without them; the worst, ``forward_at8[5]``, has 138 ps of skew between launch and capture
     - each partition runs the ECO twice (``14_eco``, ``14_eco2``), as the top runs it three times; only the first round takes the scan nets' wires off (``7f3db9c``)
   * - the front end's second round changed one cell for hold at +4.63 ps (under the 5 ps margin, no miss), and its reroute stopped with DRT-1231 at an untouched scan-enable pin
     - each reroute of a routed block risks DRT-1231, which costs the route step a restart
     - a later round repairs hold only where the last round's reroute left a miss, and then to the margin (``053c218``)
   * - the slice's second round (336 hold buffers) stopped with DRT-1231 at an untouched scan-enable pin, as the front end's had
     - the later rounds kept the scan-enable nets' old wires
     - every round takes the wires off every scan-enable net, the first round off every scan-in net too (``1364de9``)
   * - a round with nothing to repair failed at the partitions (``return`` outside a procedure)
     - ``flow/eco.tcl`` is the partitions' stage script itself, and the top's sources it
     - the path ends with ``exit`` (``1364de9``)

The run
-------

RUN_TEXT

Not run
-------

NOT_RUN
