=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. Each finding below gives the failing case, its severity,
the fix now in the specification or the reason for none, and the test or run that covers it. A
second reading of the plan found five more cases (S1 to S5). Each of them held for the plan as it
stood and is settled in the specification. A review of the signed-off design before release found
five more (L1 to L5). The plan's sections for later releases were reviewed in the same way, which
gave E1 to E5 for release 1.2 (spare cells and ECO 1 in metal only) and H1 to H5 for release 1.3
(ECO 1 in all layers). G1 to G3 come from the review of release 1.2 as it landed, J1 to J7 from
the review of the release 1.4 plan (speed grade 2 at 1.25 GHz), I1 to I3 from the review of
release 1.3 as it landed and K1 to K3 from faults of release 1.3's function, which release 1.4
mends in the RTL of both levels.

Bench tests are runs of the top-level testbench tb/heq_tb.sv, selected with the plusarg
``+test=NAME``. The runs are workload, gaps, lms, periodic, bank, writeback, reset_core, reset_axi,
reset_min and registers, and reset_core runs on both phases of ``axi_clk``. The lms run goes on
with the projection rounds (``test=projection`` alone runs only those), because design.json's bench
already holds the twelve runs that sign-off allows. The periodic run sweeps the write at both
phases of ``axi_clk`` within one run. The tone tests of the model are in model/tone_tests.py. The flow checks are flow/check_floorplan.tcl, which runs in CI on
the placed design, checks/scan_shift.sh, which flushes every chain of the routed netlist, and the
runs recorded in runs/ (run 9 is the routed design that sign-off passed, and run 10 rebuilt it
from an empty build folder).

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - All band-rate logic was gated by one frame strobe, so a frame spent two cycles in each stage,
       3 + 2 x 21 = 45 cycles against the bound of 28. During an ``adc_valid`` gap the frames inside
       waited for new input.
     - high
     - A valid chain. Each stage is gated by the valid of the stage before and a frame moves one stage
       per cycle. Only history registers step once per frame. Planned latency 25 cycles.
     - ``test=workload`` (23 cycles against 28, 4.00 samples per cycle), ``test=gaps`` (all 1,440
       frames drain, each 22 cycles after its second beat)
   * - R2
     - The band samples already turn at f mod 562.5 MHz. A 400 MHz tone's square sits at 237.5 MHz in
       band 0, where its 800 MHz harmonic sits in band 1. The planned (-1)^n rotation moved the
       regressor to -43.75 MHz, and a model written from the plan would have agreed with the RTL.
     - high
     - No rotation. Only the folded square branches of bands 2 and 3 are conjugated.
     - model/tone_tests.py (known second-order term added, residual at the harmonic falls over
       passes), ``test=lms``
   * - R3
     - The plan updated tap t with E conj(P) W^(mt). With the kernel W = exp(-j2 pi/256) the delayed
       regressor projects to W^(mt) P, so the loop diverged. At TAPS = 3 and bin 38 the loop gain was
       -0.12 - 0.40j, and bins 33 to 42, 86 to 96 and their mirrors grew every pass.
     - high
     - Kernel stated, update h_t += 2^-s E conj(W^(mt) P). At TAPS = 2 the wrong sign cannot
       diverge, because 1 + W^(2m) never has a negative real part, so the model shows the rule at
       three taps.
     - model/tone_tests.py at three taps (the correct update converges at 60 bins across the range,
       the flipped one grows at bin 38 and only at predicted bins), ``test=lms`` (RTL taps equal the
       model's bit for bit after several passes, then the projection rounds, the same over random
       blocks, taps, bins and steps)
   * - R4
     - A band's square covers two bands around a band edge. A 100 MHz tone has its harmonic at
       200 MHz in band 0, but band 0's square branch feeds band 1, so the harmonic stays and an image
       appears in band 1.
     - medium
     - None possible with eight fixed branches. The specification states that tones in the upper half
       of each band are covered and lists the lower half as a known limitation.
     - model/tone_tests.py (uncovered case and its image measured), the tones of ``test=lms`` placed
       in covered halves
   * - R5
     - Bank 5 active, ``agc_gain`` goes to 9 and back to 5 after four words of bank 9 are read.
       Compared with the committed gain nothing reloads, and the next write-back stores bank 9's
       branches 0 to 3 into bank 5.
     - high
     - Compare with the gain of the bank held in the wide set. A load restarts on a change and commits
       only a whole bank of the current gain.
     - ``test=bank`` (A to B to A at every cycle offset of a load)
   * - R6
     - With staggered stages, a commit timed by the input strobe could fall between the square and
       cubic slots of one frame, which then used two tap sets.
     - medium
     - The commit is timed by the FIR stage's own frame boundary.
     - ``test=bank`` and ``test=lms`` (bit-exact comparison across commits at every phase)
   * - R7
     - The write-back of bank 5 has written three words when the gain changes and the load takes the
       port. Resumed, it writes bank 9's taps into bank 5. Dropped, it leaves bank 5 half updated.
     - medium
     - A started write-back finishes its eight words and commits first. A gain change before it
       starts discards the pass.
     - ``test=writeback`` (gain change in each cycle of the write-back)
   * - R8
     - With a toggle handshake an AXI reset alone makes the core perform a transfer nobody issued,
       and a core reset alone repeats the last one. A tap write accepted just before ``core_rst_n``
       falls can reach the SRAM, so "SLVERR and no effect" cannot hold.
     - medium
     - Level handshake with each side idle while the other's synchronized reset is active. OKAY if
       the core performed the transfer before its reset took effect, otherwise SLVERR with no effect.
     - ``test=reset_core`` and ``test=reset_axi`` (each reset in every cycle of a transfer, CAP_CMD
       included, an access in the first cycle after each reset, and a request that waits behind a
       TAP_CMD left by an AXI reset), ``test=reset_min`` (both resets at their minimum length, alone
       and together, from random traffic)
   * - R9
     - Sixteen chains balanced within one flop cannot include a chain of the axi_clk flops alone,
       about 110 flops against about 531 per chain.
     - low
     - One short axi_clk chain and 15 core_clk chains balanced within one flop.
     - flow/check_floorplan.tcl (chain count, lengths and balance), checks/scan_shift.sh (a pattern
       through all 16 chains of the routed netlist of runs 9 and 10), sign-off's hold in ``shift`` mode
   * - R10
     - The fakeram pins are on the west edge in R0, so the tap store in the south-west corner faced
       the filter bank instead of the loader.
     - low
     - Tap store mirrored (MY) between the analysis-bank column and slice 0, pins facing the loader
       and the LMS strip. The ADC pins use the whole west edge.
     - flow/check_floorplan.tcl (macro orientation and pin sides)
   * - R11
     - The 4,500 cells left for buffers go to hold alone, about five on each of about 430 SRAM inputs
       and about 2,350 for shift-mode hold, before clock and port buffers. TAPS = 3 may land at
       52,000 to 55,000 placed cells.
     - low
     - TAPS is chosen from the placed count, confirmed after the clock tree, not from the synthesis
       count. TAPS = 2 places at 61,929 cells and TAPS = 3 at 68,815, so TAPS is 2.
     - the trial runs of the flow through placement (synthesized and placed counts at TAPS 2 and
       3), and runs 8 to 10 (cells after the clock tree, hold repair and routing, runs/runs.rst)

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix now in the specification
     - covered by
   * - S1
     - LMS is on at gain 5 and a pass is in its bins. Software writes new taps into bank 5 and gets
       OKAY, and the pass ends before the reload. The write-back puts the old taps plus the update
       over the new word and the reload fetches them, so software's data is lost without an error.
       A write-back that overtook a reload did the same to words not yet read.
     - high
     - An AXI write to the held bank, or a reload, discards a pass that has not started its
       write-back. The write sets stale, and no pass starts until a load has completed. A write that
       meets a started write-back is performed after it, and a load waits for it.
     - ``test=writeback`` (AXI write to the held bank and reload in each phase of a pass and each
       cycle of the write-back)
   * - S2
     - The ADC streams and only ``axi_rst_n`` is pulsed, for 16 axi_clk cycles. The plan ignored
       ``adc_valid`` and held ``chan_strobe`` low under either reset, so 128 samples were lost,
       frames in the pipeline came out without a strobe, and the filter history joined samples from
       both sides of the gap.
     - high
     - ``axi_rst_n`` clears only the AXI slave and its side of the crossing. The data path,
       ``adc_valid`` and ``chan_strobe`` depend on ``core_rst_n`` alone.
     - ``test=reset_axi`` (AXI reset while the ADC streams, every frame out and bit exact)
   * - S3
     - The held gain resets to 0, so with ``agc_gain`` at 0 no load starts after a core reset. The
       taps stay at zero, and if LMS runs its write-back replaces the calibrated bank 0.
     - high
     - A held_valid bit cleared by core reset. While it is clear the bank of the current gain is
       loaded and no pass starts.
     - ``test=writeback`` (core reset at gain 0 with a loaded store, bank 0 loads at once and a
       pass runs)
   * - S4
     - Freeze had no defined effect on a running pass. Software sets freeze at cycle 1,000 of a pass
       and reads a buffer that LMS is scanning, so LMS accumulates a word from the wrong address. With
       a tone of amplitude A one wrong sample can add 2A to the projection, while a -60 dBc harmonic
       contributes 0.256A over 256 samples.
     - medium
     - STATUS.frozen is set only when freeze is requested and no pass runs. CAP_CMD is allowed only
       while frozen, otherwise SLVERR with no effect, and no pass starts while frozen.
     - ``test=writeback`` (freeze in the capture and projection phases, frozen only after the pass,
       CAP_CMD refused before), ``test=periodic`` (the pass due while frozen is skipped),
       ``test=registers`` (CAP_CMD answered SLVERR while not frozen)
   * - S5
     - With axi_clk edges on even core edges, the core performs a tap write at edge 10 and sets its
       response, the AXI side samples the old value, and the core reset clears the response at edge
       11. At edge 12 the AXI side sees no response and a core in reset and answers SLVERR, while the
       SRAM holds the new word. One core cycle later the case passes.
     - medium
     - The response register is reset one core cycle after the access paths and the register
       block (core_reset delayed by 8 and 7 cycles), and the AXI side looks at the response before
       that reset.
     - ``test=reset_core`` in both of its runs (core reset in every core cycle of a transfer, with
       ``axi_clk`` rising on even and on odd core cycles)

