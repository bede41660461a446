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
