============================================
Run 29: tsu_l4p_lp_hs, closure at 1.30 GHz
============================================

``tsu_l4p_lp_hs`` is ``tsu_l4p_lp`` at clk_core 769.2 ps and clk_axi
1538.4 ps, with the requirements' port budgets, the same function at the
ports in every cycle and ``tsu_l4p``'s outline, pins and macro positions. Its
power goal is at most 83.4 mW. Four layouts were built and judged before the
one that signed off. Every figure below names the layout that gave it.

Starting point
==============

``scripts/endpoint_classes.tcl`` times a layout at SS with one corner loaded,
as sign-off does. On ``tsu_l4p_lp``'s layout of release 1.3 with its sign-off
parasitics it gives +17.7 ps at 841.7 ps, the sign-off figure, and at the new
clocks::

   class                                         endpoints  worst_ps
   Lanes: matrix terms and chroma products             451     -54.8
   Result FIFO                                          53     -25.9
   Bilinear filter                                      45     -41.3
   Accumulator                                          27     -50.6
   Walker                                                5     -20.9
   Fill                                                  4     -38.0
   Register block, core side                             2     -17.8
   Probe queue                                           1      -2.8
   total                                               588     -54.8
   # clock gate enables within 20 ps: 3
   #   u_front.u_walker.u_setup_gate.u_icg/ENA                                    0.2
   #   u_front.u_walker.u_walk_gate.u_icg/ENA                                     3.6

The result FIFO and fill endpoints are port paths from res_ready and
fill_valid. The counter path is a ripple of about 20 OR gates, and the walker
path about 12 full adders from the request buffer's head.

``tsu_l4p_lp``'s overflow was traced first. ``scripts/trace_overflow.tcl``
replays its routing stage from the clock tree database of release 1.3 and
gives the same 48 tracks after repair, all horizontal: 39 over the probe
queue's second SRAM (x 179 to 196 um, y 58 to 93 um) and 9 along its pin
edge and above it. Of the 125 nets through those edges, 65 carry the fill's
write data to three banks across the row and 10 join the queue SRAMs' pins.
Above an SRAM only M6 runs horizontally.

Attempts
========

Each layout ran the whole flow at eight threads. Failing endpoints by class
come from the script above on the clock tree stage's database (wires
estimated from the placement) and, after routing, from the sign-off run's
extracted wires. Power is the sign-off command's power check in the workload
run.

``hs-t1``, flow only
   ``tsu_l4p_lp``'s RTL synthesized and laid out at the new clocks with its
   settings. Synthesis: 57,559 cells, -139.2 ps by ideal clocks. At the
   clock tree 117 endpoints failed, worst -38.6 ps (result FIFO 53 at
   -16.8, register block 41 at -26.2, gate enables 4 at -13.6). The routing
   stage left 43 tracks of overflow after repair. Sign-off parasitics: no
   failing setup endpoint, worst +9.1 ps, but fill_data[108] missed hold at
   FF by 0.3 ps. With the hold ECO's port margin at 25 ps in place of 15,
   the ECO on the same routed database gave setup +8.5 ps and hold
   +4.4 ps. 80.78 mW, read on the routed layout before the ECO and fill.

``hs-t2``, M6 reserve
   ``hs-t1``'s clock tree database routed with M6 keeping 0.15 of its tracks
   for the global route in place of 0.25. Overflow after repair fell from
   43 to 6 tracks, at the queue SRAM's pin edge, and the detailed router left
   no violation.

``hs-t3a``, control paths
   The walker, request, fill, probe queue and register block rewritten
   (specification, section Derivative tsu_l4p_lp_hs), the data path as
   released, with the M6 reserve and the ECO margin. At the clock tree 130
   endpoints failed, worst -27.3 ps (lanes 42 at -12.0, result FIFO 61 at
   -21.4, filter 20 at -10.4, walker gate enables 2 at -8.7). Overflow 23
   tracks. Sign-off: setup +12.5 ps, hold +1.8 ps, 80.70 mW.

