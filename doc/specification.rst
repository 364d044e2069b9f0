========================
Kemnay-TSU specification
========================

Design
======

Kemnay-TSU (top module ``tsu``) is the convert-first anisotropic YUV 4:2:0
texture sampler of one shader core. It is one flat ASAP7 block, clocked at
1.188 GHz. You send it a sample request from the address stage. The block
expands the request into one to eight probes along the anisotropy line, reads
each probe's bilinear quad of luma and the chroma around it from twelve on-block
SRAMs, converts every texel to RGB, filters the quad and accumulates the probes
with their weights. The result leaves as three 12-bit channels (8.4 fixed
point) with the request's tag, in request order.

The block is split into four groups:

* The front (instance ``u_front``) holds the request skid buffer, the probe
  walker, the tag store, the issue stage and the fill unit. It decides every
  cycle which probe goes to the banks.
* The data path (instance ``u_datapath``) holds eight luma banks and four chroma
  banks with their reuse registers and byte gather, the crossbar, the
  conversion lanes, the bilinear filter, the accumulator and the result FIFO.
* The register block (``u_regs_axi`` on clk_axi, ``u_regs_core`` on clk_core)
  holds the shadow and active coefficient sets, the commands and the counters
  behind the AXI4-Lite port.
* Two reset synchronizers (``u_core_reset_sync``, ``u_axi_reset_sync``)
  release the core and AXI resets.

The ports, the request and result formats and the registers are given in the
document "Kemnay-TSU interface". How to connect the block is given in
"Kemnay-TSU integration notes".

Lanes and throughput
--------------------

The block has ``LANES`` conversion lanes (L), set in the package ``tsu_pkg``.
Each lane upsamples chroma and converts one texel per cycle, so the lanes
take a quad of four texels every 4/L cycles on average. The walker issues one
probe every 4/L cycles on average, and an N-probe sample that hits without a
conflict takes 4N/L cycles in steady state.

The RTL is correct for L = 2, 3 and 4. The implementation uses ``LANES = 3``,
the value whose routed layout comes nearest 50,000 placed cells (50,567 at
three lanes and 52,688 at four, taps and fill not counted). The lane count
record in runs/ holds the decision and the counts by unit.

At 1.188 GHz and three lanes, one sampler filters 891 million isotropic
samples a second (three texels a cycle, four texels a sample). A full-screen
4K120 layer needs 3840 x 2160 x 120 = 995 million samples a second, so one
sampler at three lanes covers 89.5% of it. Four lanes would give a hit rate of
1.188 billion samples a second. Whether that covers the layer depends on the
fills (section Derivative tsu_l4). An N-probe sample divides these rates by N.

Register block budget
---------------------

The register block's budget is 1,227 flops, the count in the A0 layout of
sign-off run full7 (584 on the AXI side and 643 on the core side). The plan's 950
left out that the shadow and the active set are both full copies, 505 bits
each, and it counted neither the AXI side's handshake and read data flops nor
the counters' event registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Side
     - Flops
   * - shadow set (coefficients, offsets, weights)
     - AXI
     - 505
   * - AXI address, write data, read data and handshake
     - AXI
     - 79
   * - active set
     - core
     - 505
   * - four 32-bit counters
     - core
     - 128
   * - counter event registers
     - core
     - 4
   * - command flops
     - core
     - 6
   * - total
     -
     - 1,227

In B0 the conflict flag adds one flop to the core side. It is the spare scan
flop ``spare_0_flop`` of the issue island and keeps its spare name.

Pipeline and latency
--------------------

The table gives the pipeline at four lanes. Edge e0 is the clk_core rising edge
at which the request is accepted (req_valid and req_ready both high).

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Work before it
   * - e0
     - request register (head of the two-entry skid buffer)
     - capture
   * - e1
     - setup
     - first probe position p_0, N, weight row, tag
   * - e2
     - walk
     - probe position, x0, y0, fx, fy, tile window, needed mask, sets,
       weight w_i, first and last flags
   * - e3
     - issue (probe in issue)
     - tag compare of the window's four tiles against four ways each, giving
       slots and hit or miss; chroma reuse hits and two-word terms of the
       probe that will be in issue next
   * - e4
     - bank address registers
     - issue: bank addresses, luma reuse check, conflict check, credits,
       advance
   * - e5
     - SRAM (internal latch)
     - read
   * - e6
     - gather registers beside each bank (and reuse registers)
     - reuse select and byte gather
   * - e7
     - crossbar registers at the lanes
     - final luma and chroma select for each texel
   * - e8
     - upsample
     - chroma at the fixed siting weights
   * - e9, e10
     - matrix
     - 3x3 products, sums, offsets, clamp
   * - e11, e12
     - bilinear
     - H0 and H1, vertical
   * - e13
     - accumulate
     - w_i times B, running sum
   * - e14
     - normalize
     - round and clamp at the last probe
   * - e15
     - result output register (FIFO head, an empty FIFO is bypassed)
     -

res_valid is therefore sampled high at e16. The hit latency is measured as
defined in "Kemnay-TSU interface", section Latency and throughput. Its budget is
18 cycles for an isotropic sample that hits without a conflict. The allocation
above needs 16 cycles at four lanes. At two and three lanes the lane feed
spreads each quad over two cycles and the bilinear stage waits for the whole
quad, so 17 cycles are expected. Each further probe of a sample adds 4/L
cycles on average.

You can move work between stages, but the budget must hold at every value of
``LANES``.

Hold rules
----------

The issue stage decides in one cycle whether its probe goes to the banks. It
uses only the conflict check and the credits (signal ``advance``). A probe that
misses in a needed tile holds the walk register and sends a bubble into issue,
so the probe ahead of it in issue always leaves. No stage after issue ever
stalls.

Probes
======

Request expansion
-----------------

The request word carries the sample point (u, v) in unsigned 13.8 texel
coordinates of the mip level, the major-axis step (du, dv) in signed 6.8, the
level, the texture, the probe count N (1 to 8) and a tag. Integer coordinates
are texel centres, because the address stage has already subtracted one half
texel. The bilinear quad origin is therefore the integer part of the
coordinate, and the fraction is its low 8 bits. This convention is to be
confirmed at chip integration.

Probe i (0 to N-1) lies at the following position, in 1/256 texel units,
modulo 2^21 (coordinates wrap modulo 8192). The operator ``>>>`` is an
arithmetic shift of the exact signed product, and the +1 rounds halves up::

    px_i = u + ((((2*i - (N-1)) * du) + 1) >>> 1)
    py_i = v + ((((2*i - (N-1)) * dv) + 1) >>> 1)

    x0 = px_i[20:8]    fx = px_i[7:0]
    y0 = py_i[20:8]    fy = py_i[7:0]

The position equals px_0 + i*du exactly, so the walker can step
incrementally after the first probe.

Tile window
-----------

A tile is 16 x 16 luma texels, with its 8 x 8 chroma pairs, of one level of one
texture (tile_x = x >> 4, tile_y = y >> 4, 9 bits each). Every probe looks up a
window of two by two tiles, which covers the luma quad and its chroma
footprint::

    columns  tx0 = x0 >> 4                   and tx0 + 1   (mod 512)
    rows     ty0 = ((y0 - 1) mod 8192) >> 4  and ty0 + 1   (mod 512)

The rows start one luma row above the quad, because a quad on an even row
uses the chroma row above it, which can lie in the tile above. Window tile
(c, r) has c and r in {0, 1}.

A tile is needed when it holds one of the quad's four luma texels or one of
the chroma samples that the quad uses. The chroma columns are k = x0 >> 1 and
k + 1. With j = y0 >> 1, the chroma rows are j - 1, j and j + 1 if y0 is even,
and j and j + 1 if y0 is odd. Chroma row m lies in tile row m >> 3 and chroma
column k in tile column k >> 3 (chroma coordinates modulo 4096, tile
coordinates modulo 512). Only a miss in a needed tile stalls the probe.

Arithmetic
==========

Every probe is computed bit exactly as below. The reference model in the
testbench follows the same formulas.

The quad's texels are T00 = (x0, y0), T10 = (x0+1, y0), T01 = (x0, y0+1) and
T11 = (x0+1, y0+1), all modulo 8192. Luma Y(x, y) is 8 bits. The chroma plane
holds 4096 x 4096 pairs (Cb, Cr) of 8 bits each, and C(k, m) is the pair at
chroma column k and chroma row m (modulo 4096).

Chroma upsampling follows the MPEG-2 4:2:0 siting (chroma co-sited with even
luma columns and midway between luma rows). For a texel at luma (x, y), each
component of the pair is::

    k  = x >> 1
    h(m) = (x even) ? 2*C(k, m) : C(k, m) + C(k+1, m)        1/2 units
    j  = y >> 1
    up = (y even) ? 3*h(j) + h(j-1) : 3*h(j) + h(j+1)       1/8 units, 0..2040

Conversion uses nine signed coefficients of 14 bits with 11 fraction bits
(-4 <= c < 4), a luma offset, a chroma offset and three output offsets (signed
13 bits in 8.4 units)::

    Yd   = 8*Y - 8*luma_offset
    Cbd  = up_Cb - 8*chroma_offset
    Crd  = up_Cr - 8*chroma_offset
    S_ch = coef[3*ch+0]*Yd + coef[3*ch+1]*Cbd + coef[3*ch+2]*Crd   ch = 0 R, 1 G, 2 B
    V_ch = ((S_ch + 512) >>> 10) + out_offset[ch]
    T_ch = clamp(V_ch, 0, 4095)                                    8.4 fixed point

The bilinear filter works per channel with one rounding, and its result never
exceeds 4095::

    H0 = (256-fx)*T00 + fx*T10
    H1 = (256-fx)*T01 + fx*T11
    B  = ((256-fy)*H0 + fy*H1 + 32768) >> 16

The probes of a sample are accumulated with the 9-bit weights w_i of row N of
the weight table and normalized once::

    A = sum over i of w_i * B_i
    R = min(4095, (A + 128) >> 8)

The weights of one row should add up to 256. The default rows do (see
"Kemnay-TSU interface", section Default values), and an isotropic sample then
has the single weight 256, which is why the weights have 9 bits.

Cache and banks
===============

Lines and tags
--------------

The cache holds 64 lines in 16 sets of four ways, and each line holds one
tile. The set of a tile is {tile_y[1:0], tile_x[1:0]}, so the four tiles of a
window always fall in four different sets. The tag is {texture, level,
tile_y[8:2], tile_x[8:2]} (22 bits) with a valid bit, held in flops. Each set
has a 2-bit round-robin victim pointer, which advances when a line of that set
is written. A line's location is its slot, {set[3:0], way[1:0]}.

Because one probe needs at most one tile in each set, a fill for one of its
tiles never evicts another tile that the same probe needs. A waiting probe
therefore hits in every needed tile after at most four fills, unless an
INVALIDATE intervenes.

Bank layout
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Memory
     - Word (64 bits)
     - Bank
     - Address in bank
     - Byte or pair
   * - luma banks 0 to 7
     - 4 x 2 texels of Y (x in 4q to 4q+3, rows 2r and 2r+1)
     - {y[1], x[3:2]}
     - {slot[5:0], y[3:2]}
     - byte {y[0], x[1:0]} at bits [8n+7:8n]
   * - chroma banks 8 to 11
     - four CbCr pairs of one chroma row (columns 4q to 4q+3)
     - 8 + m[1:0]
     - {slot[5:0], m[2], k[2]}
     - pair p = k[1:0] at bits [16p+15:16p], Cb in the low byte

Here m[2:0] and k[2:0] are the chroma row and column within the tile. A line
takes 32 luma words and 16 chroma words.

The words of a luma quad always lie in four different banks. The chroma
footprint of a quad is two columns by two or three rows and uses one bank per
row. A row needs two words of its bank when columns k and k + 1 straddle a
word boundary (k[1:0] = 3). This is the two-word case, and it is the only bank
conflict.

Reuse registers
---------------

Each luma bank has one reuse register and each chroma bank has two. Each holds
a word last read from its bank together with that word's bank address (slot
included). A needed word that sits in a reuse register is taken from it and is
not read again. Every luma read replaces its bank's reuse register. In a chroma
bank the new word replaces the register that the current probe does not use,
or, if the probe uses neither, the one written longer ago. A fill clears every
reuse register before its first write.

Issue and conflicts
-------------------

A probe that needs two words of one chroma bank takes two issue cycles in A0,
whatever the reuse registers hold, and the walker stalls for one cycle. In the
first cycle each bank reads a needed word that is not in a reuse register (for
a two-word chroma bank, the word of the lower column if it is missing, else
the upper one). In the second cycle each bank reads what is still missing. The
probe's data goes down the pipeline only with its last issue cycle, when every
needed word is in the read data or in the reuse registers.

If one word of a two-word pair is in a reuse register, the first cycle
already reads the missing word and keeps the reused one, so both are
delivered. A0 must get this case right in one cycle, because revision B0
removes the second cycle for it (section Revision B0).

The issue stage sends the data path one slot a cycle on the signals listed for
``tsu_front`` and ``tsu_datapath`` in the RTL (``bank_read``, ``bank_addr``,
``slot_valid``, ``chroma_src_lo``, ``chroma_src_hi``, ``chroma_load`` and the
slot fields).

Fill
----

A probe that misses in a needed tile waits in the walk register. The fill unit
requests the first missing needed tile of the window, in the order (0,0),
(1,0), (0,1), (1,1), and keeps one fill outstanding at a time. The line then
arrives as 12 beats of 256 bits (layout in "Kemnay-TSU interface", section
Fill link). Each luma beat writes four luma banks at once, and each chroma
beat writes the four chroma banks.

The fill proceeds in this order:

#. The victim way is taken from the set's round-robin pointer when the fill
   starts. Its old tag is invalidated before the first write.
#. The fill unit waits until the issue, read and gather stages are all empty,
   so that no read of the victim slot can be in flight.
#. Every reuse register is cleared.
#. Each accepted beat is registered and written to the SRAMs the next cycle.
#. The new tag is written valid with the last beat's write, and the waiting
   probe looks up again.

Credits and lane rate
---------------------

Two credits decide whether a probe may issue its last cycle.

Result credits
   The walker issues a sample's first probe only when an entry of the result
   FIFO (20 entries, output register included) is reserved for it. The credit
   returns when the result leaves on the result port (``res_pop``), so
   res_ready never reaches the pipeline. The loop from issue to the result
   port is about 12 stages long, so 20 entries let the walker run at one
   sample per cycle while res_ready stays high.

Lane rate
   A token counter c is updated every cycle as
   c <= min(3 + L, c - 4a + L), where a is 1 in a cycle in which a probe
   issues its last cycle. A probe may do so only if c >= 4. The counter
   starts at 3 + L after reset. This gives one probe every 4/L cycles on
   average and never more quads than the lanes take. At L = 3 the counter
   runs 6, 5, 4, 3, 6 in a stream, so three probes issue in every four
   cycles. With L < 4 the lane feed passes the quad's texels in order, at
   most L a cycle, so every quad spans two lane cycles (3 + 1, 2 + 2 or
   1 + 3 texels at L = 3) and occupies the lanes for 4/L cycles on
   average.

Coefficient commit
------------------

