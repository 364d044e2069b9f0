Protocol models
===============

The fill link and the walker's tag, reuse and fill pipeline were model-checked
in Murphi before their RTL was written. The models are in ``models/`` and run
with ``make model``, which generates each verifier with rumur, compiles it
with ``-O2 -mcx16`` under ``$(BUILD)/model/`` and runs it on four threads. The
target fails on any error, on a verifier that does not report
``No error found`` and on a run longer than 300 s. It is not part of CI.

Each model steps one clk_core edge per rule. The parameters of the rule are
the inputs of that cycle (L1 handshakes, lane token, result pop, INVALIDATE,
core reset), so every interleaving of input timing is explored. Fields of an
empty stage are undefined, so that empty stages do not multiply the states.

Fill link model
---------------

``models/fill_link.m`` holds the fill unit's side of the link (request, drain,
beats, last write), the victim line with its tag, and an L1 that takes a
request and returns the beats of that line with any delay. A line has three
beats, and there are two line addresses. The drain condition of the pipeline,
a miss at the walk register, INVALIDATE and one core reset per run are free
inputs. The core reset drops both sides of the link, as the L1 shares it.

A message that the receiving state does not expect is an error. The checks
are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Property
   * - L1 request
     - The L1 never receives a fill request while it still owes beats.
   * - beat line and order
     - Every beat taken belongs to the requested line and comes in order.
   * - fill_req_valid
     - fill_req_valid is high exactly while the request waits for its
       transfer, so it is never withdrawn.
   * - fill_ready
     - fill_ready is high only in the beat phase, while beats are owed.
   * - whole line
     - A valid tag covers a line whose every beat was written from that line.
   * - INVALIDATE
     - A fill that met INVALIDATE after its request was raised never leaves
       its tag valid.
   * - liveness
     - From every state a state with no fill in progress can be reached.

Walker pipeline model
---------------------

``models/walker_pipeline.m`` steps the walk, issue, read (bank address
register), SRAM and gather stages cycle by cycle. It holds the tags with
valid bits, the round-robin victim pointers, one luma bank with its reuse
register and one chroma bank with two reuse registers, the reuse address
shadows, the reuse data, and the contents of both banks. Memory words hold
the number of the tile they were filled from, so a probe can check each word
it uses.

The cache has two sets of two ways. Tiles 0, 1 and 2 share set 0, so a third
tile evicts one of the others, and tile 3 sits alone in set 1 as the next
window column. A tile has two words in each bank and arrives in two beats.
Four probes are injected per run, each of one of six kinds. The kinds cover a
single chroma word, a two-word chroma pair in one tile, a pair that straddles
two tiles, and tiles that collide in set 0. Every probe is a whole sample, and
there are two result credits, so two probes can issue in consecutive cycles.

Only the stalls and bypasses of the specification are modelled:

* The issue stage advances from the conflict check and the credits alone.
* A miss holds the walk register and sends a bubble into issue.
* A two-word pair takes two issue cycles, and the first cycle reads the word
  of the lower column if it is missing.
* Fill writes and the reuse clear start only when the issue, read and gather
  stages are empty.
* The victim tag is invalidated in the first request cycle, and the new tag
  is written valid with the last beat's write.
* INVALIDATE clears every tag and marks a fill in progress.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Property
   * - ownership
     - No slot is read while a fill writes it.
   * - bank port
     - No bank sees a fill write and a read at the same edge.
   * - data
     - Every word a delivered probe uses, from the read data or a reuse
       register, holds its own tile.
   * - whole line
     - A valid tag covers a slot whose words in both banks hold that tile.
   * - one way
     - No tile is valid in two ways.
   * - order
     - Probes are delivered in order, each exactly once.
   * - slot
     - A probe enters issue only with a slot for every tile it needs.
   * - liveness
     - From every state all four probes can still be delivered, given L1
       answers, lane tokens and returned credits.

Lookahead pipeline model
------------------------

