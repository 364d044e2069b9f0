===============================
Run 13: surviving mutants
===============================

The sign-off's mutant check catches 28 of its 30 mutants of the A0 RTL (run
full7). Two mutants of the issue stage survive:

.. code-block:: text

   25,all,survived,,"rtl/tsu_issue.sv:373: 'valid & (address == walk_low_address[bank])' stuck at 0
      in 'walk_move ? kept_move_low : kept_hold_low', in the logic of u_front.u_issue.low_if_idle"
   26,all,survived,,"rtl/tsu_issue.sv:272: u_front.u_issue.luma_hit[5] stuck at 0 in '~luma_hit[bank]',
      in the logic of u_front.u_issue.luma_read"

A reuse hit saves a bank read. If that read collided in its bank, a mutant
that loses the hit would add a stall cycle, and the result would leave a cycle
later. The testbench therefore gained a model of the issue rules that checks
the cycle of every result (bench run conflict, stall-timing cases, and the
latency phases of the workload run), with pairs whose lower, upper, both or
neither word sits in a reuse register, and back-to-back samples over reused
words. Each mutant was applied to a copy of the RTL with the RTL assertions
taken out, as the mutant check does, and all twelve runs were repeated. Both
mutants still pass every A0 run. The design was not changed.

Mutant 25 on A0
===============

Mutant 25 loses the lower-word hit of chroma bank 2 for a probe that enters
an empty issue stage.

#. It acts only in a cycle in which the issue stage is empty and the next
   probe moves in. The next edge loads ``chroma_hit_lo[2]`` with 0 in place
   of 1.
#. In the probe's first issue cycle the A0 conflict OR does not look at the
   hits, so the stall, the advance, the tokens and the credits are the same
   as without the mutant. Bank 2 reads again the word that a reuse register
   already holds. The issue stage's copy of the register choice and the data
   register are written from the same choice, so they stay in step.
#. Two cycles later the SRAM returns the same word, because a fill cannot
   write while this read is in flight, and the gather output is the same
   32 bits.
#. A two-word probe's second cycle computes its hits again through logic that
   the mutant does not touch.
#. The extra read falls in cycles in which the issue stage or the next slot is
   busy anyway, so IDLE, the fill drain and the COMMIT timing do not move.
#. Where the copy replaces another word in a reuse register, a later probe
   reads that word again, with the same data, and in A0 without a stall.

In B0 the hit enters the stall term, so a half-reused pair takes two cycles in
place of one. The B0 testbench runs catch mutant 25 (bench run conflict:
``res_valid after 18 cycles, expected 17``).

Mutant 26
=========

Mutant 26 loses the luma reuse hit of bank 5. The bank reads again a word
that it holds, and the luma gather takes the SRAM's read data, which is the
same word. The four luma words of a quad always lie in four different banks,
so luma never stalls, in A0 or in B0. No port changes in any cycle, and only
the SRAM activity differs. No B0 run catches it either.

Both mutants stay listed as survivors. While the new cases were written, a
mutant outside the check's draw (the hold-branch lower hit stuck at 0) gave a
wrong result in the new case of a two-word probe that waits for a result
credit. The bench before these cases passed all twelve runs with it.
