Port budgets
============

Every partition port is registered inside its partition, so each bus between partitions is one register-to-register path in a 1.25 ns cycle. The budget of a partition input is the delay that the path spends outside the partition: the sending register's clock-to-output, its way to its own pin, and the wire through the channel to the receiving pin. An output's budget is the wire through the channel plus what the receiver spends from its pin to its register, including setup. The partition keeps the period less 40 ps of uncertainty and the budget. The numbers below are the first budget, taken from the floorplan's wire delays. They were written into the partitions' SDC and their sign-off configurations, and were replaced by the second budgets below once the partitions and the top were routed.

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

Second budgets
--------------

The second budgets replace the floorplan's picture with the real port delays of the routed levels, and are the budgets in force: ``constraints/tdec_slice.sdc`` and ``constraints/tdec_front.sdc`` carry them (the first budgets stand in their comments), and ``signoff/tdec_slice.toml`` and ``signoff/tdec_front.toml`` hold them as the floors of the ``-max`` port delays.

``scripts/port_delays.py --run routed`` times each level alone with ``scripts/port_delays.tcl``: its routed database and the SPEF that the flow extracted, its own constraints in ``func``, propagated clocks and the 5% derates, at the slow corner for setup and at both corners for hold. The levels are the front end of run R5, the slice of run R6 before its ECO stage, and the top of run R7b. Every delay counts from the register that the constraints place at the mean clock arrival. The need of an input is what the partition spends after its pin (the path to the register or SRAM pin, its setup time and the capture clock's offset from the mean); the need of an output is its clock-to-pin delay. The top's part of a bus is the time from the sending pin or register to the receiving pin, also from the top's mean clock arrival, so it includes the offset between the top's registers and the partition's clock.

On each bus the sending side's need, the top's part, the world's part at a die pin (625 ps of the demapper, 500 ps of the transport-block buffer) and the receiving side's need are taken off the period less the 40 ps of uncertainty, and the slack that is left is split equally between the two sides. On a chain link the two sides are the neighbouring partitions; on a bus to the middle or the port channel they are the partition and the top. A side's new budget is the period less the uncertainty, its own need and its half of the slack. A group on several buses takes the largest of its budgets (a slice's ``ld_in`` hears both the front end and its west neighbour), and ``ctl_slice_id``, tied at the top, keeps the budget of the control inputs. The ``-min`` budgets stay at 0, and ``shift`` and the scan ports keep their rules.

Delays are in ps at the slow corner unless marked. Before and After are the ``-max`` budgets; Slack is what the partition keeps at the port under the new budget on the database that was measured.

============== ========================= ====== ====== ======== ====== ====== ===== ======
Level          Port group                Dir    Need   Shortest At FF  Before After Slack
============== ========================= ====== ====== ======== ====== ====== ===== ======
``tdec_front`` ``dm_valid``, ``dm_data`` input  548    48       15     655    718   -56
``tdec_front`` ``dm_ready``              output 271    226      121    655    800   139       
``tdec_front`` ``dec_ready``             input  458    61       29     530    687   64
``tdec_front`` ``dec_`` out              output 240    111      60     530    755   215
``tdec_front`` ``hd_in``                 input  209    62       27     95     678   323
``tdec_front`` ``ld_out``                output 291    104      54     60     737   182
``tdec_front`` ``ctl`` in                input  201    57       30     275    629   380
``tdec_front`` ``rst_n``                 input  730    90       36     275    434   46
``tdec_front`` ``ctl`` out               output 240    115      62     240    646   324
``tdec_slice`` ``ld_in``                 input  556    55       24     95     566   88
``tdec_slice`` ``hd_in``                 input  314    66       27     95     625   270
``tdec_slice`` ``ld_out``                output 473    162      89     60     648   89
``tdec_slice`` ``hd_out``                output 354    123      68     60     586   270
``tdec_slice`` ``xi``                    input  284    82       32     275    600   326
``tdec_slice`` ``xo_ready``              input  521    71       30     275    545   144
``tdec_slice`` ``ctl`` in                input  265    93       35     275    753   192
``tdec_slice`` ``ctl_slice_id``          input  241    46       26     275    753   216
``tdec_slice`` ``rst_n``                 input  720    75       37     275    453   37
``tdec_slice`` ``xo``                    output 216    113      59     240    943   51
``tdec_slice`` ``ctl`` out               output 151    118      61     240    978   81
============== ========================= ====== ====== ======== ====== ====== ===== ======

The top budget of a bus to or from a die pin is what the top's buffer, wire and clock offset may take; elsewhere it is the partition's new budget on that bus. Hold adds the shortest delays of every part less the 10 ps of hold uncertainty.

