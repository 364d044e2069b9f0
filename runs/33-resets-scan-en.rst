=====================================================
Run 33: ports closed ahead of reset, scan_en timed
=====================================================

Three faults touched the RTL or the constraints of every laid-out revision, so
all seven were changed together and laid out again: a port took a transfer in
the first cycle of its synchronized reset, the lookup assertion
``a_held_misses`` stopped a scan shift simulation, and scan_en was timed in no
sign-off mode.

Ports in the first cycle of a reset
===================================

Cause. Each ready and valid flop was cleared by the synchronized reset at the
edge after the reset rose, so in the reset's first cycle it still showed the
value that it had taken one edge earlier. ``make reset-ports`` (new, written
from the specification) offers requests, fill beats, AW, W and AR through 72
resets on each revision and counts the outputs that are high at an edge at
which their synchronized reset is high. On the RTL of commit 6979baa it
failed on all seven revisions, every fault at the first edge of a reset.
On A0 with seed 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Edges
     - Reset events with a fault
   * - core reset, core ports at clk_core
     - 461
     - 44 of 49
   * - core reset, AXI readies at clk_axi
     - 231
     - 24 of 49
   * - AXI reset, AXI readies and valids at clk_axi
     - 357
     - 39 of 49

A ready's next state must see the reset one edge before the domain acts. The
crossings check allows the synchronizer's first stage to feed only the
second, so the earliest signal that may enter logic is the second stage. The
AXI readies load one clk_core edge in two, so they must see a core reset two
clk_core edges before the core acts.

Fix. ``tsu_reset_sync`` keeps its two-flop synchronizer and puts trailing
flops behind it, two in the core domain and one in the AXI domain. The second
flop gives ``close``, the last flop the domain's reset, and every ready and
valid takes close into its next state. The AXI readies take the core's close
as well. AXI command toggles written while the AXI close is high are dropped,
and the core stops a pending COMMIT copy at the AXI close, as both stopped at
the AXI reset before.

Tried first and dropped: the AXI outputs gated by ``axi_reset`` through an
AND gate, which keeps the AXI domain's acting edge. The locked bench failed
``reset_axi``, ``reset_both`` and ``commit`` on A0 and ``tsu_l4p_lp`` with
``bvalid dropped before bready`` (and ``rvalid dropped or rdata changed
before rready`` in ``reset_axi``): the bench takes the cycle before the reset
acts as an ordinary one, so a response must not drop there. The trailing
flop moves the AXI reset one edge later instead.

After the fix the twelve locked bench runs passed on A0, B0 and
``tsu_l4p_lp`` in the simulator, and ``make reset-ports`` passed on all
seven revisions with no fault. The bad copy of A0 whose ports close with the
reset fails it with 123 fault lines.

The shift session
=================

