=====================================================
Run 34: B0 signed off, multipliers synthesized apart
=====================================================

Run 33 left B0 unsigned: its sign-off equivalence check could not decide 36
registers of the bilinear filter (``filter_rgb``), two own checks failed on
the layouts that keep the released pins (A0's clk_axi match at 30.4 ps and
``tsu_l4p``'s chain 15 starting 21.3 um from scan_in[15]), and B0's spare
reach read 26.6 um. This run mends the first three and lays out A0, B0,
``tsu_l4p`` and ``tsu_l4p_lp`` again. The RTL is that of run 33.

B0's reference synthesis
========================

The equivalence check compares the B0 layout's netlist, which is A0's
synthesis with the metal-only edit, with a separate synthesis of the B0 RTL.
Flat builds of the A0 and B0 texts put the filter's blend multipliers
together differently (808 and 814 full adders in the cone of ``filter_rgb``),
and the check's solver does not decide such pairs. These trials ran, each
judged by the check alone (``signoff run signoff/tsu_b0.toml --only
equiv``) or by counting, register by register, the cells in the logic cone
of each register in both netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - B0 flat, operators built as A0's choices file tells (``-like``)
     - 66 of 84 operators followed the file. The blend's three did not:
       their recorded figures move with the design around them (one more
       register, and the check's price of time), so they no longer match.
       Still 36 registers undecided, 646 s.
   * - both flat, the clock tree's latency given as a fixed figure
     - The blend's times then match, but a price that follows the whole
       design still differs, and its operators still come out differently
       in the two builds.
   * - both with the datapath (``tsu_datapath``) apart
     - Every datapath register's cone the same in both builds. The B0 check
       passed in 72 s, but the sign-off RTL check of A0 and B0 failed: the
       datapath's unread input bit kept ``u_front.u_issue.slot_y0[3]`` in
       the netlist, and the check's own reading of the RTL drops that
       register (``differs registers slot_y0``, 1,527 s on A0).
   * - both with the lanes and the filter apart
     - Registers as in the RTL. The check left 20 registers of the
       accumulator (``u_accumulate.sum``) undecided, 685 s.
   * - both with the lanes, the filter and the accumulator apart
     - Registers as in the RTL, the three modules the same in both builds,
       synthesis's own self-check proved. The check passed in 66 s.

The last is kept: ``tools/synth.tcl`` builds the modules named in
``SYNTH_KEEP`` apart, each once and with nothing optimized across its
ports, and A0's synthesis and B0's reference synthesis name ``tsu_lane``,
``tsu_bilinear`` and ``tsu_accumulate``. A0's netlist changes from 44,072
to 43,710 cells (8,988 registers both, area 14,636 against 14,668 um2), and
synthesis's estimate of the clock from 19 ps to spare to 1 ps short. B0's reference is
rebuilt whenever A0's synthesis inputs change. The derivatives are
synthesized flat as before; their netlists come out the same byte for byte.

Layouts
=======

A0 was laid out again from the new netlist. Its clk_axi delay chain now
stops while clk_axi is still up to 14 ps early by the clock tree stage's
estimate (``CLK_AXI_EARLY`` 5 ps), which took six buffers where run 33 took
seven. The router read setup +14.35 ps and hold +6.16 ps on the final
layout.

B0's edit ran on the new A0 database unchanged in its logic. The edit can
now take a spare AO22x1, whose B1 and B2 stay on the island's tie low, as a
bank's conflict AND where no AND2x2 lies within 20 um: the layout with the
datapath apart needed it on bank 3, and its frozen and equivalence checks
passed with it. The present layout takes AND2x2 cells on all four banks, 22
spare cells (21 gates and the flag flop) and 53 nets, and the flag sits on
chain 7 at position 543, whose clock leaf is ``clknet_leaf_46_clk_core``.
The floorplan check, the tester's tables and the documents follow it.

At placement a chain's end flop that lies beyond ``SCAN_PORT_REACH`` is now
moved to 5 um inside it and held through the improvement pass. On
``tsu_l4p`` the chain-15 head (20.6 um from scan_in[15] at placement) moved
to 15.0 um, and ``make check-floorplan-l4p`` passes. The new placement made
clk_axi 37.7 ps late with seven delay buffers, so ``tsu_l4p``'s chain stops
one buffer earlier (``CLK_AXI_EARLY`` 50 ps): six buffers read 17.4 ps.
``tsu_l4p_lp``'s end flop (20.2 um at placement) moved too; it and the two
layouts built on it keep 25 ps, now set in their own settings. The stages
of those three revisions now list ``flow/settings_tsu_l4p.tcl``, which their
settings source, as an input.

``tsu_l4``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` were laid out again
with the changed scripts, and their final DEFs equal run 33's byte for byte,
so their recorded runs of run 33 stand.

Sign-off
========

Each changed revision ran the sign-off command with ``--record`` (runs
``rec_<configuration>``, four threads, up to four at once):

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - scan_en setup, hold (FF)
     - Power, IR drop
     - Mutants
   * - A0
     - PASS
     - +20.3 ps
     - +3.6 ps
     - +3.04 ns, +30.7 ps
     - 92.75 mW, 1.47%
     - 27 of 30, 20 of 20
   * - B0
     - PASS
     - +20.4 ps
     - +3.3 ps
     - +3.04 ns, +30.4 ps
     - 92.75 mW, 1.47%
     - 27 of 30, 20 of 20
   * - ``tsu_l4p``
     - PASS
     - +6.1 ps
     - +4.7 ps
     - +2.94 ns, +28.4 ps
     - 115.3 mW, 1.29%
     - 28 of 30, 20 of 20
   * - ``tsu_l4p_lp``
     - PASS
     - +21.3 ps
     - +4.2 ps
     - +2.62 ns, +27.6 ps
     - 77.19 mW, 0.98%
     - 28 of 30, 20 of 20

B0's last line::

   SIGNOFF PASS tsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no cell added, removed, resized or moved and 54 nets
rerouted, and the layer XOR is empty up to M1. The RTL check rests 906 of
28,014 compare points of A0 and 905 of 28,017 of B0 on random cycles, the
lanes' chroma differences among them, as in run 33.

The first recorded runs of A0 and B0, on the layouts with the datapath
apart, failed the RTL check as the table above says; they were run again on
the present layouts. A first ``tsu_l4p_lp`` run on its present layout passed
and stands, since the later settings change left its DEF the same.

Own checks
==========

On the present layouts: clk_axi meets clk_core at the transfer registers
within 3.4 ps on A0, 3.5 ps on B0, 17.4 ps on ``tsu_l4p`` and 7.3 ps on
``tsu_l4p_lp``, so both clock_skew rows leave the listed misses. Every chain
ends within 20 um of its ports on ``tsu_l4p`` and ``tsu_l4p_lp``. The scan
shift, scan tables, X check, Vt mix (22.2% SLVT on A0, against 13.3% flat),
spare reach, floorplan checks and B0 margins (201.8 ps of two-word slack and
184.7 ps of hit margin) passed, but B0's spare reach: the free AND2x2 and
NOR2x1 cells now lie up to 27.3 and 24.7 um from the issue cluster's flops,
the listed miss. ``make equiv``, ``make b0-equiv``, ``make l4p-equiv`` and
``make l4p-lp-equiv`` proved the final netlists equal to their RTL, and the
mutant proofs and premise runs of ``tsu_l4p`` and ``tsu_l4p_lp`` passed.

The scan_en report can now read each corner's own SPEF
(``SCAN_EN_SPEF_FF``); it had read the slow corner's at both. Run again on
``tsu_l4``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` with their recorded
runs' fast SPEF, it gave the same figures as before.

The hand-off scan tables, spare maps, B0's layer XOR and the layout pictures
were written again, and ``make views views-check`` passed on all seven
revisions: every pin shape of the 616 LEF pins in the GDS, the SPEF
annotating every net with wires, and the views' port slacks within 2.3 ps
of the blocks' own for setup and never above them for hold. The three
abstract checks passed, and the spare maps and B0's layer XOR equal fresh
builds.

What was not run
================

No clean-clone release was made in this run. The full-frame performance
runs were not made again; the RTL did not change. The power document's
figures were written again from the recorded runs.
