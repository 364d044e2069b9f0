====================
Kemnay-TSU interface
====================

Kemnay-TSU has four links on clk_core (request, fill request, fill data and
result), an AXI4-Lite register port on clk_axi, two resets and the scan ports.
This document gives what you see at each port. The behaviour behind the ports
is given in "Kemnay-TSU specification".

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.188 GHz
   * - clk_axi
     - in
     - 1
     -
     - AXI clock, clk_core / 2 with rising edges aligned to clk_core
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - rst_axi_n
     - in
     - 1
     - asynchronous
     - AXI reset, active low
   * - req_valid
     - in
     - 1
     - clk_core
     - request valid
   * - req_ready
     - out
     - 1
     - clk_core
     - request ready
   * - req_data
     - in
     - 128
     - clk_core
     - request word (section Request word)
   * - fill_req_valid
     - out
     - 1
     - clk_core
     - fill request valid
   * - fill_req_ready
     - in
     - 1
     - clk_core
     - fill request ready
   * - fill_req_line
     - out
     - 26
     - clk_core
     - line address of the fill (section Fill link)
   * - fill_valid
     - in
     - 1
     - clk_core
     - fill beat valid
   * - fill_ready
     - out
     - 1
     - clk_core
     - fill beat ready
   * - fill_data
     - in
     - 256
     - clk_core
     - fill beat (section Fill link)
   * - res_valid
     - out
     - 1
     - clk_core
     - result valid
   * - res_ready
     - in
     - 1
     - clk_core
     - result ready
   * - res_rgb
     - out
     - 36
     - clk_core
     - result colour (section Result)
   * - res_tag
     - out
     - 16
     - clk_core
     - tag of the request
   * - axi_awvalid
     - in
     - 1
     - clk_axi
     - write address valid
   * - axi_awready
     - out
     - 1
     - clk_axi
     - write address ready
   * - axi_awaddr
     - in
     - 12
     - clk_axi
     - write byte address
   * - axi_wvalid
     - in
     - 1
     - clk_axi
     - write data valid
   * - axi_wready
     - out
     - 1
     - clk_axi
     - write data ready
   * - axi_wdata
     - in
     - 32
     - clk_axi
     - write data
   * - axi_wstrb
     - in
     - 4
     - clk_axi
     - write byte strobes
   * - axi_bvalid
     - out
     - 1
     - clk_axi
     - write response valid
   * - axi_bready
     - in
     - 1
     - clk_axi
     - write response ready
   * - axi_bresp
     - out
     - 2
     - clk_axi
     - write response, always OKAY (0)
   * - axi_arvalid
     - in
     - 1
     - clk_axi
     - read address valid
   * - axi_arready
     - out
     - 1
     - clk_axi
     - read address ready
   * - axi_araddr
     - in
     - 12
     - clk_axi
     - read byte address
   * - axi_rvalid
     - out
     - 1
     - clk_axi
     - read data valid
   * - axi_rready
     - in
     - 1
     - clk_axi
     - read data ready
   * - axi_rdata
     - out
     - 32
     - clk_axi
     - read data
   * - axi_rresp
     - out
     - 2
     - clk_axi
     - read response, always OKAY (0)
   * - scan_mode
     - in
     - 1
     - static
     - 1 in scan shift and capture, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, test enable of every clock gate
   * - scan_in
     - in
     - 16
     - chain clock
     - scan chain inputs, unread in the RTL
   * - scan_out
     - out
     - 16
     - chain clock
     - scan chain outputs, 0 in the RTL

The AXI4-Lite port has no prot signals.