``hs-t3b``, data path as well
   The lanes, accumulator, result FIFO and filter rewritten on top of
   ``hs-t3a``. Synthesis: 63,401 cells, 11,548 registers (+730, the lanes'
   coefficient digits and constant rows and the accumulator's carry word).
   At the clock tree no endpoint failed, worst +4.6 ps, and the walker's
   gate enables kept 15.9 and 18.8 ps. Overflow 8 tracks. Sign-off: setup
   +28.1 ps, hold +0.5 ps, 80.64 mW. Rebuilt by ``make l4p-lp-hs-finish``
   from the committed RTL, this layout is the same byte for byte, and it is
   the one signed off.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 14 14 14

   * - Layout
     - Clock tree stage, failing / worst (ps)
     - Sign-off setup / hold (ps)
     - Overflow after repair
     - power_mw
     - Clock power (mW)
     - Combinational power (mW)
   * - ``tsu_l4p_lp`` at 769.2 ps
     - (released layout) 588 / -54.8 extracted
     - -54.8 / not read
     - 48
     - 77.03 at 841.7 ps
     - 4.49
     - 10.67
   * - ``hs-t1``
     - 117 / -38.6
     - +9.1 / -0.3, then +8.5 / +4.4
     - 43
     - 80.78 (before ECO)
     - 4.95
     - 12.17
   * - ``hs-t2``
     - as ``hs-t1``
     - not run
     - 6
     - not run
     - not run
     - not run
   * - ``hs-t3a``
     - 130 / -27.3
     - +12.5 / +1.8
     - 23
     - 80.70
     - 4.92
     - 12.12
   * - ``hs-t3b``, ``l4p-lp-hs-1``
     - 0 / +4.6
     - +28.1 / +0.5
     - 8
     - 80.64
     - 5.28
     - 11.81

The control rewrite took the walker, fill and counter classes out and the
gate enables with them. The data path rewrite took the lanes, the filter and
the result FIFO out at the clock tree stage, bought 15.6 ps of setup at sign-off
and cost no power: the combinational power fell by 0.31 mW, since repair had
less to upsize, while the new flops and the larger tree added 0.36 mW of
clock power.

Power
=====

Against ``tsu_l4p_lp`` scaled to 769.2 ps (internal and switching power
times 1.0943, leakage and the limits' 42.0 mW kept), from the power
document's section on the speed work, in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 14 12

   * - Part
     - ``tsu_l4p_lp`` at 769.2 ps
     - ``tsu_l4p_lp_hs``
     - Added
     - Budget
   * - data path (lanes, filter, accumulator, result FIFO)
     - 14.222
     - 14.195
     - -0.027
     - 2.0
   * - clock tree (buffers)
     - 4.430
     - 4.781
     - +0.351
     - 0.7
   * - hold buffers and front end
     - 15.858
     - 15.926
     - +0.068
     - 0.5
   * - all other parts
     - 45.634
     - 45.738
     - +0.103
     -
   * - ``power_mw``
     - 80.144
     - 80.640
     - +0.496
     - 3.2 (goal 83.4)

Clock tree
==========

The tree builder kept its defaults. From ``make checks CHECK_STAGE=l4p-lp-hs``
(clock report on the final layouts, extracted wires), clk_core registers, in
ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``tsu_l4p_lp``
     - ``tsu_l4p_lp_hs``
   * - registers on the tree
     - 10,220
     - 10,962
   * - mean insertion, late at SS
     - 321.3
     - 353.2
   * - spread, late at SS (min to max)
     - 297.3 to 363.8 (66.5)
     - 335.4 to 383.1 (47.7)
   * - mean insertion, early at FF
     - 162.6
     - 179.5
   * - OCV charge with the common point at the root (10% of the nominal
       insertion)
     - 30.6
     - 33.6
   * - clk_axi against clk_core at the transfer registers, late
     - 15.7
     - 20.8

The tree is 31.9 ps later than ``tsu_l4p_lp``'s, not shallower as the plan
asked, and it charges a root-level path 3 ps more. No tree builder setting was
tried: setup closed with 28.1 ps to spare. The spread fell by 18.8 ps.

SRAM clock pins
===============

``make sram-clock-tables``, lead of each SRAM pin on the registers' mean
arrival, late at SS and early at FF, and the worst hold slack at its inputs
at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - SRAM
     - lp, lead SS
     - lp, lead FF
     - lp, hold FF
     - hs, lead SS
     - hs, lead FF
     - hs, hold FF
   * - C0
     - 20.6
     - 15.2
     - 10.7
     - 21.7
     - 11.0
     - 6.8
   * - C1
     - 20.5
     - 15.1
     - 10.8
     - 22.5
     - 11.6
     - 7.2
   * - C2
     - 6.2
     - 4.1
     - 6.8
     - 31.5
     - 15.0
     - 7.5
   * - C3
     - 5.2
     - 3.2
     - 6.9
     - 30.8
     - 14.6
     - 9.2
   * - L0
     - 28.4
     - 16.2
     - 15.7
     - 19.8
     - 4.7
     - 7.4
   * - L1
     - 29.1
     - 16.7
     - 12.3
     - 20.4
     - 5.1
     - 8.2
   * - L2
     - 22.9
     - 11.4
     - 18.5
     - 22.2
     - 9.8
     - 10.4
   * - L3
     - 31.4
     - 16.5
     - 14.1
     - 21.0
     - 6.7
     - 18.9
   * - L4
     - -3.9
     - -4.6
     - 14.9
     - 12.9
     - 2.2
     - 23.0
   * - L5
     - -5.4
     - -5.9
     - 12.2
     - 12.4
     - 1.7
     - 14.0
   * - L6
     - -9.4
     - -9.0
     - 7.4
     - 8.5
     - -1.2
     - 6.2
   * - L7
     - -9.5
     - -9.1
     - 6.8
     - 8.5
     - -1.2
     - 6.8
   * - Q1 (queue, high)
     - 18.7
     - 11.2
     - 11.2
     - 30.1
     - 17.7
     - 6.5
   * - Q0 (queue, low)
     - 17.8
     - 10.6
     - 9.6
     - 26.9
     - 15.1
     - 6.6

The worst SRAM input hold at FF is 6.2 ps (L6), against 6.8 ps. The register
and SRAM gate enables keep at least 40.7 ps at SS with sign-off parasitics
(``u_request.u_spare_gate``); the walker's two keep 59.0 and 59.4 ps, and the
fourteen SRAM gates 159.5 ps or more.

Overflow
========

The M6 reserve of 0.15 stays in the speed grade's settings. The signed-off
layout's global route ends with 11 tracks before repair and 8 after, 7 of
them over the queue's second SRAM and 1 at its pin edge
(``scripts/overflow_places.py``), and the detailed router leaves no
violation. The aim of none was not reached.

Sign-off
========

``l4p-lp-hs-1`` ran every check of ``signoff/tsu_l4p_lp_hs.toml`` with
``--record`` on the layout of ``hs-t3b`` and wrote its figures to
``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  power        4 of 4 items passed, 1380 s
   PASS  gatesim      24 of 24 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1626 s
           note: survivor 8 (all): rtl/l4p_lp_hs/tsu_regs_core.sv:125: 'count[8 * part +: 8] == 8'hFF' stuck at 0, in the logic of u_regs_core.stalls_full
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=63387 die_area_um2=37916 ... power_mw=80.64 period_ns=0.7692 setup_slack_ns=0.028136 hold_slack_ns=0.000536 ...
   SIGNOFF PASS tsu_l4p_lp_hs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 29 of 30 and 20 of 20, with 100% of lines and branches covered.
Survivor 8 breaks the byte carry of a counter, which no bench run takes past
255 stalls. ``make proof-l4p-lp-hs-counters`` proves the speed grade's
register block equal to the released one at its outputs in every cycle from
reset, finds a trace when the flags' invariant is dropped, and finds one on
the mutant from a reachable count.

Static IR drop 1.17%. Own checks on the final layout: scan shift 16 of 16
chains (longest 731 flops), X check, SLVT 12.8%, clock skew 20.8 ps, spare
reach 18.8 um with 2,389 spare cells in 85 islands, and the floorplan check,
whose utilization now reads the revision's 55% in the frozen outline (it
failed at A0's 53 +- 1, as it must on a fuller core). The final netlist is
equivalent to the RTL (``make l4p-lp-hs-equiv``). ``make compare-l4p-lp-hs``
finds every output equal to ``tsu_l4p``'s at every clk_core edge of the
twelve runs, and its bad copy differs in all twelve. The views pass
``views-check`` at the new clocks (616 pins, setup +22.8 ps at SS and hold
+2.2 ps at FF on the SPEF view), and the abstract equals ``tsu_l4p``'s in
size and all 616 pins, failing on a moved req_valid.

Not done or not met
===================

- Global-route overflow after repair: 8 tracks, not none.
- The clock tree is not shallower than ``tsu_l4p_lp``'s.
- The result FIFO, fill and counter fixes were judged by their classes
  clearing, not path by path against the stage budgets.
- The power figures rest on the SRAM's typical-only Liberty, and the bench
  runs took 159 s against the design description's 40 s, which slows the
  gate-level and mutant checks.
