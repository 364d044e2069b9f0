=============
Design review
=============

The plan of Kemnay-TSU was reviewed before design work by reviewers who had no
part in it, against the requirements and the plan. They worked concrete cases
through it step by step and reported only faults that they could show with a
failing case. The plan was then fixed, and "Kemnay-TSU specification" holds
the result. Findings R1 to R10 came from that review. R11 to R15 are further
failing cases that also held for the plan and are fixed in the specification.
R16 to R22 came from a review of the lanes, pipeline, floorplan and budget
sections after the lane count changed to three, by a reviewer who had no part
in that change. R23 to R25 came from a review of revision B0 (the
specification's B0 section, the RTL patch, the layout edit and the flag's
reset and clear behaviour) by a reviewer who had no part in the B0 edit. That
reviewer ran directed cases on the patched RTL and on the B0 netlist and found
no fault in the B0 logic.
R26 to R29 came from a review of the plan of the four-lane derivative
``tsu_l4`` by a reviewer new to the plan, who read the requirements and the
plan's derivative section together with the run records of the released
design.
R30 to R35 came from a review of the plan of the derivative ``tsu_l4p``,
whose front end fills ahead of the walker, by reviewers who had no part in
it.
R36 to R39 came from a review of the plan of the derivative ``tsu_l4p_lp``,
which gates the clocks of ``tsu_l4p`` for power, and are listed in section
Derivative tsu_l4p_lp below.
R40 to R44 came from a review of the plan of the speed grade
``tsu_l4p_lp_hs``, which closes ``tsu_l4p_lp`` at 1.30 GHz, and are listed in
section Derivative tsu_l4p_lp_hs below.
R45 to R49 came from a review of the plan of the derivative
``tsu_l4p_lp_hs_ar``, which recovers ``tsu_l4p_lp_hs`` into a smaller slot of
the chip, and are listed in section Derivative tsu_l4p_lp_hs_ar below.