``models/lookahead_pipeline.m`` steps the front end of ``tsu_l4p`` from the
walk register to the gather stage: lookup with its registered compare, the
lookup register, the probe queue, issue, the read (bank address) and SRAM
stages and the gather edge. It holds the tag store with valid and pending
bits, the reference count of each slot, the round-robin victim pointers, the
miss queue with the register in front of it, the fill unit and an L1 that
takes a request and returns the beats with any delay. As in the walker
model, one luma bank with one reuse register and one chroma bank with two
reuse registers stand for the twelve banks, and memory words hold the number
of the tile they were filled from.

The cache has two sets of two ways and the tiles of the walker model (tiles 0,
1 and 2 in set 0, tile 3 alone in set 1). A tile has one word in each bank,
and its line arrives in two beats, the luma word first. Four probes are
injected per run, each of one of four kinds: all words in tile 0, 1 or 2, or
the luma word of tile 0 with a two-word chroma pair across tiles 0 and 3. The
miss queue holds two lines. The lane token and the result credit are one free
input of issue. INVALIDATE and core reset come at most once per run each, and
the core reset drops the L1's fill with the block's.

Only the stalls and bypasses of the specification are modelled:

* The compare's result is registered. In the next cycle the first missing
  tile of the walk register takes the victim of its set, round-robin among
  the ways with no reference that are not pending, and the probe compares
  again in the cycle after that, so each missing tile takes two cycles.
  Lookup waits on a set without such a way and on a full miss queue, which
  counts the line on its way in.
* The allocated way is written valid and pending at the allocation edge, and
  its line joins the miss queue one edge later.
* A probe's references are raised at the edge after it enters the lookup
  register. Until then the victim choice treats the slots of that probe as
  referenced. The references end at the probe's gather edge.
* Every probe in the lookup register and in the queue's buffers marks the
  slots that are still pending, and the write of a fill's last beat clears
  its slot's marks. A probe read from the SRAMs takes its marks from the
  pending bits again. The head moves into issue once it has no mark. Issue
  then works as in the walker model, with the conflict term of B0.
* fill_ready is a flop. It is low in the next cycle when issue wants a bank of
  the next beat, unless the beat has reached the hold-off. While fill_ready is
  high, issue waits rather than read a bank of the next beat.
* A fill starts two edges after its allocation at the earliest and clears
  the reuse shadows of its slot at that edge. Each beat is written in the cycle
  after its transfer, and the slot turns from pending to filled with the last
  write.
* INVALIDATE clears the valid bits only. As in the RTL, that includes a way
  allocated at the same edge, which then completes its fill invalid.