Request word
============

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Format
   * - 20:0
     - u
     - unsigned 13.8 texel coordinate in the mip level
   * - 41:21
     - v
     - unsigned 13.8
   * - 55:42
     - du
     - signed 6.8 step along the major axis (two's complement, 14 bits)
   * - 69:56
     - dv
     - signed 6.8
   * - 73:70
     - level
     - mip level
   * - 77:74
     - texture
     - texture id
   * - 80:78
     - count_m1
     - probe count minus one (N = count_m1 + 1, 1 to 8)
   * - 96:81
     - tag
     - returned with the result
   * - 127:97
     - reserved
     - ignored

Integer coordinates are texel centres. The address stage must already have
subtracted one half texel, so u = 10.0 samples texel 10 alone. Coordinates
wrap modulo 8192 texels. The probe positions are given in "Kemnay-TSU
specification", section Probes.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Bits
     - Content
   * - res_rgb
     - 35:24
     - R, 8.4 fixed point, 0 to 4095
   * - res_rgb
     - 23:12
     - G
   * - res_rgb
     - 11:0
     - B
   * - res_tag
     - 15:0
     - tag field of the request

Results leave in request order. Every channel is computed bit exactly as in
"Kemnay-TSU specification", section Arithmetic.

Fill link
=========

Fill request line
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 25:22
     - texture
     - texture id
   * - 21:18
     - level
     - mip level
   * - 17:9
     - tile_y
     - tile row, y >> 4
   * - 8:0
     - tile_x
     - tile column, x >> 4

The line is one tile, which holds luma texels x = 16 tile_x to 16 tile_x + 15
and y = 16 tile_y to 16 tile_y + 15, and chroma pairs k = 8 tile_x to
8 tile_x + 7 and m = 8 tile_y to 8 tile_y + 7. In the beat layout below, x, y,
k and m are counted within the tile.

Fill beats
----------

After the fill request transfers, the L1 side returns exactly 12 beats in the
order below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Beat
     - fill_data bits
     - Content
   * - r = 0 to 7
     - [64q+63:64q], q = 0 to 3
     - luma texels x = 4q to 4q+3 of rows y = 2r and 2r+1. Byte n of the word
       (bits [8n+7:8n]) is texel x = 4q + n[1:0] of row y = 2r + n[2].
   * - 8 + b, b = 0 to 3
     - [64i+63:64i], i = 0 to 3
     - chroma row m = 4 b[1] + i, columns k = 4 b[0] to 4 b[0] + 3. Bits
       [16p+15:16p] of the word hold the pair of column k = 4 b[0] + p, with
       Cb in the low byte and Cr in the high byte.

So beat 8 holds chroma rows 0 to 3 and columns 0 to 3, beat 9 rows 0 to 3 and
columns 4 to 7, beat 10 rows 4 to 7 and columns 0 to 3, and beat 11 rows 4 to 7
and columns 4 to 7.

Outputs while not valid
=======================

Every output has a defined value in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value
   * - res_rgb, res_tag
     - 0 while res_valid is 0
   * - fill_req_line
     - 0 while fill_req_valid is 0
   * - axi_rdata
     - 0 while axi_rvalid is 0
   * - axi_bresp, axi_rresp
     - always 0 (OKAY)
   * - scan_out
     - 0 in the RTL. It carries the chains only in the stitched netlist, and
       the functional testbench does not check it.

Handshakes
==========

A transfer happens at a rising edge of the link's clock at which valid and
ready are both high. Once valid is raised, it stays high with stable data until
the transfer. The block keeps this rule on its outputs and you must keep it on
its inputs. The block may rely on it, but never on valid being held beyond
it.

Every ready, valid and data output comes straight from a flop next to its pin.
Every input goes straight into a flop, except res_ready. res_ready feeds only
the read side of the result FIFO, which loads the output register for the next
cycle. It reaches no output in the same cycle and never reaches the pipeline.

Request link
   req_ready comes from the flop of a two-entry skid buffer, so the block can
   take one request every cycle. You must not assume that req_ready is high in
   any particular cycle.

Fill request
   The block raises fill_req_valid with fill_req_line and holds both until
   fill_req_ready is high. One fill is outstanding at a time, so no new fill
   request is raised until the last beat of the current one has transferred.

Fill data
   fill_ready is high only while beats of the requested line are expected and
   can be written, so it can be low for a few cycles after the request and
   can drop between beats. A beat that was not asked
   for is never taken, so fill_valid must not be raised without an
   outstanding request. You can insert any number of idle cycles between
   beats.

Result
   The block holds res_valid with res_rgb and res_tag until res_ready is high.
   With res_ready held high, results can leave in consecutive cycles.

AXI4-Lite
   AW and W can arrive in any order or together. The write happens once both
   have been taken, and then the B response is raised. The block takes at most
   one write and one read at a time: no new AW or W is taken until the B
   transfer of the previous write, and no new AR until the R transfer of the
   previous read. A read and a write can be in progress together. The readies
   come from flops and need not be high before valid. Every response is OKAY.

Registers
=========

The register port uses 12-bit byte addresses and 32-bit data. Registers are
word aligned and addr[1:0] is ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 14 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 COMMIT, bit 1 INVALIDATE. Reads 0.
   * - 0x004
     - STATUS
     - R, write clears
     - 0x00000001
     - bit 0 IDLE, bit 1 FILL_BUSY, bit 2 CONFLICT_SEEN (B0), bit 3
       COMMIT_PENDING
   * - 0x010
     - COUNT_SAMPLES
     - R
     - 0
     - requests accepted
   * - 0x014
     - COUNT_PROBES
     - R
     - 0
     - probes issued, each once in its last issue cycle
   * - 0x018
     - COUNT_MISSES
     - R
     - 0
     - fill requests transferred on the fill request port
   * - 0x01C
     - COUNT_STALLS
     - R
     - 0
     - cycles in which the walker was stalled by a bank conflict
   * - 0x040 + 4i, i = 0 to 8
     - COEF_i
     - RW
     - table below
     - bits 13:0 signed coefficient, 11 fraction bits
   * - 0x064
     - LUMA_OFFSET
     - RW
     - 16
     - bits 7:0
   * - 0x068
     - CHROMA_OFFSET
     - RW
     - 128
     - bits 7:0
   * - 0x06C
     - OUT_OFFSET_R
     - RW
     - 0
     - bits 12:0 signed, 8.4 units
   * - 0x070
     - OUT_OFFSET_G
     - RW
     - 0
     - bits 12:0 signed, 8.4 units
   * - 0x074
     - OUT_OFFSET_B
     - RW
     - 0
     - bits 12:0 signed, 8.4 units
   * - 0x080 + 4 (8 (N-1) + i)
     - WEIGHT_N_i
     - RW
     - table below
     - bits 8:0, weight of probe i in samples of N probes (N = 1 to 8,
       i = 0 to N-1)

The fields behave as follows:

* Every other address, and WEIGHT_N_i with i >= N, reads 0 and ignores
  writes. Bits above a field read 0, except that COEF_i and the OUT_OFFSET
  registers read sign-extended to 32 bits.
* A byte lane whose strobe in axi_wstrb is 0 keeps its old value. The CTRL
  bits and the STATUS clear act only when the strobe of byte lane 0 is 1.
* CTRL.COMMIT (write 1) copies the shadow set to the active set at the next
  sample boundary. CTRL.INVALIDATE (write 1) clears every tag. A write with
  both bits set does both. Writing 0 to a bit has no effect.
* A write to STATUS clears the four counters and, in B0, CONFLICT_SEEN. The
  written data is ignored.
* STATUS.IDLE is 1 when every accepted request has left on the result port
  and no fill is in progress. STATUS.FILL_BUSY is 1 while a fill is in
  progress, from the raising of fill_req_valid until the line's tag is
  written. STATUS.COMMIT_PENDING is 1 from an
  accepted COMMIT until the copy. CONFLICT_SEEN reads 0 in A0. A STATUS read
  whose AR transfer is at clk_core edge r returns IDLE, FILL_BUSY,
  CONFLICT_SEEN and COMMIT_PENDING as they stand after edge r + 1.
* Reads of the coefficients, offsets and weights return the shadow values.
  The active set is not readable.
* The counters are 32 bits and wrap. An event belongs to the clk_core edge at
  which it happens: the request transfer, the end of the probe's last issue
  cycle, the fill request transfer or the end of the stall cycle. A read whose
  AR transfer is at clk_core edge r returns every event up to edge r - 1. If
  the synchronized core reset is first seen at edge r + 1, the read returns 0.
* A write is carried out two clk_core edges after the clk_axi edge that takes
  the last of its AW and W transfers. A COMMIT then shows as COMMIT_PENDING
  from the next clk_core edge, and an INVALIDATE acts in the core domain
  within four clk_core edges of that clk_axi edge. A sample accepted after the
  write response of a COMMIT uses the new set. A STATUS clear acts at the
  edges given below.
* The port takes one write and one read at a time. A new AW or W is taken
  only after the previous write response has transferred, and a new AR only
  after the previous read data.

STATUS clear
------------

In the table, a is the clk_axi edge that takes the last of the AW and W
transfers of a STATUS write, and C is the clk_core edge at the same instant.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clk_axi
     - clk_core
     - Effect
   * - a
     - C
     - The write is taken. A read whose AR transfers at a or earlier returns
       the values before the clear.
   * - a + 1
     - C + 2
     - The write is carried out. A read whose AR transfers at a + 1 still
       returns the values before the clear.
   * - a + 2
     - C + 4
     - The four counters, and CONFLICT_SEEN in B0, are 0. The B response can
       transfer here at the earliest. A read whose AR transfers at a + 2 or
       later returns the cleared values.

After the clear the counters hold exactly the events from edge C + 4 on, so
events at C + 2 and C + 3 are never seen by a read. A conflict stall sets
CONFLICT_SEEN only if its cycle ends at C + 5 or later. A stall cycle that
ends at C + 4 is therefore counted in COUNT_STALLS but leaves CONFLICT_SEEN
at 0.

Default values
==============

The default coefficient set converts BT.601 limited range to full-range RGB
in 8.4 units. The shadow set returns to these values on an AXI reset, and the
active set on a core reset.

.. list-table::
   :header-rows: 1

   * - Register
     - COEF0
     - COEF1
     - COEF2
     - COEF3
     - COEF4
     - COEF5
     - COEF6
     - COEF7
     - COEF8
   * - Term
     - RY
     - RCb
     - RCr
     - GY
     - GCb
     - GCr
     - BY
     - BCb
     - BCr
   * - BT.601 (default)
     - 2385
     - 0
     - 3269
     - 2385
     - -802
     - -1665
     - 2385
     - 4131
     - 0
   * - BT.709
     - 2385
     - 0
     - 3672
     - 2385
     - -437
     - -1091
     - 2385
     - 4326
     - 0

To switch to BT.709 limited range, write the second row to COEF0 to COEF8 and
then write 1 to CTRL.COMMIT. The default offsets are LUMA_OFFSET = 16,
CHROMA_OFFSET = 128 and OUT_OFFSET_R, _G and _B = 0.

The default weight of probe i in row N is::

    w_i = floor(256*(i+1)/N) - floor(256*i/N)

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - N
     - WEIGHT_N_0 to WEIGHT_N_(N-1)
   * - 1
     - 256
   * - 2
     - 128, 128
   * - 3
     - 85, 85, 86
   * - 4
     - 64, 64, 64, 64
   * - 5
     - 51, 51, 51, 51, 52
   * - 6
     - 42, 43, 43, 42, 43, 43
   * - 7
     - 36, 37, 36, 37, 36, 37, 37
   * - 8
     - 32, 32, 32, 32, 32, 32, 32, 32

Every default row adds up to 256. If you program a row that adds up to more,
bright results clamp at 4095, and a row that adds up to less darkens the
result.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill and reads of the same slot
     - The victim's old tag is invalidated before the first write. Fill writes
       wait until the issue, read and gather stages are all empty, and every
       reuse register is cleared before the first write. No read can return
       a mixture of old and new line contents.
   * - Two probes or samples on the same tiles
     - Probes issue in order. A later probe that needs a tile being filled
       waits behind the first and hits once the tag is written, so one fill
       serves both. Results leave in request order.
   * - A fill that evicts a line needed by a later probe
     - The later probe misses and the line is fetched again. A fill never
       evicts another tile that the waiting probe itself needs.
   * - INVALIDATE while idle
     - Every tag is cleared. The next probes miss and fill.
   * - INVALIDATE during a fill
     - The fill completes its writes but leaves its tag invalid. The waiting
       probe misses again and the line is fetched again.
   * - INVALIDATE against probes in flight
     - A probe that has passed the tag compare completes with the cached data.
       Later probes miss. Write INVALIDATE while STATUS.IDLE is 1 if every
       later sample must see new texture contents.
   * - COMMIT against samples in flight
     - Every sample uses one set, whole. Samples use the sets in request
       order, so once a sample uses the new set, every later one does. A
       sample accepted after the COMMIT's B response uses the new set.
   * - A write while a COMMIT is pending
     - The COMMIT write itself completes with its B response. axi_awready
       and axi_wready then stay 0 until the copy, and the next write is
       taken after it. Reads are served meanwhile.
   * - A STATUS write and counter events or conflict stalls around it
     - The edge at which the clear acts decides which events remain, as
       given in section STATUS clear.
   * - An AXI read and a write of one register, with the AR transfer and
       the last write transfer at the same clk_axi edge
     - The read returns the value before the write. A read whose AR
       transfers at a later clk_axi edge returns the written value. STATUS
       follows section STATUS clear.
   * - AW and W
     - Their order is free. The write happens once both have been taken.

Resets at the ports
===================

The minimum reset lengths and the internal effect of each reset are given in
"Kemnay-TSU specification", section Resets. A port accepts no transfer while
the logic behind it is in reset. The table gives what is lost and what
completes when one domain is reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Core reset
     - AXI reset
   * - Request
     - req_ready is 0. Every accepted request whose result has not left is
       lost, and no result is returned for it.
     - No effect. Later samples use the active set unchanged.
   * - Fill request
     - fill_req_valid is 0. A request that has not transferred is withdrawn.
     - No effect.
   * - Fill data
     - fill_ready is 0. A fill in progress is dropped and its remaining beats
       are never taken. The L1 side must share the core reset.
     - No effect.
   * - Result
     - res_valid is 0. Results in the FIFO and the output register are lost.
       A result that transferred before the reset is complete.
     - No effect.
   * - AXI4-Lite
     - axi_awready, axi_wready and axi_arready are 0. A write or read taken
       before the reset completes with OKAY, and shadow register writes keep
       their effect. A COMMIT, INVALIDATE or STATUS clear is cancelled if the
       reset catches it before the core acted on it. A pending COMMIT is
       cancelled. Counters read 0 after the reset.
     - Every AXI ready and valid output is 0. A transaction in progress is
       dropped without a response. The shadow set and the other AXI-side
       registers return to their defaults, and a pending COMMIT is cancelled.
       An INVALIDATE or STATUS clear whose AW and W had both been taken may or
       may not have acted.

Each ready and valid output is a flop whose next state takes the domain's
close, which rises one edge (AXI domain) or two edges (core domain) ahead of
the synchronized reset, as "Kemnay-TSU specification", section Resets, counts
them. The output is therefore 0 in every cycle of the synchronized reset, the
first one included, and the AXI readies also follow the core's close, so they
are 0 from the first clk_axi edge at which the synchronized core reset is
high. Counted from the first edge that samples the reset port low, a port
takes its last transfer at edge 3 of its own clock at the latest, and the AXI
readies under a core reset at the first clk_axi edge after clk_core edge 2.
Such a transfer is in progress when the reset comes. A ready is set again at
the first edge after the synchronized reset falls, so the first transfer after
a reset can happen at the second edge after it falls. An access that you offer
in the first cycle after the reset ends simply waits for ready. The testbench
and ``make reset-ports`` offer one there after every reset and check that it
is taken and answered correctly.

Latency and throughput
======================

The hit latency of a sample is t1 - t0 in clk_core cycles. t0 is the edge at
which the request is accepted, and t1 is the first edge at which res_valid is
high for that sample, with res_ready held high. For an isotropic sample
(N = 1) that hits in every needed tile without a bank conflict, the latency
must be at most 18 cycles. Each further probe adds 4/L cycles on average.

This budget holds for a sample that waits behind no earlier sample, so that
the walker takes its first probe as soon as it reaches the walk stage. A sample
accepted while earlier samples still occupy the request buffer, setup, walk or
issue waits for the walker and the lane tokens first, and its latency grows by
that wait. At three lanes, isotropic hits offered in every cycle arrive faster
than the walker takes them (three in four cycles), so most of them wait one
or two cycles and return after 18 or 19 cycles, and the request buffer holds req_ready
low while it is full. The testbench checks the cycle of every result against
these rules, in back-to-back streams of isotropic samples too.

The block has three lanes (L = 3). With L lanes, an N-probe sample that hits
without a conflict takes 4N/L cycles in steady state, so at three lanes and
1.188 GHz an isotropic sample stream runs at 891 million samples a second. The
measured throughput must reach at least 99% of this rate.
A two-word conflict in A0 adds one cycle for that probe, and a miss adds the
fill time of the L1 side and the 12 beats.

Result cycle
------------

A sample that waits behind no earlier sample passes the pipeline of
"Kemnay-TSU specification", section Pipeline and latency, at one register an
edge. That table is drawn for four lanes. At two and three lanes the last
texel of every quad enters the lanes one cycle after its first (section Lane
feed), so every register from the lane exit on is loaded one edge later. The
table gives the edge that loads each register for an isotropic hit at three
lanes, counted from e0 = t0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Register
   * - e0
     - request register (head of the skid buffer)
   * - e1
     - setup
   * - e2
     - walk
   * - e3
     - issue
   * - e4
     - bank address registers (the probe issues in the cycle before)
   * - e5
     - SRAM read data
   * - e6
     - gather registers
   * - e7
     - crossbar registers
   * - e8
     - lane upsample of texels 0 to 2
   * - e9
     - lane upsample of texel 3
   * - e10, e11
     - matrix of texel 3
   * - e12, e13
     - bilinear, rows then blend
   * - e14
     - accumulate
   * - e15
     - normalize
   * - e16
     - result output register

res_valid is loaded at e16 and first sampled high at the next edge, so
t1 = t0 + 17 at two and three lanes and t0 + 16 at four. A sample of N probes
that waits behind no earlier sample finds the token counter full, so its last
probe issues floor(4 (N - 1) / L) cycles after the first (section Issue rate)
and t1 moves by the same amount.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - N
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - t1 - t0 at three lanes
     - 17
     - 18
     - 19
     - 21
     - 22
     - 23
     - 25
     - 26

Issue rate
----------

Here a probe issues in its last issue cycle, in which its quad goes down the
pipeline. In each cycle the walker takes at most one sample from the request
buffer and passes at most one probe to the issue stage. The lane tokens
("Kemnay-TSU specification", section Credits and lane rate) then limit the
issues as follows, as long as the result FIFO has room:

* At most one probe, and so one quad of four texels, issues in a cycle.
* In any k consecutive cycles at most floor((L k + 3) / 4) probes issue.
* A cycle without an issue refills the token counter to 3 + L. This includes
  the first cycle of a probe that stalls on a two-word conflict.

At three lanes this means that at most three probes issue in consecutive
cycles, and the cycle after such a run has no issue. After any cycle without
an issue the next three cycles can issue again, whatever came before. A
stream of hits therefore issues in runs of three cycles with one idle cycle
between them. At two lanes a probe issues at most every other cycle, and at
four lanes in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Cycles k
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Most probes issued at three lanes
     - 1
     - 2
     - 3
     - 3
     - 4
     - 5
     - 6
     - 6

Lane feed
---------

The texels of a quad are numbered 0 to 3 in the order T00, T10, T01 and T11 of
"Kemnay-TSU specification", section Arithmetic (column x0 before x0 + 1, row y0
before y0 + 1). The lane feed passes the texels of successive quads as one
stream in issue order, whatever sample they belong to. In each cycle lanes 0 to
L - 1 take the oldest waiting texels, one each, so no lane is idle while a
texel waits. At three lanes, quads A, B and C that issue in consecutive cycles
are spread as below. In a stream of hits the next quad arrives in cycle 5 and
the pattern repeats, so every lane is busy in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Cycle
     - Lane 0
     - Lane 1
     - Lane 2
   * - 1
     - A texel 0
     - A texel 1
     - A texel 2
   * - 2
     - A texel 3
     - B texel 0
     - B texel 1
   * - 3
     - B texel 2
     - B texel 3
     - C texel 0
   * - 4
     - C texel 1
     - C texel 2
     - C texel 3

Texel 3 of every quad enters a lane in the cycle after the quad reaches the
lane feed, however many texels wait ahead of it. The lane feed therefore adds
exactly one cycle to every probe at two and three lanes. At four lanes lane n
always takes texel n in the cycle in which the quad arrives. The bilinear
filter takes each quad as its texel 3 leaves the lanes, and no quad overtakes
another, so the results keep the request order.

Four lanes (tsu_l4)
-------------------

The derivative ``tsu_l4`` has the ports, formats and registers of revision B0
and four lanes ("Kemnay-TSU specification", section Derivative tsu_l4).

A sample that waits behind no earlier sample passes the pipeline at one
register an edge, as drawn in "Kemnay-TSU specification", section Pipeline
and latency. res_valid is loaded at e15, so t1 = t0 + 16 for an isotropic
hit, and each further probe adds exactly one cycle. The budget of 18 cycles,
plus one for each further probe, applies to such a sample.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - N
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - t1 - t0 at four lanes
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - budget
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25

The walker takes one probe a cycle, so isotropic hits offered in every cycle
do not queue at four lanes, and each returns after 16 cycles. A sample behind
a multi-probe sample still waits. It waits one cycle for each probe of the
earlier samples that the walker has still to take when the sample would
otherwise reach the walk stage, and its latency grows by that wait. An 8-probe
sample accepted at t0 holds the setup register until e8, so an isotropic hit
accepted at t0 + 1 loads setup at e9 and returns 16 + 7 = 23 cycles after its
own acceptance, over the budget of 18. A conflict stall or a miss of an
earlier sample, and a result FIFO that res_ready has left full, add their own
wait in the same way.

The cycles below were measured on the B0 RTL with ``make latency-l4``. The
target runs directed cases in the simulator at four lanes and, for
comparison, at three. Each case samples one cached tile without a bank
conflict after a single fill, with res_ready held high, and counts from the
acceptance edge to the first edge at which res_valid is high. The same target
runs the testbench's workload and directed runs with ``+define+TSU_B0`` and
``+define+TSU_LANES=4``. Both passed, with ``FIGURE throughput_pct 100.00``
and ``FIGURE hit_latency_cycles 16``, and the workload run measured 17 to 23
cycles for isolated samples of 2 to 8 probes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - Four lanes
     - Three lanes
   * - isotropic hit, nothing ahead
     - 16
     - 17
   * - 8-probe hit, nothing ahead
     - 23
     - 26
   * - isotropic hit accepted one cycle after an 8-probe hit
     - 23
     - 26
   * - eight isotropic hits offered in consecutive cycles
     - 16 each
     - 17, 17, 17, 18, 18, 18, 19, 19

Fills ahead (tsu_l4p)
=====================

The derivative ``tsu_l4p`` has the ports, formats, registers and handshakes
of ``tsu_l4``. Its front end looks tiles up ahead of the walker and keeps up
to 512 looked-up probes in a queue ("Kemnay-TSU specification", section
Derivative tsu_l4p). For a stream whose texture contents do not change in the
L1 while it runs, the results, their values and their order are those of B0.
This section gives what differs at the ports.

Fill requests
-------------

A line is requested when a probe's lookup finds it missing, which can be
long before the walker reaches the sample that needs it. The fill unit
requests the lines in lookup order, one outstanding at a time, and raises the
next request only after the last beat of the current one has transferred.
Up to eight looked-up lines can wait for their request. The sequence of fill
requests, and so COUNT_MISSES, can differ from B0's for the same stream. A
line that a looked-up probe still needs is never evicted, so every line that
a looked-up probe reserved is requested once and filled once. A line can be
requested again later when a probe that reaches lookup after its eviction
needs it.

COUNT_MISSES counts fill request transfers, as in B0.

Fill beats
----------

The banks take a beat only in a cycle in which issue reads none of its four
banks. fill_ready can therefore stay low, or drop, while fill_valid is high.
fill_valid is never high with fill_ready low for more than 4 consecutive
clk_core cycles during a fill's beats, so a beat waits at most 4 cycles.
fill_ready is high only while beats of the requested line are owed, as in
B0. The beat layout is unchanged.

Registers
---------

A fill clears only the reuse registers that hold a word of its victim slot,
so words of other lines stay usable across a fill. A two-word chroma pair
that B0 would read in two cycles after a fill can therefore take one, and
COUNT_STALLS and CONFLICT_SEEN can be lower than B0's for the same stream.

STATUS.IDLE is 1 when every accepted request has left on the result port,
no looked-up probe waits and no fill is in progress or waiting to be
requested. STATUS.FILL_BUSY is 1 while a fill is in progress or a looked-up
line waits for its request. A pending COMMIT is carried out once the walk
register, the lookup register, the probe queue, issue and the data path are
empty, so a COMMIT written while a probe waits in the queue for its fill takes
effect after that probe's sample.

Requests that meet
------------------

These rows replace those of section Requests that meet for ``tsu_l4p``. The
other rows hold unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill and reads of one slot
     - A victim is a way that no looked-up probe needs and whose fill is
       complete, and its reuse registers are cleared when its fill starts.
       Probes that need the new line wait in the queue until its last beat
       is written. No read returns a mixture of old and new line contents.
   * - A fill and reads of other slots in the same banks
     - A beat is written only in a cycle in which issue reads none of its
       banks. Issue waits one cycle for a beat that has waited 4 cycles.
   * - A fill that evicts a line needed by a later probe
     - Only a probe that reaches lookup after the eviction can need it, and
       it fetches the line again.
   * - INVALIDATE during a fill, or with looked-up probes
     - Every valid bit is cleared. A probe that passed lookup before the
       INVALIDATE acted completes with the line that it reserved there,
       pending or filled. A pending line is written with the beats of its own
       request and its way stays invalid. Such a probe can therefore return
       texels from before the INVALIDATE where B0 would fetch the tile again
       (COUNT_MISSES lower by one in that case). Probes that reach lookup
       later miss and fetch again. Write INVALIDATE while STATUS.IDLE is 1 if
       every later sample must see new texture contents, or wait until
       STATUS.IDLE reads 1 after it.
   * - COMMIT against samples in flight
     - Every sample uses one set, whole, also when one of its probes waits in
       the queue for a fill. Samples use the sets in request order, and a
       sample accepted after the COMMIT's B response uses the new set.

Resets
------

A core reset clears the tags, the references and both queues, and drops a
fill in progress, as in ``tsu_l4``. Every accepted request whose result has
not left is lost. The AXI reset has the effect of section Resets at the
ports.

Latency
-------

A probe passes lookup one edge after the walk register and the probe queue
one edge after that, so every figure of section Four lanes (tsu_l4) is two
cycles longer. An isotropic hit with nothing ahead returns 18 cycles after
its acceptance, and each further probe adds one cycle. A sample can also
wait for the fills of the probes ahead of it in the queue.
