======================
Run 32: release 1.5
======================

Release 1.5 is commit 8502e2c. It adds ``tsu_l4p_lp_hs_ar``, the speed
grade's RTL in a die 10% smaller, beside A0, B0, ``tsu_l4``, ``tsu_l4p``,
``tsu_l4p_lp`` and ``tsu_l4p_lp_hs``.

What was run
============

A clean clone of the release commit, beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores. The schedule
builds the B0 RTL first and then runs one parallel make of three chains of
sign-off runs, each on five threads: A0, B0 and ``tsu_l4``; ``tsu_l4p`` and
``tsu_l4p_lp_hs``; ``tsu_l4p_lp`` and ``tsu_l4p_lp_hs_ar``. The layouts of
A0, ``tsu_l4p`` and ``tsu_l4p_lp`` start at once, and the others follow one
after another behind A0's, each flow on eight threads. Each revision's own
checks run beside its chain's next run, the hand-off views and reports once
the two shorter chains end, and the power report last.

``make signoff`` ended with exit 0 after 5,728 s (95.5 minutes; the make
command's own figure is 5,723 s), against 6,027 s for six revisions in
release 1.4, and wrote the power document "Kemnay-TSU power figures" that
this commit holds, now with ``tsu_l4p_lp_hs_ar`` beside ``tsu_l4p_lp_hs`` by
class, unit and Vt and a section on what the smaller outline changed. The
views check passed on all seven revisions (on ``tsu_l4p_lp_hs_ar``: 616 pins,
setup +11.72 ps at SS and hold +3.75 ps at FF on the SPEF view, and the top
within 2.3 ps of the block), the three abstract checks passed, and the seven
spare maps equal the committed ones. The revision's own checks passed: scan
shift 16 of 16, the scan table, X check, Vt mix, clock skew, spare reach,
the floorplan check, the equivalence of the final netlist, the port
comparison and its bad copy, the SRAM clock table, the pin order and its bad
copy, the cell-area table and the RTL file check and its bad copy.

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

``signoff/pending`` was empty: no limit misstated the requirements. The
``record`` check compared each run's figures with ``runs/signoff.csv``,
``tsu_l4p_lp_hs_ar``'s rows included, and passed.

``tsu_l4p_lp_hs_ar``'s figures equal those of ``l4p-lp-hs-ar-2``::

   figures: bench_throughput_pct=100 bench_hit_latency_cycles=18 bench_layer_pct=107.25 synth_cells=63387 die_area_um2=34072 core_area_um2=32098 cell_area_um2=10840 wire_length_um=5.6452e+05 power_mw=80.53 period_ns=0.7692 setup_slack_ns=0.013953 hold_slack_ns=0.003005 timed_endpoints=47998 exceptions=12 excepted_endpoints=5242 max_delays_ns=5.8076

Mutants of ``tsu_l4p_lp_hs_ar``: 29 of 30 and 20 of 20 (96.7% and 100%),
with 100% of lines and branches covered. The survivor is the speed grade's
mutant 8, in the same file::

   note: survivor 8 (all): rtl/l4p_lp_hs/tsu_regs_core.sv:125: 'count[8 * part +: 8] == 8'hFF' stuck at 0, in the logic of u_regs_core.stalls_full

and ``make proof-l4p-lp-hs-counters`` passed in the same release, on that
file. The bench's twelve runs took 141 s in the run, against the design
description's 40 s (run record "Run 31: tsu_l4p_lp_hs_ar, the speed grade in
a smaller slot", section The bench's run time).

Shared inputs of the schedule
=============================

``make signoff`` from a clean clone of 11df2da failed within two minutes,
because the ``tsu_l4`` and ``tsu_l4p`` tracks both started ``make b0-rtl``,
whose rule empties ``build/b0/rtl`` before it copies into it. The schedule
now rules out every output that two of its parts could write or check at
once:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Shared output
     - How the schedule rules it out
   * - B0 RTL, which every derivative, comparison, proof and premise bench
       reads
     - built once before anything else starts; later calls find it up to date
       and write nothing
   * - A0's layout and its stamps, which make rewrites through a temporary
       file when it checks them
     - one layout node; B0's edit no longer names A0's flow as a prerequisite
       (it hashes A0's database), so only A0's own nodes check those stamps,
       one after another
   * - each derivative's layout and stamps
     - one layout node for each, followed by its run and then its checks; the
       views read layouts by hash and check no stamps
   * - ``tsu_l4p``'s SRAM clock table, which ``tsu_l4p_lp``'s track used to
       write
     - moved to ``tsu_l4p``'s own checks; each revision writes only its own
   * - ``tsu_l4p``'s reference runs for the port comparisons
     - every comparison and bad copy has a folder of its own, and
       ``tsu_l4p_lp``'s bad copy, which shares its folder, follows it
   * - premise benches, equivalence folders, proof folders, check folders
       and cell models
     - one folder for each revision or proof, written by one node
   * - the speed grade's layout, which ``tsu_l4p_lp_hs_ar``'s cell-area table
       reads
     - that checks node waits for the speed grade's layout node
   * - views, views check, abstract checks, spare maps, layer XOR, power
       document
     - one hand-off node after every layout, and the power report after the
       whole schedule
   * - sign-off output folders
     - one folder for each configuration; the three slot locks in
       ``build/signoff`` are shared on purpose, so that no more than three
       sign-off runs share the machine's memory

Layouts
=======

SHA-256 of the final DEF and GDS of each revision. The first six equal
release 1.4's. ``tsu_l4p_lp_hs_ar``'s equal those of the layout signed off in
``l4p-lp-hs-ar-2``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - DEF
     - GDS
   * - A0
     - ``44390a346d297f6ce374e4da1213c0265433106f5a80bdcf20a28320192880bd``
     - ``c3dce48d2d3472072eb686225e0da119a742c7beaaf0becc84ef11b6a2aec48b``
   * - B0
     - ``44c7cb468e431b6c1899c93c0ae564345e82ba00708d60b50cd2c7a02a4d27cc``
     - ``48e5134462b4a8163552dd0c625c3bded776fc00eee166be7ff4fee12d99b748``
   * - tsu_l4
     - ``9351007cbfdec568688d02af25a004777d9dd16ba6e0c43fb336bb19e08f2717``
     - ``8c00a8bd80f6d1b05bdb616690d4db53d18268505c009d507e664dfd99140167``
   * - tsu_l4p
     - ``e81251919aff036a9c9946d134b39c97ce60ab5aba2437819cd5303817e3e86e``
     - ``4e1b5812dc7879240688abb89d9b874e98812b97a98a10873a10d44055a156c5``
   * - tsu_l4p_lp
     - ``2059bf61ff6544e03ab5b9c1c8ff9b588cb7b34e743add4c48508baa2981cb55``
     - ``4acc5c522e26b2722b8fe6c0161d66cf9e5786ba2a8ec4d1a7c0ee80321e9d6c``
   * - tsu_l4p_lp_hs
     - ``038a0fb967d2c340e5542be9d94a978b2fdac0b8bbc09eb6b2be49b4f5bb4c0d``
     - ``3790464dc63b685ffeaba4e08efccbc9af3682d2e3e7d6bc915f14da33dc2036``
   * - tsu_l4p_lp_hs_ar
     - ``a183efa9c5c8ba812c2ee2dfe0720c0929c633ab2179e0f68c8799a64051ad99``
     - ``9be67db95e2986eaf835cd671885193f8edeeb9c7c6d11e2be4e592ae16bd120``

Continuous integration
======================

CI ran ``HOME= .ci/run`` on a clean clone of the release commit, with
``build/`` a link to an empty folder and the machine otherwise idle, and
passed in 473 s (``make ci``: 465 s), against 1,136 s for release 1.4's
record commit. The function steps now run side by side in four lanes of 5,
4, 3 and 3 processors, and A0's placement and its four checks follow. Step
times in seconds::

   b0-rtl                      4 s  passed
   function-b0               187 s  passed
   function-l4p-lp-hs        205 s  passed
   compare-l4p-lp-hs          32 s  passed
   function-l4p-lp            69 s  passed
   compare-l4p-lp-hs-ar       30 s  passed
   function-l4p              269 s  passed
   function                  279 s  passed
   premise-l4p                11 s  passed
   compare-l4p-lp             20 s  passed
   function-l4p-lp-hs-ar      33 s  passed
   place                      30 s  passed
   floorplan                  16 s  passed
   equivalence                35 s  passed
   check-placed               51 s  passed
   early                     138 s  passed

The new steps are the lock and design checks of ``tsu_l4p_lp_hs_ar``
(function-l4p-lp-hs-ar) and its port comparison with ``tsu_l4p``. Its RTL
files are the speed grade's, whose bench runs in function-l4p-lp-hs. The
clone did not stand beside the locked limits, so the sign-off command read
its lock check as not applicable there, as CI runs it.

Performance table
=================

``runs/perf_4k.txt`` was generated again by ``make perf`` (commit d3b6897, 44
runs in 43 minutes, four at a time). Every cycle count and rate equals the
previous table's, and it now holds the 1.30 GHz section: 16 x 16 tiles give
1,171.4 million samples a second (117.7% of the 4K120 layer) at 0, 16 and 32
cycles of L1 latency and 1,056.6 million (106.2%) at 64.

README
======

The README is 193 lines, from 528. It opens with the design, one layout
picture and the targets as a CSV table with one line a target and one column
a revision, states what is signed off and lists each open item in one line
with its record. The commands and checks that it dropped are in the user
guide.

Open
====

Everything that run record "Run 31: tsu_l4p_lp_hs_ar, the speed grade in a
smaller slot" and release 1.4 left open stays open.
