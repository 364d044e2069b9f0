====
Runs
====

Each row is a run of the flow on the full-size design. Setup (WNS, TNS) is at
SS and hold at FF, with 5% OCV and the specification's uncertainties; before
the clock tree the clocks are ideal. Overflow is the global router's, in tracks
left over at the end of the routing stage's global route, DRC the
router's check (and the sign-off deck where the sign-off command ran). Area is
standard cells and SRAMs, with the utilization of the core. A run that decided
something has a record in this folder, named by its title in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 9 9 10 8 18 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - synthesis
     - -118.6 (estimate)
     - -8,184
     - not timed
     - not run
     - not run
     - 13,777 um2
     - Run 01: first synthesis and LANES
   * - 02
     - detailed placement
     - +14.1
     - 0
     - not timed
     - 0
     - not run
     - 14,817 um2, 54%
     - Run 02: first placement
   * - 03
     - GDS
     - +14.8
     - 0
     - -0.36
     - 0
     - 0
     - 15,909 um2, 58%
     - Run 03: first route and hold repair
   * - 04
     - GDS
     - +12.3
     - 0
     - +2.7
     - 0
     - 0
     - 15,250 um2, 55%
     - Run 03: first route and hold repair
   * - 05
     - route
     - +12.8
     - 0
     - +2.35
     - 0
     - 0
     - not recorded
     - Run 05: B0 margin of finding R6
   * - 06 (full1)
     - sign-off, all but function
     - +24.7
     - 0
     - +1.2
     - 0
     - 0
     - 15,169 um2, 55.1%
     - Run 06: first whole sign-off runs
   * - 07 (full2)
     - sign-off, every check
     - +30.7
     - 0
     - -0.74
     - 0
     - 0
     - 15,181 um2, 55.1%
     - Run 06: first whole sign-off runs
   * - 08 (full3)
     - sign-off, every check, PASS
     - +23.4
     - 0
     - +1.9
     - 0
     - 0
     - 15,158 um2, 55.1%
     - Run 06: first whole sign-off runs
   * - 09 (full4)
     - sign-off, every check, PASS
     - +23.4
     - 0
     - +1.9
     - 0
     - 0
     - 15,158 um2, 55.1%
     - Run 06: first whole sign-off runs
   * - 10 (l3)
     - GDS, placement check
     - +34.3 (router's estimate)
     - 0
     - +6.0 (router's estimate)
     - 24
     - 0
     - 16,169 um2, 55.2%
     - Run 10: lane count, again
   * - 10 (l4)
     - GDS, placement check
     - +21.8 (router's estimate)
     - 0
     - +6.1 (router's estimate)
     - 91
     - 0
     - 16,487 um2, 55.3%
     - Run 10: lane count, again
   * - 11 (full5)
     - sign-off, every check
     - +42.1
     - 0
     - +2.9
     - 24
     - 0
     - 16,169 um2, 55.2%
     - Run 11: three-lane sign-off runs
   * - 12 (full6)
     - sign-off, every check
     - +28.9
     - 0
     - +3.1
     - 59
     - 0
     - 16,207 um2, 55.4%
     - Run 11: three-lane sign-off runs
   * - 13 (full7)
     - sign-off, every check, PASS
     - +28.9
     - 0
     - +3.1
     - 59
     - 0
     - 16,207 um2, 55.4%
     - Run 11: three-lane sign-off runs
   * - 14 (B0 trial)
     - metal-only ECO, GDS
     - +20.3 (router's estimate)
     - 0
     - +6.2 (router's estimate)
     - incremental only
     - 0 (router)
     - 16,207 um2, 55.4%
     - Run 12: trial B0 run
   * - 15 (b0-1, b0-2)
     - B0 sign-off, every check, PASS (b0-2)
     - +28.9
     - 0
     - +3.1
     - incremental only
     - 0
     - 16,207 um2, 55.4%
     - Run 14: B0 sign-off
   * - 16 (full8)
     - A0 sign-off, every check, PASS, die-area goal
     - +28.9
     - 0
     - +3.1
     - 59
     - 0
     - 16,207 um2, 55.4%
     - Run 14: B0 sign-off
   * - 17 (release_tsu, release_tsu_b0)
     - release 1.0, both revisions, PASS
     - +28.9
     - 0
     - +3.1
     - 59 (A0)
     - 0
     - 16,207 um2, 55.4%
     - Run 15: release 1.0
   * - 18 (release 1.0.1)
     - release 1.0.1, both revisions, PASS
     - +28.9
     - 0
     - +3.1
     - 59 (A0)
     - 0
     - 16,207 um2, 55.4%
     - Run 18: release 1.0.1
   * - 19 (tsu_l4 E0 to E16)
     - placement and global route, trials of the derivative's outline
     - -3.5 (E16, global-route estimate)
     - -5 (E16)
     - not timed
     - 37 (E16), 65 (no region)
     - not run
     - 350.19 x 85.86 um core
     - Run 19: the derivative's outline
   * - 20 (l4-1)
     - tsu_l4 sign-off, FAIL (hold, record)
     - +21.3
     - 0
     - -0.6
     - 393
     - 0
     - 16,611.6 um2
     - Run 20: tsu_l4 sign-off
   * - 21 (l4-2)
     - tsu_l4 sign-off, every check, PASS
     - +19.3
     - 0
     - +5.3
     - 90
     - 0
     - 16,481.7 um2, 55.2%
     - Run 20: tsu_l4 sign-off
   * - 22 (release 1.1)
     - release 1.1, A0, B0 and tsu_l4, PASS
     - +28.9 (A0, B0), +19.3 (tsu_l4)
     - 0
     - +3.1, +5.3
     - 59 (A0), 90 (tsu_l4)
     - 0
     - 16,207 um2 (A0), 16,481.7 um2 (tsu_l4)
     - Run 21: release 1.1
   * - 23 (l4p-1)
     - tsu_l4p final layout, layout and timing checks of the sign-off command
     - +22.9
     - 0
     - +4.0
     - 29, 35 after repair
     - 0
     - 18,857 um2 of cells and SRAMs at the floorplan, 53.0%
     - Run 22: tsu_l4p, first synthesis and outline
   * - 24 (l4p-2, l4p-3)
     - tsu_l4p sign-off, PASS in l4p-3
     - +30.1
     - 0
     - +0.4
     - 27, 10 after repair
     - 0
     - 19,756.7 um2, 55.1%
     - Run 24: tsu_l4p sign-off
   * - 25 (release 1.2)
     - release 1.2, A0, B0, tsu_l4 and tsu_l4p, PASS
     - +28.9 (A0, B0), +19.3 (tsu_l4), +30.1 (tsu_l4p)
     - 0
     - +3.1, +5.3, +0.4
     - 59 (A0), 90 (tsu_l4), 10 (tsu_l4p)
     - 0
     - 16,207 um2 (A0), 16,481.7 um2 (tsu_l4), 19,756.7 um2 (tsu_l4p)
     - Run 25: release 1.2
   * - 26 (release 1.2.1)
     - release 1.2.1, A0, B0, tsu_l4 and tsu_l4p, PASS (layouts of 1.2)
     - +28.9 (A0, B0), +19.3 (tsu_l4), +30.1 (tsu_l4p)
     - 0
     - +3.1, +5.3, +0.4
     - 59 (A0), 90 (tsu_l4), 10 (tsu_l4p)
     - 0
     - 16,207 um2 (A0), 16,481.7 um2 (tsu_l4), 19,756.7 um2 (tsu_l4p)
     - Run 26: release 1.2.1
   * - 27 (lp-t1)
     - tsu_l4p_lp, SRAM gating alone, sign-off power and timing checks
     - +12.5
     - 0
     - +4.5
     - 23 after repair
     - not run
     - 17,880 um2 of cells at synthesis
     - Run 27: tsu_l4p_lp, power recovery
   * - 27 (l4p-lp-2)
     - tsu_l4p_lp with register gating, GDS, not judged
     - -110.3 (router's estimate)
     - -26,055
     - +6.1
     - 43 after repair
     - not read
     - not read
     - Run 27: tsu_l4p_lp, power recovery
   * - 27 (lp-t3, l4p-lp-1)
     - tsu_l4p_lp sign-off, every check passed but record, which the next run wrote
     - +17.7
     - 0
     - +2.5
     - 26, 48 after repair
     - 0
     - 19,559.4 um2, 54.6%
     - Run 27: tsu_l4p_lp, power recovery
   * - 28 (release 1.3)
     - release 1.3, A0, B0, tsu_l4, tsu_l4p and tsu_l4p_lp, PASS
     - +28.9 (A0, B0), +19.3 (tsu_l4), +30.1 (tsu_l4p), +17.7 (tsu_l4p_lp)
     - 0
     - +3.1, +5.3, +0.4, +2.5
     - 59 (A0), 90 (tsu_l4), 10 (tsu_l4p), 48 (tsu_l4p_lp)
     - 0
     - as runs 25 and 27
     - Run 28: release 1.3
   * - 29 (hs-t1)
     - tsu_l4p_lp_hs, ``tsu_l4p_lp``'s RTL at 769.2 ps, sign-off slack and power only
     - +9.1 (+8.5 after the ECO at a 25 ps port margin)
     - 0
     - -0.3 (+4.4 after the ECO)
     - 58, 43 after repair
     - 0
     - not read
     - Run 29: tsu_l4p_lp_hs, closure at 1.30 GHz
   * - 29 (hs-t3a)
     - tsu_l4p_lp_hs, control paths rewritten, sign-off slack and power only
     - +12.5
     - 0
     - +1.8
     - 23 after repair
     - 0
     - not read
     - Run 29: tsu_l4p_lp_hs, closure at 1.30 GHz
   * - 29 (hs-t3b, l4p-lp-hs-1)
     - tsu_l4p_lp_hs sign-off, every check passed, figures recorded
     - +28.1
     - 0
     - +0.5
     - 11, 8 after repair
     - 0
     - 20,738.4 um2, 58.2%
     - Run 29: tsu_l4p_lp_hs, closure at 1.30 GHz
   * - 30 (release 1.4)
     - release 1.4, A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp and tsu_l4p_lp_hs, PASS
     - as run 28, and +28.1 (tsu_l4p_lp_hs)
     - 0
     - as run 28, and +0.5 (tsu_l4p_lp_hs)
     - as run 28, and 8 (tsu_l4p_lp_hs)
     - 0
     - as runs 28 and 29
     - Run 30: release 1.4
   * - 31 (ar-tA)
     - tsu_l4p_lp_hs_ar trial, the speed grade's SRAM row, routing stage
     - +27.4 (router)
     - 0
     - +6.3 (router)
     - 11 after repair
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-tC1)
     - tsu_l4p_lp_hs_ar trial, queue pair east in the gap, routing stage
     - +18.1 (router)
     - 0
     - +6.1 (router)
     - 20 after repair
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-tB)
     - tsu_l4p_lp_hs_ar trial, 4.32 um north band, routing stage
     - +16.5 (router)
     - 0
     - +6.1 (router)
     - 8 after repair
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-tA-m6, ar-tA-r20)
     - ar-tA's routing stage again, M6 reserve 0.10, then 0.20 on the other layers
     - +21.0, +21.9 (router)
     - 0
     - +6.1, +6.0 (router)
     - 3, 1 after repair
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-cts-trunk)
     - ar-tA's placement with the planned clock trunk, routing stage
     - +11.6 (router)
     - 0
     - +6.1 (router)
     - not read
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-t1)
     - tsu_l4p_lp_hs_ar, sign-off slack, electrical and power only
     - +14.0
     - 0
     - +2.6
     - 1 after repair
     - 0
     - not read
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 31 (ar-t1-sram, l4p-lp-hs-ar-1, l4p-lp-hs-ar-2)
     - tsu_l4p_lp_hs_ar sign-off, every check passed, figures recorded
     - +14.0
     - 0
     - +3.0
     - 1 after repair
     - 0
     - 20,671.6 um2, 64.8%
     - Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
   * - 32 (release 1.5)
     - release 1.5, A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs and tsu_l4p_lp_hs_ar, PASS
     - as run 30, and +14.0 (tsu_l4p_lp_hs_ar)
     - 0
     - as run 30, and +3.0 (tsu_l4p_lp_hs_ar)
     - as run 30, and 1 (tsu_l4p_lp_hs_ar)
     - 0
     - as runs 30 and 31
     - Run 32: release 1.5
   * - 33
     - final, all seven revisions, PASS on six, B0 FAIL on equiv
     - +16.0 (tsu_l4) to +32.4 (A0)
     - 0
     - +1.1 (tsu_l4p_lp) to +5.4 (tsu_l4)
     - 4 (tsu_l4p_lp_hs_ar) to 72 (tsu_l4), cleared by the detailed router
     - 0
     - as before, 7,718 um2 (A0) to 11,065 um2 (tsu_l4p_lp_hs) of cells
     - Run 33: ports closed ahead of reset, scan_en timed
   * - 34
     - final, A0, B0, tsu_l4p and tsu_l4p_lp laid out again, all seven PASS
     - +6.1 (tsu_l4p) to +21.3 (tsu_l4p_lp)
     - 0
     - +3.3 (B0) to +4.7 (tsu_l4p)
     - 21 (A0) to 45 (tsu_l4p), cleared by the detailed router
     - 0
     - 7,722 um2 (A0) to 9,949 um2 (tsu_l4p) of cells
     - Run 34: B0 signed off, multipliers synthesized apart
   * - 35 (release 1.6)
     - release 1.6, all seven revisions, PASS
     - as runs 33 and 34
     - 0
     - as runs 33 and 34
     - as runs 33 and 34
     - 0
     - as runs 33 and 34
     - Run 35: release 1.6
   * - 36
     - B0 edited again on run 34's A0, PASS
     - +20.5 (B0)
     - 0
     - +3.8 (B0)
     - as run 34 (A0 not laid out again)
     - 0
     - as run 34
     - Run 36: B0 keeps its spare reach
   * - 37 (release 1.7)
     - release 1.7, all seven revisions, PASS
     - as runs 33, 34 and 36
     - 0
     - as runs 33, 34 and 36
     - as runs 33 and 34
     - 0
     - as runs 33 and 34
     - Run 37: release 1.7