``make scan-session`` (new) puts about 30 samples and a COEF write in flight,
shifts 600 cycles at 5 ns with the clocks aligned or offset and the RTL's
assertions on, and then checks samples and a register access after the
reset. On the RTL of commit 6979baa it failed on ``tsu_l4p_lp``,
``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` in 8 of 8 runs each, at shift edges
1 to 14, on ``a_held_misses``, and passed on the other four. With every
assertion over registers behind a clock gate off while scan_en is 1, the
session still failed in 6 of 8 runs on ``tsu_l4p_lp``, at the first
functional edges after scan_mode fell: the registers held scan data, and the
synchronizers had not yet raised the reset. The session now resets through
the scan bypass before it leaves scan mode, the sequence that "Kemnay-TSU
integration notes", section Scan, gives, and passes 56 of 56 runs. Its bad
copy, with the lookup assertions live in shift, fails on ``a_held_misses``.

scan_en
=======

The shift mode's constraints no longer hold scan_en at 1, so sign-off times
it with its 30% input budget to the SE pin of every scan flop and clock
gate. On A0's layout of the earlier RTL (a trial build) sign-off timed 9,081
scan_en endpoints, with setup +2.997 ns at SS and hold +45.5 ps at FF, and no
other figure of the shift mode moved. ``make scan-en-timing-REV`` reports the
same paths on a final layout, and its bad copy with scan_en held at 1 fails
with no SE pin reached.

Layouts and sign-off
====================

Every revision was laid out again from the new RTL, B0 by the same metal-only
edit on the new A0 database (66 pins rewired with 20 spare gates and one spare
flop, 50 nets rerouted, no cell added, removed or moved, every layer to M1
equal). The B0 edit now masks its read path with the AXI close, and its
equivalence hints take the same net; ``make b0-equiv`` proved the B0 netlist
equal to the B0 RTL.

``tsu_l4``'s first layout failed sign-off hold at FF by 1.6 ps on three
fill-data inputs of a chroma SRAM (3 of 19,262 endpoints). Its hold ECO now
also pads every SRAM input that the router leaves under 10 ps at FF, as that
of ``tsu_l4p_lp_hs_ar`` does, and the second layout passed.

The first layouts of A0, ``tsu_l4`` and ``tsu_l4p`` placed their pins anew,
because the pin placer follows the netlist: 571 of A0's 614 signal pins and
576 of ``tsu_l4``'s stood elsewhere than in release 1.5, and ``make
abstract-check-l4p-lp`` failed with 604 differences between ``tsu_l4p`` and
``tsu_l4p_lp``, which keeps ``tsu_l4p``'s released pin table. A0 and
``tsu_l4`` now take pin tables written from their release 1.5 floorplans
(``flow/pins_tsu.txt``, ``flow/pins_tsu_l4.txt``, from commit 8502e2c), and
``tsu_l4p`` takes its own released table, so that every revision keeps the
pins that the chip was floorplanned with. These three and B0 were laid out
again.

Each revision then ran the sign-off command with ``--record`` (runs
``rec_<configuration>``, five threads, up to three at once):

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
     - +32.4 ps
     - +4.2 ps
     - +3.02 ns, +30.1 ps
     - 92.45 mW, 1.48%
     - 27 of 30, 20 of 20
   * - B0
     - FAIL (equiv)
     - +32.0 ps
     - +4.2 ps
     - +3.01 ns, +31.5 ps
     - 92.46 mW, 1.48%
     - 27 of 30, 20 of 20
   * - ``tsu_l4``
     - PASS
     - +16.0 ps
     - +5.4 ps
     - +3.01 ns, +32.6 ps
     - 92.98 mW, 1.54%
     - 27 of 30, 20 of 20
   * - ``tsu_l4p``
     - PASS
     - +22.5 ps
     - +3.1 ps
     - +2.98 ns, +39.3 ps
     - 115.0 mW, 1.29%
     - 28 of 30, 20 of 20
   * - ``tsu_l4p_lp``
     - PASS
     - +30.1 ps
     - +1.1 ps
     - +2.36 ns, +18.5 ps
     - 76.93 mW, 0.98%
     - 28 of 30, 20 of 20
   * - ``tsu_l4p_lp_hs``
     - PASS
     - +27.8 ps
     - +1.3 ps
     - +2.31 ns, +13.8 ps
     - 81.30 mW, 1.66%
     - 28 of 30, 20 of 20
   * - ``tsu_l4p_lp_hs_ar``
     - PASS
     - +24.1 ps
     - +3.6 ps
     - +2.27 ns, +25.5 ps
     - 81.33 mW, 2.61%
     - 28 of 30, 20 of 20

The table gives the runs of the layouts that keep the released pins (A0, B0,
``tsu_l4`` and ``tsu_l4p`` ran a second time after that change). Against
release 1.5, setup moved by -7.6 ps (``tsu_l4p``) to +12.4 ps
(``tsu_l4p_lp``) at 1.188 GHz, and by -0.3 ps (``tsu_l4p_lp_hs``) and +10.1 ps
(``tsu_l4p_lp_hs_ar``) at 1.30 GHz. scan_en is the worst path of the
shift mode on the three ``tsu_l4p_lp`` layouts, whose flow repairs setup with
scan_en held low. ``make scan-en-timing-REV`` reached every SE pin but the
tied pins of the unused spare flops on every revision.

B0's run passed 28 checks and failed equiv::

   ERROR equiv        5 of 6 items passed, 2274 s
           error registers: 36 of 8989 registers' next states are undecided: u_datapath.u_bilinear.filter_rgb[0], ...

The check compares the B0 layout's netlist, whose bilinear multiplier is A0's
synthesis, with a separate synthesis of the B0 RTL, and the two syntheses
build that multiplier differently. The A0 synthesis reports its worst path at
-113.7 ps from the walker to the issue stage, the B0 synthesis at -168.6 ps
from the lanes to the filter, and their cell counts differ in 113 cell types. A run of the check alone with
``patience = 3`` left the same 36 registers undecided after 1,861 s. Release
1.5's B0 passed the same check, so its two syntheses had matched there. B0 is
therefore not signed off. Building the B0 reference so that the units that
B0 does not change keep A0's structure is the next step, and was not tried.

Every revision's surviving mutants are those of release 1.5, renumbered by
one where the new mutant came before them, plus the mutant that lets close
fall with the synchronizer's output: 8 on A0, B0 and ``tsu_l4``, 10 on
``tsu_l4p``, 11 on ``tsu_l4p_lp`` and 13 on the two speed grades. The locked
bench never checks when the AXI readies return after a core reset, so it
misses it. The reset port test now also checks the AXI readies at every
clk_core edge of the core reset, and ``make reset-ports-bad`` fails on that
mutant with 15 fault lines.

The own checks passed on every revision but these. B0's listed spare reach
miss now reads 26.6 um (AND2x2) and 25.2 um (NOR2x1). On the layouts that keep
the released pins, clk_axi reaches A0's transfer registers 30.4 ps after
clk_core (B0 30.5 ps) against 30 ps: the clock tree stage matched it to
12.7 ps by its estimate with a seventh delay buffer, and routing then made
clk_core 20 ps faster. It is a listed miss. ``tsu_l4p``'s clk_axi chain
starts 21.3 um from scan_in[15] against 20 um, so ``make check-floorplan-l4p``
fails. B0's flag now sits on chain 8 at position 85, the nearest clk_core
chain in this layout, and the floorplan check and the tester's documents
follow it. The equivalence of every final netlist, the port comparisons and
their bad copies, the proofs of the surviving mutants, the hand-off views and
their checks (``tsu_l4p_lp``'s abstract equal to ``tsu_l4p``'s again), the
spare maps and B0's layer XOR passed. ``tsu_l4p_lp_hs_ar``'s
floorplan check first failed on chain 5, which repair had routed through a
clock inverter (CKINVDCx16) taken as a buffer. The scan shift simulation had
passed all 16 chains, and the check now follows such cells as well.

CI from a clean clone of commit 3c013bc, with an empty HOME, passed every
step in 638 s, the reset port test and the scan session with their bad copies
among them.

What was not run
================

No clean-clone release was made, since B0 cannot pass, so these layouts are
not a release. The full-frame performance runs were not made again; the reset
change acts only in reset cycles. The figures in the specification and the
integration notes that name earlier runs stay as those runs gave them.
