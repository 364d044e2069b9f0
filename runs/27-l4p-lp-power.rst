====================================
Run 27: tsu_l4p_lp, power recovery
====================================

``tsu_l4p_lp`` is ``tsu_l4p`` with each SRAM clocked through a gate of its
own and 47 more register gates in the front end, in ``tsu_l4p``'s outline,
pins and macro positions. Its goal is ``power_mw`` at most 80.0 mW in the
workload run, against 115.0 mW for ``tsu_l4p`` in release 1.2.1. Three
layouts were built and judged by the sign-off command before the one that
passed. All figures are at TT in the workload run (59,846 ns), from the
sign-off command's power check, with the SRAM Liberty typical only.

Attempts
========

``lp-t1``, SRAM clock gating alone
   An ICGx5 per SRAM, placed beside the clock pin by the floorplan script and
   hung on the tree net that gives the pin its lead (it takes the place of the
   released BUFx8). Setup +12.5 ps, hold +4.5 ps at FF, ``power_mw``
   79.67 mW. The SRAM Liberty fell from 46.71 to 11.40 mW, as the plan
   expected, and the standard cells stayed at 26.27 mW, so the goal held by
   0.33 mW only.

``l4p-lp-2`` (flow only), with register gating
   The routed layout missed setup by 110 ps in the lanes, whose RTL did not
   change. The clock tree stage's repair log showed why::

      0 |  0 |    0 | ... | -266.473 |  -27147.0 |  662 | u_front.u_issue.g_luma_gate\[7\].u_gate.u_icg/SE
      30fx | 0 | 6878 | ... | -249.222 |  -73308.3 | 1026 | u_front.u_issue.g_luma_gate\[7\].u_gate.u_icg/SE

   The flow's constraints leave scan_en free, so that hold repair sees the
   shift paths. The 61 new gates take scan_en at their own clock pins, which
   the tree reaches about 100 ps before the registers, up to 380 um from the
   west pin. Setup repair worked on those paths, which it cannot meet within
   a func period, and stopped there, leaving the lanes at -110 ps. Sign-off
   holds scan_en at 0 in func mode and times it in shift mode only.

``lp-t3``, scan_en held low during setup repair
   The flow now holds scan_en low while it repairs setup, places by timing
   and reports setup (setting ``SETUP_SCAN_EN_LOW``, on in ``tsu_l4p_lp``
   only), and leaves it free for hold repair. Setup +17.7 ps, hold +2.5 ps,
   ``power_mw`` 77.03 mW. Rebuilt with the final flow scripts, this layout is
   the same byte for byte, and it is the one signed off in ``l4p-lp-1``.

Power by part, in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Part
     - tsu_l4p (release 1.2.1)
     - lp-t1
     - lp-t3, l4p-lp-1
   * - SRAMs, Liberty
     - 46.71
     - 11.40
     - 11.40
   * - added by the limits
     - 42.00
     - 42.00
     - 42.00
   * - clock (buffers and gates)
     - 5.10
     - 4.90
     - 4.49
   * - sequential
     - 10.55
     - 10.47
     - 8.47
   * - combinational
     - 10.65
     - 10.90
     - 10.67
   * - ``power_mw``
     - 115.01
     - 79.67
     - 77.03

Register gating took the flops from 10.55 to 8.47 mW and the clock buffers
from 4.72 to 4.05 mW, since the gated branches switch less. 9,812 of 10,806
clocked flops now sit behind one of 160 gates (7,751 behind 99 in
``tsu_l4p``). The 14 SRAM gates take 0.06 mW.

Clock tree
==========

The tree builder's default was compared with two sink clusterings on the
placed layout of ``lp-t3``, by the estimate of the clock tree stage (SS,
default activities, scan_en low):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Tree builder options
     - Clock buffers
     - Clock power (mW)
     - Latency (ps)
     - Hold cells
   * - default
     - 1,062
     - 4.62
     - 299 to 344
     - 1,219
   * - ``-sink_clustering_size 24 -sink_clustering_max_diameter 50``
     - 1,019
     - 4.52
     - 330 to 363
     - 1,374
   * - ``-sink_clustering_size 32 -sink_clustering_max_diameter 70``
     - 1,040
     - 4.68
     - 331 to 370
     - 1,161

The larger clusters saved at most 0.1 mW of clock power but made the tree
about 30 ps later, and the logic that repair left around them estimated
higher (92.1 and 87.2 mW in the same estimate, against 83.8), which outweighs
the saving. The default was kept. In the
sign-off run the tree holds 1,068 clock buffers at 4.05 mW, against 998 at
4.72 mW in ``tsu_l4p``.

SRAM clock pins
===============

