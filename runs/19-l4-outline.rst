==================================
Run 19: the derivative's outline
==================================

The derivative ``tsu_l4`` (B0 RTL at four lanes) takes a core of A0's height,
318 rows or 85.86 um, and the width that 53% asks for over that height. Its
own synthesis (``make l4-synth``) gives 46,285 cells, 9,157 of them
registers; with every flop at its scan twin's area the cells take 7,386.4 um2
and the SRAMs 8,426.9 um2, so the core is 30,063 / 85.86 = 350.14 um rounded
up to 6,485 sites, 350.19 um wide (``make l4-floorplan``). Before freezing
that outline the plan asks for a placement and a global route at it, with the
tag store and the fill staging below the control gap, and aims at a global
route without overflow (A0's routing stage leaves 59 tracks).

Each trial below ran the placement stage with the derivative's settings of
the time and one change, then a global route of the placed design with the
routing stage's layer adjustment of 0.25 (scratch runs, not kept); the
chosen one ran on through the clock tree, routing and the hold ECO. Overflow
is in tracks over the adjusted capacity; WNS is at SS on the global routes'
parasitics, before the clock tree and any repair.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Trial
     - Placement
     - Overflow
     - WNS (ps)
   * - E4
     - no region, placement density 0.62 (as A0)
     - 65
     - -91.9
   * - E7
     - no region, density 0.55
     - 49
     - -36.1
   * - E0
     - region below the gap for the registers of tag store and fill staging
     - 5,046
     - -123.6
   * - E2
     - as E0, and a region for the request, walker and issue registers in the
       gap itself
     - 0
     - -438.3
   * - E5
     - region below the gap for the tag store and fill staging, with every
       cell whose loads or drivers all lie in it
     - 207
     - -207.6
   * - E6, E14
     - E5 at density 0.55, and at 0.58
     - 321, 198
     - -168.3, -146.8
   * - E8
     - E5 with a guide (suggested region) instead of a region
     - 207
     - -207.6
   * - E9
     - E5, and the request, walker and issue stages, with the same closure,
       in a region in the gap itself
     - 7% of the die over capacity, 344% at the gap's east wall
     - -239.9
   * - E11
     - E5, and a soft blockage over the gap itself
     - 9,865
     - -186.9
   * - E15
     - E5 with the walker and issue stages in the region below the gap
     - 51
     - -61.2
   * - E16
     - E15 with the request stage too
     - 37
     - -3.5

Reading the pictures and the congestion reports:

* Without a region (E4) the placer puts the tag store about 60 um east of
  the gap, as in A0, and the lanes crowd at mid-length.
* A region that holds only the registers (E0, E2) leaves their logic outside
  it: the anonymous cells of the tag compare and the fill are pulled between
  the region and the lanes, and the overflow piles up along the region's
  walls (E0) or timing breaks (E2, walker to setup and tag store to request
  paths over 190 ps). The closure over loads and drivers takes the logic in
  (E5: 5,468 cells for 1,863 registers).
* With only the tag store and fill below the gap (E5), the lanes take the
  gap itself and push the request, walker and issue stages east under C2 and
  C3, away from the tag compare that they feed: the walker to fill-slot path
  misses by 167 ps at placement, and the overflow lies on the gap's walls,
  where the lanes' east-west wires cross the SRAM row on M6 alone. The same
  crossing spoils the plan's own arrangement with the front end in the gap
  (E9), and a guide behaves as a region here (E8 equals E5).
* With the whole front end below the gap (E16) the walker, issue and tag
  compare sit together, the lanes use the gap and the band to the west, the
  filter the band to the east, and both the overflow and the timing are the
  best of all trials.

E16 was kept. Placement density, which spreads the lanes (E7), did not help
once a region stood (E6, E14).

The chosen placement through the flow
=====================================

``make l4-finish`` with the E16 settings: the routing stage's global route
ends with 107 tracks of overflow before repair and 90 after it, on gcell
edges along the gap's walls (A0: 35 and 59), against the aim of none. The
detailed router clears it with no violation, and sign-off finds none (run
record "Run 20: tsu_l4 sign-off"). The outline was frozen at 350.19 x
85.86 um of core and 354.51 x 90.18 um of die, 31,969.7 um2, and the
derivative's sign-off configuration gives that die area as a goal.

What was not reached: global-route overflow 0. The remaining 90 tracks are on
the walls of the control gap, which the lanes cross; holding the lanes out of
the gap (E11) made it worse, since they then pushed the front end out of its
region.
