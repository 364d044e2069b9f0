=================================
Run 05: B0 margin of finding R6
=================================

The B0 margin script (``make check-b0_margin``) on the first routed layout
failed both margins of review finding R6:

.. code-block:: text

   b0_margin FAIL two_word=116.4ps,hit=-172.8ps

The two-word term of chroma bank 1 kept 116.4 ps of setup slack to the
advance (120 ps needed). The reuse hits arrived 710 to 770 ps after the clock
edge (insertion included), while the conflict-OR inputs needed them by about
600 ps, so they were 113 to 173 ps late where 150 ps early is required. The
cause was structural. The issue stage computed the hits in the issue cycle
from the issue register, through the row and column arithmetic, the slot
select and an 8-bit address compare.

The fix moves the chroma hits and the two-word terms one cycle ahead. They are
computed for the probe that will be in issue next (the held probe or the
walker's, each against the reuse registers as they will be after this cycle's
read) and held in flops, and the conflict OR enters the advance at its last
gate. An assertion compares the registered terms with a direct recomputation
in every cycle of every testbench run. The testbench results are the same,
cycle for cycle, as before the change.

.. list-table::
   :header-rows: 1

   * - Layout
     - Two-word slack, least
     - Hit margin, least
   * - Before
     - 116.4 ps
     - -172.8 ps
   * - Hits registered, select before the compare
     - 94.1 ps
     - 50.1 ps
   * - Conflict OR entered last, light load on the hit nets
     - 139.3 ps
     - 132.1 ps
   * - Final
     - 194.5 ps
     - 186.8 ps

The hits now arrive 367 to 390 ps after the edge and are required by about
575 ps. The margin depends on where the hit flops are placed and clocked
(their insertion varied from 270 to 326 ps between runs), so it is measured on
every routed layout.