================================== ====== ===== ======== ===== ====== ========== ===== ======
Bus                                Sender Top   Receiver World Slack  Top budget Hold  At FF
================================== ====== ===== ======== ===== ====== ========== ===== ======
load, front end to slice           291    0     556            363               150   68
load, slice to slice               473    4     556            178               207   103
hard decisions, slice to slice     354    1     314            540               179   85
hard decisions, slice to front end 354    0     209            647               175   86
exchange in                               274   284            652    600        145   54
exchange ready                            400   521            289    545        209   114
control to slice                          562   265            383    753        176   71
reset to slice                            416   720            74     453        350   201
exchange out                       216    891                  104    943        15    -3
status from slice                  151    897                  162    978        39    2
control to front end                      249   201            760    629        223   118
reset to front end                        389   730            91     434        394   254
status from front end              240    322                  648    646        51    8
demapper stream                           150   548      625   -114   93         60    17
demapper ready                     271    36             625   278    175        249   127
decoded ready                             122   458      500   130    187        148   68
decoded stream                     240    40             500   430    255        129   65
================================== ====== ===== ======== ===== ====== ========== ===== ======

Two buses had no slack left on these databases:

- The demapper stream, -114 ps. ``dm_valid`` needs 549 ps inside the front end, 55 ps more than before its ECO stage, whose buffer for the far loads of the write-enable net (``eco_slew_06413``, 186 ps) lies on the path, and the top's part, 150 ps, holds 86 ps of clock offset: R7b clocks the front end's registers 86 ps before the top's mean (flat timing, runs/flat-timing-r8.txt). The split asks each side for 57 ps: the front end's budget rises from 655 to 718 ps, so that its ECO stage repairs the path to 492 ps, and the top's rebuild balances the front end's clock tap again.
- Exchange out holds at the fast corner by -2.9 ps with R7b's top part (``u_slice1/xo_valid``, the top's shortest path -62 ps from the mean). Hold at the top is repaired by the top's own flow; flat timing judges it on the rebuilt top.

The resets are the next tightest (37 and 46 ps kept), because ``rst_n`` reaches every register of a partition through a buffer tree (720 ps in a slice, 730 ps in the front end).

What was rerun: the budgets changed the partitions' constraints, which every stage reads, so every stage of both partitions is stale by its inputs. Their ECO stage, final stage and views were rerun with the new budgets on the routed databases (``flow/run.py LEVEL --keep 13_detail_route``, which says so); the stages before it were built with the first budgets, and a rebuild from a clean checkout runs every stage with the second. Under the new budgets the front end's ECO stage brought ``dm_valid`` from -37.3 ps to +25.2 ps at SS (a stronger split buffer and six threshold-voltage swaps on the path, runs/r9), and the slice's from -10.8 ps to +2.3 ps; both partitions' sign-off runs pass every port at every corner (runs/signoff-slice-r9.txt, runs/signoff-front-end-r9.txt). The top's constraints hold no partition budget; it was rebuilt on the new views, and flat timing of the whole engine judges the buses again (runs/r9).

Timing views
------------

The top times each partition through its timing views, written from the routed partition one corner a session (``flow/views.tcl``). Two effects that the model writer leaves out are put back:

* The clock and data inputs take slews, not an ideal edge. ``clk`` takes the budget of the partition's constraints (see Clock pins below), and every data input takes the median routed slew at the partitions' pins in run R9 (45 ps at SS, 30 ps at TT, 20 ps at FF).
* OpenSTA's ``write_timing_model`` sets the design's derates aside while it builds a view, so the input constraints carry none of the partition's own on-chip variation. ``flow/views.tcl`` times every input from the edge of its own clock (``ring_clk`` for the top's ring inputs and ``scan_in[4]``, ``clk`` for the rest) with and without the derates, and ``scripts/view_ocv.py`` shifts the input's setup and hold constraints by the difference.

================ ======== =================== ===================
View             Corner   Setup shift (ps)    Hold shift (ps)
================ ======== =================== ===================
``tdec_slice``   SS       up to 58            28.6 median, 31.8 largest
``tdec_slice``   FF       up to 36            16.4 median, 18.6 largest
``tdec_front``   SS       up to 49            15.3 median, 19.2 largest
``tdec_front``   FF       up to 32            8.8 median, 11.5 largest
================ ======== =================== ===================

Without these, the top read the slices' exchange-input hold at FF well above flat timing of the whole engine: the worst flat path into ``u_slice1`` (-19.7 ps) read +5.9 ps at the top on the old views. On the R9 top database, the worst hold at FF on ``xi_data``:

