B1: top bench and mutants on the first complete RTL
===================================================

The first RTL that decodes every code passed all eleven bench runs under ``signoff run signoff/tdec_top.toml --only design,bench``. The first mutant run then stopped before it drew a mutant:

.. code-block:: text

   error run: with no mutant on, run test=g3_sizes of tdec_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL: 52 errors in g3_sizes, first: word 7 at cycle 85572:
   expected cfd5db5237731145 ..., got cfd5db5237731171

The mutation flow simulates the RTL as Yosys reads it, so a difference here is a difference between the simulated RTL and the synthesized netlist. The other failing runs had the same cause: ``tdec_front_tail`` wrote each tail metric through a part-select whose offset depended on a register (``metrics[64*encoder+8*state_sum+:8]``), and Yosys read that write as a write of the state 0 metric alone, so every TAIL word carried zero for states 1 to 7. Only blocks that kept bit errors showed it. The write now goes through one constant slice for each state under a compare, and the RTL as Yosys reads it passes every run.

The second mutant run (commit ``e8d9d38``, ``-j 8``, 15 minutes) caught 27 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14. Seven survived:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Place and change
     - Answer
   * - 1
     - ``tdec_chan_fetch.sv:62``, an urgent-fetch request stuck at 1
     - open: load writes reach a slice at most every other cycle, so no needed word is ever delayed and no port shows the change
   * - 25
     - ``tdec_ring_crossing.sv:199``, ``armed`` stuck at 1
     - caught: ``core_reset`` now lands ``rst_n`` inside a ring write at 16 offsets
   * - 28
     - ``tdec_front_crc.sv:37``, a bit of the CRC-24B matrix select
     - caught: a CRC-24B block that passes, added to ``lte_et``
   * - 98
     - ``tdec_crossbar.sv:110``, round-robin turn update inverted
     - open: the arbitration order is free, and results are unchanged
   * - 103
     - ``tdec_slice_config.sv:330``, a QPP reduction enable inverted
     - open: the reduction settles 66 cycles after CFG, long before any interleaved start of a block that reaches that slice
   * - 105
     - ``tdec_slice.sv:1045``, a dummy-result store condition
     - open: the extra stores seem to hit a staging word that the last thread overwrites at once; not analysed in full
   * - 109
     - ``tdec_iteration_control.sv:114``, a settling counter bit
     - open: shortens a wait that no port result depends on

Shortening the 3G and 6,144-bit runs to two iterations (commit ``c85b55d``) let mutant 9 survive, which forces the systematic term into every step of the tail-metric sum (``tdec_front_tail.sv:34``). The long 3G blocks had shown it in their third iteration. A second ``lte_40`` block now keeps errors that depend on the tail metrics: with zero tail metrics the model changes nine of its decisions, and the RTL matches the model. Mutant 9 still survives it (run at commit ``858547f``, 28 of 30 and 16 of 20). For an earlier candidate block the model predicted that this mutant flips one decision, yet the mutated RTL gave the unmutated output, which is not understood yet and stays open.

========================== ========= ========= =========
Figure                     Before    After     ``43a2eb1``
========================== ========= ========= =========
Runs passing, RTL read     6 of 11   11 of 11  11 of 11
by Yosys
Mutants caught, all        not run   27 of 30  28 of 30
Mutants caught, control    not run   16 of 20  16 of 20
Bench run time, s          --        44 to 49  47 to 55
========================== ========= ========= =========

The bench figures of the same RTL, from ``signoff run signoff/tdec_top.toml --only design,bench`` at commit ``870674e``: ``half_iteration_cycles`` 1,697, ``decode_mbps`` 241, ``exchange_latency_cycles`` 3. The eleven runs take 44 to 55 s in all on a loaded machine, above the 40 s that sign-off asks for, which makes the mutant and gate-level runs slow; most of it is the 3G list writes of the two long 3G blocks. Gate-level simulation and coverage were not run.
