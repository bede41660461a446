Port budgets
============

Every partition port is registered inside its partition, so each bus between partitions is one register-to-register path in a 1.25 ns cycle. The budget of a partition input is the delay that the path spends outside the partition: the sending register's clock-to-output, its way to its own pin, and the wire through the channel to the receiving pin. An output's budget is the wire through the channel plus what the receiver spends from its pin to its register, including setup. The partition keeps the period less 40 ps of uncertainty and the budget. The numbers below are the first budget, taken from the floorplan's wire delays. They are written into the partitions' SDC and their sign-off configurations, and they are set again from the real port delays once the partitions are routed.

The wire delays were measured in OpenROAD at the slow corner with the 5% derates, on a chain of a DFF and BUFx4 repeaters over the route lengths of the floorplan: 12 um on M6 across a channel between neighbours, and 300 um on M6 with two repeaters from a slice's south edge to the middle channel.

================================= ======================================= ============== =========== ============
Port group                        Outside the partition                   Wire           Input (ps)  Output (ps)
================================= ======================================= ============== =========== ============
``ld_in``, ``hd_in``              neighbour's register and 30 um: 82 ps   12 um: 9 ps    95
``ld_out``, ``hd_out``            receiver's 25 ps and 23 ps of setup     12 um: 9 ps                60
``xi``, ``xo_ready``, ``ctl`` in  top register clock-to-output: 57 ps     300 um: 216 ps 275
and ``rst_n``
``xo``, ``ctl`` out               setup at the top: 23 ps                 300 um: 216 ps             240
``dm_`` and ``dec_`` (front end)  625 and 500 ps at the die pin, port     12 um: 30 ps   655 / 530   655 / 530
                                  buffer
scan ports in ``func``            half the period                                        625         625
every port in ``shift``           a quarter of the 10 ns period                          2,500       2,500
================================= ======================================= ============== =========== ============

The front end's control ports reach iteration control over about 430 um on the 3:1 floorplan, not the 300 um of the first budget, so their budget is too small by about one repeater stage. The rebudget after the first routed partitions will take the real figure.

Second budgets, from the routed partitions
------------------------------------------

The second budgets replace the floorplan's picture of the partitions with their real port delays. ``scripts/port_delays.py`` times each routed partition alone with ``scripts/port_delays.tcl``: its database and the SPEF that the flow extracted, its own constraints in ``func``, propagated clocks and the 5% derates, at the slow corner for setup and at both corners for hold. Every delay counts from the register that the constraints place at the mean clock arrival. The need of an input is what the partition spends after its pin, that is the path to the register or SRAM pin with the setup time and the capture clock's offset from the mean. The need of an output is its clock-to-pin delay. Both are the period less the 40 ps of uncertainty, the slack and the budget in force, so they are exactly what sign-off sees at the port. The shortest delay is the hold slack less the ``-min`` budget plus the 10 ps of hold uncertainty.