============ ================ ============
Slice        New views (ps)   Flat (ps)
============ ================ ============
``u_slice0`` -4.2             -4.9
``u_slice1`` -17.3            -19.7
``u_slice2`` -18.4            -16.5
``u_slice3`` +30.6            +33.5
============ ================ ============

Clock pins
----------

Each partition is timed, in its own flow and sign-off, with a slew of 40 ps at its ``clk`` pin (``set_input_transition`` in its constraints), and with the clock's arrival at its registers measured from that pin by its own tree. The top must deliver the pin within that slew, and it balances the pin's arrival so that the partition's registers, at the mean insertion delay that the partition's slow view gives, are clocked with the top's own registers.

Until run R10 the partitions were timed with a BUFx4 driving ``clk``, while the top drove each pin from a tap in the south channel over 40 to 75 um of wire: the slices' pins saw 56 to 105 ps and the front end's 33 to 35 ps. Flat timing of the engine then failed inside ``u_slice3`` (setup -8.6 ps at SS, hold -5.7 ps at FF) where the slice alone passed. From R11 to R15 the top placed each tap on the pin's row beside the pin where a channel row ends there (``u_front`` at the port channel, ``u_slice2`` at the middle channel), and otherwise in the south channel under the 2.2 um gap between neighbours, which holds no row. In R15 the pins fed from the south channel saw 71.1, 71.2 and 151.6 ps at SS (``u_slice0``, ``u_slice1``, ``u_slice3``: 75 um of wire up the gap, on M5 for two and on M3 for the third), and ``u_front`` and ``u_slice2`` 14.8 and 21.9 ps.

From run R16 the slice's ``clk`` pin stands in the middle of its south edge on M5 (``flow/tdec_slice/pins.tcl``), under the root of its own tree, and the top places each slice's tap in the south channel's top row right under the pin (``flow/tdec_top/partition_clocks.tcl``), so that every tap drives a wire of a few microns. The front end's pin stays on its west edge at the port channel, with its tap beside it. The 40 ps budget leaves room for that wire and the pin's own load at every corner.

What each partition assumes of its clock pin, and what the routed top of run R17 gives it (runs/die-pins-r17.txt, runs/level-report-r17b.txt):

============== ====================================== ========================== ===========================
Partition      Assumed in its constraints and views   Slew at the pin, SS / FF   Arrival from the die pin, SS / FF
============== ====================================== ========================== ===========================
``tdec_slice`` 40 ps slew (``clock_pin_slew``); its   22.7 to 23.6 / 13.5 to     371.8 to 383.2 / 228.8 to
               registers at its own mean, 393.8 ps    14.5 ps                    245.6 ps
               at SS and 233.3 ps at FF after the pin
``tdec_front`` 40 ps slew; its registers at its own   14.8 / 8.8 ps              559.7 / 340.8 ps
               mean, 199.4 ps at SS and 118.2 ps at
               FF after the pin
============== ====================================== ========================== ===========================

The slews stay within the 40 ps that each partition was signed off with. The means are those that the constraints name through their reference register (runs/port-delays-final-r17.txt). At SS the slices' registers therefore sit at about 766 to 777 ps after the die pin and the front end's at about 759 ps, against 696.9 ps at the top's reference register, from which the top's port delays count. The top's own registers average 744.5 ps (runs/level-report-r17b.txt), so the partitions' registers are clocked 15 to 33 ps after the top's registers on average, and 62 to 80 ps after the top's reference. Flat timing of the whole engine reads the buses with these arrivals and passes every one (runs/flat-timing-r17b.txt).

Final budgets on the R17 layouts
--------------------------------

``scripts/port_delays.py --run final`` measured every port group again on the layouts that were signed off in run R17: the slice and the front end after their ECO stages and the top after its third ECO round, each level timed alone with the SPEF that its flow extracted, as for the second budgets (runs/port-delays-final-r17.txt). The budgets are those in force, the second ones, which the R17 layouts were built and signed off with.

For each port group: Budget is the ``-max`` port delay that the partition's constraints give the outside; Inside is what the partition measures after an input pin or before an output pin (the need, as above); the first Margin is what the partition keeps under its budget, the period less 40 ps of uncertainty, the budget and the need; Outside is what the rest of the path measures on the other levels (the top's part, the other partition's need and the world's part at a die pin), taking the worst bus that the group is on; the second Margin is the budget less that. The last two columns are the flat extracted slack of the same bus on the same layouts, setup at SS and hold at FF in ``func``, the least over the partition copies (runs/flat-timing-r17b.txt); flat timing takes all ``dm_`` pins as one bus and all ``dec_`` pins as another, so their rows show that bus's least slack. ``ctl_slice_id`` is tied at the top and has no path. Delays are in ps at SS.

