========
Releases
========

Each release is named by the commit that it was built from. The repository
holds no tags: a clone finds a release by the commit below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 36 30

   * - Release
     - Commit
     - Date
     - Content
     - Record
   * - 1.0
     - 63f80c0
     - 2026-12-23
     - A0 and B0 at three lanes, SIGNOFF PASS on ``tsu`` and ``tsu_b0``
     - Run 15: release 1.0
   * - 1.0.1
     - b28ce13
     - 2026-12-23
     - A0 and B0 as in 1.0; Liberty views that time as the block, the checks'
       own thread count, fixed GDS dates; SIGNOFF PASS on ``tsu`` and
       ``tsu_b0``
     - Run 18: release 1.0.1
   * - 1.1
     - 9281f05
     - 2026-12-23
     - A0 and B0 as in 1.0.1, and the four-lane derivative ``tsu_l4``;
       SIGNOFF PASS on ``tsu``, ``tsu_b0`` and ``tsu_l4``
     - Run 21: release 1.1
   * - 1.2
     - 6a533a8
     - 2026-12-24
     - A0, B0 and ``tsu_l4`` as in 1.1, and the derivative ``tsu_l4p``,
       whose front end fills ahead of the walker; SIGNOFF PASS on ``tsu``,
       ``tsu_b0``, ``tsu_l4`` and ``tsu_l4p``
     - Run 25: release 1.2
   * - 1.2.1
     - e150a81
     - 2026-12-24
     - A0, B0, ``tsu_l4`` and ``tsu_l4p`` as in 1.2; the bench of
       ``tsu_l4p`` catches its mutant 23 and a proof answers its mutant 27,
       the lookahead model takes the RTL's timing, and the power figures say
       what they hold; SIGNOFF PASS on all four
     - Run 26: release 1.2.1
   * - 1.3
     - 77f2462
     - 2026-12-24
     - A0, B0, ``tsu_l4`` and ``tsu_l4p`` as in 1.2.1, and the derivative
       ``tsu_l4p_lp``, ``tsu_l4p`` at 77.0 mW with gated SRAM and register
       clocks; SIGNOFF PASS on all five
     - Run 28: release 1.3