On each bus the sending side's need, the top's part and the receiving side's need are taken off the period less the uncertainty, and the slack that is left is split equally between the two sides. A side's new budget is therefore the period less the uncertainty, its own need and its half of the slack. On a chain link the two sides are the neighbouring partitions, and the wire across the gap keeps its first estimate. On a bus to the middle channel or the port channel the sides are the partition and the top. A group that serves several buses takes the largest of its budgets, so that on each bus the two budgets still cover the whole path (a slice's ``ld_in`` hears both the front end and its west neighbour). ``ctl_slice_id`` is tied at the top and keeps the budget of the control inputs.

No routed top exists yet, so the top's part is still the first budget's estimate: 57 ps from a top register's clock to its output, 23 ps of setup at a top register, 216 ps for the 300 um of repeated M6 from a slice to the middle channel, 310 ps for the front end's 430 um (the same wire scaled by its length), 9 ps across a channel and 30 ps through the port channel. The streams add the 625 ps of the demapper and the 500 ps of the transport-block buffer at the die pins.

All delays below are in ps at the slow corner unless marked. Before and After are the ``-max`` budgets, and Slack is what the partition keeps at the port with the new budget.

============== ========================= ====== ==== ======== ===== ====== ===== =====
Level          Port group                Dir    Need Shortest At FF Before After Slack
============== ========================= ====== ==== ======== ===== ====== ===== =====
``tdec_front`` ``dm_valid``, ``dm_data`` input  493  43       14    655    686   31
``tdec_front`` ``dm_ready``              output 260  218      116   655    802   148
``tdec_front`` ``dec_ready``             input  453  58       29    530    643   114
``tdec_front`` ``dec_`` out              output 238  111      60    530    751   221
``tdec_front`` ``hd_in``                 input  210  64       27    95     679   322
``tdec_front`` ``ld_out``                output 283  106      54    60     751   176
``tdec_front`` ``ctl`` in                input  202  54       30    275    687   321
``tdec_front`` ``rst_n``                 input  712  87       35    275    432   66
``tdec_front`` ``ctl`` out               output 242  115      62    240    650   318
``tdec_slice`` ``ld_in``                 input  567  41       22    95     547   96
``tdec_slice`` ``hd_in``                 input  324  54       22    95     622   264
``tdec_slice`` ``ld_out``                output 441  186      101   60     672   97
``tdec_slice`` ``hd_out``                output 348  146      80    60     597   265
``tdec_slice`` ``xi``                    input  291  74       27    275    596   323
``tdec_slice`` ``xo_ready``              input  548  85       36    275    468   194
``tdec_slice`` ``ctl`` in                input  288  79       28    275    598   324
``tdec_slice`` ``ctl_slice_id``          input  246  44       25    275    598   366
``tdec_slice`` ``rst_n``                 input  702  64       29    275    391   117
``tdec_slice`` ``xo``                    output 222  132      69    240    614   374
``tdec_slice`` ``ctl`` out               output 165  138      71    240    642   403
============== ========================= ====== ==== ======== ===== ====== ===== =====

On a bus to or from the top, the top's budget is the time that its own register, its wire and the clock skew between its register and the partition may take, which is also the partition's new budget on that bus. For the streams it includes the 625 or 500 ps outside the die.

================================== ====== === ======== ===== ========== ==== =====
Bus                                Sender Top Receiver Slack Top budget Hold At FF
================================== ====== === ======== ===== ========== ==== =====
load, front end to slice           283    9   567      351              137  66
load, slice to slice               441    9   567      193              217  113
hard decisions, slice to slice     348    9   324      529              190  91
hard decisions, slice to front end 348    9   210      643              200  97
exchange in                               273 291      646   596        64   17
exchange ready                            273 548      389   468        75   26
control to slice                          273 288      649   598        69   18
reset to slice                            273 702      235   391        54   19
exchange out                       222    239          749   614        122  59
status from slice                  165    239          806   642        128  61
control to front end                      367 202      641   687        44   20
reset to front end                        367 712      132   432        77   25
status from front end              242    333          635   650        105  52
demapper stream                           655 493      62    686        33   4
demapper ready                     260    655          294   802        208  106
decoded ready                             530 453      227   643        48   19
decoded stream                     238    530          442   751        101  50
================================== ====== === ======== ===== ========== ==== =====

The ``-min`` budgets stay at 0. The hold columns add the shortest delays of both sides less the 10 ps of hold uncertainty, with the top's register and wire taken as no delay at all, and every bus keeps a positive margin at both corners.

The first budget took the sending partition's register as sitting at its pin (82 ps to the next slice's pin). The routed partitions need far more on the chains. In a slice ``ld_in_valid`` steers all 142 station registers of the load bus (567 ps), and the station registers lie away from the east edge (441 ps to ``ld_out``). The load chain still closes with 193 ps to spare, so it keeps one station in each slice. The resets are the tightest buses, because ``rst_n`` reaches every register of a partition through a buffer tree (702 ps in a slice and 712 ps in the front end), which leaves 132 ps on the front end's 430 um from the top's synchronizer. The demapper stream leaves 62 ps, because ``dm_valid`` steers the front end's input registers through five gates and a fanout tree (493 ps).

The figures come from the run in ``build/h-budget/interim/`` (``python3 scripts/port_delays.py --run interim --estimate tdec_slice``). The front end is ``build/tdec_front/final.odb`` with its ``final.spef``. The slice is ``build/tdec_slice/12_global_route.odb`` with parasitics estimated from its global routes, because its detailed route had not finished, so its figures are estimates until the run is repeated on ``build/tdec_slice/final.odb``. Not measured: the top's registers and wires, which stay estimates until the top is routed, the clock skew between the partitions' pins at the top, ``shift`` and the scan ports, whose budgets keep their rule, and setup at the fast corner.


Port delays of the routed partitions
------------------------------------

