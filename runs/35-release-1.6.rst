======================
Run 35: release 1.6
======================

Release 1.6 is commit 801d923. It holds the RTL, constraints and layouts that
close the faults of release 1.5 (run records "Run 33: ports closed ahead of
reset, scan_en timed" and "Run 34: B0 signed off, multipliers synthesized
apart") for all seven revisions: A0, B0, ``tsu_l4``, ``tsu_l4p``,
``tsu_l4p_lp``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar``.

What was run
============

A clean clone of the release commit, beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores, with the
schedule of release 1.5 (run record "Run 32: release 1.5"): the B0 RTL first,
then three chains of sign-off runs on five threads each, every revision's
own checks beside its chain's next run, the hand-off views and reports once
the shorter chains end, and the power report last.

``make signoff`` ended with exit 0 after 6,216 s (103.6 minutes; 6,221 s
by the shell), against 5,728 s for release 1.5. Every revision's own checks
passed but B0's listed spare reach (AND2x2 27.3 um and NOR2x1 24.7 um
against 20 um); the bad copies of the checks failed as they must. The views
check passed on all seven revisions, the three abstract checks passed, and
the spare maps and B0's layer XOR equal the committed ones. The power
document that it wrote differs from the committed one only in naming the
release runs in place of the recorded runs; every figure is the same.

Verdicts
========

Each run's last line::

   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p_lp_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p_lp_hs_ar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty. The ``record`` check compared each run's
figures with ``runs/signoff.csv`` and passed, so the figures of the README,
which come from the recorded runs of runs 33 and 34, are those of this
release.

Layouts
=======

SHA-256 of the final DEF and GDS of each revision. They equal those of the
layouts that runs 33 (``tsu_l4``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar``)
and 34 (A0, B0, ``tsu_l4p`` and ``tsu_l4p_lp``) signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - DEF
     - GDS
   * - A0
     - ``71102a41c1a9f3bcd24df1c2f9cffa752f4b06a8dedbeacc9de30b1ca75c6977``
     - ``f2f56d0675b30bfc7ce40bf18473492120ce1bfd273294965c68a04bb3d27fdb``
   * - B0
     - ``ca4a40b9ff2789987bc6ff33a3fc45971aa8944a60921b25d23092ade11f1af8``
     - ``155dece8b6095ed04da2d9157ad79ecbcb6f33633506c530aefa5fcd8a6275c9``
   * - tsu_l4
     - ``ab64d8999c660ba38ddb7cb36effa74bd8b18251b4a107ec530009d7662aff67``
     - ``b13c3cb141a272be93fec1bee217358814965ee5ba48c8d5a4c24de9069ee8bd``
   * - tsu_l4p
     - ``10dcaf3b9bda4955d6b03d4e322c73d43c5826202ae7a57d6b5df876e4afa872``
     - ``d5b55743e3446d130c93816d20902b02acbcea306aabe693b9b5e2de76307dbc``
   * - tsu_l4p_lp
     - ``335a107cfdbb0957679551a6ce9306394a8a9fdad535a3283af2e72f9dd77c50``
     - ``fb7a8c8666136b2f4404c0b9ed19d659ba487cf4337e978826f321596bfa0bf1``
   * - tsu_l4p_lp_hs
     - ``d8b978175cbfeb0c8479ad9899fd2dfa559f0e597c44c43c4436dfdc19767ab3``
     - ``8851f43a4a3f06c0e6e49728f9b13988d4149cbd3ee4cdc2e93bbbeb574629c7``
   * - tsu_l4p_lp_hs_ar
     - ``e611cfec95ece4393e5bd725618b9b8f3e6bef4aff4d872e9b59811eb8ebba20``
     - ``fab0cb4bf7fec3e82cf4599efbd1c4dd67c8f03b7b78b37c810369d2f21bbf09``

What was not run
================

The full-frame performance runs were not made again for this release; the
RTL changed only in reset cycles since they ran (run record "Run 33: ports
closed ahead of reset, scan_en timed").