The registers hold a shadow set (coefficients, offsets and weights) and the
lanes use an active set. Writing CTRL.COMMIT sets a pending copy. The walker
then holds the next sample's first probe until every stage after setup (walk,
issue, read, gather, crossbar, lanes, bilinear, accumulate and normalize) is
empty. It copies the whole shadow set into the active set in one clk_core
cycle (``commit_take``) and resumes. If no sample is waiting, the copy happens
as soon as those stages are empty. Every sample therefore uses one set.

From an accepted COMMIT write until the copy, the AXI port takes no write
(axi_awready and axi_wready are 0) and STATUS.COMMIT_PENDING reads 1. Reads
still work. A core reset or an AXI reset cancels a pending copy. The outcome
for samples in flight is given in "Kemnay-TSU interface", section Requests that
meet.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Functional (func)
     - Scan shift (shift)
   * - clk_core
     - 841.7 ps (1.188 GHz)
     - 5 ns (200 MHz)
   * - clk_axi
     - 1683.4 ps, clk_core divided by two outside the block
     - 5 ns (200 MHz)

Every rising edge of clk_axi coincides with a rising edge of clk_core. The two
clocks are synchronous and every transfer between them is an ordinary timed
path. No clock is asynchronous, so the only synchronizers are the two reset
synchronizers.

Resets
------

rst_core_n and rst_axi_n are active low and may be asserted asynchronously.
Each goes through ``tsu_reset_sync`` in its own domain. Two flops sample the
port, so the port reaches no other flop, and trailing flops behind them delay
the domain's reset, two in the core domain and one in the AXI domain. The
second flop gives ``close`` (``core_close``, ``axi_close``) and the last one the
synchronized reset (``core_reset``, ``axi_reset``), all active high. Every other
flop resets synchronously from the synchronized reset, because the ASAP7 scan
flops have no asynchronous reset. A domain is in reset while its synchronized
reset is high. In scan_mode both outputs are the raw port, so the tester
controls them.

Counted from the first edge of its own clock that samples the port low:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Core domain
     - AXI domain
   * - close rises
     - edge 2
     - edge 2
   * - every ready and valid of the domain is 0
     - from edge 3
     - from edge 3
   * - synchronized reset rises
     - edge 4
     - edge 3
   * - the domain's registers reset
     - edge 5
     - edge 4

The release follows the same count from the first edge that samples the port
high, and close falls with the synchronized reset. Each ready and valid output
takes close into its next state, so it is 0 in every cycle of the synchronized
reset, the first one included, and no port takes a transfer at an edge at
which a reset clears the logic behind it. A transfer that a port takes up to
edge 3 is in progress when the reset comes, and completes or is lost as given
below.

A core reset alone does the following:

* It empties the skid buffer, the walker, the issue stage, the data pipeline
  and the result FIFO. Every accepted request whose result has not left
  on the result port is lost.
* It invalidates every tag and drops a fill in progress. The L1 side of the
  fill link shares this reset.
* It clears the four counters and the credit state.
* It restores the active coefficients, offsets and weights to their defaults.
  The shadow registers keep their values.
* It cancels a pending COMMIT. The AXI side sees the synchronized core reset
  and clears its own pending state.
* In B0, it clears STATUS.CONFLICT_SEEN.

While the synchronized core reset is asserted, req_ready, fill_req_valid,
fill_ready and res_valid are 0, and so are axi_awready, axi_wready and
axi_arready, because the commit and invalidate logic behind the AXI port is in
the core domain. The AXI readies take ``core_close`` into their next state. A
clk_axi edge comes at every second clk_core edge, and ``core_close`` leads
``core_reset`` by two clk_core edges, so the AXI readies are 0 from the first
clk_axi edge at which the synchronized core reset is high. A write or read
that the AXI side had accepted before the core reset completes normally with
its OKAY response. A COMMIT, INVALIDATE or STATUS clear that it carried is
cancelled if the reset catches it before the core acted on it.

An AXI reset alone does the following:

* It restores the AXI-side registers, the shadow coefficients, offsets and
  weights to their defaults.
* It drops any AXI transaction in progress, and no response is sent for it.
* It cancels a pending COMMIT.
* It leaves the active set at the lanes alone, so samples in flight and later
  samples keep using it. The counters, the tags, the pipeline and, in B0,
  STATUS.CONFLICT_SEEN are not touched.

While the synchronized AXI reset is asserted, every AXI ready and valid output
is 0. A COMMIT, INVALIDATE or STATUS clear whose write completes while
``axi_close`` is high is dropped, and the core side stops a pending copy from
the cycle in which ``axi_close`` rises.

The minimum reset lengths follow from three facts. Every flop of a domain
resets at the first edge that sees the synchronized reset, so one edge is
enough inside the domain. A handshake in flight between the domains is
cancelled only when the other domain has seen the synchronized reset at two of
its own edges. The synchronizer and its trailing flops delay the start and the
end of the reset alike, so they add nothing to the low time. close rises
before the synchronized reset and falls with it, so it needs no length of its
own. scan_mode bypasses all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum low time
     - Derivation
   * - rst_core_n
     - 4 rising edges of clk_core
     - the AXI side must see it at two clk_axi edges, and two clk_axi edges
       are four clk_core edges
   * - rst_axi_n
     - 4 rising edges of clk_axi (8 of clk_core)
     - the core side needs two clk_core edges, which is one clk_axi edge, and
       the AXI side needs one. The core reset's count of four own edges is
       kept, which covers both with margin.

The two resets can be released in any order.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - as in the clock table
   * - shift
     - 1
     - 1
     - both at 200 MHz

The table gives the tester's values. The shift mode's constraints leave
scan_en free, because the tester changes it between shift and capture, so
sign-off times it there as an input with 30% of the period as its budget, setup
and hold at SS and FF, to the SE pin of every scan flop and to the test enable
of every clock gate. In func mode it is held at 0. ``make scan-en-timing-REV``
reports the scan_en paths of a revision's final layout and fails on an SE pin
that it does not reach or on negative slack. Assertions over registers behind
a clock gate are off while scan_en is 1, because every gate is open in shift.

Scan and clock gating
=====================

The block is full scan. The flops are stitched into 16 chains after
placement, from scan_in[i] to scan_out[i]. Each chain holds flops of one clock
domain only, so no lockup latches are needed. In the RTL scan_in is unread and
scan_out is tied to 0.

Chains 0 to 14 hold the clk_core flops and chain 15 the clk_axi flops. The
tester shifts all 16 chains together, for as many cycles as the longest chain
has flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - A0 flops
     - B0 flops
   * - 0, 5 and 10
     - 559
     - 559
   * - 7
     - 560
     - 561
   * - 1 to 4, 6, 8, 9 and 11 to 14
     - 560
     - 560
   * - 15 (clk_axi)
     - 584
     - 584
   * - shift cycles a pattern
     - 584
     - 584

The chain rule for both revisions is:

* No spare flop is on a chain in A0. In B0 the conflict flag ``spare_0_flop``
  is on chain 7, and no other spare flop is on a chain.
* Once those B0 spare flops are taken out, the clk_core chains differ by at
  most one flop.
* The longest chain, and so the shift, is 584 flops in both revisions.

The floorplan check applies this rule to the A0 placement, the final A0
layout and the B0 layout.

Wide register groups that load rarely are clocked through ``tsu_clock_gate``,
which wraps the integrated clock gate ICGx1_ASAP7_75t_L. These groups are the
tag store (one gate per set), the reuse registers (one per bank), the result
FIFO entries, the shadow and active register sets and the skid entries. Each
gate's enable comes from a flop or from simple logic early in the cycle, to
keep the enable path short. Its test enable is scan_en, so every gate is open
in shift.

The SRAMs sit behind ``tsu_sram``, which wraps ``fakeram_256x64``. A read
returns data after the edge that latched the address, valid for the whole next
cycle. With ce_in at 0 the output is unknown, so rd_out must never be used in
the cycle after a cycle without a read.

Floorplan
=========

Outline
-------

The core is a 4:1 strip between the address and L1 cluster to the north and
the shader return path to the south. Its starting utilization (cells, taps and
macros over the core area) is 53%. The planned outline is derived below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Planned
   * - standard cells (about 50,000 placed)
     - 7,000 um2
   * - SRAMs, 12 x 16.72 um x 42 um
     - 8,427 um2
   * - total
     - 15,427 um2
   * - core area, total / 0.53
     - 29,110 um2
   * - height h, with width 4h, from 4h^2 = 29,110 um2
     - 85.3 um
   * - width
     - 341 um

The outline is fixed at RTL freeze, from the area measured in synthesis with
the same derivation. The figures above are planned, not measured.

Outline at RTL freeze
---------------------

The RTL was first frozen at two lanes. When the layouts at three and four
lanes showed that three lanes come nearest 50,000 placed cells (run record
"Run 10: lane count, again"), ``LANES`` was set to 3 and the RTL and the
outline were frozen again, because the two-lane outline would have started
the three-lane netlist at 56% utilization. The synthesis of the frozen RTL
(``make synth``, LANES = 3) gives the figures below, with every flop counted
at the area of its scan twin. The derivation keeps 0.4 points of the 53% for
the taps. The height is the
side of a 4:1 rectangle of that area, rounded to whole rows of 0.27 um, and
the width is the area over the height, rounded up to whole sites of
0.054 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - At RTL freeze
   * - standard cells, scan flops included
     - 7,070 um2
   * - SRAMs
     - 8,427 um2
   * - core area asked by 52.6% (53% less taps)
     - 29,461 um2
   * - core height, sqrt(29,461 / 4) = 85.82 um rounded to 318 rows
     - 85.86 um
   * - core width, 29,461 / 85.86 = 343.13 um rounded up to 6,355 sites
     - 343.17 um
   * - die, with a margin of 2.16 um on every side
     - 347.49 x 90.18 um
   * - die area
     - 31,337 um2
   * - utilization of the frozen core at the floorplan, taps included
     - 53%

The frozen strip is close to the planned 341 x 85.3 um. The macro row below
gives the SRAMs' share of its width.

Macro row
---------

The twelve SRAMs stand unrotated in one row against the north edge. Their pins
are on one long edge on M4. They are placed in mirrored pairs whose pin edges
face a common channel of 15 um. From west to east the row is:

    L0 L1, L2 L3, C0 C1, control gap, C2 C3, L4 L5, L6 L7

Ln is luma bank n and Cn is chroma bank 8 + n. The three western pairs stand
flush with the west edge and the three eastern pairs with the east edge. The
pairs take 12 x 16.72 + 6 x 15 = 290.6 um, so the control gap is the remaining
52.5 um of the 343.17 um width (at least 40 um). Luma banks 0 to 3 (y[1] = 0)
are on the west side and 4 to 7 on the east, so the top and bottom word rows of
a quad come from different sides. The chroma banks are nearest the middle. The
band south of the macros is 85.86 - 42 = 43.9 um tall.

Regions
-------

* The control gap holds the request skid, setup, walker, issue and fill
  request logic, directly under the request and fill pins.
* The tag store and the fill beat staging sit in the south band directly below
  the gap.
* Each bank's reuse registers and gather logic sit in its pair's channel. Each
  luma side sends only four candidate bytes per texel to the lanes, and each
  chroma bank sends two pairs.
* The south band holds the crossbar's final select, the lanes, the bilinear
  filter, the accumulator and the result FIFO at mid-length, above the result
  pins.
* The register block sits at the west end, beside the AXI, clock, reset and
  test pins.

.. image:: images/tsu_a0_floorplan.png
   :alt: A0 floorplan, SRAMs L0 to L7 and C0 to C3 along the north edge, standard cells coloured by unit
   :width: 100%

The final A0 layout, with the standard cells coloured by unit and the spare
islands marked. ``make images`` draws it from the final DEF.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Count
   * - north
     - request link, fill request and fill data
     - 416
   * - south
     - result link
     - 54
   * - west
     - AXI4-Lite, clocks, resets and test ports
     - 144
   * - east
     - none
     - 0

Signals route on M2 to M7. Request and fill nets cross the SRAMs on M5 and M7,
above the macros' obstructions on M1 to M4. M8 and M9 carry power only.

Clock tree
==========

The clk_core pin is on the west edge. Its trunk runs along the strip to a
balanced tree at mid-length. The SRAM clock pins are hung on the register
tree after the tree is built, with an early arrival where hold at the SRAM
inputs needs it (50 ps of hold in the typical-only SRAM Liberty). About 3,500
hold buffers were planned at the roughly 900 SRAM inputs. With the SRAM clocks
on the register tree, the three-lane layout needs about 1,100 in all (run
records in runs/).

clk_axi has a small tree over the register region. Its insertion delay there
is matched to that of clk_core within 30 ps, because every path between the
domains is timed with the edges aligned at the pins.

Power grid
==========

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps that cross
each SRAM's M4 rails, and an M8 and M9 mesh. The M9 straps are the block's
supply pins. No signal uses M8 or M9.

Static IR drop must stay within 3% on each rail at the power of the workload
run. That power counts each SRAM at its Liberty power and at 3 mW more, which
the sign-off limits add to every SRAM (36 mW for the twelve). The Liberty
charges 1.345 pJ at every clock edge whether or not the SRAM is enabled, about
3.2 mW at 1.188 GHz, and 0.13 mW of leakage, so each SRAM counts about 6.3 mW.
The document "Kemnay-TSU power figures" gives the parts of the power figure
for every revision. The SRAM Liberty has a typical corner only, so every IR
drop and power figure that rests on it is an estimate. Timing through the
SRAMs is derated by 10% at sign-off for the same reason.

Spare cells
===========

Spare islands are placed on a square grid over all standard-cell area,
channels included. The pitch is at most 20 um. On a square grid of pitch p,
the farthest point from any island is the centre of a square, at a Manhattan
distance of p/2 + p/2 = p, so every flop is within 20 um of an island as a
wire runs. One island sits inside the issue cluster and holds NOR2, AND2, OR2
gates and a spare scan flop for revision B0.

The islands hold mixed gates (NAND2, NOR2, INV, AND2, OR2, AOI22, OAI22,
XOR2, AO22, BUF) and 16 spare scan flops. The gates are sized at placement
to 2.2% of the standard-cell area then measured, because the clock tree and
hold repair add about 6% of cell area afterwards, and the gates must stay at
or above 2% of the routed standard-cell area. At three lanes that is about
1,600 gates, and they are counted in the cell budget.

The islands are placed after global placement and before clock tree
synthesis. Their inputs are tied on M2 or above, so that B0 can reconnect them
without touching M1. Their outputs are left open and they are marked
dont_touch.

Threshold voltage mix
=====================

SLVT cells must stay at or below 35% of all cells. LVT cells can be used
freely.

Revision B0
===========

Changes
-------

A0 ships without two changes, and B0 adds them by a metal-only respin of A0:

#. A chroma word that sits in a reuse register no longer counts toward the
   conflict stall. The stall term of each chroma bank becomes
   ``chroma_two_word AND NOT (chroma_hit_lo OR chroma_hit_hi)``.
#. STATUS bit 2 (CONFLICT_SEEN) records that a conflict stall occurred. It is
   set by a stall, cleared by a STATUS write or a core reset, and kept
   through an AXI reset. In A0 it reads 0.

The flag is a spare scan flop in the issue cluster with the next state::

    D = (Q or stall) and not (status_clear or core_reset)

