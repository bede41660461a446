T1: the slice at three threads
==============================

The specification's own arithmetic gives three threads a half-iteration of 17 slots of 96 cycles, 1,632 cycles plus about 30, within the limit of 1,700. T1 was a side run to find whether the RTL supports ``THREADS`` = 3: the package was changed in a scratch checkout only, and the frozen design was not changed.

============================ ================== ==================
Figure                       ``THREADS`` = 4    ``THREADS`` = 3
============================ ================== ==================
Cells after synthesis        63,659             55,468
Cell area (um2)              13,495.5           12,379.8
Datapath unit tests          9 of 9             9 of 9
Bench runs (design, bench)   11 of 11           0 of 11
============================ ================== ==================

Synthesis (``flow/run.py tdec_slice --to 1_synth``, 3.4 minutes) elaborates the RTL at three threads, and the datapath unit tests pass, since they set the array depth themselves. Every bench run fails:

* The ID register encodes ``THREADS`` and reads ``7dec0003`` where the bench expects ``7dec0004``.
* Every turbo run stops on the assertion that ``u_stk`` was asked for two accesses in one cycle. The forward recursion writes the metric stack at stage 8 and the real backward recursion reads it at stage 4, ``THREADS`` cycles later, so the last write and the first read of a window fall ``THREADS - 3`` cycles apart: one cycle at four threads, the same cycle at three.
* Run past the assertion, every block decodes wrong. The front end's decision collector holds 16 sub-block lengths and counts threads with a 2-bit counter, so the 36 words of three threads fill windows 0 to 8 of four sub-blocks, and windows 9 to 11 return zeros.

Other four-thread assumptions in the RTL: the slice numbers its sub-blocks ``4 s + t``, the QPP arithmetic uses 16 sub-block digits, and the 3G extrinsic map places values at ``40 t + step / 8``, which fits only up to 320 steps a thread. The exchange's arrival order was not checked apart.

``THREADS`` therefore stays at 4 because the RTL is built for four threads a slice, not for throughput (specification, Cells). Not run at three threads: the slice's exchange unit test, which needs a bench run that completes, and any stage after synthesis.