.. list-table:: Findings on the signed-off design
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The functional constraints set case analysis 0 on the 16 ``scan_out`` ports, which says that
       they are constant. In functional mode each one carries the last flop of its chain, which
       toggles with the data.
     - low
     - Each ``scan_out`` port gets a zero output delay at its chain's clock and a false path in
       ``func``, with its reason, because nothing samples it outside test. The shift mode times the
       same paths. The plan lists the exceptions of both modes (five in ``func``, two in
       ``shift``), and the flow lifts the false path for hold repair as it lifted the case value.
     - sign-off's exceptions and constrained checks; run 11, whose databases from placement to the
       ECO equal run 10's (runs/release-1.0.rst)
   * - L2
     - flow/cts.tcl gave the clock gate clones as "at most 20 of its sinks within 30 um", while the
       code and the plan use 16 and 25 um. Reading the other scripts against their comments found
       more drift, and that ``make signoff`` ran the floorplan check on the placed database. Its
       routing-layer part had never run on a routed database, where it stopped with a Tcl error.
     - low
     - Comments and the plan follow the code. The routing-layer part decodes each wire, and
       ``make signoff`` runs the check on the final database.
     - flow/check_floorplan.tcl on run 10's final database (68,960 routed nets on M2 to M7), and
       failing on the same database with M7 barred
   * - L3
     - The periodic run found the due cycle of a timed pass through a calibrated lead of 11 cycles
       and swept the held-bank write over even offsets only, so the statement it checked came from
       the RTL.
     - medium
     - The interface specification counts cycles from a handshake edge and states the due cycle
       (16,384 k after the CTRL handshake), the cycle of a TAP_CMD write (2) and the outcome of a
       held-bank write in each cycle around the due cycle. The test derives its figures from that.
     - ``test=periodic`` (every cycle from 4 before to 6 after the due cycle, the CTRL and TAP_CMD
       writes at both phases of ``axi_clk``); the RTL agrees in every cycle
   * - L4
     - Mutant 2 (``heq_lms_projection``, ``error_sum_q[2]``) was caught only by three bins near a
       rounding tie of E'.
     - medium
     - model/gen_projection.py writes 14 rounds of random blocks, taps, bins, steps and gains with
       their taps after a pass, chosen so that a fault in any bit of the E and P accumulators,
       their adder or G changes a tap. The lms run plays them and compares every tap bit for bit.
     - ``test=lms`` (mutant 2 fails rounds 1, 3 and 9), runs/mutant-draws.rst
   * - L5
     - The drc check drew 59 of the die's 294 windows, and the mutants came from one draw.
     - medium
     - Six more drc draws (seeds 1 to 6) on the release GDS and two more mutant draws (seeds 1 and
       2).
       Survivors got new checks. The windows never drawn and the survivors left are listed.
     - runs/release-1.0.rst (198 of 294 windows, 0 violations), runs/mutant-draws.rst