Here ``status_clear`` is the STATUS write strobe and ``core_reset`` the
synchronized core reset. The flop's clock pin joins an ungated clk_core leaf
net beside it, so that it sees every stall cycle and every STATUS write. It
is spliced into the nearest clk_core scan chain, which is chain 7 in the
present layout (section Scan and clock gating).

The flag reaches the AXI read data register through ``status_read_sel``. The
read data register clears synchronously on the AXI reset, while the spare
logic enters its D input, so B0 also masks the flag with the synchronized AXI
reset. Without the mask a STATUS read that fires in the edge at which the AXI
reset acts would leave axi_rdata[2] at 1 while axi_rvalid is 0. In the RTL the
flag is a register of the core side of the register block, and STATUS bit 2
reads it in the read multiplexer. The STATUS write strobe runs about 184 um to
the flag and the flag about 189 um to the read logic. Two spare buffers repeat
each of these taps, so that no hop is longer than 96 um and no slew limit is
broken.

Metal-only rules
----------------

B0 rewires placed spare cells only. No cell is added or moved, and every layer
up to and including M1 must be XOR-clean against A0. The edit takes a spare
cell only while every flop within 20 um of it keeps another free spare of the
same type within 20 um, so that after B0 every flop still lies within 20 um
of a free spare of every type (the spare reach check of section
Verification). It chooses the eight gates of the chroma banks together, the
gate with the fewest such spares in reach first. The edit is a script on the
A0 database, and the matching RTL change is a patch applied to a copy of the
A0 RTL, so that the A0 database can still be rebuilt. B0 is signed off
under its own configuration, ``tsu_b0``, with the same limits.

B0's sign-off proves the B0 layout's netlist equal to a synthesis of the B0
RTL. Both that synthesis and A0's build the modules that hold the
multipliers, the lanes (``tsu_lane``), the bilinear filter
(``tsu_bilinear``) and the accumulator (``tsu_accumulate``), apart from the
rest of the block, each once and with nothing optimized across its ports,
and the rest flat. B0 leaves their text as it is, so both syntheses build
them alike, and the equivalence check meets the same multipliers on both
sides. Flat builds of the two texts put the filter's multipliers together
differently, and the check could not decide them.

.. image:: images/tsu_b0_eco.png
   :alt: B0 edit, the spare cells used and the rewired nets over the faded A0 floorplan
   :width: 100%

The B0 edit over the faded A0 layout, marking the 22 spare cells that B0
uses and the 53 nets that it rewires. ``make images`` draws it from the final
DEF.

Kept nets
---------

The nets that B0 taps exist by name in A0 and are kept through synthesis
(``(* keep *)``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Net
     - Module
     - Meaning
   * - ``chroma_two_word[3:0]``
     - ``tsu_issue``
     - chroma bank needs two words
   * - ``chroma_hit_lo[3:0]``
     - ``tsu_issue``
     - lower-column word is in a reuse register
   * - ``chroma_hit_hi[3:0]``
     - ``tsu_issue``
     - upper-column word is in a reuse register
   * - ``conflict_any``
     - ``tsu_issue``
     - OR over the banks' conflict terms
   * - ``stall``
     - ``tsu_issue``
     - the walker is held by a conflict this cycle
   * - ``core_reset``
     - ``tsu``
     - synchronized core reset, active high
   * - ``status_clear``
     - register block, core side
     - one-cycle STATUS write strobe
   * - ``status_read_sel``
     - register block, AXI side
     - read select of the STATUS register

The edit also takes two nets that it finds by their drivers rather than by
name: the AXI side's close at the output of the kit cell
``u_axi_reset_sync.g_trail.u_close_select``, whose instance name the
synchronizer fixes, and the ungated clk_core leaf net whose flops lie nearest the
issue-cluster spare flop (1.7 um away in the trial B0 run).

Margins
-------

B0 puts a NOR2 and an AND from an island up to 20 um away into each chroma
bank's two-word path, which adds about 50 to 100 ps at SS (95 ps on the worst
bank in the trial B0 run). The AND is an AND2, or where no AND2 may be taken
an AO22 whose second pair stays on the island's tie low (banks 2 and 3 in the
present layout). A0 therefore keeps these margins:

* Every ``chroma_two_word`` term keeps 120 ps of setup slack to the advance at
  SS.
* Every reuse hit (``chroma_hit_lo``, ``chroma_hit_hi``) arrives at least
  150 ps before the required time at its conflict-OR input. The hits have no
  timing path to the advance in A0, so no timing report shows this margin,
  and the B0 margin script measures it on every routed A0.

To keep these margins, the issue stage computes the chroma reuse hits and the
two-word terms of the next probe one cycle ahead and holds them in flops, so
they arrive about 100 ps after the clock. The conflict OR enters the advance at
its last gate. An assertion in ``tsu_issue`` compares the registered terms with
a direct recomputation from the issue register in every cycle of every
testbench run.

The B0 edit is tried on the A0 database (the trial B0 run) before A0 is
signed off.

Derivative tsu_l4
=================

The derivative ``tsu_l4`` is a full-layer block with the function of revision
B0 and four conversion lanes. It takes a new, longer strip of the same height
as A0 between the same neighbours, and it is laid out with the project's own
flow from synthesis on, not edited from the A0 database. It is signed off
under its own configuration, ``tsu_l4``, with limits of its own. Whatever this
section does not change is as in A0 and B0.

Function
--------

The RTL is the B0 RTL (the A0 RTL with the B0 patch, which ``make b0-rtl``
writes) with ``LANES = 4`` (``TSU_LANES=4``). The two B0 changes of section
Revision B0 are synthesized as ordinary logic. The conflict flag is an
ordinary flop of the register block's core side
(``u_regs_core.conflict_seen``), set from the issue stage's stall, and it
takes its own position on a clk_core chain like any other flop. No spare cell
is rewired, so the nets of section Kept nets need not survive by name, and the
derivative's flow keeps no net by name. Nothing else in the function changes.

The testbench is the released one, unchanged, run with ``+define+TSU_B0`` and
``+define+TSU_LANES=4``. It checks the throughput against 4N/L cycles, and its
reference model takes the lane count.

Outline
-------

The derivative is estimated at 53,000 placed cells (the four-lane layout of
run record "Run 10: lane count, again" placed 52,688), and its limits set the
cell ceiling at twice the estimate, 106,000.

The core height is fixed at A0's 318 rows (85.86 um), because the neighbours
to the north and south set the strip height. A0's rule, which takes the height
from the area, would give 321 rows and a die 91.0 um tall here. The width is
the core area at the starting utilization of 53% (0.4 points kept for the
taps, as in A0) over 85.86 um, rounded up to whole sites of 0.054 um. The area
comes from the derivative's own synthesis, with every flop counted at the
area of its scan twin.

The figures below are measured on the current RTL by the derivative's
synthesis (``make l4-synth``, 46,285 cells of which 9,157 are registers) and
its floorplan (``make l4-floorplan``). The outline is frozen at the
derivative's RTL freeze, with the same derivation, and the die area then
becomes a goal of its limits.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - tsu_l4
     - A0
   * - standard cells, scan flops included
     - 7,386.4 um2
     - 7,070 um2
   * - SRAMs
     - 8,426.9 um2
     - 8,427 um2
   * - core area asked by 52.6% (53% less taps)
     - 30,063 um2
     - 29,461 um2
   * - core height, 318 rows
     - 85.86 um
     - 85.86 um
   * - core width, 30,063 / 85.86 = 350.14 um rounded up to 6,485 sites
     - 350.19 um
     - 343.17 um
   * - die, with a margin of 2.16 um on every side
     - 354.51 x 90.18 um
     - 347.49 x 90.18 um
   * - die area
     - 31,969.7 um2
     - 31,337 um2

Pins
----

The pins keep A0's edges, order and layers (section Pins and layers), placed
by the same rule over the longer edges. The
request and fill links are on the north edge, the result link on the south
edge, and the AXI4-Lite port, the clocks, the resets and the test ports on the
west edge.

Floorplan and regions
---------------------

The SRAM row keeps A0's order and pairing, with the pairs flush to both ends::

    L0 L1, L2 L3, C0 C1, control gap, C2 C3, L4 L5, L6 L7

The added length therefore widens the control gap to 350.19 - 290.6 = 59.6 um
(52.5 um in A0). The south band is 85.86 - 42 = 43.9 um tall, as in A0.

The A0 layout placed the tag store about 65 um east of the control gap and
left an empty band under L5 to L7, while the lanes and the filter crowded at
mid-length. In the derivative one placement region holds the front end below
the control gap: the registers of the tag store (``u_front.u_tags``) and of
the fill staging (``u_front.u_fill``), with those of the request, walker and
issue stages that feed the tag compare and the fill, and every cell whose
loads or whose drivers all lie in the region already. The region is found by
a query of the placed SRAMs as the widest space between two of them in the
row (x 147.48 to 207.03 um of the die), from the core's south edge to the
row's halo, and other cells may share it; spare islands that stand in it join
it. The lanes then take the control gap itself and the south band west of the
region, and the filter, accumulator and FIFO the band to the east. The plan's
other placement, with the request, walker and issue stages in the gap itself
and only the tag store and fill staging below it, was tried and routed worse
(run record "Run 19: the derivative's outline").

A placement and global route at the derivative's outline was run before the
outline was frozen. With the region above, the routing stage's global route
ends with 90 tracks of overflow on the gcell edges along the gap's walls,
against 59 in A0 and against the aim of none, and the detailed router
leaves no violation (run record "Run 19: the derivative's outline"). The
outline was frozen at 350.19 x 85.86 um of core, 354.51 x 90.18 um of die,
31,969.7 um2.

.. image:: images/tsu_l4_floorplan.png
   :alt: tsu_l4 floorplan, the same SRAM row in a longer strip, the front end below the control gap
   :width: 100%

The final layout of ``tsu_l4``, with the tag store, fill staging, request,
walker and issue stages below the control gap. ``make images`` draws it from
the final DEF.

Clock and power
---------------

The clock plan is A0's (section Clock tree). The clk_core tree serves the
registers, and the SRAM clock pins are hung on the register tree with an early
arrival where hold at the SRAM inputs needs it. Where the layout shows that
the early arrival is not needed, the plan is amended with the measured reason.
The insertion delay of clk_axi is matched to that of clk_core within 30 ps.
Insertion delay and skew are tabled for each clock and group from the routed
layout.