The second budget is set from the real port delays of the routed partitions. ``scripts/port_delays.py`` times each partition alone with ``scripts/port_delays.tcl`` (its database and extracted SPEF, its own constraints in ``func``, propagated clocks and the 5% derates, at SS for setup and at SS and FF for hold). Every delay counts from the mean clock arrival that the constraints use. The need of an input is what the partition spends after its pin, setup included; the need of an output is its clock-to-pin delay. On each bus the sending side's need, the top's part and the receiving side's need are taken off the period less the uncertainty, and the split shares the slack that is left equally between the two sides; a group on several buses takes the largest of its budgets. The top's part keeps the first budget's estimate until the top is routed.

The run below (``python3 scripts/port_delays.py --run interim --estimate tdec_slice``) took the front end from its signed-off layout (R5) and the slice from its global route (R6), with parasitics estimated from the global routes, because the slice's detailed routing had not ended. Its figures are therefore not the rebudget: the budgets in force are still the first ones, and the split column shows what the slice's estimate would give. Delays are in ps at SS unless marked; Budget is the first budget's ``-max``.

================ ================ ======= ====== ========= ====== ======== ======= =======
Level            Port group       Dir     Need   Shortest  At FF  Budget   Split   Slack
================ ================ ======= ====== ========= ====== ======== ======= =======
``tdec_front``   ``dm_in``        input      548        48     15      655     658       4
``tdec_front``   ``dm_ready``     output     271       226    121      655     797     142
``tdec_front``   ``dec_ready``    input      458        61     29      530     641     110
``tdec_front``   ``dec_out``      output     240       111     60      530     750     220
``tdec_front``   ``hd_in``        input      209        62     27       95     674     327
``tdec_front``   ``ld_out``       output     291       104     54       60     749     170
``tdec_front``   ``ctl_in``       input      201        57     30      275     688     321
``tdec_front``   ``rst_n``        input      730        90     36      275     423      57
``tdec_front``   ``ctl_out``      output     240       115     62      240     651     319
``tdec_slice``   ``ld_in``        input      569        39     20       95     556      85
``tdec_slice``   ``hd_in``        input      325        50     21       95     616     269
``tdec_slice``   ``ld_out``       output     462       183    100       60     663      85
``tdec_slice``   ``hd_out``       output     337       147     81       60     603     270
``tdec_slice``   ``xi``           input      291        73     26      275     596     323
``tdec_slice``   ``xo_ready``     input      551        59     23      275     466     193
``tdec_slice``   ``ctl_in``       input      270        76     26      275     606     334
``tdec_slice``   ``ctl_slice_id`` input      248        42     23      275     606     356
``tdec_slice``   ``rst_n``        input      734        64     30      275     375     101
``tdec_slice``   ``xo``           output     219       133     70      240     615     376
``tdec_slice``   ``ctl_out``      output     162       140     72      240     644     404
================ ================ ======= ====== ========= ====== ======== ======= =======

=================================== ====== ===== ======== ====== ===== =====
Bus                                 Sender Top   Receiver Slack  Hold  At FF
=================================== ====== ===== ======== ====== ===== =====
load, front end to slice               291     9      569    341   134    64
load, slice to slice                   462     9      569    169   212   110
hard decisions, slice to slice         337     9      325    538   187    92
hard decisions, slice to front end     337     9      209    655   199    98
exchange in                             --   273      291    646    63    16
exchange ready                          --   273      551    386    49    13
control to slice                        --   273      270    667    66    16
reset to slice                          --   273      734    203    54    20
exchange out                           219   239       --    752   123    60
status from slice                      162   239       --    809   130    62
control to front end                    --   367      201    642    47    20
reset to front end                      --   367      730    113    80    26
status from front end                  240   333       --    637   105    52
demapper stream                         --    30      548      6    38     5
demapper ready                         271    30       --    284   216   111
decoded ready                           --    30      458    222    51    19
decoded stream                         240    30       --    440   101    50
=================================== ====== ===== ======== ====== ===== =====

The demapper stream is the tightest bus: ``dm_valid`` needs 549 ps inside the front end, 55 ps more than before the ECO of R5, whose buffer for the far loads of the write-enable net lies on that path. With the die's 625 ps input budget and 30 ps through the port channel, 7 ps are left for the whole bus. The resets are next (113 ps to the front end over about 430 um), and every bus keeps a positive hold margin at both corners with the top's part taken as no delay.