.. list-table:: Findings of the release 1.2 plan review (spare cells and ECO 1)
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A used spare flop joined to the nearest clock leaf lands on a gated clock in most places
       (756 gate copies against 98 free-running groups), and the east clusters stand among copies
       of the output gate (enable ``corrected_valid & ~reset``). A burst that ends on a clamped
       frame leaves a flag set that neither a clear nor a core reset reaches while no frame flows,
       and equivalence with the patched RTL's free-running flag fails.
     - serious
     - A used spare flop joins a leaf gated as its RTL register is. The flags are free-running, so
       each flag flop joins a free-running ``core_clk`` group (``clknet_free_N``) within 15 um of
       its cluster, and the spare cell stage puts extra clusters at free-running registers beside
       the combiner, the output registers, the register block and the LMS strip.
     - eco/flags_tb.sv (a clear of one band, of all bands and a core reset after 40 idle cycles
       behind a clamped frame; a copy with the flags on the output gate's clock fails it),
       sign-off's ``equiv`` of ``heq_eco1``
   * - E2
     - One clear bit for all four flags loses clips. A STATUS read and the COMMAND write after it
       are at least 8 core cycles apart, so a clamp of band 3 in between is wiped by a clear meant
       for band 0.
     - serious
     - COMMAND bits 5:2 clear flags 3 to 0 one by one, and a clamp presented on the edge of a
       clear of its own band keeps its flag set (doc/interface.rst, Saturation flags).
     - eco/flags_tb.sv (a clamp of another band between the read and the clear is kept; a clear
       meeting a clamp of its band on one edge leaves the flag set; a copy where the clear wins
       fails)
   * - E3
     - Unused spare scan flops fail our floorplan check on the final database (one SDFHx1 a
       cluster on no chain), spares inserted before placement stop the scan stitch (a tied clock
       has no clock port), and spares inserted between placement and the tree get a tie cell per
       input from tie-fanout repair (2,150 to 2,670 cells in all).
     - serious
     - The clock tree stage inserts the spares after tie-fanout repair and before the tree, each
       cluster tied through its own TIEHI and TIELO, and the floorplan check counts unused
       ``spare_*`` flops apart, so full scan applies to the functional flops.
     - flow/check_floorplan.tcl on the base's final database, and the spare count by master in the
       release record
   * - E4
     - The ECO's timing goal (setup +11.3 ps, hold +4.5 ps) leaves little above release 1.1's,
       while the flow's ECO routes the whole design again, which moved run 13 by 8.1 ps of setup
       and 3.6 ps of hold.
     - serious
     - The ECO routes only the nets that the rewiring touched and keeps every other wire
       (flow/eco1_route.tcl), checks that no other wire changed, and reads timing before and after
       the route.
     - the ECO's route summary (nets routed again, other wires changed, slacks before and after),
       sign-off's ``frozen`` of ``heq_eco1``
   * - E5
     - The threshold-voltage stage would move every spare to RVT, because a cell on tie nets has
       unbounded slack, and the base layers would keep those masters for good.
     - minor
     - The stage leaves ``spare_*`` out, and the spares keep the LVT they were inserted with.
     - the spare count by master and flavour in the release record

.. list-table:: Findings of the release 1.3 plan review (ECO 1 in all layers)
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The four set gates loaded ``corrected_valid_reg`` directly, across the east of the die.
       Release 1.2's first attempt did that, and the register's paths to the capture buffers fell
       to -74.7 ps and its path to ``chan_strobe`` to -29 ps, against the goal of +11.3 ps. The
       plan read only the taps on the difference registers.
     - serious
     - ``output_valid`` reaches the set gates through one new buffer, ``eco1_valid_buffer``
       (BUFx4), placed at ``corrected_valid_reg``. flow/eco1_cells.tcl reads that register's paths
       to the capture buffers and ``chan_strobe`` on the base's extracted wires and again after
       placement, and flow/eco1_route.tcl reads them after the route.
     - build/heq_eco1/reports/eco1_cells_base.txt and eco1_cells_placed.txt, the route's timing
       reports, sign-off's ``slack`` of ``heq_eco1``
   * - H2
     - Naming the replaced fillers as ``[frozen]`` exceptions fails the frozen check. The check
       leaves physical cells out of its comparison, so such an exception matches no change, and an
       exception that matches no change is a failure.
     - serious
     - No exception for fillers. The table's reason says that fillers are removed and filled
       again. flow/eco1_cells.tcl removes the 314,626 fillers of the base's final database
       (remove_fillers) and counts them, and the finish stage fills every gap again.
     - sign-off's ``frozen`` of ``heq_eco1``
   * - H3
     - The plan kept release 1.2's cell count as the figure while handing off ECO 1's database.
       With 63,761 base cells the ECO has 239 cells before the count passes 64,000. Its
       comparisons, set gates, four flops with their logic, read bits and repeaters come to about
       140 cells, and to about 290 with buffers on the difference taps.
     - serious
     - The hand-off count is the base's cells plus the ECO's against 64,000. The goal
       ``placed_cells`` of signoff/heq_eco1.toml is at most 64,944, which is 64,000 and the 944
       spares. build/heq_eco1/reports/eco1_cells.txt counts the ECO's cells by master.
     - the cell count of the release run
   * - H4
     - A level of its own for the metal-only attempt, kept with its misses, would never pass.
       ``make signoff`` rebuilds every level, the design is signed off only when every level
       passes, and no run that ``make signoff`` makes would read that level's pending rows.
     - serious
     - No level for the metal-only attempt. It stays as release 1.2's record, rebuildable from
       commits 6e5286b and 502b255, flow/eco1_rewire.tcl leaves the tree, and the README keeps
       its miss (-155.2 ps routed at best) with the cause.
     - the README's open items, ``make signoff`` from a clean checkout
   * - H5
     - The drc check draws 59 of the 294 windows by seed and no setting places a window, so
       ``heq_eco1`` could pass with no new cell ever under the deck.
     - medium
     - Further seeds are drawn until every tile that holds a new cell has been drawn.
       runs/drc_windows.py maps the drawn tiles against the new cells.
     - the drc runs listed in runs/release-1.3.rst

.. list-table:: Findings on release 1.2 as landed
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - As released, ``make signoff`` failed at its ECO step. The misses of ``heq_eco1`` stood
       only in the README, and signoff/pending was empty.
     - medium
     - Every miss stands in signoff/pending with its figure until it is closed, and the README
       says plainly whether every level is signed off.
     - the README's status and signoff/pending
   * - G2
     - The chain balance rule (core chains within one flop of each other) had no written reason,
       although it decided where release 1.2's flag flops could stand.
     - low
     - The plan states the reason and its cost (doc/plan.rst, Spare cells). The longest chain sets
       the shift cycles of every pattern, so a flop added to a chain of 582 lengthens every load
       by one cycle, while one added to a chain of 581 costs nothing.
     - flow/check_floorplan.tcl, which fails when the core chains differ by more than one flop
   * - G3
     - The router changed the wire of the spare tie net ``spare_10_low``, which the metal-only
       change had not touched, and the cause was not traced.
     - low
     - Traced to one M3 patch of 18 x 9 nm at (32.040, 68.171) um, which the router added to the
       kept wire beside three rerouted nets. The pins, wires and vias stayed the base's, and the
       router's own check finds no marker there with the patch or without it. Which of the
       router's rules adds such a patch is not known. flow/eco1_route.tcl now lists these
       changes and tells a change of patches alone from a moved wire.
     - runs/eco-route-method.rst, the route's list of changed wires

.. list-table:: Findings of the release 1.4 plan review (speed grade 2 at 1.25 GHz)
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - The locked testbench reads ID at start-up and expects version 1, while the grade carries
       ECO 1's version 2, so every bench run fails on the grade's sources. A design file made from
       the locked one by substitution would also keep ``core_clk`` at 0.889 ns, and the power check
       runs the workload at the constraints' period.
     - serious
     - The grade runs release 1.3's bench (the locked bench with the bench part of eco/eco1.patch),
       on build/heq_sg2/design.json, which make writes with 0.800 and 1.600 ns and the grade's
       constraints.
     - ``make sg2-function`` (lock, design, bench) in CI
   * - J2
     - A stage in the LMS engine, the tap store port, the AXI side or the reset path would move a
       cycle that the bench pins (TAP_CMD write in cycle 2, register write on edge 1, the pass due
       at count 16,383, transfers up to the fourth core edge of a reset, ``chan_strobe`` low from
       the third reset cycle, a 16-bin pass within 9,000 cycles).
     - serious
     - No stage was needed (runs/sg2-trial.rst), so no pinned cycle moves and the grade's RTL is
       release 1.3's.
     - the bench's periodic, writeback, reset and LMS runs on the grade's sources
   * - J3
     - A stage between the combiner's difference and ``corrected`` would make ECO 1's set term,
       taken from the difference register and ANDed with ``output_valid``, raise a flag one frame
       early.
     - serious
     - rtl/, eco/eco1.patch and the bench stay as released. The grade has no stage, so its set term
       is ECO 1's. The flags' unit bench and the clamp check run on the grade's combiner and
       register block, and each fails on a faulty copy of the set term.
     - ``make sg2-unit`` and ``make sg2-clamp``, ``equiv`` of ``heq_sg2``
   * - J4
     - The plan kept the base's die, which holds the base's netlist at 48.10% with about 105 um2 to
       spare, while a combiner stage needs about 70 um2.
     - serious
     - The grade takes its outline by the rule from its own frozen netlist. Synthesized for 630 ps,
       the netlist is 39 um2 smaller than the base's and needs no stage, so the rule gives the
       base's core of 490 rows by 198.45 um (47.95%) and the base's die of 27,998 um2.
       flow/heq_sg2.tcl fixes the rows.
     - flow/check_floorplan.tcl on the grade's database
   * - J5
     - The 2.0 mW power margin must also absorb a smaller Vt recovery at 89 ps less slack.
     - minor
     - The target stays 28.0 mW. The grade's first full pass read 27.20 mW (clock 6.00, sequential
       8.65, combinational 12.56), 1.21 mW over release 1.3 scaled by the frequency, with 10,847
       cells swapped by the Vt recovery.
     - the power breakdown in runs/sg2-first-pass.rst
   * - J6
     - The flow hard-coded the base's constraint files and synthesis target, so passing the level's
       in changes inputs of base stages.
     - minor
     - flow/common.tcl takes the level, its constraints and its settings file. Every stage of the
       base reran on the changed scripts, and its final DEF must equal run 16's by checksum.
     - run 17, which rebuilt both released levels from an empty folder
   * - J7
     - CI was at 21.3 minutes, and the grade's mutants would add about 12.
     - minor
     - CI runs the grade's lock, design and bench, the flags' unit bench, the clamp check and the
       early run on the grade's synthesized netlist, with no second flow. The grade's coverage and
       mutants run in ``make signoff``. CI took 1,290 s at commit 4c14a9b.
     - CI's time in the README