Each SRAM pin's lead on the registers' mean clock arrival (late at SS, early
at FF) and the worst hold slack at its inputs at FF, from ``make
sram-clock-tables`` on both final layouts with extracted wires, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - SRAM
     - tsu_l4p, lead SS
     - tsu_l4p, lead FF
     - tsu_l4p, hold FF
     - tsu_l4p_lp, lead SS
     - tsu_l4p_lp, lead FF
     - tsu_l4p_lp, hold FF
   * - C0
     - 12.6
     - 3.8
     - 9.1
     - 20.6
     - 15.2
     - 10.7
   * - C1
     - -6.4
     - 1.9
     - 7.4
     - 20.5
     - 15.1
     - 10.8
   * - C2
     - 8.3
     - 6.8
     - 11.1
     - 6.2
     - 4.1
     - 6.8
   * - C3
     - 15.8
     - 4.4
     - 12.0
     - 5.2
     - 3.2
     - 6.9
   * - L0
     - 16.8
     - 3.4
     - 17.0
     - 28.4
     - 16.2
     - 15.7
   * - L1
     - 17.4
     - 3.8
     - 19.8
     - 29.1
     - 16.7
     - 12.3
   * - L2
     - 51.6
     - 20.9
     - 58.5
     - 22.9
     - 11.4
     - 18.5
   * - L3
     - 14.3
     - 4.8
     - 34.5
     - 31.4
     - 16.5
     - 14.1
   * - L4
     - 9.1
     - -0.3
     - 6.5
     - -3.9
     - -4.6
     - 14.9
   * - L5
     - 9.8
     - 0.2
     - 17.6
     - -5.4
     - -5.9
     - 12.2
   * - L6
     - 3.7
     - -1.7
     - 11.7
     - -9.4
     - -9.0
     - 7.4
   * - L7
     - 3.9
     - -1.6
     - 15.3
     - -9.5
     - -9.1
     - 6.8
   * - Q1 (high)
     - -4.5
     - 3.6
     - 6.7
     - 18.7
     - 11.2
     - 11.2
   * - Q0 (low)
     - -4.8
     - 3.5
     - 8.5
     - 17.8
     - 10.6
     - 9.6
   * - mean, worst hold
     - 10.5
     - 3.8
     - 6.5
     - 12.3
     - 6.5
     - 6.8

The registers' mean arrival is 301.9 ps late at SS and 156.7 ps early at FF
in ``tsu_l4p``, and 321.3 and 162.6 ps in ``tsu_l4p_lp``. The east banks L4
to L7 come out up to 9.5 ps behind the mean, because their gates took a tree
net that arrived later once routed; hold at their inputs still holds 6.8 ps
or more.

Sign-off
========

``l4p-lp-1`` ran every check on the layout of ``lp-t3`` as rebuilt with the
flow of commit 106e08b. All passed but
``record``, since ``runs/signoff.csv`` had no row for the revision yet; a run
with ``--record`` on the same layout wrote it::

   PASS  power        4 of 4 items passed, 825 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  gatesim      24 of 24 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=77.032 period_ns=0.8417 setup_slack_ns=0.017694 hold_slack_ns=0.002531 ...

Mutants: 29 of 30 (survivor 27, the issue stage's ``advance_on_conflict``,
as on ``tsu_l4p``; two proved equivalent by the command) and 20 of 20.
Static IR drop 1.13%. The own checks passed on the final layout: scan shift
16 of 16 chains, X check, SLVT 18.4%, clock skew 15.7 ps, spare reach
19.0 um, the floorplan check (after its clock search was allowed 32 cells,
as the clk_axi path to some register block flops is longer than the 12 it
allowed), the equivalence of the final netlist with the RTL, the abstract
against ``tsu_l4p``'s (616 pins and 652 shapes equal, and a moved pin fails
it), the port comparison (306,336 edges equal) and the proof of mutant 27.
The released ``tsu_l4p``, rebuilt with the changed flow scripts, gave its
released DEF and GDS byte for byte.

Left open
=========

* The routing stage's global route ends with 48 tracks of overflow after
  repair, against 10 in ``tsu_l4p`` and the aim of none. The detailed router
  leaves no violation. Where the overflow lies was not traced.
* Hold at FF is +2.5 ps, above the +0.4 ps of ``tsu_l4p``, as the plan aims.
* The saving at the SRAM clock pins rests on the SRAM Liberty, which charges
  its clock-pin energy at every edge; the SRAM model is typical only, so
  every power figure here is an estimate.
* The formal proof of mutant 27 rewrites each clock gate into a load enable;
  a proof with the gate's latch did not finish in 20 minutes.