Measured on the final layout with extracted wires (own check clock_skew,
``make checks CHECK_STAGE=l4``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - clock
     - group
     - late mean
     - late skew
     - early mean
     - early skew
   * - clk_core
     - registers
     - 322.1
     - 45.0
     - 163.3
     - 24.2
   * - clk_core
     - port registers
     - 320.6
     - 33.2
     - 163.4
     - 15.8
   * - clk_core
     - transfer registers
     - 321.9
     - 19.3
     - 160.9
     - 10.8
   * - clk_core
     - SRAMs
     - 305.5
     - 25.4
     - 156.6
     - 12.9
   * - clk_axi
     - registers
     - 325.7
     - 12.3
     - 169.8
     - 5.8

clk_axi meets clk_core at the transfer registers within 3.9 ps late and
9.0 ps early (limit 30 ps). The SRAM clocks aim 40 ps ahead of the
registers' mean and arrive 16.6 ps ahead (late) and 6.7 ps ahead (early),
the nearest that the tree's leaves beside the SRAM pins gave. The plan
is amended by that measurement: hold at the SRAM inputs is met with 12.9 ps
to spare at the fast corner (``u_datapath.g_luma[4]`` bank, address pin 2),
so the larger lead is not needed.

The power grid is A0's (section Power grid). Static IR drop must stay within
3% on each rail, with the SRAMs counted as in that section.

Spare cells
-----------

The spare islands follow A0's rules (section Spare cells): mixed spare gates,
16 spare scan flops, and every flop within 20 um of an island as a wire runs.
The clock tree and hold repair add about 6% of cell area after placement, so
the gates are sized at 2.2% of the placed standard-cell area, and the 2% is
measured on the routed layout.

The derivative's placement sized 131 gate sets (1,703 gates) in 82 islands
for 7,626.0 um2 of placed cells, and added 16 spare scan flops; 13 islands
stand in the front-end region. On the routed layout the spare gates take
168.1 um2, 2.13% of 7,877.3 um2 of standard cells, and every flop lies
within 17.0 um of a free spare gate of every type (floorplan check and own
check spare_reach on the final layout; spare map ``handoff/spare_map_tsu_l4.txt``).

Scan chains
-----------

The chain rule is A0's (section Scan and clock gating). The flops are stitched
into 16 chains. Chains 0 to 14 hold the clk_core flops and differ by at most
one flop, and chain 15 holds the clk_axi flops. No spare flop is on a chain,
as in A0. The conflict flag is an ordinary clk_core flop on its chain. The
chain lengths and the shift cycles come from the routed layout.

On the routed derivative chains 0 to 14 hold 571 or 572 flops and chain 15
holds the 584 clk_axi flops, so a pattern shifts for 584 cycles, as in A0;
9,153 scan flops in all (chain table ``handoff/scan_chains_tsu_l4.txt``).

Timing and latency
------------------

The clocks, modes, uncertainties, on-chip variation, corners and port budgets
are A0's (section Targets). SLVT cells must stay at or below 35% of all cells.

At four lanes the walker issues a probe in every cycle, and the lane feed
passes each quad straight through, lane n taking texel n. The walker's advance,
with its conflict and reuse check, stays within one cycle. In B0 the chroma
reuse hits feed that advance, and in the derivative this path is timed as
ordinary logic, so the B0 margins of section Margins do not apply. The
20-entry result FIFO covers the credit loop at one sample a cycle.

The latency budget is 18 cycles for an isotropic hit without a conflict, and
one more cycle for each further probe. As in A0 it applies to a sample with
nothing ahead of it (section Pipeline and latency, where the table is drawn
for four lanes and gives 16 cycles). A sample queued behind a longer one still
waits for the walker at any lane count. For example, an 8-probe sample
accepted at e0 holds the setup register until e8, so a 1-probe sample accepted
at e1 loads setup at e9 and returns after 16 + 7 = 23 cycles.
"Kemnay-TSU interface", section Latency and throughput, gives the latency at
four lanes and the measured cycles.

Performance
-----------

At three lanes one sampler filters 891 million isotropic hits a second, 89.5%
of a full-screen 4K120 layer (995 million). Four lanes give a hit rate of one
isotropic sample a cycle, 1,188 million a second. Whether one sampler sustains
the layer depends on the fills. One fill is outstanding at a time and stalls
the walker about 18 cycles even when the L1 side answers at once, and a 4K
frame needs at least 32,400 tile fills. The sustained rate is therefore stated
from a performance run (``make perf``), which streams a full 4K frame through
the RTL with a modelled L1 latency of 0, 16 and 32 cycles at three and four
lanes.

The run (run record "Run 17: a full 4K frame through the RTL") does not meet
the layer in the headline order, 16 x 16 pixel tiles in rows. At four lanes
one sampler reaches 980 million samples a second with an L1 that answers at
once (98.5% of 995 million), 866 million (87.0%) with 16 cycles of L1
latency and 761 million (76.5%) with 32. Three lanes reach 772, 699 and 629
million. The order takes about three fills a texture tile, and each fill
costs the walker about 16 cycles plus the L1 latency. Larger screen tiles
meet the layer at four lanes: 32 x 32 tiles at an L1 latency of 0 (1,039
million), 64 x 64 tiles up to 16 (1,000 million). A second outstanding fill
(about 1,000 million at N = 0) or a prefetch (980 to 1,017 million at any N)
would be needed in the headline order; both change the function and are not
part of the derivative.

Derivative tsu_l4p
==================

The derivative ``tsu_l4p`` is ``tsu_l4`` with a front end that looks tiles up
ahead of the walker. It keeps a queue of probes that have passed lookup,
requests the fills of later probes while earlier probes still issue, and
writes the fill beats into the banks without draining the pipeline. It is a
full-layer block in an outline of its own, signed off under its own
configuration, ``tsu_l4p``. Whatever this section does not change is as in
``tsu_l4`` (section Derivative tsu_l4).

Function
--------

The RTL is the B0 RTL at ``LANES = 4`` (``TSU_LANES=4``) in which the front
end is replaced. The files of the new front end stand in ``rtl/l4p/``, one
module per file. ``tsu_front`` keeps its ports, so the top level and every
other unit are the B0 files unchanged. The front end holds these units.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Work
   * - ``tsu_request``, ``tsu_walker``
     - B0's, unchanged (request buffer, setup and walk)
   * - ``tsu_lookup``
     - tag store with pending bits, tag compare of the walk register, victim
       choice and line allocation
   * - ``tsu_references``
     - reference count of each slot
   * - ``tsu_miss_queue``
     - lines allocated at lookup and not yet requested, in lookup order
   * - ``tsu_probe_queue``
     - probes that have passed lookup, in order, in two SRAMs behind the SRAM
       wrapper
   * - ``tsu_issue``
     - B0's issue stage, fed by the head of the probe queue, with the wait
       for filled slots and the bank arbitration against fill beats
   * - ``tsu_fill``
     - fill requests from the miss queue and beat writes without a drain

For a stream whose texture contents do not change in the L1 while it runs,
the results, their values and their order, are those of B0, and the
reference model of the released testbench applies unchanged. The registers
are B0's. The fill link keeps its contract: one fill outstanding, and 12 beats
in order after each request. What differs at the ports is listed in
"Kemnay-TSU interface", section Fills ahead (tsu_l4p).

Pipeline and latency
--------------------

The table gives the pipeline of ``tsu_l4p`` for a sample with nothing ahead of
it, in the notation of section Pipeline and latency. Every stage from e5 on is
the stage of ``tsu_l4`` two edges later.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Work before it
   * - e0
     - request register
     - capture
   * - e1
     - setup
     - first probe position, N, weight row, tag
   * - e2
     - walk
     - probe position, tile window, needed mask, weight, flags
   * - e3
     - lookup register
     - lookup: tag compare, slots, line allocation, references taken
   * - e4
     - queue head
     - probe queue, bypassed while it is empty
   * - e5
     - issue
     - wait for filled slots, reuse terms of the next probe
   * - e6 to e17
     - bank address to result output register
     - as e4 to e15 of ``tsu_l4``

res_valid is therefore sampled high at e18, and the hit latency of an
isotropic sample without a conflict is 18 cycles, the budget. Each further
probe adds one cycle.

Lookup
------

The tag store holds the 64 lines of section Lines and tags. Each way has a
22-bit key, a valid bit and a pending bit. A way is valid from its allocation
until it is chosen as a victim or an INVALIDATE clears it, and pending from
its allocation until the last beat of its fill is written.

The walk register's probe compares the four tiles of its window against the
valid keys, as in A0. A needed tile that matches a valid way hits, pending or
not. If every needed tile hits, the probe moves to the lookup register with
its four slots, and a reference is taken on the slot of each needed tile.

If a needed tile misses, the probe stays in the walk register, and the
compare's result is registered. In the next cycle the first missing tile in
window order takes a victim way of its set. Allocation thus starts from
flops, not from the compare. The victim is chosen round-robin among the ways
of the set that are not referenced and not pending. The set's 2-bit pointer
starts at way 0 after reset and moves to the way after the chosen one. The
way's key is written, valid and pending are set, and the line joins the miss
queue one edge later. The probe compares again in the cycle after the
allocation, so a probe with k missing tiles spends 2k cycles in allocation.
Lookup waits, with the probe in the walk register, while the set of its first
missing tile has no free way or the miss queue is full, counting the line
that is on its way in.

A probe never needs two ways of one set, because its four tiles lie in four
different sets. A set whose four ways are all referenced frees a way once
the queued probes ahead reach the gather stage, and a queued probe issues
once its fills complete in lookup order, so lookup cannot wait forever.

References
----------

A slot is referenced from the lookup of a probe that needs it until that
probe's last words have been loaded into the gather and reuse registers (the
gather edge, e8 for a probe with nothing ahead). Only then can the slot be
chosen as a victim. Its fill can start at the earliest two edges after the
allocation, since the line joins the miss queue one edge after it, and the reuse registers of the victim slot are cleared at that
start. No read of the victim is therefore queued or in flight, and no reuse
register can still take a word of it, when its beats are written.

Each slot has a 10-bit reference count. The count of each slot that a probe
needs is raised by one once, at the edge after the probe enters the lookup
register, and lowered by one at that probe's gather edge, and both can happen
in one cycle. Until its count is raised, the victim choice treats the slots
of the probe in the lookup register as referenced, so the count itself never
sits behind the compare. At most 512 probes wait in the queue's SRAMs and 7
in its buffers, and the lookup register, issue, bank address, SRAM and gather
stages hold one each, so a count never exceeds 524, below 1,023.

Miss queue
----------

The miss queue holds up to eight lines in lookup order, each as its fill
request line (texture, level, tile y and x) and the victim way. A full queue
makes lookup wait.

Probe queue
-----------

A probe that has passed lookup waits in the probe queue until it issues. A
queued probe takes 63 bits, so two probes share one 128-bit word of two
256 x 64 SRAMs, which gives 512 probes in the SRAMs. The word of a probe is
given below. The sets of the window's other three tiles follow from the
first tile's set, because the window's columns and rows are consecutive.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Bits
     - Width
     - Field
   * - [15:0]
     - 16
     - sample tag
   * - [16], [17]
     - 2
     - first and last probe of the sample
   * - [26:18]
     - 9
     - probe weight
   * - [34:27], [42:35]
     - 16
     - fx, fy
   * - [46:43], [50:47]
     - 8
     - x0 and y0 within the tile
   * - [54:51]
     - 4
     - set of window tile (0, 0)
   * - [62:55]
     - 8
     - way of each window tile, tile (c, r) at [56+2(c+2r):55+2(c+2r)]

The plan held the sample tag back in the result FIFO's entry. That would
reserve an entry at lookup and limit the queue to 20 samples, too few to
cover one fill at 32 cycles of L1 latency, so the tag stays in the probe word
and the result credit is taken at issue, as in ``tsu_l4``.

The SRAMs' single port alternates between a write cycle and a read cycle.
Probes arriving from the lookup register are paired in a tail buffer and
written a word at a time. Words are read ahead into a head buffer, which
holds the probes that issue sees. One probe can enter and one leave in each
cycle. While the SRAMs hold no word, a probe passes from the lookup register
straight to the head buffer, so the queue adds one edge (e4) to the latency of
a lone sample. A probe never overtakes an older one.

The tail buffer holds two probes and the head buffer five, so the queue holds
519 probes. While the head probe waits for a fill, the block therefore takes
524 isotropic samples in all, the waiting one included, and no more: 519 in the
queue, one each in the lookup, walk and setup registers, and two in the
request buffer. req_ready then stays low until the fill completes.

Issue
-----

The head probe issues as in ``tsu_l4`` once every slot that it needs is
filled (not pending). Bank addresses, conflicts, the reuse registers, the two
B0 changes, the result credits and the lane-rate counter are those of
``tsu_l4``. The probe's slots go down the pipeline with it, and its references
end at the gather edge.

Fill
----

The fill unit takes the oldest line of the miss queue, raises its request and
holds it until the transfer. One fill is outstanding at a time. At the start
of a fill the reuse registers that hold a word of the victim slot are cleared
and no other. Nothing is drained. Each accepted beat is registered and
written to its four banks in the next cycle, as in ``tsu_l4``, and the way
turns from pending to filled with the write of the last beat.

The banks have one port, so a beat may not be written in a cycle in which
issue reads any of its four banks. fill_ready is raised for a cycle only in a
fill's beat phase, and in a cycle in which fill_ready is high, issue reads none
of the banks that the next beat writes. A probe that needs one of them waits
that cycle. The fill unit keeps fill_ready low while issue reads those banks,
for at most 4 cycles a beat: fill_valid is never high with fill_ready low for
more than 4 consecutive cycles. After the last beat the next line of the
miss queue is requested.

Coefficient commit and STATUS
-----------------------------

The copy of a pending COMMIT waits, besides the conditions of section
Coefficient commit, until the walk register, the lookup register, the probe
queue and issue are all empty. Every probe of a sample therefore uses one
coefficient set, also when a probe of the sample waits in the queue for a
fill. STATUS.IDLE is 1 when, besides the conditions of the interface, the
lookup register, the probe queue, the miss queue and the fill unit are empty.
STATUS.FILL_BUSY is 1 while a fill is in progress or a line waits in the miss
queue.

INVALIDATE clears every valid bit. Lookups from the next cycle on miss and
allocate again. Pending bits, reference counts, the miss queue and the probe
queue are kept, so a probe that has passed lookup completes with the line that
it reserved there, and a pending fill completes its writes with its way left
invalid.

Core reset clears the valid and pending bits, the victim pointers, the
reference counts, the miss queue and the probe queue, and drops a fill in
progress, as in ``tsu_l4``.

Size
----

The front end adds two SRAMs, fourteen in all. The plan estimated about
7,000 added cells and 60,000 placed cells, and the limits set the cell ceiling
at 120,000. The derivative's synthesis (``make l4p-synth``, run record "Run 22:
tsu_l4p, first synthesis and outline") gives 57,623 cells, 11,338 more than
``tsu_l4``'s 46,285.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Estimate (cells)
     - tsu_l4p
     - tsu_l4
   * - reference counts (``u_references``), 64 x 10 bits with their update
     - 3,500
     - 4,409
     - none
   * - lookup (``u_lookup``), against the tag store
     - 1,000 more
     - 4,729
     - 3,624
   * - miss queue (``u_miss_queue``), 8 lines
     - 600
     - 510
     - none
   * - probe queue control, tail and head buffers, bypass
       (``u_probe_queue``, SRAMs aside)
     - 1,500
     - 3,436
     - none
   * - issue and fill
     - 400 more
     - 3,084
     - 2,904
   * - logic of the front end outside its units
     - none
     - 5,411
     - 3,488
   * - added in all
     - 7,000
     - 11,338
     -

The probe queue's buffers hold seven probes of 63 bits with their waiting
masks, and the head buffer's read-out takes most of its logic. The front end's
glue grew with the waiting masks and the reserved-slot decode that keep the
head-filled check and the victim choice on flops.

Outline
-------

The outline follows the rule of section Outline at RTL freeze: a 4:1 strip at
the starting utilization of 53% (0.4 points kept for the taps), from the
derivative's own synthesis with all fourteen SRAMs and every flop at the area
of its scan twin, with the height in whole rows and the width in whole sites.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - tsu_l4p
     - tsu_l4
   * - standard cells, scan flops included
     - 9,025.9 um2
     - 7,386.4 um2
   * - SRAMs
     - 9,831.4 um2 (14)
     - 8,426.9 um2 (12)
   * - core area asked by 52.6%
     - 35,850 um2
     - 30,063 um2
   * - core height, sqrt(area / 4) in whole rows
     - 94.77 um (351 rows)
     - 85.86 um (fixed)
   * - core width, area over height in whole sites
     - 378.324 um (7,006 sites)
     - 350.19 um
   * - die, with a margin of 2.16 um on every side
     - 382.644 x 99.090 um
     - 354.51 x 90.18 um
   * - die area
     - 37,916.2 um2
     - 31,969.7 um2

The outline is frozen at these figures, and the die area (at most 37,917 um2)
is a goal of the derivative's limits.

Floorplan
---------

The SRAM row keeps ``tsu_l4``'s order and pairing, with the queue's two
SRAMs as a mirrored pair in the control gap, back to back with C0 C1 and the
low SRAM, which takes the older probe of a word, to the west::

    L0 L1, L2 L3, C0 C1, Q0 Q1, open gap, C2 C3, L4 L5, L6 L7

That leaves 39.2 um of the gap open for the request and fill wires. The
register block and the reset synchronizers take a region 35 um wide at the
west end of the south band, beside the AXI4-Lite, clock, reset and scan pins,
and the placement density is 0.55 so that the cells spread over the whole
length. No region holds the front end: the front end is 40% of the block,
and ``tsu_l4``'s region below the gap packed the rest into the middle of the
strip. Each scan chain starts and ends at the flop of its domain nearest to
its scan ports, within 20 um, after the clock tree as before it.