This is the timing that the RTL took for its clock (run record "Run 22:
tsu_l4p, first synthesis and outline"): allocation from the registered
compare, the miss queue push one edge after the allocation, and references
raised from the lookup register.

The probe queue is the RTL's, scaled down. The tail buffer pairs two probes
into an SRAM word, the SRAMs hold one word and the head buffer two probes,
where the RTL has 256 words and a head of five. Only the head buffer feeds
issue. While the SRAMs hold nothing, the tail and then the lookup register
pass straight to the head. Otherwise the tail waits for a write cycle, and a
word is read in a read cycle only when the head has room for both of its
probes. The read probes enter the head one edge after the read. In the model
a read therefore needs an empty head, and issue finds no probe at the head
for two cycles at least before the first probe of a word, where the RTL's
head of five starts a read while up to three probes still wait in it. A head
of two is the largest that still sends four probes through the SRAMs. At
that size the word always holds the last two probes of a run, so no probe
arrives behind it, and the queue never refuses the lookup register, which
needs a full tail behind a full head or behind a stored word. A second
configuration with words of one probe, a head of one and one word reaches
both. It is not part of ``make model`` because it takes longer than the
limit (see Results).

The RTL's write and read cycles alternate from reset. The model keeps that
phase only while it decides a move (a word stored or being read, or a full
tail behind a full head) and takes either phase when it decides again,
which covers every phase that the RTL can have then. A way that is invalid,
not pending and needed by no probe has its tag and bank words forgotten,
because only a fill that writes both words can bring it back into use.
INVALIDATE is not offered where it changes nothing, with no valid way and no
allocation due. While the model was reduced, the version that kept the
phase every cycle took 5,078,862 states and 802 s on four threads. Keeping
the phase only where it decides gave 2,703,957 states, forgetting the dead
ways 1,992,171, and the INVALIDATE condition the 1,736,550 of Results.

Two terms of the RTL never decide in this timing. A probe enters the lookup
register only from a compare that hits, so no registered miss follows in the
next cycle, and no victim is chosen while the probe's slots are only
reserved. A copy without the reservation passes with the model's own
1,736,550 states. A copy that allocates in the compare's cycle and keeps
the reservation passes too (1,439,659 states), so each of the two covers the
other. Allocations are also two cycles apart, so the miss queue never has a
line on its way in when lookup reads its room, and a copy that does not count
that line passes with the same states. The RTL keeps both terms, so that the
allocation can move back into the compare's cycle without reopening either
case.

Three points of the fill side differ from the RTL, and the model was not
changed for them. The RTL requests the next line at the edge that writes the
last beat, where the model requests it one edge later. The RTL's fill_ready
gives way to any probe held in issue that uses the next beat's bank group,
whether it reads or not. While issue holds a probe, it rises only for a beat
that is there or due at once, and a claimed bank group holds the whole probe
in issue. The model's fill_ready gives way only to a read of the beat's
bank, and issue waits only when it would read that bank. The model's L1
presents its first beat no earlier than the second cycle after the request
transfer.

The model uses a hold-off of 2 cycles rather than 4. At four probes a beat
that is never forced waits at most 4 cycles, so only a shorter hold-off reaches
the cycles in which issue waits for a forced beat. The beat check holds the
model to its own hold-off, which is stricter than the specification's bound.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Property
   * - victim
     - No way is chosen as a victim while it is pending, or while a probe that
       has passed lookup and not yet its gather edge needs it, the probes in
       the SRAM words included. The check reads the probes in the pipeline,
       not the reference counts.
   * - victim reservation
     - No way is chosen as a victim while the probe in the lookup register
       needs it and has not yet raised its reference.
   * - reference count
     - The count of every slot equals the number of probes that need it, from
       the edge after their lookup to their gather edge.
   * - miss queue
     - A line joins the miss queue only while the queue has room for it.
   * - head buffer
     - The head buffer has room for every probe that enters it, counted
       before issue takes one, as the RTL's assertion counts them.
   * - filled slots
     - A probe enters issue only with every slot filled.
   * - bank port
     - No bank sees a fill write and a read at the same edge.
   * - data
     - Every word a delivered probe uses, from the read data or a reuse
       register, holds the tile that the probe reserved at lookup. A word
       that no fill has written holds no tile.
   * - whole line
     - A way that is valid or referenced, and not pending, holds its tile in
       both banks, both words written.
   * - one way
     - No tile is valid in two ways.
   * - order
     - Probes are delivered in order, each exactly once. A core reset drops the
       probes in flight.
   * - beat wait
     - fill_valid is never high with fill_ready low for more consecutive
       cycles than the hold-off.
   * - liveness
     - From every state all four probes can still be delivered, given L1
       answers and lane tokens.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Model
     - State bits
     - States
     - Rules fired
     - Time (4 threads)
   * - fill_link
     - 46
     - 164
     - 730
     - below 1 s
   * - walker_pipeline
     - 233
     - 610,170
     - 3,059,235
     - 171 s
   * - lookahead_pipeline
     - 448
     - 1,736,550
     - 6,914,883
     - 183 s

Both models report no error. With four probes and one result credit the
pipeline model took 96 s, and with three probes and two credits 23 s. Two
credits were kept because one credit never lets two probes issue in
consecutive cycles, which would hide a reuse hit on a word still in flight.
The lookahead model reports no error either (``make
build/model/lookahead_pipeline.pass``). Its safety checks take about 40 s of
the run, and the liveness proof takes the rest on one thread. Its second
configuration, with words of one probe, a head of one and one word, was run
once by hand on four threads: 372 state bits, 3,488,549 states and
16,238,305 rules fired in 397 s, with no error.

Every check was seen to fail once on a broken copy of its model. The broken
copies are not kept. Their traces became the directed cases in
``tests/cases/model_counterexamples.rst``, except those of the reference
count, whose raise edge cannot be seen at the block's ports, and of the
second configuration of the lookahead model. The copies of
the lookahead model were made again from the model with the RTL's timing,
and each failed on the check in its row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken copy
     - Check that failed
   * - fill_ready stays high after the last beat
     - fill_ready
   * - a second fill starts while one is outstanding
     - L1 request
   * - the L1 keeps its fill over a core reset
     - L1 request
   * - the line register follows a new miss after the request
     - beat line and order (line)
   * - the beat counter keeps its value over a core reset
     - beat line and order (order)
   * - INVALIDATE withdraws a waiting fill request
     - fill_req_valid
   * - the fill forgets an INVALIDATE
     - INVALIDATE
   * - the tag is written valid with the first beat (both models)
     - whole line
   * - the victim tag stays valid when the fill starts (both models)
     - whole line
   * - fill_ready drops after a beat and never returns
     - liveness (fill link)
   * - fill writes start while the probe in issue still has to read
       ("fill against a read in flight")
     - bank port, and ownership once the bank port check is taken out
   * - the fill does not clear the reuse registers
     - data
   * - a two-word pair is served in one cycle without a reuse hit
     - data
   * - a miss also holds the issue stage (one enable for walk and issue)
     - order (the probe in issue is delivered twice)
   * - a probe that misses moves into issue
     - slot
   * - the fill waits for the walk register to empty
     - liveness (pipeline)
   * - the fill always fetches the tile of the lower chroma column
     - one way
   * - the victim is chosen whatever its references (lookahead model)
     - victim
   * - the victim is chosen whatever its pending bit
     - victim
   * - references end when the probe's read enters the SRAM stage, count
       check taken out
     - victim (the data check passes, see Findings)
   * - references end when the probe enters issue, victim and count checks
       taken out
     - data
   * - issue reads a bank of the next beat while fill_ready is high
     - bank port
   * - the fill does not clear the reuse shadows of its slot
     - data
   * - the way turns from pending to filled with the first beat
     - whole line
   * - lookup hits only in ways that are not pending
     - one way
   * - a probe whose slots are filled passes a queue head that waits for a
       fill
     - order
   * - fill_ready rises only with issue, read and SRAM stages empty, as in
       ``tsu_l4``
     - beat wait
   * - fill_ready is never forced
     - beat wait
   * - a fill starts only while the probe queue is empty
     - liveness (lookahead)
   * - allocation in the compare's cycle, without the reservation of the
       lookup register's slots
     - victim reservation
   * - references raised at the edge that loads the lookup register
     - reference count
   * - allocation whatever the room in the miss queue
     - miss queue
   * - an SRAM read that starts with one free entry in the head buffer
     - head buffer
   * - a probe read from the SRAMs without its pending marks
     - filled slots
   * - a probe that bypasses the head buffer while the SRAMs hold a word
       (second configuration)
     - head buffer

Findings
--------

INVALIDATE in the cycle a fill starts
   The first fill link model flagged a valid tag after an INVALIDATE that came
   at the very edge at which the fill started. That fill's request leaves
   after the INVALIDATE has acted, so it fetches current contents, and its tag
   may stay valid. The fill unit therefore marks a fill only for an
   INVALIDATE that arrives while ``fill_busy`` is already high, from the
   cycle after the start up to the tag write. The testbench must accept one
   or two fill requests when it sweeps INVALIDATE around a miss.

The read and gather conditions of the fill are margin
   A copy in which the fill waits for the issue stage alone also passed the
   pipeline model. The first write reaches the SRAM two edges after
   fill_ready rises, and by then the last read of the drained stages has been
   latched. The RTL keeps the full condition of the specification, so that
   the beat staging can change without reopening this case.

A half-reused pair in one cycle
   With the reuse check of B0 (no stall when one word of the pair is in a
   reuse register) the first cycle reads the missing word into the register
   that the probe does not use and delivers both. A copy of the pipeline
   model with that conflict term passed every check (568,820 states, 145 s),
   so A0's issue logic serves the case in one cycle.

The gather edge is margin for the data
   A copy of the lookahead model whose references end when the probe's read
   enters the SRAM stage fails only the victim check. With that check taken
   out it passes every other check (1,269,855 states with the model's earlier
   timing, and 2,032,487 with the RTL's timing and the count check also out),
   and so did a copy whose references end when the probe leaves issue
   (1,339,425 states, earlier timing only). A fill writes
   its first beat at least four edges after its allocation, and by then the
   last read of the freed way has been latched and loaded into the gather and
   reuse registers. References that end when the probe enters issue do break
   the data: a probe that waits in issue for a credit reads the new line. The
   RTL keeps the gather edge of the specification, so that a faster fill start
   cannot reopen the case.

Decisions
---------

These points are not fixed by the specification and were settled in the
models. The RTL follows them.

* The first cycle of a two-word probe needs neither a result credit nor a
  lane token. Both are checked only in the probe's last issue cycle, where
  the probe is counted and goes down the pipeline.
* The victim way is read from the set's pointer at the edge where
  fill_req_valid rises. Its tag is cleared at the next edge, and the pointer
  advances with the tag write, also when the fill met INVALIDATE.
* fill_ready rises and the reuse shadows are cleared at the same edge, the
  one that ends the first cycle in which the stages are empty. fill_ready
  drops at the edge that takes the last beat.
* A new fill can start in the cycle after the tag write, when the waiting
  probe has compared against the new tag.
* In ``tsu_l4p`` fill_ready comes from a flop, as every ready output does. The
  fill unit sets it low for the next cycle when issue wants a bank of the next
  beat in the current cycle, unless the beat has been held off for the
  hold-off. In a cycle with fill_ready high, issue waits rather than read a
  bank of the next beat, also when no beat arrives. fill_ready is then low in
  the following cycle, so issue waits one cycle at most for a beat that is not
  forced.
* The hold-off counts consecutive cycles with fill_valid high and fill_ready
  low, and restarts with each beat.
* A way allocated in the cycle in which INVALIDATE acts stays valid, because
  its request leaves after the INVALIDATE. ``tsu_l4p`` differs: there
  INVALIDATE takes priority at that edge, as its lookup clears every valid
  bit, so the way is left invalid and its line is fetched again by the next
  probe that needs it. The lookahead model follows that RTL.
* A probe takes one reference on each slot that it needs, also when its luma
  and chroma words lie in the same slot.
* The next fill of ``tsu_l4p`` starts at the edge after the last beat is
  written.

What the models leave out
-------------------------

* The request skid and the setup stage. Probes enter the walk register from
  an arbitrary source.
* Windows of four tiles and three chroma rows. A probe needs at most two
  tiles, and one luma and one chroma bank stand for the twelve.
* Twelve beats. Three (fill link) and two (pipeline) beats keep the same
  order of request, drain, clear, staging, writes and tag write.
* Lane tokens are a free input each cycle rather than the counter, which
  covers every token pattern.
* Samples of several probes, COMMIT, the data path after the gather stage
  and the result FIFO, which is a count with a free pop.
* Core reset in the pipeline model, and more than one INVALIDATE or reset per
  run.
* In the lookahead model, all but one word of the probe queue's SRAMs and
  three of the head buffer's five entries. Two lines stand for the eight of
  the miss queue, and the reference counts go up to four.
* Beats that alternate between luma bank groups. The lookahead model's line
  has one luma beat and one chroma beat.
* New texture contents. INVALIDATE is checked for its effect on tags, not on
  data, because the L1 contents are constant in the models.
