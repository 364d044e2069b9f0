==================================================
Run 22: tsu_l4p, first synthesis and outline
==================================================

The derivative ``tsu_l4p`` is ``tsu_l4`` with the front end of ``rtl/l4p/``
(design description ``design_l4p.json``). Its outline follows the 4:1 rule at
53% from its own synthesis with all fourteen SRAMs, and the plan puts the two
queue SRAMs as a mirrored pair in the control gap, back to back with C0 C1.
Before freezing that outline the plan asks for a placement and a global route
at it, aiming at no global-route overflow (``tsu_l4``: 90 tracks).

Synthesis
=========

The first synthesis of the front end (``make l4p-synth``, commit 70f82e8)
gave 56,675 cells, 10,390 more than ``tsu_l4``, against the plan's estimate of
7,000. Its timing estimate missed the clock from the walk register's tag
compare: -113 ps into the tag store, -148 ps into the reference counts and
-167 ps into the miss queue. Allocation then moved one cycle behind the
compare, the miss queue push one edge behind the allocation, and the
reference counts onto the lookup register (specification, section Derivative
tsu_l4p, Lookup and References). At commit 6b160e5 every front-end endpoint
meets the clock in the synthesis estimate (worst +15 ps, in the lookup), for
948 more cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - 70f82e8
     - 6b160e5
     - tsu_l4
   * - ``u_front.u_lookup`` (``u_tags`` in tsu_l4)
     - 4,218
     - 4,729
     - 3,624
   * - ``u_front.u_references``
     - 4,561
     - 4,409
     - none
   * - ``u_front.u_miss_queue``
     - 625
     - 510
     - none
   * - ``u_front.u_probe_queue`` (two SRAMs included)
     - 3,182
     - 3,438
     - none
   * - ``u_front.u_issue`` and ``u_front.u_fill``
     - 3,055
     - 3,084
     - 2,904
   * - rest of ``u_front`` (request, walker, glue)
     - 6,738
     - 7,074
     - 5,181
   * - whole block
     - 56,675
     - 57,623
     - 46,285

With every flop at its scan twin's area the cells of 6b160e5 take 9,025.9 um2
and the SRAMs 9,831.4 um2, so the floorplan asks for a core of
378.324 x 94.770 um (351 rows, 7,006 sites, aspect 3.99).

Placement
=========

Each trial ran the placement stage on the floorplan above with one change of
the settings (scratch runs, not kept). WNS is the placement stage's estimate
at SS before the clock tree and any repair; the overflow is that of the
placement stage's global route.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Trial
     - Placement
     - WNS (ps)
     - Scan ends over 20 um
   * - P0
     - tsu_l4's settings: the front end in a region below the control gap,
       density 0.62 (RTL 70f82e8)
     - -111.8
     - 32
   * - E2
     - P0 at density 0.55 (RTL 70f82e8)
     - -159.5
     - 32
   * - E3
     - no region, density 0.55 (RTL 70f82e8)
     - -21.7
     - 32
   * - E6
     - no region, density 0.55
     - -76.7
     - 16
   * - E7
     - register block in a region 35 um wide at the west end of the south
       band, density 0.55
     - -87.8
     - 0
   * - E9, E10
     - E7 at density 0.62 and 0.58
     - -113.4, -123.7
     - 0, 0

The front-end region of ``tsu_l4`` drew 22,700 cells (the front end is now 40%
of the block) into 4,400 um2 below the gap, and at density 0.62 the placer
packed the rest into the middle 60% of the length, with 80 um of the south
band empty at each end. Without the region at 0.55 the cells spread over the
whole length. The scan ports stand on the west edge under L0, where no flop
lay within 57 um, so the register block, which the AXI4-Lite, clock and reset
pins also serve, takes the west end of the band; every chain then starts and
ends beside its ports. E7's WNS is in the lanes and the filter and was
repaired after the clock tree.

Global route
============

E7's settings ran on through the clock tree, and a global route of the
clock-tree database with the routing stage's layer adjustment of 0.25 was
made for each position of the queue pair in the gap.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Queue pair
     - Overflow (tracks)
     - Where
   * - west, back to back with C0 C1 (the plan)
     - 29
     - x 179 to 181 um, y 65 to 97 um, at the east queue SRAM's pin edge
   * - east, back to back with C2 C3
     - 46
     - x 218 to 223 um, at its east SRAM's pin edge, and y 54
   * - middle of the gap
     - 51
     - x 200 to 206 um, near the north edge

Every arrangement leaves its overflow at the queue pair's own pin channel,
where the request and fill wires from the north pins cross it, and the plan's
arrangement leaves the least. It was kept, and the aim of no overflow is not
met: the routing stage's global route ends with 29 tracks, and 35 after its
repair, against 90 in ``tsu_l4`` and 59 in A0. The detailed router leaves no
violation.

The outline is frozen at 378.324 x 94.770 um of core and 382.644 x 99.090 um
of die, 37,916.2 um2, and the sign-off configuration ``tsu_l4p`` holds the
die-area goal of at most 37,917 um2.

First layout
============

The full flow with E7's settings (run ``l4p-1``) reached the final database.
The sign-off command's layout and timing checks (``--only`` size, equiv,
structure, crossings, placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions) all
passed::

   SIGNOFF PARTIAL tsu_l4p (not signed off): 16 passed; not applicable: antenna
   figures: synth_cells=57609 die_area_um2=37916 core_area_um2=35854 cell_area_um2=9910.8
     setup_slack_ns=0.022882 hold_slack_ns=0.004009

The floorplan check (``make check-floorplan-l4p``) failed only on the outline,
not frozen then, and on the longest chain, 682 clk_core flops against the 584
that it was set to. The shift is now 682 cycles a pattern.