A placement and global route at the outline were run before it was frozen,
for three positions of the queue pair (run record "Run 22: tsu_l4p, first
synthesis and outline"). The plan's position left the least overflow, 29
tracks at the pair's own pin channel, against 46 at the east of the gap and
51 in its middle. On the final layout the routing stage's global route ends
with 27 tracks, and 10 after its repair, against the aim of none; the
detailed router leaves no violation.

.. image:: images/tsu_l4p_floorplan.png
   :alt: tsu_l4p floorplan, a 4:1 strip with the queue SRAMs Q0 and Q1 in the control gap and the registers at the west end
   :width: 100%

The final layout of ``tsu_l4p``, with the probe queue's SRAMs in the control
gap and the register block beside the west pins. ``make images`` draws it
from the final DEF.

Clock, power and spares
-----------------------

The clock plan is ``tsu_l4``'s. Routing slowed the clk_axi delay chain at
the west pins by 29 ps more than its estimate, so the chain aims one buffer
(25 ps) early at the clock tree. Measured on the final layout with extracted
wires (own check clock_skew, ``make checks CHECK_STAGE=l4p``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - clock
     - group
     - late mean
     - late skew
     - early mean
     - early skew
   * - clk_core
     - registers
     - 301.9
     - 48.3
     - 156.7
     - 26.4
   * - clk_core
     - port registers
     - 313.2
     - 34.2
     - 159.7
     - 25.9
   * - clk_core
     - transfer registers
     - 306.2
     - 39.9
     - 161.8
     - 25.4
   * - clk_core
     - SRAMs
     - 291.3
     - 58.0
     - 152.9
     - 22.6
   * - clk_axi
     - registers
     - 325.5
     - 26.5
     - 163.1
     - 14.1

clk_axi meets clk_core at the transfer registers within 20.2 ps late and
1.7 ps early (limit 30 ps). The SRAMs are clocked 10.6 ps ahead of the
registers' mean (late), and hold at their inputs is met with 6.5 ps to spare
at the fast corner, so the larger lead of the plan is not needed, as in
``tsu_l4``. Static IR drop reads 1.11% on VDD and 1.29% on VSS (limit 3%) at
the workload run's power of 115.0 mW, with the fourteen SRAMs counted as in
section Power grid. The SRAMs take 88.7 mW of it, 42.0 mW of that the limits'
addition, and the standard cells 26.3 mW (release 1.2 sign-off run, run record
"Run 25: release 1.2").

The spare gates are sized at 2.2% of the placed cell area, as in
``tsu_l4``: 2,181 spare cells in 85 islands, whose gates take 2.11% of the
routed cell area, with 16 spare scan flops, and every flop lies within
19.0 um of a free gate of every type (spare map
``handoff/spare_map_tsu_l4p.txt``). SLVT cells are 17.6% of all cells.
Chains 0 to 14 hold 681 or 682 clk_core flops and chain 15 the 584 clk_axi
flops, so a pattern shifts for 682 cycles (chain table
``handoff/scan_chains_tsu_l4p.txt``).

Performance
-----------

``make perf`` streams a full 4K frame of isotropic level-0 samples through
``tsu_l4`` and ``tsu_l4p`` side by side, with the L1 answering each fill
request after N cycles, and checks every result against the reference model
(run record "Run 23: a full 4K frame with fills ahead (tsu_l4p)"). A
full-screen 4K120 layer needs 995.3 million samples a second.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Order, 16 x 16 pixel tiles
     - N = 0
     - N = 16
     - N = 32
     - N = 64
   * - ``tsu_l4``, million a second
     - 980.4 (98.5%)
     - 865.5 (87.0%)
     - 761.1 (76.5%)
     - 613.2 (61.6%)
   * - ``tsu_l4p``, million a second
     - 1,070.5 (107.5%)
     - 1,070.4 (107.5%)
     - 1,070.5 (107.5%)
     - 965.6 (97.0%)

``tsu_l4p`` meets the layer in 16 x 16 and 8 x 8 pixel tiles up to 32 cycles
of L1 latency and in 32 x 32 and 64 x 64 tiles up to 64. It misses it in
scan-line order at any latency and in 16 x 16 tiles at 64 cycles.

The derivative's testbench measures the same figure over a band of the frame
in its workload run (``FIGURE layer_pct``). The band is one row of 16 x 16
pixel tiles, pixels x 0 to 3839 and y 1072 to 1087 (61,440 samples), taken in
the headline order from reset, one request a pixel with u = 256 x, v = 256 y,
no step, level 0 and texture 0, offered in every cycle with res_ready high.
The L1 holds fill_valid low for 32 cycles after each request transfer and
then offers the 12 beats back to back. The cycles run from the first request
transfer to the last result transfer. Every row of tiles takes the same
number of cycles, and the band reads 107.25% against 107.55% for the whole
frame, within one point.

Derivative tsu_l4p_lp
=====================

The derivative ``tsu_l4p_lp`` is ``tsu_l4p`` at lower power. Its ports show
the function of ``tsu_l4p`` in every cycle, and it keeps the outline, core,
pins and macro positions of ``tsu_l4p``. It is signed off under its own
configuration, ``tsu_l4p_lp``, whose locked limits are those of ``tsu_l4p``
with a power goal added. A0, B0, ``tsu_l4`` and ``tsu_l4p`` stay as released,
and their RTL, DEF and GDS do not change. Whatever this section does not
change is as in ``tsu_l4p`` (section Derivative tsu_l4p).

The RTL is that of ``tsu_l4p`` with its SRAMs and its conditionally loaded
registers clocked through gates. The derivative's files stand in
``rtl/l4p_lp/``, and the released wrappers ``tsu_sram`` and
``tsu_clock_gate`` are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Work
   * - ``tsu_sram_gated``
     - SRAM wrapper of the derivative. It clocks ``fakeram_256x64`` through
       the gate below, and ce_in stays the SRAM's enable.
   * - ``tsu_sram_clock_gate``
     - the SRAM's clock gate, ICGx5_ASAP7_75t_L, enabled by the SRAM's
       enable, with scan_en as its test enable
   * - ``tsu_bank``, ``tsu_probe_queue``
     - the units of ``tsu_l4p`` with ``tsu_sram_gated`` in place of
       ``tsu_sram``
   * - the other units of ``rtl/l4p_lp/``
     - copies of the units of ``tsu_l4p``, in which registers are clocked
       through ``tsu_clock_gate`` (section Register clock gating)

Power target
------------

``power_mw`` must stay at or below 80.0 mW in the workload run of the bench,
30.4% below the 115.0 mW of ``tsu_l4p`` in the sign-off run of release
1.2.1. The locked limits hold this goal. Every other target of ``tsu_l4p``
stands. An isotropic hit already takes the full 18 cycles of its latency
budget, so no cycle may be added on the hit path.

The SRAM Liberty charges 1.345 pJ at every rising and every falling edge of
an SRAM's clock pin, whether or not the SRAM is enabled. That is 3.195 mW an
SRAM at 1.188 GHz, and 44.7 mW for the fourteen clock pins of ``tsu_l4p``.
In the workload run the luma banks are enabled in 5.8 to 12.8% of cycles
(7.8% on average), the chroma banks in 15.3% and the queue SRAMs in 86.5%.
When each SRAM's clock is gated by its enable, its clock pin is charged in
enabled cycles only, which saves about 35.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - SRAMs
     - Count
     - Enabled
     - Saved at the clock pins (mW)
   * - luma banks
     - 8
     - 7.8%
     - 8 x 3.195 x (1 - 0.078) = 23.6
   * - chroma banks
     - 4
     - 15.3%
     - 4 x 3.195 x (1 - 0.153) = 10.8
   * - probe queue
     - 2
     - 86.5%
     - 2 x 3.195 x (1 - 0.865) = 0.9
   * - all
     - 14
     -
     - 35.3

Note that this saving rests on the SRAM Liberty, which charges its clock-pin
energy at every edge. An SRAM that stopped its own clock while disabled would
show part of the saving without the gate. The figure is therefore what the
gate gains against this Liberty's model of the SRAM.

The budget by part follows, in mW. The SRAMs keep a floor of 53.5 mW, so the
standard cells and the new gates together must stay at or below 26.5 mW. The
plan takes them to 24 mW or less, from the clock tree and from register clock
gating, and so expects about 77.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Part
     - tsu_l4p
     - tsu_l4p_lp, planned
   * - SRAM clock pins
     - 44.7
     - about 9.5
   * - SRAM other pins and switching
     - 0.2
     - 0.2
   * - SRAM leakage
     - 1.8
     - 1.8
   * - added by the limits, 3 mW an SRAM
     - 42.0
     - 42.0
   * - SRAMs in all
     - 88.7
     - 53.5
   * - standard cells and gates, leakage included
     - 26.3
     - at most 24 (26.5 allowed)
   * - ``power_mw``
     - 115.0
     - at most 80.0

The standard cells of ``tsu_l4p`` divide as below, each class with its
leakage. The four classes add up to 26.30 mW, and the class table of
"Kemnay-TSU power figures" must add up to ``power_mw`` in the same way for
the derivative.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Cells
     - mW
   * - clock buffers and inverters
     - 998
     - 4.72
   * - clock gates
     - 99
     - 0.38
   * - flops
     - 10,822
     - 10.55
   * - logic
     - 54,197
     - 10.65
   * - all
     - 66,116
     - 26.30

The power document gives ``tsu_l4p_lp`` beside ``tsu_l4p`` by part, by unit
and by class, with the enable duty of each SRAM and the activity at its clock
pin. The figures of the derivative's sign-off run follow.

In the sign-off run ``l4p-lp-1`` (run record "Run 27: tsu_l4p_lp, power
recovery"), ``power_mw`` is 77.03 mW, in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - tsu_l4p
     - tsu_l4p_lp
     - Difference
   * - SRAMs, Liberty
     - 46.71
     - 11.40
     - -35.31
   * - added by the limits
     - 42.00
     - 42.00
     - 0
   * - clock buffers
     - 4.72
     - 4.05
     - -0.67
   * - clock gates, SRAM gates included
     - 0.38
     - 0.45
     - +0.07
   * - flops
     - 10.55
     - 8.47
     - -2.09
   * - logic
     - 10.65
     - 10.67
     - +0.03
   * - ``power_mw``
     - 115.01
     - 77.03
     - -37.97

The standard cells and gates take 23.63 mW, within the plan's 24 mW.
9,812 of the 10,806 clocked flops sit behind one of 160 gates, against 7,751
behind 99 in ``tsu_l4p``.


SRAM clock gating
-----------------

Each SRAM is clocked through a gate of its own in ``tsu_sram_gated``. The
gate's enable is the SRAM's enable, which is a read or a fill write in a bank
and a read or a write in the probe queue. Its test enable is scan_en, so the
gate is open in shift and the SRAMs see every shift clock, as in
``tsu_l4p``. ce_in stays connected to the same enable.

The gate cell is ICGx5_ASAP7_75t_L. The released gate cell, ICGx1, cannot
drive an SRAM clock pin. The pin takes 25 fF in the SRAM Liberty, and with
about 3 fF of wire ICGx1 gives a rise transition of 325 ps at SS against the
SRAM Liberty's limit of 227 ps, with 158 ps of delay. A gate shared by the
two queue SRAMs (about 53 fF) would also exceed ICGx1's maximum capacitance
of 46 fF. ICGx5, whose maximum is 92 fF, drives one SRAM pin with a rise
transition of 72 ps and a delay of 56 ps at SS.

The figures below were computed with OpenSTA from the LVT sequential Liberty
of each corner and the SRAM Liberty. One gate drives an SRAM clock pin and
3 fF of wire (28 fF in all), with a transition of 30 ps at CLK and at ENA.
Wire delay is not included. The enable setup time is the gate's clock-gating
setup check against the rising edge of CLK. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - ICGx5, delay from CLK rising
     - 56.2
     - 40.1
     - 30.3
   * - ICGx5, delay from CLK falling
     - 52.5
     - 38.9
     - 30.2
   * - ICGx5, output transition, rising
     - 72.0
     - 47.4
     - 34.7
   * - ICGx5, output transition, falling
     - 53.1
     - 38.2
     - 29.8
   * - ICGx5, enable setup time
     - 52.3
     - 37.0
     - 29.8
   * - ICGx1, delay from CLK rising
     - 157.7
     - 103.5
     - 73.0
   * - ICGx1, output transition, rising
     - 325.1
     - 209.4
     - 148.8

In ``tsu_l4p`` each SRAM clock pin is clocked 10.6 ps ahead of the registers'
mean, and hold at the SRAM inputs is met with 6.5 ps to spare at FF. A gate
hung at the SRAM's released tap would delay the SRAM clock by at least its own
delay, 30 ps at FF, and break hold at several hundred SRAM inputs. The
floorplan script therefore places each gate beside its SRAM's clock pin, by a
query of the placed SRAMs, and the gate's clock input is taken from a tree net
that arrives earlier by the gate's delay. The gate takes the place of the
buffer that drives each SRAM clock pin in ``tsu_l4p``. Each SRAM pin then
keeps its released lead on the registers, and the SRAM's own inputs keep
their released timing. The tap leads the registers' mean by the gate's delay
and the SRAM's lead together.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - SRAM clock budget (ps)
     - SS
     - TT
     - FF
   * - gate delay, CLK rising
     - 56.2
     - 40.1
     - 30.3
   * - SRAM pin ahead of the registers' mean, as released
     - 10.6
     - 10.6
     - 10.6
   * - gate's tap ahead of the registers' mean
     - 66.8
     - 50.7
     - 40.9

The sign-off run's clock table gives each SRAM pin's lead on the registers,
and its hold check at FF confirms it.

Measured on the final layouts with extracted wires (``make
sram-clock-tables``), the fourteen SRAM pins of ``tsu_l4p_lp`` lead the
registers' mean by 12.3 ps on average at SS (-9.5 to 31.4 ps) and 6.5 ps at
FF, against 10.5 ps and 3.8 ps in ``tsu_l4p``. The worst hold slack at an
SRAM input at FF is 6.8 ps, against 6.5 ps in ``tsu_l4p``. The run record
tables each SRAM.


Read data
---------

The SRAM model drives its read port unknown after an edge at which ce_in is
0 (section Scan and clock gating). With the gate, no such edge reaches the
SRAM in func mode, and the read port holds the word of the last enabled edge.
The port therefore differs from that of ``tsu_l4p`` only in the cycle after a
cycle without an enable. The banks and the probe queue select their reuse or
held words by registered flags that are unchanged (``read_q`` and the
registered selects in a bank, ``read_pending`` in the probe queue), so they
take no word from the port in that cycle, and no output changes. In shift the
gate is open and the port behaves as in ``tsu_l4p``.

Enable timing
-------------

Both enables of a bank leave registers. The read enable comes from the issue
stage's bank read register and the fill write from the fill unit's beat
register, and the OR of the two stands in the bank. The path to the far banks
(L0 and L7, up to about 250 um of wire) now ends at the gate's enable pin,
whose clock arrives ahead of the SRAM's by the gate's delay. The budget at SS
follows, with the register and OR delays computed like the gate figures above
(SDFHx1 and OR2x2, LVT, without wire).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS
     - ps
   * - clock period
     - 841.7
   * - setup uncertainty
     - -25.0
   * - on-chip variation, 5% of about 300 ps of insertion delay on each side
     - about -30
   * - gate's tap ahead of the registers' mean
     - -66.8
   * - gate's enable setup time
     - -52.3
   * - bank read register, clock to output
     - -57.8
   * - enable OR in the bank
     - -22.3
   * - left for the wire and its repeaters
     - about 588

The bank read register can itself be clocked late within the registers' skew
(48.3 ps late in ``tsu_l4p``), so about 550 ps stay for the wire. The enable
path is closed by placement and sizing. No copy of the enable register is
placed at the banks, because such a copy would carry the wire into the issue
stage's one-cycle decision path. No cycle is added before a read.

Register clock gating
---------------------

Registers of four bits or more that load under a condition are clocked
through ``tsu_clock_gate``, in the derivative's copies of the units that
change. Each gate's enable is the register's load condition, or a wider
condition that comes straight from registers while the register keeps its own
load condition inside, and its test enable is scan_en, as for the released
gates of section Scan and clock gating. A register keeps the free clock where
its load condition is high in nearly every cycle, where a gate would cost more
than the flops save (about 3.8 uW a gate against 1.3 to 1.5 uW a flop on the
free clock, at TT in the workload run of ``tsu_l4p``). The enables of the
walker, the request buffer and the issue register follow the lookup's tag
compare or the queue's head take, which settle about 200 ps before the gates
need them at SS. The enable duties below were
measured in the workload run of the bench on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 20

   * - Unit
     - Registers behind one gate
     - Gates
     - Bits
     - Enable duty
   * - references
     - counts and flags of one set of four slots
     - 16
     - 44
     - 14.7% each
   * - miss queue
     - one entry
     - 8
     - 28
     - 0.1% each
   * - lookup
     - valid, pending, pointers, miss line and way
     - 1
     - 188
     - 2.8%
   * - fill
     - slot and request; fill address
     - 2
     - 33, 8
     - 2.2%, 13.6%
   * - issue
     - one luma bank's shadow and bank address
     - 8
     - 16
     - 3.4% on average
   * - issue
     - one chroma bank's shadows, bank address and older bit
     - 4
     - 25
     - 11% on average
   * - issue
     - issue register and two-word terms; slot fields and read slots
     - 2
     - 79, 79
     - 88.6%
   * - probe queue
     - one tail entry
     - 2
     - 63
     - 43% each
   * - walker
     - setup register; walk register
     - 2
     - 100, 99
     - 88.6%
   * - request
     - head entry; spare entry
     - 2
     - 97, 97
     - 88.6%, 9.3%

The probe queue's head entries (open 92.8% of cycles) and its pointers, and
the registers that reload every cycle (wait bits, credits, hit registers,
bank read flags, counts) keep the free clock. The data path units, the banks'
registers, the register block and the reset synchronizers are B0's files. The
data path's registers already sit behind gates in ``tsu_l4p`` (enabled in
88.6% of the workload's cycles by the stage valids, 1.2% for the lanes'
settings), so their files are unchanged. The power document gives, by unit,
the share of flops behind a gate and the mean enable duty of their gates, for
``tsu_l4p`` and ``tsu_l4p_lp``.

Clock tree
----------

The clk_core tree is built for power as well as skew. In ``tsu_l4p`` the tree
holds 998 clock buffers and inverters, which take 4.72 mW, and its 99 clock
gates take 0.38 mW. The tree builder's settings are chosen by comparing the
derivative's buffer count and clock power with these figures, at the skew and
timing that sign-off needs. The SRAM gates join the tree at their taps
(section SRAM clock gating). The insertion delay of clk_axi stays matched to
that of clk_core within 30 ps.

Two settings of the tree builder were compared with its default on the
placed derivative, by the clock buffer count and the clock power that the
router estimates at the clock tree stage (SS, default activities): sink
clusters of up to 24 sinks within 50 um, and of up to 32 within 70 um. They
gave 1,019 and 1,040 buffers against 1,062, but 4.52 and 4.68 mW of clock
power against 4.62, a tree about 30 ps later, and more logic power after
repair in the same estimate. The default settings were kept. In the sign-off run the tree holds
1,068 clock buffers, which take 4.05 mW against 4.72 mW in ``tsu_l4p``,
because the gated branches switch less.


Floorplan
---------

The derivative takes the outline of ``tsu_l4p`` (core 378.324 x 94.77 um,
die 382.644 x 99.090 um, 37,916.2 um2) and its pins, with the same layers,
shapes and positions. The abstract of ``tsu_l4p_lp`` therefore differs from
that of ``tsu_l4p`` only in its name. A check of the project's own compares
the two abstracts and fails on any pin that differs, and it must be seen to
fail once on a moved pin. The SRAMs keep the positions of ``tsu_l4p``, and a
macro moves only on the figures of a trial placement. The fourteen SRAM gates
stand beside the SRAM clock pins.

Two aims of ``tsu_l4p`` stay open. The global route should leave no overflow
at the queue SRAMs' pin channel (10 tracks in ``tsu_l4p`` after repair), and
hold at FF should keep more margin than the +0.4 ps of ``tsu_l4p``.

Verification
------------

The bench of ``tsu_l4p`` (section Testbench of tsu_l4p) is locked as
released and is the bench of ``tsu_l4p_lp``. Its twelve runs and their
checks apply unchanged, and its workload run gives the activity for the power
goal. The coverage and mutant bars of the sign-off command hold on this bench,
with the mutants drawn over the derivative's files.

The port comparison (``make compare-l4p-lp``) runs the twelve runs on
``tsu_l4p`` and on ``tsu_l4p_lp`` with a trace of every output of ``tsu``,
and fails when the traces differ at any clk_core edge of any run. It must be
seen to fail once on a revision whose ports were changed on purpose
(``make compare-l4p-lp-bad``).

Note that a gate whose enable is stuck high changes no output. The bench,
the port comparison and the mutant runs cannot see it, and only the power
goal and the enable duties of the power document show it.

The electrical check of the sign-off run covers the transition at the SRAM
clock pins, its hold check at FF covers the SRAM inputs, and its setup report
holds the paths that end at the gates' enable pins.

In the sign-off run ``l4p-lp-1`` all twelve runs pass on the RTL and on
both netlists, coverage reaches 100% of lines and branches, and the mutant
draw over the derivative's files gives 29 of 30 and 20 of 20. The survivor is
``tsu_l4p``'s mutant 27 in the derivative's issue stage. Its proof (``make
proof-l4p-lp-mutant27``) turns each gate of the stage into a load enable on
the clock with scan_en low, and passes under the same premise as on
``tsu_l4p``. The premise is checked in the twelve runs (``make
bench-l4p-lp-premise``). The port comparison finds every output equal at all
306,336 clk_core edges of the twelve runs.


Derivative tsu_l4p_lp_hs
========================

The derivative ``tsu_l4p_lp_hs`` is ``tsu_l4p_lp`` closed at 1.30 GHz, the
clock of the GPU's faster speed grade, which raises every sampler's texture
rate by 9.4%. Its ports show the function of ``tsu_l4p_lp`` (and so of
``tsu_l4p``) in every cycle. It keeps the outline, pins and macro positions
of ``tsu_l4p``, so it drops into the same slot of the chip floorplan. It is a
separate revision, signed off under its own configuration,
``tsu_l4p_lp_hs``. A0, B0, ``tsu_l4``, ``tsu_l4p`` and ``tsu_l4p_lp`` stay
as released, and their RTL, DEF and GDS do not change. Whatever this section
does not change is as in ``tsu_l4p_lp`` (section Derivative tsu_l4p_lp).

The RTL starts from the files of ``tsu_l4p_lp`` and stands in
``rtl/l4p_lp_hs/``. You can move logic across registers inside the
feed-forward pipeline of the lanes, the filter and the result path, and you
can rewrite a structure, but no path seen at the ports may gain or lose a
cycle, and the walker's advance stays a one-cycle decision.

Targets of the speed grade
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Value
     - Checked by
   * - clocks
     - clk_core 1.30 GHz (769.2 ps), clk_axi 650 MHz (1538.4 ps) divided by
       two outside the block with rising edges aligned, scan shift 200 MHz
       (5 ns) on every clock. Corners, uncertainty and OCV as in section
       Targets.
     - sign-off timing
   * - port budgets, unchanged
     - request 340 ps in and 420 ps out, fill 380 ps and 420 ps, result
       420 ps in (res_ready) and 340 ps out, AXI4-Lite 840 ps each way, test
       ports 30% of their clock
     - sign-off timing
   * - ``power_mw``
     - at most 83.4 mW in the workload run at 769.2 ps
     - sign-off power
   * - bench figures
     - layer figure at least 100% at 32 cycles of L1 latency, hit latency at
       most 18 cycles, at least 99% of the stated 4N/L cycles
     - bench run workload
   * - die area
     - at most 37,917 um2
     - sign-off
   * - static IR drop
     - 3% per rail, with 3 mW added to each SRAM
     - sign-off power grid check
   * - Vt mix
     - SLVT at most 35% of cells
     - Vt mix script
   * - spare cells
     - 2% of standard-cell area, 16 scan flops, every flop within 20 um of
       an island
     - spare coverage script
   * - modes
     - func and shift, full scan, clock gating
     - sign-off timing, scan shift simulation

The port budgets are the requirements' external delays. They stand for the
neighbours' logic and wire, which a faster clock does not shorten, so they
are not scaled with the period. The block's own share of every port path
shrinks by the whole 72.5 ps that the period loses (145 ps on clk_axi).

The power goal keeps the energy a cycle of the goal of ``tsu_l4p_lp``. Only
the part that follows the clock is scaled. The 42.0 mW that the limits add
for the SRAMs and the 1.8 mW of SRAM leakage are not::

    (80.0 - 42.0 - 1.8) x 1.30 / 1.188 + 43.8 = 39.6 + 43.8 = 83.4 mW

The locked bench converts cycles into samples a second at 1.188 GHz. At the
new clock its layer figure is therefore unchanged in cycles, and the real
rate is 9.4% higher, about 117% of a full-screen 4K120 layer in place of
107%. Wherever the figure is reported, the real rate must be given beside
it. An isotropic hit already takes all 18 cycles of its budget, so no cycle
may be added on the hit path.

Stage budgets
-------------

At SS, 744.2 ps of the 769.2 ps period stay after the 25 ps of setup
uncertainty. From that, each kind of path also pays its own items. A
register launches about 60 ps after its clock, and a register needs about
20 ps of setup. The clock tree reaches the registers at about 300 ps, so 5%
OCV charges about 15 ps where the two ends share a late branch and about
30 ps where their common point lies near the root, as on the crossbar's
230 um runs and the enables to the far banks. Such paths also see more skew
between their leaves, and about 15 ps is kept for it. A register clock
gate's enable is checked against a clock about 100 ps ahead of the
registers, with about 50 ps of setup. An SRAM launches 218 ps after its
clock, taken as 240 ps with 10% derating. A port path starts or ends at its
external delay, and the budget counts from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Path at SS
     - Taken from 744.2 ps
     - Left for logic and wire
   * - register to register, late common branch
     - 60 + 20 + 15
     - about 650 ps
   * - register to register, common point near the root
     - 60 + 20 + 30 + 15 of skew
     - about 620 ps
   * - register to a register gate's enable
     - 60 + 50 + 100 + 15
     - about 520 ps
   * - SRAM launched
     - 240 + 20 + about 25 of OCV
     - about 460 ps
   * - port paths
     - the external delay (420, 380 or 340), from 769.2 ps
     - 349 ps at res_ready and the ready outputs, 389 ps at the fill inputs,
       429 ps at the request inputs and result data outputs

The port budgets are 769.2 ps less the external delay. The uncertainty, the
register's setup or clock to output, and any lead of the register's clock on
the mean arrival still come off them.

Starting point
--------------

The failing endpoints were counted on the signed-off layout of
``tsu_l4p_lp`` (release 1.3) with its sign-off parasitics and its own
constraints at the new clocks, by ``scripts/endpoint_classes.tcl``. The
script loads one slow corner and the extracted wires, as sign-off does. At
841.7 ps the same count gives +17.7 ps, the sign-off figure of
``tsu_l4p_lp``. At 769.2 ps, 588 endpoints fail, with a worst slack of
-54.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Failing endpoints
     - Worst slack (ps)
   * - lanes, matrix terms and chroma products
     - 451
     - -54.8
   * - result FIFO
     - 53
     - -25.9
   * - bilinear filter (``filter_rgb``)
     - 45
     - -41.3
   * - accumulator
     - 27
     - -50.6
   * - walker setup stage (``setup_x``, ``setup_y``)
     - 5
     - -20.9
   * - fill (``fill_claim``, ``fill_ready``)
     - 4
     - -38.0
   * - register block event counters
     - 2
     - -17.8
   * - probe queue
     - 1
     - -2.8
   * - all
     - 588
     - -54.8

The worst register paths are the lanes' matrix multiply-add and the filter's
weighted sum. After about 60 ps of clock to output they hold about 705 ps of
logic and wire, mostly a chain of six to eight full-adder cells (FAx1, 50 to
78 ps each at SS) and its carry-propagate tail. Against 650 ps, they are
about 55 ps of logic too long.

The result FIFO and fill endpoints are port paths. They start at res_ready
(external delay 420 ps) and fill_valid (380 ps) and end at registers whose
clocks arrive up to about 47 ps ahead of the mean arrival from which the port
budgets count. The counter path is a ripple increment of about 20 OR gates,
and the walker path is about 12 full adders from the request buffer's head.
No SRAM input fails, and no gate enable fails, but the walker's register
gates ``u_setup_gate`` and ``u_walk_gate`` keep only 0.2 ps and 3.6 ps at
their enables. The walker's advance is one cycle by design, and it drives
both enables.

Arithmetic depth
----------------

Each arithmetic stage is built to a depth that its budget allows. Partial
products are cut first (Booth recoding where an operand is a programmed
coefficient, shifts and adds where it is a fixed siting weight), the rows
are reduced by a tree of 3:2 compressors, and a parallel-prefix adder
finishes the sum. A stage that ends with its carry-propagate add fits the
620 ps budget as follows, with recoding and partial-product select, four
levels of 3:2 compression at about 65 ps, and a 28-bit parallel-prefix adder
of five levels at about 25 ps::

    620 - 80 - 4 x 65 - 5 x 25 = 155 ps left for the clamp, fan-out and wire

With every full adder at the slowest figure of 78 ps, the four levels take
312 ps and about 100 ps are still left. Four levels reduce at most nine rows
to two, so at most nine rows may enter the tree of a stage that ends in its
final add. A stage that ends in carry-save form has room for about six
levels, which reduce up to 28 rows to two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Depth from the budget
   * - upsample (e8)
     - The siting weights 1, 2 and 3 are shifts and adds. At most six rows
       of 8-bit chroma and the offset take four levels and a 12-bit add.
   * - matrix (e9, e10)
     - Three products of a 14-bit coefficient give 21 radix-4 rows, and
       with the negation bits, the output offset and the rounding constant
       26 rows. e9 selects the rows and takes them to at most nine (three
       levels), and e10 takes the other four levels, the 28-bit add and the
       clamp.
   * - bilinear (e11, e12)
     - Because 256 - f = (255 - f) + 1, a weighted pair is nine rows, one
       for each bit of the fraction (choosing between the two values) and
       the first value once more. H0 and H1 fit e11 with their 20-bit adds.
       The vertical sum has ten rows with its rounding constant, so it takes
       five levels, about 530 ps with its 28-bit add, which e12 still
       holds.
   * - accumulate (e13) and normalize (e14)
     - The running sum is a loop of one probe a cycle, which retiming cannot
       shorten. It is kept in carry-save form, so the weight's nine rows and
       the sum's two take five levels and no carry chain. Its
       carry-propagate add moves to e14, ahead of the rounding and clamp.

The RTL of ``rtl/l4p_lp_hs/`` builds the stages as follows. No stage was
added, and every output keeps its cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - As built
   * - lane settings
     - Each coefficient is stored as seven radix-4 digits when the settings
       load. A constant row per channel (output offset, the digits'
       negation bits, sign corrections and the rounding half) is summed by
       two full-adder levels and a 28-bit Kogge-Stone adder and loaded once,
       the cycle after the last settings load, while the lanes are empty.
   * - lane upsample
     - 3a + 3b + c + d - 8 x offset in three full-adder levels and a 12-bit
       Kogge-Stone adder.
   * - lane products
     - 21 digit rows through five full-adder levels to three 28-bit words,
       registered in carry-save form. No carry-propagate add.
   * - lane sum and clamp
     - The three words and the constant row in two full-adder levels, a
       28-bit Kogge-Stone adder and the clamp.
   * - bilinear
     - Unchanged arithmetic, which synthesis builds. The probe weight is
       registered three times, one copy a channel, to cut its fan-out into
       the accumulator.
   * - accumulate
     - The running sum is held as sum and carry words. Nine product rows
       and the two sum rows take five full-adder levels.
   * - normalize
     - One full-adder level with the rounding constant, a 24-bit
       Kogge-Stone adder and the saturation.

Other classes
-------------

Each other class is fixed at the cause that its paths show. The Vt mix is
left to synthesis and repair, which placed SLVT on 12.8% of the cells, below
the 18.4% of ``tsu_l4p_lp``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Fix
   * - result FIFO
     - Synthesis had folded the late res_ready into the read mux, and it
       drove over 50 loads. The head word, the next read index and both next
       counts are now formed from registers ahead of res_ready, which only
       selects at the end, through four copies of the load enable.
   * - fill
     - Every outcome is formed from registers for both values of fill_valid
       and of fill_req_ready, and the port inputs only select.
   * - register block event counters
     - Each counter carries byte by byte. A registered flag per low byte
       says that the byte is all ones, so the carry into a byte is an AND of
       flags. Every count reads as before at every edge, which a proof of
       the project shows (``make proof-l4p-lp-hs-counters``).
   * - walker setup stage
     - The first-probe and step sums are separate parallel-prefix adders,
       and the select behind them is a term of registers that equals the
       late take signal whenever the setup gate is open.
   * - walker register gates
     - The advance logic keeps its one cycle. The enables are rewritten so
       that the late miss term gates only their last product.
   * - request and probe queue
     - The request head's next state is formed for both values of the take
       signal, which selects last. The probe queue indexes its pending bits
       with the SRAM word's own bits and counts its words from registers.

Clock tree
----------

The insertion delay at SS sets the OCV charge on every path, so the tree is
built shallower wherever the floorplan allows it. The run record tables
insertion delay, skew and OCV charge beside those of ``tsu_l4p_lp``. The
SRAM clock pins keep a lead on the registers, with hold at the SRAM inputs
met at FF (section SRAM clock gating). The enables of the register and SRAM
gates are timed against the gates' early clocks. Setup repair and
timing-driven placement hold scan_en low, as for ``tsu_l4p_lp``, because
repair otherwise chases the gates' scan_en paths. Sign-off times scan_en in
shift mode, at 5 ns with its 30% budget (section Modes).

Power budget
------------

``tsu_l4p_lp`` signs off at 77.03 mW. Unchanged at 1.30 GHz it scales to
about 80.2 mW, which leaves about 3.2 mW of the goal for the speed work.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mW
   * - ``tsu_l4p_lp`` scaled to 769.2 ps
     - about 80.2
   * - data path sizing, buffers and arithmetic (lanes, filter, accumulator
       and result FIFO take 13.0 mW now)
     - at most 2.0
   * - clock tree
     - at most 0.7
   * - hold buffers and the front end
     - at most 0.5
   * - ``power_mw``
     - at most 83.4

Standard-cell leakage is 0.2 mW at TT, 0.14 mW of it in 11,700 SLVT cells,
so the Vt mix costs almost nothing in power. A later clock tree costs power
twice, in its own buffers and in the repair that its OCV charge calls for,
so its timing and power are judged together. Each attempt is judged at
placement and at global route both by the failing endpoints by class at
769.2 ps and by a power estimate with the workload's activity, and the run
record keeps both. A target that three different, well-founded attempts miss
stays listed in the README with its best figure and what limits it, and
hand-off goes on from the best routed database.

Floorplan
---------

The derivative takes the outline of ``tsu_l4p`` (core 378.324 x 94.770 um,
die 382.644 x 99.090 um), its pins with the same layers, shapes and
positions, and its macro positions. Its abstract equals that of ``tsu_l4p``
except for its name. A macro or a unit's region moves only on the figures of
a trial placement. The lanes' region lies under the SRAM row that feeds it.

The global route of ``tsu_l4p_lp`` leaves 48 tracks of overflow after
repair, and the aim here is none. Replayed from its clock tree database
(``scripts/trace_overflow.tcl``), all 48 are horizontal: 39 over the probe
queue's second SRAM (x 179 to 196 um) and 9 along its pin edge and above it.
Above an SRAM's blockage, M6 is the only horizontal layer, and the nets that
cross there join the queue's pins in the channel to the logic east of the
pair, besides the fill data that runs along the row to every bank. The speed
grade keeps less of M6 in reserve in the global route (0.15 in place of
0.25), which the detailed router has room for.

Verification
------------

The locked bench of ``tsu_l4p`` (section Testbench of tsu_l4p) is the bench
of this revision. The sign-off command runs its twelve runs with
``+period_ns=0.7692``. The bench rounds each clock phase to a whole
picosecond, so its clock runs at 769 ps, and its figures are counted in
cycles. The mutant bars hold on this bench, with the mutants drawn over the
derivative's files. A survivor that the bench cannot catch is answered by a
proof of the project's own or stays listed. The premise of the issue
stage's proof is checked in the twelve runs (``make
bench-l4p-lp-hs-premise``).

The port comparison (``make compare-l4p-lp-hs``) runs the twelve runs on
``tsu_l4p`` and on ``tsu_l4p_lp_hs`` with a trace of every output of
``tsu``, and fails when the traces differ at any clk_core edge of any run.
It must be seen to fail once on a copy whose ports were changed on purpose
(``make compare-l4p-lp-hs-bad``). The abstract of the derivative is compared
with that of ``tsu_l4p`` and must differ in its name only. The final netlist
is proved equal to the RTL by the equivalence checker.

The derivative is signed off under its own configuration, whose locked
limits hold the clocks and power goal above and every other limit and goal
of ``tsu_l4p_lp``, with its own design description, build folder, and
hand-off views and reports named for the revision. ``make signoff`` builds
and signs off all six revisions.

Derivative tsu_l4p_lp_hs_ar
===========================

The derivative ``tsu_l4p_lp_hs_ar`` is ``tsu_l4p_lp_hs`` recovered into a
smaller outline. The texture unit of the next chip gives each of its twelve
samplers a slot 10% smaller than that of ``tsu_l4p``, and this revision fills
that slot. Its ports show the function of ``tsu_l4p_lp_hs`` (and so of
``tsu_l4p``) in every cycle, and it keeps the clocks, port budgets and power
goal of ``tsu_l4p_lp_hs``. Only the outline, the pin positions and the layout
inside change. It is signed off under its own configuration,
``tsu_l4p_lp_hs_ar``. A0, B0, ``tsu_l4``, ``tsu_l4p``, ``tsu_l4p_lp`` and
``tsu_l4p_lp_hs`` stay as released, and their RTL, DEF and GDS do not change.
Whatever this section does not change is as in ``tsu_l4p_lp_hs`` (section
Derivative tsu_l4p_lp_hs).

The RTL is that of ``tsu_l4p_lp_hs``, file for file unchanged, and the
revision's design description lists the same files. If a unit must change to
fit the outline, its new file stands in a folder of its own, and a proof of
the project must show it equal to the unit of ``tsu_l4p_lp_hs`` at its
outputs in every cycle from reset. That proof must be seen to fail once on a
copy of the unit changed on purpose. The port comparison alone would not show
a fault that no bench run reaches, such as a counter's byte carry that only a
count past 255 uses.

Targets of the revision
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Value
     - Checked by
   * - die area
     - at most 34,100 um2, 10.1% below the 37,916.2 um2 of ``tsu_l4p``
     - sign-off
   * - outline
     - a 4:1 strip, die width over height 3.8 to 4.2 (``tsu_l4p``: 3.86)
     - floorplan check script
   * - clocks
     - clk_core 769.2 ps, clk_axi 1538.4 ps, scan shift 5 ns, as in
       ``tsu_l4p_lp_hs``
     - sign-off timing
   * - port budgets, unchanged
     - request 340 ps in and 420 ps out, fill 380 ps and 420 ps, result
       420 ps in (res_ready) and 340 ps out, AXI4-Lite 840 ps each way, test
       ports 30% of their clock
     - sign-off timing
   * - ``power_mw``
     - at most 83.4 mW in the workload run at 769.2 ps
     - sign-off power
   * - bench figures
     - layer figure at least 100% at 32 cycles of L1 latency, hit latency at
       most 18 cycles, at least 99% of the stated 4N/L cycles
     - bench run workload
   * - static IR drop
     - 3% per rail, with 3 mW added to each SRAM
     - sign-off power grid check
   * - routing layers
     - signals up to M7, power on M8 and M9
     - sign-off, floorplan check script
   * - Vt mix
     - SLVT at most 35% of cells
     - Vt mix script
   * - spare cells
     - 2% of standard-cell area, 16 scan flops, every flop within 20 um of
       an island
     - spare coverage script
   * - modes
     - func and shift, full scan in 16 chains, clock gating
     - sign-off timing, scan shift simulation

Besides the targets, the run record of the revision's closure measures four
aims against the signed-off ``tsu_l4p_lp_hs`` (sign-off run l4p-lp-hs-1).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Aim
     - Value
     - ``tsu_l4p_lp_hs``
   * - ``power_mw`` in the workload run
     - at most 80.64 mW
     - 80.64 mW
   * - standard-cell area after routing
     - at most 10,907 um2
     - 10,907 um2
   * - global-route overflow after repair
     - none
     - 8 tracks, at the probe queue's second SRAM
   * - hold slack at FF
     - above +0.5 ps
     - +0.5 ps

Outline
-------

The outline is the chip's slot, not one sized from the revision's own
synthesis. It starts from a 4:1 die just under the goal, about 369.0 x
92.4 um (34,096 um2), whose core inside the margins is 364.68 x 88.08 um.
That core is 326.2 rows of 0.27 um by 6,753.3 sites of 0.054 um, so both are
rounded down to whole rows and whole sites. Rounding the height up to 327
rows instead would give a die 92.61 um tall and about 34,173 um2, over the
goal.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - tsu_l4p_lp_hs_ar
     - tsu_l4p_lp_hs
   * - core height, whole rows of 0.27 um
     - 88.020 um (326 rows)
     - 94.770 um (351 rows)
   * - core width, whole sites of 0.054 um
     - 364.662 um (6,753 sites)
     - 378.324 um (7,006 sites)
   * - core area
     - 32,097.5 um2
     - 35,853.8 um2
   * - die, with a margin of 2.16 um on every side
     - 368.982 x 92.340 um
     - 382.644 x 99.090 um
   * - die area
     - 34,071.8 um2
     - 37,916.2 um2
   * - die against ``tsu_l4p``
     - 10.1% smaller
     - the same
   * - die width over height
     - 4.00
     - 3.86

The outline is frozen at these figures in the revision's flow settings. The
die area (at most 34,100 um2) is a goal of its locked limits, and the
floorplan check reads the die ratio.

Utilization
-----------

The released outlines were each set at the requirements' starting
utilization of 53%, from the revision's own first synthesis (sections
Outline at RTL freeze and Derivative tsu_l4p, Outline), and A0 and B0 keep
it. This revision's outline is fixed by the chip instead, so its utilization
follows from the slot and is a figure of its own. The floorplan check reads
it in place of 53%.