Each finding below names the bench run, script or run record that covers it.
The trial B0 run (run record "Run 12: trial B0 run"), the B0 testbench runs
(``make bench-b0``) and B0's own sign-off (run record "Run 14: B0 sign-off")
cover the findings that need revision B0.
The bench runs are listed in "Kemnay-TSU specification", section Verification,
and the walker pipeline model is described in "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A quad at y0 = 48 lies in tile row 3 but its luma row 48 uses chroma
       row 23, which is in tile row 2. A window built from the quad origin
       never looked that tile up, so bank C3 read a word of an unrelated slot.
     - high
     - The window rows start at tile (y0 - 1) >> 4 and the columns at
       x0 >> 4, modulo 512. A needed-tile mask lets only a miss in a tile
       that the probe reads stall it.
     - bench run directed (y0 mod 16 = 0, 1, 14, 15, x0 mod 16 = 14, 15,
       v = 0, and a hit beside an unneeded missing tile within 18 cycles)
   * - R2
     - Probe P hits and sits in issue while Q misses. With one common enable,
       either Q enters issue and never issues, so the fill that waits for an
       empty issue stage deadlocks, or P issues twice.
     - high
     - A miss holds the walk register and sends a bubble into issue. Issue
       decides from the conflict check and the credits only.
     - walker pipeline model, bench run directed (hit then miss, miss after a
       conflict, miss on the first request after a core reset)
   * - R3
     - An 8-bit weight cannot hold 256. An isotropic white sample returns 0,
       or 4079 with a weight of 255.
     - high
     - Weights are 9 bits and the accumulator multiplies 12 x 9 bits.
     - bench run directed (isotropic white returns 4095 on every channel)
   * - R4
     - One lane's matrix is estimated at 5,400 to 6,500 cells against 3,000
       planned. Four lanes place about 61,000 cells and exceed 53% at the
       planned outline.
     - high
     - Lanes are budgeted at 6,000 cells each and the filter with the
       accumulator at 6,700. LANES is set from the first synthesis to the
       value nearest 50,000 placed cells. The RTL is correct at 2, 3 and 4
       lanes.
     - first synthesis record in runs/ (cells per unit), and run record
       "Run 10: lane count, again" (routed counts at three and four lanes, and
       the LANES decision)
   * - R5
     - The front units need about 1,720 um2 (2,850 scan flops and 7,550
       other cells), while a 30 x 42 um control gap offers 1,260 um2 before
       taps, buffers, a spare island and about 416 pin landings.
     - high
     - The tag store and the fill beat staging move to the south band below
       the gap. The gap widens to about 40 um, and the macro row takes about
       331 um of the 341 um width.
     - floorplan check script (macro row), first placement record in runs/
   * - R6
     - B0 adds a NOR2 and an AND2 from an island up to 20 um away to each
       two-word path, 50 to 100 ps at SS, against 50 ps kept. The reuse hits
       have no timing path to the advance in A0, so no report shows their
       margin.
     - high
     - The two-word terms keep 120 ps of setup slack to the advance. Each
       reuse hit must arrive 150 ps before the required time at its
       conflict-OR input. An island in the issue cluster holds NOR2, AND2,
       OR2 and a spare scan flop. The B0 edit is tried before A0 sign-off.
     - B0 margin script on every routed A0 (run record "Run 05: B0 margin of
       finding R6"; 187.3 ps and 163.5 ps on the three-lane A0 of run full7),
       trial B0 run (worst new path 68.1 ps of setup slack)
   * - R7
     - A spare flop has no reset, so STATUS bit 2 reads unknown after reset.
       On a leaf gated by the advance it misses the stall cycle, and on an
       activity-gated leaf an idle STATUS write does not clear it.
     - medium
     - D = (Q or stall) and not (status_clear or core_reset). A0 keeps
       ``stall``, ``core_reset`` and an ungated clk_core leaf beside the
       issue-cluster spare flop.
     - B0 testbench runs (bench run conflict, conflict-flag cases: the bit
       after each reset, after a stall, after a STATUS write, a write and a
       stall in one cycle), trial B0 run (the flag on an ungated leaf, scan
       shift through the spliced flop); a four-state simulation of the B0
       netlist is not run yet
   * - R8
     - Back-to-back 4-probe samples change weights from 64, 64, 64, 64 to
       16, 112, 112, 16. A copy after probe 0 weights a sample by 304, so
       white overflows. A coefficient change mid-sample mixes BT.601 and
       BT.709 texels.
     - medium
     - COMMIT copies the whole set in one cycle at a sample boundary, after
       the stages behind setup are empty. An AXI reset restores only the
       shadow set.
     - bench run commit, bench run reset_axi
   * - R9
     - On a 25 um island grid a flop at the centre of a square is 25 um from
       every island as a wire runs.
     - medium
     - The island pitch is at most 20 um, and the Manhattan distance from
       every flop is measured.
     - spare coverage check of the floorplan check script, which must fail
       once on a sparser grid
   * - R10
     - 1,300 spare gates of 0.084 um2 make 110 um2, which is 1.6% of
       7,000 um2.
     - medium
     - The spare set is sized from the standard-cell area measured after
       placement (about 1,900 gates planned) and counted in the cell budget.
     - spare area figure of the floorplan check script
   * - R11
     - A pending COMMIT could copy a mixture of two coefficient sets, when a
       coefficient was written after the COMMIT but before the copy, or an
       AXI reset came during the wait.
     - high
     - From an accepted COMMIT until its copy the AXI port takes no write,
       and STATUS.COMMIT_PENDING shows the wait. An AXI or core reset cancels
       a pending copy.
     - bench run commit
   * - R12
     - A fill could start while the last read was in flight and leave a
       stale word in a reuse register.
     - high
     - Reuse registers are cleared and fill writes start only when the
       issue, read and gather stages are all empty.
     - bench run conflict, walker pipeline model
   * - R13
     - The AXI port accepted a COMMIT during a core reset and lost it.
     - high
     - The AXI ready outputs are held low while the synchronized core reset
       is asserted.
     - bench run reset_core
   * - R14
     - A0 need not serve a half-reused chroma pair in one cycle, which B0
       requires.
     - high
     - The first issue cycle of A0 reads the missing word of a half-reused
       pair and keeps the reused one, so the B0 term leaves nothing unread.
     - bench run conflict (half-reused pairs), in A0 and in the B0
       testbench runs, where a half-reused pair issues in one cycle; trial B0
       run (the B0 netlist proved equal to the B0 RTL)
   * - R15
     - The position of texel centres in the request coordinates was not
       defined.
     - medium
     - Integer coordinates are texel centres, x0 = u[20:8], and the address
       stage subtracts one half texel. This is to be confirmed at chip
       integration.
     - bench run directed
   * - R16
     - At three lanes, isotropic hits offered in every cycle arrive faster
       than the walker issues them (three in four cycles). They queue in the
       five slots ahead of issue, and two in three return after 19 cycles
       against a budget of 18. A stream of multi-probe samples queues the
       same way at any lane count.
     - medium
     - The latency budget is defined for a sample that waits behind no
       earlier sample, and a queued sample's latency grows by its wait, as
       "Kemnay-TSU interface", section Latency and throughput, now states.
       No design can bound the latency of a sample queued behind an
       eight-probe sample, so the RTL is unchanged.
     - bench run conflict, stall-timing cases (the cycle of every result of
       back-to-back isotropic samples against the issue model)
   * - R17
     - Three lanes filter 891 million isotropic samples a second, 89.5% of a
       full-screen 4K120 layer (995 million), which four lanes would cover.
       Four lanes place 52,688 cells, so the 61,000 of R4 no longer rule them
       out.
     - medium
     - The lane count follows the rule of the placed-cell count nearest
       50,000 (three lanes, 50,567). The specification, the interface and
       the README state the three-lane rate and that one sampler does not
       filter a full-screen 4K120 layer alone.
     - run record "Run 10: lane count, again"
   * - R18
     - The spare gates were sized to 2% of the cell area at placement. The
       clock tree and hold repair then added 5.8%, so the routed layout held
       1.95% (147.5 um2 of 7,585.3 um2).
     - medium
     - The gates are sized to 2.2% at placement, and the floorplan check
       script also runs on the final layout (``make check-floorplan-final``).
     - floorplan check script on the final layout
   * - R19
     - The RTL and outline changed after the freeze while the documents still
       called them the frozen originals. At the two-lane outline the
       three-lane netlist starts at 56% utilization, and a floorplan that
       derives its own outline passed the floorplan check.
     - medium
     - The specification records the second freeze and its reason. The
       floorplan check script fails when the settings hold no frozen outline
       or the floorplan differs from it. The README and the targets name the
       frozen core and die.
     - floorplan check script (frozen outline)
   * - R20
     - The outline table derived the width as 4 x height (343.44 um), while
       the floorplan script takes the area over the height (343.17 um).
     - low
     - The table gives the script's derivation.
     - floorplan check script (utilization and aspect)
   * - R21
     - The lane-rate rule did not give the order of the token update. Read as
       "add L up to the cap, then take 4", the counter issues every other
       cycle at three lanes. The lane feed was said to take 4/L cycles a
       quad, but every quad spans two lane cycles at L = 3.
     - low
     - The specification gives c <= min(3 + L, c - 4a + L) and the lane
       feed's two-cycle quads.
     - bench run workload (throughput and exact latency of 2 to 8 probes),
       bench run conflict (stall-timing cases)
   * - R22
     - Planned figures no longer matched the three-lane layout: about 1,900
       spare gates, about 3,500 hold buffers and about 49,000 placed cells.
     - low
     - The specification gives the three-lane figures beside the plan.
     - run record "Run 10: lane count, again"
   * - R23
     - B0 splices the flag's flop into chain 7, which grows from 560 to 561
       flops and whose output changes from true to inverted, and every chain-7
       flop from position 199 on moves one place. No document told the tester,
       and shifting the B0 netlist with the A0 chain table fails chain 7
       (15 of 16 chains).
     - medium
     - The specification gives the chain lengths of both revisions and the
       chain rule, the integration notes give both chain tables, and a chain
       table of each revision (length, polarity, ends and spare flops with
       their positions) is a committed hand-off file. The own checks compare
       the table traced from each final netlist with the committed one.
     - own checks scan_table and scan_shift on A0 and B0, floorplan check
       script (chain rule) on A0 and B0
   * - R24
     - After a STATUS write, a conflict stall in the cycle that the clear acts
       is counted in COUNT_STALLS but leaves CONFLICT_SEEN at 0, so the two
       can disagree. The interface said only that the clear wins.
     - low
     - The interface gives the exact edges of the STATUS clear and says which
       events each register keeps. The RTL is unchanged, since a metal-only
       edit cannot align the two.
     - bench run conflict with TSU_B0 (``make bench-b0``)
   * - R25
     - The specification gave the two repeated B0 taps as about 90 um each.
       The edit routes about 184 um for the STATUS write strobe and about
       189 um for the flag's way to the read logic, each repeated by two spare
       buffers, with no hop longer than 96 um.
     - low
     - The specification gives the tap lengths of the edit.
     - B0 edit log (``make b0-eco``)
   * - R26
     - The plan claimed that four lanes cover a full-screen 4K120 layer, but
       it counted cache hits only. One fill is outstanding at a time and
       stalls the walker about 18 cycles even when the L1 side answers at
       once. A 4K120 layer leaves 1,188 - 995 = 193 million spare cycles a
       second. A 4K frame needs at least 32,400 tile fills, and in tile-row
       order with 16 lines per tile row each tile is fetched three times,
       which makes 11.7 million fills and 210 million stall cycles a second.
       One sampler then filters at most 981 million samples a second with no
       L1 latency, and 850 million with 16 cycles of L1 latency.
     - high
     - 1,188 million samples a second is stated as the hit rate. A
       performance run outside the testbench streams a full 4K frame with a
       modelled L1 latency of 0, 16 and 32 cycles at three and four lanes,
       and its result is stated whether the layer is met or not. Prefetch or
       a second outstanding fill would change the function and is outside
       the derivative.
     - performance run (``make perf``), run record "Run 17: a full 4K frame
       through the RTL": 980 million at four lanes with no L1 latency, not
       met
   * - R27
     - The plan claimed that the latency budget holds under load at four
       lanes. An 8-probe sample accepted at e0 holds its setup until e8, so a
       1-probe sample accepted at e1 loads its setup at e9 and returns after
       16 + 7 = 23 cycles, against 18.
     - medium
     - The budget is read as in A0, for a sample with nothing ahead of it.
       "Kemnay-TSU interface", section Latency and throughput, states the
       latency at four lanes and the wait behind earlier samples.
     - bench runs workload and directed with TSU_B0 and TSU_LANES=4
       (isolated hits 16 cycles), directed latency cases
       (``make latency-l4``, 23 cycles behind an 8-probe sample), and the
       interface's statement of the wait
   * - R28
     - The outline rule contradicted the fixed strip height. A0's rule gives
       321 rows (86.67 um) and a die 91.0 um tall at four lanes. The added
       length was also placed wrongly. With the SRAM pairs flush to both
       ends it widens the control gap, and the south band at
       349.38 x 85.86 um has 136 um2 less room than in the four-lane trial
       that routed.
     - medium
     - The height is fixed at A0's 318 rows, and the width is the area at
       53% over 85.86 um, rounded up to whole sites. A placement and global
       route at that outline is run before the outline is frozen.
     - trial placements and global routes at the derivative's outline (run
       record "Run 19: the derivative's outline"), floorplan check script
       (``make check-floorplan-l4``)
   * - R29
     - The spare gates were sized at 2% of the placed area. At four lanes 2%
       of a placed 7,618 um2 is 152.4 um2, which is 1.89% of the routed
       8,059.9 um2.
     - medium
     - The gates are sized at 2.2% of the placed area, and the 2% is
       measured on the routed layout.
     - spare map (``handoff/spare_map_tsu_l4.txt``) and floorplan check
       script on the routed derivative: 2.13% routed
   * - R30
     - A COMMIT could split a sample across two coefficient sets. At 32
       cycles of L1 latency, sample A's probe 0 hits and its probe 1 waits in
       the probe queue for a fill, while a COMMIT is pending and sample B
       waits in setup. The released copy condition holds at about e18, so
       probe 1 reaches the lanes at about e50 with the new matrix and the
       weight of the old set.
     - high
     - The copy, and STATUS.IDLE, also wait until the lookup register and
       the probe queue are empty ("Kemnay-TSU specification", section
       Derivative tsu_l4p, Coefficient commit and STATUS).
     - derivative's bench, run commit: a COMMIT while a queued probe waits for
       its fill, the waiting sample checked against the old set and later
       ones against the new
   * - R31
     - INVALIDATE during a fill changed a released outcome without saying
       so. A probe P misses tile T, whose fill is requested at t0 with 32
       cycles of L1 latency, and INVALIDATE is written at t0 + 10 after T
       was updated in the L1. B0 fetches T again and filters the new texels
       (COUNT_MISSES + 2). The derivative's P has passed lookup and uses the
       pending line (COUNT_MISSES + 1).
     - medium
     - B0's results are claimed only for streams whose L1 contents do not
       change while they run. The interface lists the port differences and
       rewrites the row for INVALIDATE ("Kemnay-TSU interface", section
       Fills ahead (tsu_l4p)).
     - derivative's bench, runs directed and random: INVALIDATE with looked-up
       probes, with a pending line whose beats have started and on a filled
       line queued behind a pending fill, with the L1's texels changed at the
       INVALIDATE and each sample checked against its own line's request
   * - R32
     - The fixed height broke the 4:1 strip. At 85.86 um of core height,
       sixteen SRAMs (11,236 um2) and about 8,200 um2 of cells at 53% need
       about 427 um of length, 4.97:1, and 4:1 at that height would need
       66% utilization.
     - medium
     - The queue takes two SRAMs (two 64-bit probes a word, 512 deep), and
       the outline follows the 4:1 rule at 53% from the derivative's own
       synthesis.
     - run record "Run 22: tsu_l4p, first synthesis and outline", floorplan
       check script (``make check-floorplan-l4p``), die-area goal of
       ``tsu_l4p``
   * - R33
     - Four queue SRAMs did not fit beside the front end. At 427 um the
       length below the control gap is about 136 um, the front end needs
       about 88 um and four mirrored SRAMs with their channel 97 um, so
       about 49 um of SRAM would stand under C1 or C2, where 1.82 um between
       the rows is less than two 1.08 um halos.
     - medium
     - The two queue SRAMs stand as a mirrored pair in the north row inside
       the control gap, above the front end, with the rest of the gap kept
       for the request and fill wires.
     - trial global routes of the three positions of the pair in the gap (run
       record "Run 22: tsu_l4p, first synthesis and outline"), floorplan check
       script
   * - R34
     - A reference that ended when the probe's read left the read stage
       (e5) let the victim's fill clear the reuse registers at e6, the edge
       at which the gather stage loads a word of the victim slot into them.
       The next probe then reuses a word of the evicted line.
     - medium
     - A reference ends when the probe's last words have been loaded at the
       gather stage, and the fill clears the victim's reuse registers one
       cycle or more after that.
     - derivative's bench, run model_cases, case MC17: a fill whose victim the
       probe just ahead read, at 16 gaps over all eight luma banks; lookahead
       pipeline model ("Protocol models"), checks victim and data
   * - R35
     - The cell estimate left out the references. 64 slots of 9-bit counts
       with their increment and decrement logic come to about 576 flops and
       3,000 gates, against 5,000 cells for the whole change.
     - medium
     - About 7,000 added cells, an estimate of 60,000 placed cells and a
       limit of 120,000.
     - first synthesis by unit (run record "Run 22: tsu_l4p, first synthesis
       and outline", and "Kemnay-TSU specification", section Derivative
       tsu_l4p, Size)

