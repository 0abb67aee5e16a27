============
Mutant draws
============

The function sign-off draws 30 mutants over all modules and 20 in control logic. Besides the
recorded draw we drew twice more with ``signoff run signoff/heq.toml --only mutants --seed N``
(N = 1 and 2, 7 cores, 4 jobs) to find what the testbench misses. Each survivor got a new or
stronger bench check, and the seed was drawn again with the same command.

.. table:: Caught mutants, all modules and control logic

   ===========  ===============  ===============  ===========  =============================
   draw         before           after            run time     survivors left
   ===========  ===============  ===============  ===========  =============================
   recorded     30/30, 20/20     30/30, 20/20     299 s        none
   seed 1       27/30, 16/20     28/30, 18/20     342, 317 s   1, 32 (all), 103, 105 (control)
   seed 2       27/30, 16/20     29/30, 18/20     380, 362 s   1 (all), 98, 101 (control)
   ===========  ===============  ===============  ===========  =============================

Both draws pass the bars before and after (26 of 30 and 14 of 20). The run times are those of the
first draw and of the last one, which for seed 2 includes the bench. In these draws the projection
rounds ran as an extra bench in signoff/heq.toml, which counts for mutants but not at a release, and
design.json's bench alone caught 86.7% and 90.0% for seed 1 and 96.7% and 90.0% for seed 2. The
rounds now run at the end of ``test=lms``, inside design.json's bench, and the extra bench is gone.
Drawn again on commit 4c43d32, the release commit, seed 1 gave 28 of 30 and 18 of 20 (253 s) and
seed 2 gave 29 of 30 and 18 of 20 (226 s), with the same survivors as below.

Projection sums
===============

Mutant 2 of the recorded draw inverts bit 2 of the E_Q accumulator (``error_sum_q[2]``) and was
caught only by three bins of ``test=lms`` that lie near a rounding tie of E'. A first version of
the projection run chose its bins against a single-bit change of the final sums and missed it
(BENCH PASS with ``+signoff_mutant=2``). The inverted bit acts on every one of the 256 reads of the
accumulator, so at bins 0, 64, 128 and 192, where the exact ties are, the changes cancel. The
generator (model/gen_projection.py) now models faults in every bit of the E and P accumulators and
of their shared adder (inverted, stuck at 0, stuck at 1, as read in each frame), off-by-one sums and
faults in G, and adds rounds until each of 756 faults changes a tap. Fourteen rounds are needed, and
mutant 2 then fails rounds 1, 3 and 9. In seed 1, mutant 8 (E_Q rounding bias stuck at 8191) was
caught only by the projection run.

Resets and the store
====================

* Seed 1, 26: tap store address bit 4 stuck at 0. Every gain that the bench used had bit 1 clear.
  The projection rounds now use gains 0, 1, 2, 4, 8, 16, 31, 30, 29, 27, 23, 15, 3 and 5 and read
  every bank back at the end, so a stuck address bit makes two rounds share a word.
* Seed 1, 99: a CAP_CMD answered at once. ``test=reset_core`` now lets the core reset fall in each
  cycle around a CAP_CMD while frozen, and one accepted on edges 1 to 4 must be answered SLVERR.
* Seed 1, 107 and seed 2, 18, 29, 104 and 106: the completion of a TAP_CMD left by an AXI reset.
  ``test=reset_axi`` now holds a TAP_CMD behind bank loads that restart on every gain change,
  resets the AXI side, and sends a request that has to wait for it: an unmapped read (SLVERR) behind
  a held read, or a TAP_CMD read of the same word behind a held write, in both core_clk phases.

Survivors left
==============

These were not caught. By our reading of the RTL none of them shows at the ports, but no proof
was run beyond the tool's own, which did not decide them:

* Seed 1, 1: the LMS sample counter and slot bit keep stepping between entries. Each entry reloads
  them, and outside an entry they reach only inputs that ``issuing`` gates.
* Seed 1, 32: the update reloads the held tap in every cycle. Nothing writes that tap of the wide set
  while it is updated, since loads and stale writes discard the pass first.
* Seed 1, 103: abandoned set by the AXI reset alone, not by a fall of the request. The request only
  falls without a response in an AXI reset, which the core sees before any new request.
* Seed 1, 105: the capture read register loads once more in the first cycle of a core reset. That
  word is overwritten by the next capture read before CAP_DATA or the LMS engine can use it.
* Seed 2, 1: the combiner clamps above 8190 instead of above 8191, which gives 8191 for 8191 as well.
* Seed 2, 98: the output register loads in every cycle. The combiner's register changes only when a
  frame reaches it, and after a core reset ``chan_data`` is undefined until the first strobe.
* Seed 2, 101: a CAP_CMD whose buffer read ends in the cycle that core_reset rises is answered OKAY
  instead of SLVERR. The interface specification does not give the read's latency to the cycle, so
  the bench cannot tell this case from a read done just before the reset.
