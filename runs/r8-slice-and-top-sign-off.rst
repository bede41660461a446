R8: first sign-off of the routed slice and top, and flat timing
===============================================================

The routed slice (R6, ECO skipped) and the routed top (R7b, ECO skipped) had their first full ``signoff run --record``, at commits ``68b9534`` (slice) and ``d12c3b2`` (top), each with its level's rows taken off ``signoff/pending`` beforehand so that every miss shows. The excerpts are ``signoff-slice-r6.txt`` and ``signoff-top-r7b.txt``.

Slice
-----

DRC, LVS, equivalence, crossings, all 22 gate-level runs, coverage, mutants, IR drop (0.203%), clocks and the bench pass; the power is 44.98 mW (an estimate: typical SRAM views, SRAMs at 1.5 mW). The kit's DRC deck passes the GDS, but the routing check counts the router's two M4 markers at the SRAM pins. The misses (``SIGNOFF FAIL``, 23 checks passed):

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: addr_rdata[0] and inst:u_ext1.u_ram at 118.562 77.448 um, chan_rdata[0] and inst:u_ext0.u_ram at 17.788 77.448 um
   fail slew/func/SS: 45 pins over; worst hd_out_data[92]$_DFF_PN0__scan_mux/A2 0.4664 ns (at most 0.32)
   fail setup/func/SS: -0.010796 ns (at least 0), forward_at3[2]$_DFF_PN0_/QN to u_ext0.u_ram/wd_in[24]; 3 of 18921 endpoints miss
   fail hold/func/FF: -0.00403 ns (at least 0), u_forward_array.stage_decisions[14]$_DFFE_PN0P_/QN to stack_line[52]$_SDFF_PN1_/SI; 5 of 18921 endpoints miss

The slice reads nothing from ``test_mode``, and its configuration lacked the ``[[allow]]`` entry that the front end's has; it is added. Slew, setup and hold are the misses that the skipped ECO stage repairs.

Top
---

Timed by the partitions' Liberty views, setup and hold pass at every corner (slack 42 of 42), and so do the clocks, the bench, coverage, mutants, power and IR drop. The RTL comparison left ``u_crossbar.xo_ready``'s next state undecided. The run was still in its DRC check when this record was written, at the session's end, so it has no verdict and wrote no figures. The misses so far:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst _19559_/A 1.857 ns (at most 0.32), place1251/A 0.9832 ns (at most 0.32)
   fail unlisted/func: 644 crossings with no [[crossing]] entry: u_crossing.register_index[3] (ring_clk) to u_registers.longest_half[9] (clk), ...
   fail macros: 4 of 1424 macro inputs differ from the synthesised netlist: u_slice2/scan_in[0], u_slice2/scan_in[1], u_slice2/scan_in[2], u_slice2/scan_in[3]
   fail lef/tdec_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
   fail shorts: 1 shorts: net2500 to net2501 to the inside of u_slice3
   fail synth/test=lte_40: fails from seed3: %Error: tdec_slice.sv:2025: Assertion failed in tdec_tb.dut.u_u_slice1: 3G arrival blocked

- Slew: ``test_mode`` reaches the reset-bypass gates unbuffered (1.857 ns), because ``buffer_ports`` skips an input that the flow holds by case analysis. The ECO stage splits such nets; it was stopped for time (R7).
- Crossings: synthesis names the flops of the RTL's ``held_index``, ``held_write`` and ``held_data`` after the ports they drive, so the qualified entry matched nothing. The entry now names ``register_index``, ``register_write`` and ``register_write_data``, and ``signoff run --only crossings`` then passed 8 of 8.
- Equivalence: the flow stitches the top's own flops into chains 0 to 3 between ``u_slice1`` and ``u_slice2``, as the specification places them, so ``u_slice2``'s scan inputs differ from the synthesized netlist. ``[[inserted]]`` takes the top's own ports only, so these cannot be listed; this stays open as a ``tool:`` row, and ``scripts/scan_shift.py`` on the routed top stands in.
- Abstract: the top was built on the slice's global-route abstract, which differs from the final one in its threshold-implant obstructions and seven more items; the top needs a rebuild on the final views.
- LVS: one short, ``net2500`` to ``net2501`` to the inside of ``u_slice3``; the top was routed on the slice's early abstract, so this is one more reason to rebuild it on the final views.
- Gate-level runs: at seed 3, which starts the gate netlist's registers at random values, the slice's RTL assertion ``3G arrival blocked`` fires in the first cycle, before reset has cleared them: the assertion is not gated by reset.

Flat timing
-----------

``scripts/flat_timing.py`` timed the whole engine flat, the top's and both partitions' routed netlists with each copy's SPEF, in ``func`` and ``shift`` at SS and FF (``flat-timing-r8.txt``); the script's verdict is ``FLAT FAIL``. At SS every inter-partition bus passes except the demapper stream, the die's ``dm_`` inputs into ``u_front``, at -31.3 ps; the top's sign-off, which times the partitions by their views, passed it. The least setup on the other buses is +5.9 ps (reset into ``u_slice3``) and the least hold +9.0 ps. At FF (``func_FF``) every bus passes hold, the least being +9.7 ps (demapper) and +10.0 ps (exchange out of ``u_slice1``); the engine's worst hold, -7.1 ps, lies on no inter-partition bus (the slice alone reads -4.0 ps at sign-off, and the ECO stage repairs hold to 5 ps for that reason). In ``shift`` every bus passes at both corners (least hold +9.0 ps at SS and +9.7 ps at FF).

Own checks
----------

``scripts/scan_shift.py`` shifted a pattern through every chain of the routed slice (four chains of 2,707 or 2,708 flops) and of the routed top through the partitions (chains 0 to 3 of 12,420 to 12,426 flops, chain 4 of 328); both pass. ``scripts/level_report.py`` on the three routed levels (``level-report-r8.txt``) fails the slice's utilization, 64.3% against at most 61%, because of its 11,504 hold buffers; the front end is at 59.0%. The SLVT shares are 7.4% (slice), 7.7% (front end) and 3.1% (top), the channels 11.87 to 11.90 um, and the clock skew at SS 110.5 ps in the slice, 28.3 ps in the front end and 104.0 ps at the top, whose registers sit 738 to 842 ps behind the clock pin.