The table puts the speed grade's areas into the new core: 19,843 um2 of
cells, taps and SRAMs at the floorplan stage of its signed-off layout, and
after routing the 10,907 um2 of standard cells of sign-off run l4p-lp-hs-1
with the SRAMs' 9,831.4 um2.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Utilization (cells, taps and SRAMs over the core)
     - tsu_l4p_lp_hs_ar
     - tsu_l4p_lp_hs
   * - at the floorplan
     - about 61.8%
     - 55.3%
   * - after routing
     - about 64.6%
     - 57.8%

To start at 53% in this core, the cells and taps of the floorplan would have
to fit in 7,180 um2, 28% less than the speed grade's 10,012 um2. At 53% they
would need a core of about 37,440 um2, larger than that of ``tsu_l4p``. No
area recovery reaches that without cutting function.

Budget
------

The SRAMs keep their size, so the standard cells lose most of the room. The
figures below hold the speed grade's areas and ``tsu_l4p``'s SRAM row (the
pairs flush with the ends of the strip, the queue pair at the west of the
control gap) in the new core.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - tsu_l4p_lp_hs_ar
     - tsu_l4p_lp_hs
   * - SRAMs, 14 of 16.720 x 42.000 um (9,831.4 um2), share of the core
     - 30.6%
     - 27.4%
   * - standard cells at 10,907 um2, share of the core
     - 34.0%
     - 30.4%
   * - standard cells over the core outside the SRAMs
     - 49.0% of 22,266 um2
     - 41.9% of 26,022 um2
   * - SRAM row, 14 x 16.72 um, share of the core's width
     - 234.1 um, 64.2%
     - 234.1 um, 61.9%
   * - control gap between the third and fourth pair, with 15 um channels
     - 74.0 um
     - 87.7 um
   * - gap left open beside the probe queue's pair
     - 25.6 um
     - 39.2 um
   * - south band under the SRAM row
     - 46.02 um
     - 52.77 um