.. list-table:: Findings on release 1.3 as landed
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The reason of heq_eco1's ``[frozen]`` table said that ECO 1 routes only the nets it adds or
       touches, while its route also routes again the 983 untouched nets whose global route runs
       over a new cell.
     - low
     - The reason now says so, with the 1,195 nets that sign-off counts as rerouted.
     - signoff/heq_eco1.toml
   * - I2
     - Release 1.3's record was a chain of make calls in one clone, so the hand-off had not been
       rebuilt by one ``make signoff`` from an empty folder.
     - medium
     - Run 17 rebuilt it that way on a fresh clone (runs/release-1.3.rst).
     - run 17
   * - I3
     - ECO 1's route read -13.1 ps of hold before the route, on lumped estimates, and the path was
       not traced.
     - low
     - Traced (runs/release-1.3.rst, Hold before ECO 1's route). The path is ``capture_data[162]``
       into capture buffer 2's ``wd_in[50]`` with the SRAM's 50 ps hold. The estimate gave 0 fF
       to all 983 nets over the new cells, which still held their base wires when the global route
       ran, so they were read with no wire and no load. Three are on the path, the core clock's
       root net among them. The route gave them wires. The reading before the route cannot be
       trusted for those nets, and runs/eco1_hold_before.tcl reads it with every rerouted net
       estimated (+9.7 ps of hold).
     - a copy of the ECO route stage without its detailed route on run 16's database, and
       runs/eco1_hold_before.tcl

.. list-table:: Faults of release 1.3's function
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The block is quiet at gain A with its bank committed and the ADC streaming. From cycle 0
       ``agc_gain`` alternates between A and A + 1 every 6 cycles, and a TAP_CMD read is
       handshaken in cycle 50 with a STATUS read behind it. Every gain change restarted the bank
       load, and register accesses were kept off the tap store port while any load was wanted, so
       neither transfer was answered in 3,000 cycles, although any gain in any cycle is legal.
     - high
     - A waiting register access goes ahead of a load that would begin, and a load that would
       restart stops for it and begins again in the next cycle. The access waits at most for one
       running write-back and the rest of one load. The TAP_CMD is now answered on edge 12 after
       its handshake.
     - ``test=bank`` (tap_read_under_gain_changes: answer within 40 cycles, the word read, the
       STATUS read after it; tap_write_at_load_stop: the write performed in the stop cycle, by its
       BVALID edge, for stops in cycles 2 to 7)
   * - K2
     - A TAP_CMD write presented in cycle F - 1 or F, with ``core_rst_n`` falling in cycle F for 8
       to 14 cycles, completes its handshake on edge 3 or 4, because the ready outputs are
       registered. The tap store port and the capture buffer read were already in reset, so the
       write, a TAP_CMD read and a CAP_CMD read (with frozen 1) were answered SLVERR with no
       effect, against the rule that no port accepts a transfer while the logic behind it is in
       reset.
     - high
     - heq_reset_delay resets heq_adapt 2 cycles after core_reset, the access paths and the
       register block 7 cycles after it and the response register 8, and the AXI side accepts
       nothing until all have ended (first handshake on edge 13 after the rise). In cycles 2 to 4
       no load, pass or write-back begins. Every transfer accepted on edges 1 to 4 is performed
       and answered as without a reset. The minimum reset length stays 8 cycles.
     - ``test=reset_core`` in both runs (commands_into_core_reset on edges 2 to 4 with resets of
       8 to 14 cycles, and core reset in every cycle of a write, a read and a capture read)
   * - K3
     - The basis generators took the band value's top 10 bits by truncation, which the
       requirements' requantization rule (round to nearest, ties away from zero, then saturate)
       does not allow. With zero taps and random input, 64 to 73 of 192 capture words held basis
       terms that only truncation gives, for example (I, Q) = (-2097, 234) gave a square of
       (34, -7) where rounding gives (33, -8).
     - medium
     - The input is sat10(rnd(band, 4)). The multipliers keep the truncated bits, and the
       rounding's share of each product is added as a correction term in the sum stage, so the
       latency and the multiplier stage stay as they were. The plan, the model, the vectors and
       the bench's own basis model change with it.
     - ``test=lms`` (test_basis_input: 192 capture words against the model, 81 of which differ
       under truncation), the capture and workload vectors