============== ========================= ====== ====== ====== ======= ======= ======= ====== ======
Level          Port group                Dir    Budget Inside Margin  Outside Margin  Flat   Flat
                                                                                      SS     FF
============== ========================= ====== ====== ====== ======= ======= ======= ====== ======
``tdec_front`` ``dm_valid``, ``dm_data`` input  718    458.1  +33.9   810.9   -92.9   +19.8  +31.8
``tdec_front`` ``dm_ready``              output 800    149.5  +260.5  659.9   +140.1  +19.8  +31.8
``tdec_front`` ``dec_ready``             input  687    453.1  +69.9   659.1   +27.9   +42.0  +35.2
``tdec_front`` ``dec_`` out              output 755    227.8  +227.2  538.8   +216.2  +42.0  +35.2
``tdec_front`` ``hd_in``                 input  678    176.4  +355.6  315.6   +362.4  +672.3 +35.2
``tdec_front`` ``ld_out``                output 737    258.1  +214.9  620.8   +116.2  +425.8 +31.9
``tdec_front`` ``ctl`` in                input  629    183.6  +397.4  244.1   +384.9  +685.9 +67.9
``tdec_front`` ``rst_n``                 input  434    631.2  +144.8  437.7   -3.7    +36.9  +254.7
``tdec_front`` ``ctl`` out               output 646    255.9  +308.1  218.9   +427.1  +731.0 +16.6
``tdec_slice`` ``ld_in``                 input  566    620.4  +23.6   410.6   +155.4  +320.2 +31.9
``tdec_slice`` ``hd_in``                 input  625    267.8  +317.2  316.9   +308.1  +618.4 +60.3
``tdec_slice`` ``ld_out``                output 648    406.3  +155.7  624.7   +23.3   +320.2 +96.3
``tdec_slice`` ``hd_out``                output 586    315.5  +308.5  269.2   +316.8  +618.4 +35.2
``tdec_slice`` ``xi``                    input  600    265.4  +344.6  344.4   +255.6  +270.2 +23.7
``tdec_slice`` ``xo_ready``              input  545    464.7  +200.3  392.4   +152.6  +270.2 +23.7
``tdec_slice`` ``ctl`` in                input  753    257.8  +199.2  528.8   +224.2  +307.7 +60.0
``tdec_slice`` ``ctl_slice_id``          input  753    235.5  +221.5  tied
``tdec_slice`` ``rst_n``                 input  453    564.6  +192.4  486.6   -33.6   +114.5 +153.4
``tdec_slice`` ``xo``                    output 943    190.1  +76.9   896.6   +46.4   +102.9 +0.7
``tdec_slice`` ``ctl`` out               output 978    149.7  +82.3   838.8   +139.2  +179.1 +8.9
============== ========================= ====== ====== ====== ======= ======= ======= ====== ======

Every partition keeps a positive margin inside its budget, the least being the slice's ``ld_in`` (+23.6 ps) and the front end's ``dm_`` inputs (+33.9 ps): the partitions meet the budgets that they were given. The outside is over its budget on three groups:

- The demapper stream into the front end, by 92.9 ps: the top's part from the die pin to ``u_front`` takes 185.9 ps against the 93 ps that the second budget left it after the world's 625 ps. Taken alone the parts leave the bus at -59.0 ps, but flat timing passes it at +19.8 ps. The sum takes every level's registers at that level's own mean clock arrival; on the routed top the front end's ``clk`` pin sees the clock 559.7 ps after the die pin at SS (runs/die-pins-r17.txt), so its registers, at its own mean of 199.4 ps, are clocked about 62 ps after the top's reference register at 696.9 ps (Clock pins, above), which the capture side gains.
- The partitions' ``rst_n``, by 3.7 ps (front end) and 33.6 ps (slice): the top's reset tree from ``u_core_reset`` takes 437.7 and 486.6 ps. The partitions' inside margins cover it; flat timing passes the reset into every partition, least +36.9 ps into ``u_front``.

On hold, the sum of the shortest parts at FF leaves the exchange out at -6.9 ps, and flat timing passes it at +0.7 ps (``u_slice0``), the least hold of the engine. Flat timing judges every bus, and the table's sums are estimates of where each bus would stand if every level's registers sat at its mean clock arrival. The script exits with an error whenever the sum of the parts leaves a bus without slack, as it did here on the demapper stream and the exchange out.
