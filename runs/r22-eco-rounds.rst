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

The run
-------

RUN_TEXT

Not run
-------

NOT_RUN