Derivative tsu_l4p_lp
=====================

The review of ``tsu_l4p_lp`` worked cases through the SRAM clock gates, the
power budget and the enable paths. Besides the four findings below, every
case it tried passed: the held read data, the 18-cycle hit latency, static IR
drop, the cell ceiling, reset, scan shift and capture, and the probe queue
full and empty. "Kemnay-TSU specification", section Derivative tsu_l4p_lp,
holds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - The released gate cell cannot drive an SRAM clock pin. ICGx1 into the
       25 fF pin and its wire, about 28 fF, gives 325 ps of rise transition
       and 158 ps of delay at SS, over the SRAM Liberty's limit of 227 ps,
       and a gate shared by the queue pair (about 53 fF) exceeds ICGx1's
       46 fF maximum. A gate added at the SRAM's released tap also moves the
       SRAM clock 40 to 73 ps later at FF, where the SRAM inputs hold with
       6.5 ps to spare, so several hundred SRAM-input hold endpoints fail, as
       in the first A0 route.
     - medium
     - One ICGx5 for each SRAM, placed beside its clock pin, with its clock
       input taken from a tree net earlier by its own delay, so that each
       SRAM pin keeps its released lead on the registers. The specification
       gives the gate's delay at SS, TT and FF in the SRAM clock and enable
       budgets.
     - electrical and hold checks of the sign-off run of ``tsu_l4p_lp``, and
       the clock table of its run record with each SRAM pin's lead on the
       registers
   * - R37
     - The power goal was stated as 30% below 115.0 mW, which is 80.5 mW.
       The goal of 80.0 mW is 30.4% below, and with about 79.7 mW expected
       from the SRAM gating alone, that half milliwatt is the whole margin.
     - low
     - The goal stays at 80.0 mW and is stated as 30.4% below ``tsu_l4p``.
       The standard cells are planned at 24 mW or less.
     - power goal of the sign-off run of ``tsu_l4p_lp``, and the comparison
       by part in "Kemnay-TSU power figures"
   * - R38
     - The standard-cell figures counted leakage twice. Clock buffers 4.72,
       clock gates 0.38, flops 10.55 and logic 10.65 mW already hold their
       leakage and add up to 26.30 mW, and 0.23 mW of leakage was listed
       beside them.
     - low
     - The four classes are listed with leakage included. The SRAMs' floor
       of 53.5 mW leaves 26.5 mW for the standard cells and the new gates.
     - class table of "Kemnay-TSU power figures", whose rows must add up to
       ``power_mw``
   * - R39
     - A copy of the enable register at each far bank would move the wire to
       L0 or L7 into the issue stage's one-cycle decision. The read and fill
       write enables already leave registers, and about 550 ps stay for that
       wire after the gate's clock lead and its setup.
     - low
     - No copy is placed. Placement and sizing close the enable path, and no
       cycle is added before a read.
     - setup paths that end at the enable pins of the SRAM gates, in the
       sign-off timing report of ``tsu_l4p_lp``

