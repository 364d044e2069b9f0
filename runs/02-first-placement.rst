=========================
Run 02: first placement
=========================

The first placement of the full RTL ran the floorplan, scan replacement,
taps, pins, power grid, global placement with timing, repair, spare islands
and detailed placement (``make place``, 8 threads). The core came out at
332.7 x 83.2 um at 53.0% utilization with a control gap of 42.1 um, and the
placed block at 54%.

Before placement the synthesis estimate, with ideal clocks and wire loads by
fan-out, read a worst slack of -118.6 ps and a total of -8,184 ps. The worst
paths were the lanes' coefficient products and the bilinear vertical blend.
Placement repair sized and buffered them:

.. list-table::
   :header-rows: 1

   * - Endpoint after placement (SS, 5% OCV, 25 ps uncertainty)
     - Slack
   * - ``u_result_fifo.count[4]`` from ``res_ready``
     - +1.0 ps
   * - ``u_walker.walk_weight[0]`` from ``setup_count_m1[1]``
     - +12.6 ps
   * - ``g_lane[0].u_lane.chroma_product_q`` from ``chroma_diff_q``
     - +13.3 ps
   * - ``u_bilinear.row_sum_q`` from ``g_lane[1].u_lane.out_rgb``
     - +13.5 ps

These figures are from the placement of the current RTL (run 06 in the
table). The first placement read +14.1 ps with the same worst groups. All
of them are logic-bound: the paths hold 20 to 25 cells with small loads, and
wire adds little. The ``res_ready`` path spends the 420 ps input budget and
then five adder cells on the FIFO's count, so the budget binds it, not the
logic.

The global router's estimate used 11.1% of the tracks with no overflow. The
tightest spot was 121% at the pin edge of SRAM L3, and 7.1% of the die was
above 100%. The layout picture showed the cells gathered under the control
gap and the middle of the strip, with the channels between the SRAM pairs
mostly empty. Fencing each bank's gather logic into its channel was tried and
added 5.6% of wire length with no gain in slack, so it was left out.

The floorplan check (``make check-floorplan``) passed all 25 items. It failed
as intended on a 25 um island grid, with 113 flops farther than 20 um from an
island.
