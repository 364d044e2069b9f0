======================
Run 37: release 1.7
======================

Release 1.7 is commit 21b0319. It holds B0 edited again so that every flop
keeps a free spare gate of every type within 20 um (run record "Run 36: B0
keeps its spare reach"), and the other six revisions of release 1.6
unchanged: A0, ``tsu_l4``, ``tsu_l4p``, ``tsu_l4p_lp``, ``tsu_l4p_lp_hs``
and ``tsu_l4p_lp_hs_ar``.

What was run
============

A clean clone of the release commit, beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores, with the
schedule of release 1.6 (run record "Run 35: release 1.6").

``make signoff`` ended with exit 0 after 6,337 s (105.6 minutes; 6,341 s
by the shell), against 6,216 s for release 1.6. Every revision's own checks
passed, and ``tests/check_misses.txt`` lists no miss; B0's spare reach read
19.7 um. The bad copies of the checks failed as they must. The views check
passed on all seven revisions, the three abstract checks passed, and the
spare maps and B0's layer XOR equal the committed ones. The power document
that it wrote differs from the committed one only in naming the release runs
in place of the recorded runs; every figure is the same.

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
which come from the recorded runs of runs 33, 34 and 36, are those of this
release.

Layouts
=======

SHA-256 of the final DEF and GDS of each revision. B0's equal those of the
layout that run 36 signed off, and the others those of release 1.6.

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
     - ``5ca1ea67181f4103398d926cd2d478fcc2af6d602e0ac91deaf93a509ee1b3f6``
     - ``9e9fee68485871a93529737b35b4110dfa090cafe5d61da649e94df678087e97``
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
RTL has not changed since release 1.6.