Derivative tsu_l4p_lp_hs
========================

The review of ``tsu_l4p_lp_hs`` recomputed the periods, the port budgets,
the stage budgets and the power goal against the drafted limits, the SRAM
Liberty, the locked bench's clock and the released power and clock figures.
Besides the five findings below, every case it tried passed: the periods,
the bench's clock of 769 ps and its figures counted in cycles, the 18-cycle
hit latency, the SRAM read and input paths, the enables of the SRAM gates,
scan shift, static IR drop and the share of the AXI4-Lite paths.
"Kemnay-TSU specification", section Derivative tsu_l4p_lp_hs, holds the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - The starting count of 439 failing endpoints was taken on the layout
       of ``tsu_l4p``, with a single threshold of 72.5 ps. It left out the
       enables of the 61 gates that ``tsu_l4p_lp`` added, whose clocks
       arrive up to 100 ps early, and the SRAM pins whose lead moved (C1 is
       26.9 ps worse than in ``tsu_l4p``), and it charged the clk_axi paths
       72.5 ps where they lose 145 ps.
     - medium
     - The count is taken on the signed-off layout of ``tsu_l4p_lp``
       (release 1.3) with its sign-off parasitics and its own constraints at
       the new clocks. It gives 588 failing endpoints, worst -54.8 ps,
       listed by class.
     - the endpoint table by class of the derivative's first placement in
       its run record, counted the same way (``scripts/endpoint_classes.tcl``)
   * - R41
     - A single stage budget of 650 ps did not hold for gate enables or for
       paths whose common clock point lies near the root. An enable path of
       600 ps passes that budget but fails by about 83 ps, because the
       gate's setup is about 50 ps and its clock arrives about 100 ps early.
       A path whose common point is near the root pays about 30 ps of OCV,
       not 15 ps. The worst paths were also measured from the clock (700 to
       765 ps, clock to output included) and compared with a budget for
       logic alone.
     - medium
     - Four budgets: register to register at 620 to 650 ps by where the
       common point lies, gate enables about 520 ps, SRAM-launched paths
       about 460 ps, and port paths. The worst register paths are about
       55 ps of logic too long.
     - stage budgets in the specification, and the gate-enable and register
       endpoints of the derivative's sign-off timing report
   * - R42
     - The draft limits scaled the input and output delays by 769.2/841.7
       (340 ps became 310.8 ps). A neighbour that keeps its stated 340 ps
       then overlaps the block, 340 + (769.2 - 310.8) = 798.4 ps in a
       769.2 ps cycle, and on AXI4-Lite 840 + 770.7 = 1610.7 ps in
       1538.4 ps.
     - medium
     - The limits keep the requirements' delays of 340, 380, 420 and 840 ps,
       which are the neighbours' logic and wire and do not shorten with the
       clock.
     - port budget items of the derivative's sign-off run
   * - R43
     - The power goal leaves little room, and attempts were to be judged by
       timing alone. ``tsu_l4p_lp`` unchanged at 1.30 GHz takes about
       80.2 mW against the goal of 83.4 mW, so 3.2 mW must pay for faster
       arithmetic, more SLVT, sizing and hold buffers. In the clock tree
       trials of release 1.3, a tree 30 ps later raised the repair's power
       estimate by 3.4 to 8.3 mW.
     - medium
     - The goal stays. The 3.2 mW are split by part (data path 2.0 mW, clock
       tree 0.7 mW, hold buffers and front end 0.5 mW), and every attempt is
       also judged by a power estimate with the workload's activity.
     - the table of attempts with their power by part in the run record of
       the speed grade, and the power goal of its sign-off run
   * - R44
     - The accumulator is a loop, so retiming cannot shorten it. Its running
       sum takes the previous sum and one weighted probe in every cycle, and
       moving the multiply back only loads the filter's second stage, which
       fails as well.
     - low
     - The running sum is kept in carry-save form, and its carry-propagate
       add moves to the stage that takes the finished sum. No cycle is added
       at the ports.
     - accumulator endpoints in the derivative's timing reports, and the
       port comparison with ``tsu_l4p`` in all twelve runs (``make
       compare-l4p-lp-hs``)