The core is 13.7 um narrower, and the pair channels and the control gap
must give that up between them. With the channels kept at 15 um, all of it
comes from the gap. The south band loses 6.75 um of its height, and a wire
along the strip is about 3.6% shorter.

Pins
----

Every port keeps its edge and its layer, and on each edge and layer the
order of the pins is that of ``tsu_l4p``. Request and fill pins stand on the
north edge, result pins on the south edge, and the AXI4-Lite, clock, reset
and test pins on the west edge. The positions move with the shorter edges.
``scripts/pin_table_scale.py`` writes the revision's pin table from that of
``tsu_l4p``.

* North pins keep their offsets from the middle of the die, scaled by the
  ratio of the spans over the chroma pairs and the control gap (170.9 um
  against 184.6 um).
* South pins keep their offsets from the middle of the die.
* West pins are scaled from the core's lower edge into the height below the
  SRAM row. L0's lower edge falls from 54.91 um to 48.14 um of die height,
  and the pins stay below its halo, at 47.06 um. They need about 8 um each
  of M4 and M6 at two tracks a pin.
* Each pin centre is snapped to its layer's track and kept at least two
  tracks from the pin before it on its edge and layer.

The interfaces of ``tsu_l4p`` are interleaved along the edges (fill request
pins among the fill data, resets and scan_mode among the AXI4-Lite read
pins), and pins on the two layers of an edge can lie a few nanometres apart,
so the order is kept and checked per edge and layer, not per interface or per
edge. The abstract differs from that of ``tsu_l4p`` by design. A check of the
project's own compares, for each edge and layer, the sequence of pin names
with that of ``tsu_l4p`` and fails on a swapped pair. It must be seen to fail
once on a table with a swapped pair.

Floorplan trials
----------------

Routing is the hazard of the smaller outline. The overflow that
``tsu_l4p_lp_hs`` keeps lies over the probe queue's second SRAM and along
its pin edge, where 65 of the 125 nets through the overflowing edges carry
the fill's write data to three banks across the row (run record "Run 29:
tsu_l4p_lp_hs, closure at 1.30 GHz"). Over an SRAM only M6
runs along the strip, because the SRAMs block M1 to M4. Before the SRAM row
is fixed, at least two arrangements are placed and globally routed in the new
outline, for example the queue pair moved beside the banks that its probes
feed, or a band of standard-cell rows between the SRAM row and the north
edge as a channel along the strip. Each is judged by its overflow by place,
its failing endpoints by class at 769.2 ps and a power estimate with the
workload's activity.