Derivative tsu_l4p_lp_hs_ar
===========================

The findings on ``tsu_l4p_lp_hs_ar`` concern the outline and its
utilization, the pin order, the proof of a changed unit and the clock
structure. "Kemnay-TSU specification", section Derivative tsu_l4p_lp_hs_ar,
holds the fixes. The figures below are those of the frozen outline (core
364.662 x 88.020 um) and of the revision's generated pin table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - The smaller outline cannot start at the requirements' 53%. The
       speed grade's floorplan holds 19,843 um2 of cells, taps and SRAMs,
       which is 61.8% of the new core. At 53% its cells and taps would have
       to fit in 7,180 um2, 28% less than their 10,012 um2, and at 53% they
       need a core of about 37,440 um2, larger than that of ``tsu_l4p``.
       The floorplan check, which reads 55% for ``tsu_l4p_lp_hs``, would
       fail with no target to read.
     - high
     - The specification states that the released outlines were set at
       53% from each revision's own synthesis, that this one is the chip's
       slot, and that its utilization (about 61.8% at the floorplan and
       64.6% after routing) is a figure of its own for that reason. The
       floorplan check reads it.
     - ``make check-floorplan-l4p-lp-hs-ar`` on the first placement and on
       the final layout, and the outline table of the specification
   * - R46
     - The pin rules contradicted each other, and an order check across
       layers would misfire. The interfaces of ``tsu_l4p`` are interleaved
       along the edges: its 28 fill request pins lie in 22 runs, 18 of them
       between fill data pins, req_data[100] stands between two fill_data
       pins, and rst_axi_n, rst_core_n and scan_mode stand among AXI4-Lite
       read pins. Keeping each interface together therefore swaps pairs.
       One order by pin centre across both layers of an edge is reversed in
       8 neighbouring pairs on the north edge, 7 on the south and 15 on the
       west after scaling and snapping (req_data[127] on M5 and
       req_data[126] on M7 have centres 4 nm apart). At the new height, 23
       west pins scaled over the whole core would sit beside L0's blockage
       on M1 to M4.
     - medium
     - Every pin keeps its edge and layer, the order is compared per edge
       and layer, and the west pins stay below the SRAM row.
     - ``make pin-order-l4p-lp-hs-ar``, with ``make
       pin-order-l4p-lp-hs-ar-bad`` on a copy of the final DEF with a swapped
       pair, and ``make abstract-check-l4p-lp-hs-ar``
   * - R47
     - The port comparison alone does not show the same function for a
       changed unit. Mutant 8 of ``tsu_l4p_lp_hs`` breaks the byte carry of
       a stall counter and passes all twelve runs, since no run counts past
       255 stalls. The same fault in a rewritten unit would pass the port
       comparison and the netlist proof.
     - medium
     - The RTL stays the files of ``tsu_l4p_lp_hs``. A unit that must
       change is proved equal to the released unit at its outputs in every
       cycle from reset, by a proof that is seen to fail on a copy changed
       on purpose.
     - ``make same-rtl-l4p-lp-hs-ar``, which compares the revision's design
       description with that of ``tsu_l4p_lp_hs`` and fails on
       ``tsu_l4p_lp``'s (``make same-rtl-l4p-lp-hs-ar-bad``); with the files
       unchanged, ``make proof-l4p-lp-hs-counters`` covers mutant 8 here too
   * - R48
     - The proposed trunk was not the planned structure, and it was judged
       by the wrong figure. A trunk from the west pin with taps at a fixed
       pitch adds about 25 ps at SS for each buffer between taps. At a
       90 um pitch the west and east taps differ by about 100 ps, so the
       crossbar's runs along the strip and the enables to L0 and L7 see
       about 50 ps of skew, against the 15 ps that the stage budgets keep
       and a hold slack of +0.5 ps at FF. Judging the trees by mean
       insertion first rewards that unbalanced tree.
     - medium
     - A trunk to the middle of the strip and a balanced tree with the tap
       arrivals within 47.7 ps. The trees are compared first by skew and
       OCV charge on the worst setup and hold paths and by the slack, and
       last by mean insertion.
     - the table of both trees on one placement in run record "Run 31:
       tsu_l4p_lp_hs_ar, the speed grade in a smaller slot"
   * - R49
     - The example outline was off the row and site grid. A core of
       364.68 x 88.08 um is 326.2 rows and 6,753.3 sites, and rounding the
       height up to 327 rows gives a die of 369.0 x 92.61 um, 34,173 um2,
       over the goal.
     - low
     - 326 rows by 6,753 sites, with the height rounded down.
     - the die area goal of the revision's sign-off run, and the die ratio
       of the floorplan check