Three were built: the speed grade's arrangement, the queue pair on the east
side of the gap, and a north band of 16 rows (4.32 um). The speed grade's
arrangement had the least power (80.55 mW), the best slack after routing and
11 tracks of overflow, 9 of them over the queue's second SRAM. The queue pair
on the east side moved the overflow onto C1 and the gap's north mouth (20
tracks), and the north band cost the lanes and filter in the south band
35 ps (run record "Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller
slot"). The revision keeps the speed grade's arrangement. Its global route
keeps 0.20 of each layer's tracks in reserve and 0.10 on M6, in place of
0.25 and 0.15, which leaves 1 track of overflow after repair with the
detailed router clean.

.. image:: images/tsu_l4p_lp_hs_ar_floorplan.png
   :alt: tsu_l4p_lp_hs_ar's final layout by unit in the smaller outline
   :width: 90%

The final layout of ``tsu_l4p_lp_hs_ar`` by unit, drawn from its final DEF
by ``make images``, with the SRAM clock gates marked.

Clock structure
---------------

The clock structure of section Clock tree has not been built in any
revision so far, and each takes the tree builder's own tree. In
``tsu_l4p_lp_hs`` that tree reaches the registers at a mean of 353.2 ps late
at SS with a spread of 47.7 ps, and takes 5.28 mW of clock power (run record
"Run 29: tsu_l4p_lp_hs, closure at 1.30 GHz"). This revision builds the
planned structure as one attempt. A buffered trunk runs from the west
clk_core pin to the middle of the strip. From there a balanced tree runs
along the strip, whose taps are matched in arrival at SS within the 47.7 ps
spread of the builder's tree in ``tsu_l4p_lp_hs``, and a local tree hangs
under each tap. Each SRAM gate is fed with the lead of section Derivative
tsu_l4p_lp, SRAM clock gating, and hold at the SRAM inputs is met at FF.

The two trees are compared on the same placement. The first figures are the
skew and OCV charge on the worst setup and hold paths (the crossbar's runs
along the strip and the enables to the far banks L0 and L7) and the slack at
SS and FF, then the clock buffer count and clock power, and last the mean
insertion. A tree with its taps at a fixed pitch along a trunk from the west
pin would give those paths about 50 ps of skew against the 15 ps that the
stage budgets keep, and it would still win if mean insertion came first. The
better tree is kept, and the run record of the revision's closure tables
both.

The planned structure was built once on the revision's placement, with eight
taps matched within 1.6 ps at SS. It spreads the registers less than the
builder's tree (35.5 against 51.3 ps), but its unshared clock path below the
root is about 310 ps long against about 170 ps, so the OCV charge on the
worst setup path grows from 15.2 to 27.4 ps and the slack after routing falls
from +27.4 to +11.6 ps. It also adds 3.8 mW of clock power, over the power
goal, and 141 ps of insertion, which clk_axi's match then misses. The
revision keeps the builder's tree (``flow/cts_trunk.tcl`` holds the trunk,
and the setting ``CTS_STRUCTURE`` selects it).

Cell area by class
------------------

The standard-cell area is tabled by class against that of
``tsu_l4p_lp_hs``: registers, logic, setup repair and sizing, hold buffers
(with the 25 ps port-hold margin of the ECO stage), clock tree, spares and
taps. Area is recovered in a class only where a report shows waste there.
``make cell-area-l4p-lp-hs-ar`` writes the table. The signed-off layout has
10,840 um2 of standard cells against the speed grade's 10,907 um2, with
fewer repair buffers at placement and fewer port-hold buffers, and the run
record of the revision's closure gives the table.

Power
-----

The power goal is that of ``tsu_l4p_lp_hs``, and the aim is to stay at or
below its 80.64 mW. A smaller outline shortens the wires along the strip, but
a fuller core can call for more repair, so every attempt is judged by a power
estimate with the workload's activity at placement and at global route,
beside its failing endpoints by class and its overflow by place. The
signed-off layout reads 80.53 mW, 0.11 mW below the speed grade, with the
data path 0.12 mW and the clock tree 0.07 mW lower and the front end
0.08 mW higher ("Kemnay-TSU power figures", section What the smaller outline
changed). The hold ECO also pads the SRAM inputs whose hold the router reads
under 10 ps, which raised the worst SRAM input hold at FF from 2.6 to 6.9 ps
for 0.001 mW. A target that
three different, well-founded attempts miss stays in the sign-off's pending
list and in the README with its best figure, and hand-off goes on from the
best routed database.

Verification
------------

The locked bench of ``tsu_l4p`` (section Testbench of tsu_l4p) is the bench
of this revision, run by the sign-off command with ``+period_ns=0.7692``. The
port comparison runs the twelve runs on ``tsu_l4p`` and on this revision and
fails when any output differs at any clk_core edge. The final netlist is
proved equal to the RTL by the equivalence checker. CI runs the revision's
lock, its design checks and the port comparison within 20 minutes, with the
function steps side by side.

The revision is signed off under its own configuration, whose locked limits
are those of ``tsu_l4p_lp_hs`` with the die area at most 34,100 um2. It has
its own design description, build folder, and hand-off views and reports
named for the revision.


Targets
=======

The specification's targets apply at SS, 0.63 V, 100 C, with hold also at FF.
The locked limits of the sign-off configuration hold the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Target
     - Value
     - Checked by
   * - core clock
     - 1.188 GHz (841.7 ps)
     - sign-off timing
   * - AXI4-Lite clock
     - 594 MHz (1683.4 ps), clk_core / 2, synchronous
     - sign-off timing
   * - scan shift clocks
     - 200 MHz (5 ns)
     - sign-off timing
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
     - sign-off timing
   * - on-chip variation
     - 5% early and late
     - sign-off timing
   * - request port
     - input 340 ps, output 420 ps
     - sign-off timing
   * - fill ports
     - input 380 ps, output 420 ps
     - sign-off timing
   * - result port
     - input (res_ready) 420 ps, output 340 ps
     - sign-off timing
   * - AXI4-Lite port
     - 840 ps each way
     - sign-off timing
   * - test ports
     - 30% of the period, and every port in shift
     - sign-off timing
   * - modes
     - func and shift, full scan, clock gating
     - sign-off timing, scan shift simulation
   * - starting utilization
     - 53%
     - floorplan check script
   * - outline, fixed at RTL freeze
     - core 343.17 x 85.86 um, die 347.49 x 90.18 um (31,337 um2)
     - floorplan check script, sign-off placement
   * - routing layers
     - signals up to M7, power on M8 and M9
     - sign-off, floorplan check script
   * - static IR drop
     - 3% per rail, with 3 mW added to each SRAM's Liberty power
     - sign-off power grid check
   * - Vt mix
     - SLVT at most 35% of cells, LVT free
     - Vt mix script
   * - spare cells
     - mixed gates at 2% of standard-cell area, 16 scan flops, every flop
       within 20 um of an island
     - spare coverage script
   * - throughput
     - at least 99% of the stated 4N/L cycles
     - bench run workload
   * - hit latency
     - at most 18 cycles (isotropic hit without conflict)
     - bench run workload
   * - cell count
     - at most 100,000 (about 50,000 placed planned)
     - sign-off
   * - B0 margins
     - 120 ps and 150 ps (section Revision B0)
     - B0 margin script, trial B0 run

Placed timing at SS, with scan flops, clock gates, 5% OCV and 25 ps of
uncertainty, must reach 95% of the period at the first placement and the full
period at sign-off.

Verification
============

The specification and a bit-exact SystemVerilog reference model
(``tsu_ref_pkg``) come before the RTL. The self-checking testbench (top
``tsu_tb``) is written from this specification, independently of the RTL. Every run prints its progress, checks every result against the
reference model and every output in every cycle, and ends with ``BENCH PASS``
or ``BENCH FAIL``. Each run has a watchdog, and the twelve runs take less than
40 s together. The sign-off command adds ``+period_ns`` last.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run (plusargs)
     - Covers
   * - ``+test=workload``
     - sustained conflict-free hits with N = 1 to 8. It prints
       ``FIGURE throughput_pct`` and ``FIGURE hit_latency_cycles``, and its
       activity gives the power figures.
   * - ``+test=random +seed=1``
     - a random mix of misses, fills with random L1 delays, conflicts, reuse
       and back-pressure
   * - ``+test=random +seed=2``
     - the same with another seed
   * - ``+test=directed``
     - window rows and columns (y0 mod 16 = 0, 1, 14, 15 and x0 mod 16 = 14,
       15), v = 0 wrapping to tile row 511, a hit whose window holds an
       unneeded missing tile within the latency budget, a hit then a miss, a
       miss right after a conflict, a miss on the first request after a core
       reset, an isotropic white sample returning 4095 on every channel, the
       texel-centre convention (u = 10.0 returns texel 10 exactly), and
       bilinear sums on each side of every rounding boundary
   * - ``+test=commit``
     - COMMIT at every cycle offset within streaming 8-probe samples, AXI
       writes held off by a pending COMMIT, an AXI reset during a pending
       COMMIT
   * - ``+test=registers``
     - every register's default, read and write, reads as zero and ignored
       writes, wstrb, the counters, a STATUS clear against an increment, a
       read and a write of one register together, INVALIDATE when idle and
       during a fill, IDLE and FILL_BUSY
   * - ``+test=conflict``
     - two-word chroma cases, half-reused pairs, reuse across probes, a fill
       against a read still in flight to the victim slot. Its stall-timing
       cases check the cycle of every result against a model of the issue
       rules (tokens, two-word stalls, lane feed, pipeline), for pairs with
       the lower, the upper, both or neither word reused and for
       back-to-back samples. Its conflict-flag cases cover STATUS bit 2: 0 in
       A0, and in B0 set by a stall, cleared by a STATUS write (the clear
       wins over a stall in the same cycle) and by a core reset, kept over an
       AXI reset, and read back while the AXI reset acts
   * - ``+test=reset_core``
     - a core reset alone in mid-traffic at minimum length, an access in the
       first cycle after it, a COMMIT during a core reset
   * - ``+test=reset_axi``
     - an AXI reset alone in mid-traffic at minimum length, an access in the
       first cycle after it
   * - ``+test=reset_both``
     - both resets together at minimum length from a random state, a reset
       in each cycle of each transfer between clk_axi and clk_core, and the
       reset bypass in scan mode
   * - ``+test=model_cases``
     - one test for each counterexample of the protocol models
   * - ``+test=backpressure``
     - res_ready throttling with a full result FIFO, and delays on
       fill_req_ready and fill_valid

``FIGURE throughput_pct`` is 100 times the stated cycles (4N/L for each
sample) over the measured cycles in a steady-state window. The workload run
also checks the latency of isolated samples of 2 to 8 probes exactly. You can
run the testbench at another lane count with ``+define+TSU_LANES=2`` or
``4`` (``make bench-lanes``). With ``+define+TSU_B0`` the reference model and
the checks follow revision B0, and ``make bench-b0`` runs all twelve runs on
the patched RTL.

Coverage must reach 90% of lines and 90% of branches from RTL freeze on.
Mutants are run from the first landing whose testbench passes, and every
surviving mutant gets a better test.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain of the stitched netlist,
* a short four-state simulation in which no control output is unknown after
  reset,
* the floorplan and scan check of every placed database (utilization,
  keep-outs, pin sides, macro orientation, chains and routing layers),
* the spare reach check (for each spare cell type, the Manhattan distance from
  every flop to the nearest free spare of that type, at most 20 um),
* the spare coverage check (Manhattan distance from every flop to the nearest
  island, and the spare area against the placed standard-cell area),
* the Vt mix count,
* the B0 margin script of section Revision B0.

Each script must be seen to fail once on a bad input.

Testbench of tsu_l4p
--------------------

The released testbench predicts the blocking fill order and serves A0, B0
and ``tsu_l4``. ``tsu_l4p`` has a testbench of its own,
``tb_l4p/tsu_l4p_tb.sv`` (top ``tsu_l4p_tb``), written from section
Derivative tsu_l4p and "Kemnay-TSU interface", section Fills ahead
(tsu_l4p), with the same reference model. It keeps the twelve runs of the
table above and each of their checks that still applies. The blocking fill
order gives way to a lookup-order model that predicts every fill request
while each victim is known, and to checks that always hold: every requested
line is needed by a sample in flight, one fill is outstanding with 12 beats,
COUNT_MISSES equals the request transfers, and fill_valid is never high with
fill_ready low for more than 4 cycles. The new hazards are folded into the
runs: INVALIDATE with looked-up probes and pending or started fills (random,
directed), a COMMIT while a queued probe waits for its fill (commit), core
reset with a full probe queue and a full miss queue (reset_core), a victim
that the probe just ahead read, fills for later samples, a set with every
way needed and a full miss queue (model_cases), and the 524 samples taken
behind a held fill and beats against reads in every cycle (backpressure).
The workload run also prints ``FIGURE layer_pct`` over the band of section
Derivative tsu_l4p, Performance.

Every STATUS read is also checked against the samples in flight. A sample
that was accepted before the read's AR transfer and has not left on the
result port by its R transfer was in the block while the value was taken, so
IDLE must read 0. The table gives the mutant that this check answers, as the
sign-off run l4p-mut drew it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Mutant
     - Case
     - Where it parts
     - Caught by
   * - 23, ``~slot_valid`` stuck at 1 in ``issue_empty`` (``tsu_issue``)
     - a lone isotropic sample at the point of the one before, so that it
       reads no bank, with a STATUS read whose AR transfer lands 1 to 16
       edges after the acceptance
     - IDLE (axi_rdata[0]) reads 1 for the read taken at e7, when the probe
       has left issue with no bank read behind it (AR transfer at e5)
     - registers run, the STATUS check above

Mutant 27 (``issue_valid & issue_second & final_ok`` stuck at 0 in
``advance_on_conflict``) survives every run, and a proof shows that it changes
no output under one premise. Its term is read only when a probe in its second
issue cycle still misses a word of a two-word pair. The target
``proof-l4p-mutant27``, part of the sign-off of ``tsu_l4p``, runs
``tests/formal/l4p_mutant27.sby`` on the issue stage as written and on a copy
with the mutant. Both start from the same state, and every input is free from
a reset on. The proof task shows by k-induction that no probe in its second
issue cycle has a conflict and that every output of the two copies agrees in
every cycle. Its premise is that no reuse clear names a needed slot of the
probe in issue (the slot of a tile marked in ``issue_needed``) while that
probe stalls on a chroma pair or stays in its second issue cycle. The
free_clear task drops the premise and must find a trace. In it a fill clears
the slot of the probe's low chroma words while the fill claims the chroma
banks, and the mutant then drops a probe that the design sends on: the
outputs slot_valid and count_probe part two edges later, at step 5 of the
trace. No run of the bench parts, since no run reaches such a clear. The reach
task shows that clears can still fall in those cycles under the premise.

The premise itself is not proved. It follows from lookup, which chooses a
victim only among the ways with no reference that are not pending, while a
probe holds its references from lookup to its gather edge. The victim check
of the document "Protocol models", section Lookahead pipeline model, states
the same at the protocol level. In simulation, the target ``bench-l4p-premise``
runs the twelve runs with ``tb_l4p/reuse_clear_premise.sv`` bound into the issue
stage. The bound check raises an error when a reuse clear names a needed slot
of the probe in issue in any cycle, which is more than the premise asks, and
the target fails when no clear falls in a stall or a held second cycle. The
bind is kept out of the bench's file list, because the sign-off command also
runs the bench on netlists, where the bound signals do not exist.

Protocol models
===============

See the document "Protocol models".
