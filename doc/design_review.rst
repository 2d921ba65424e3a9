Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. A second set of cases (S1 to
S6) came from a later reading of the plan and the requirements. Each finding
below gives the failing case, its severity, the fix now in the specification,
and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument. The result column says what the latest run showed, and
names that run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The detector scaled T² by the power step and the error unit used T
       unscaled, so x = 0.4 with T = 0.5 at -3 dB got e = -0.1 and grew.
     - serious
     - One rounded amplitude threshold per power step, used by both, with T²
       exact and e clamped to 0 when ``T/|x|`` reaches 1.
     - ``thresholds``
     - passes (bench)
   * - R2
     - A clock gate enabled only while starting or active left the last
       product in its register, added to every later sample.
     - serious
     - The gate enable covers start, active, drain, tap access and reset, and
       the combine honours each generator's valid bit.
     - ``isolated``; gate-level runs of the bench
     - passes (bench, RTL; gate-level bench on the synthesized and final
       netlists, sign-off gatesim 24 of 24, ``2026-12-24-l90-signoff``)
   * - R3
     - A single map write overwrote its neighbour entry, since the map SRAM
       has no write mask.
     - serious
     - Map entries are written in pairs, the even one staged and the odd one
       committing the word.
     - ``boot``
     - passes (bench)
   * - R4
     - Thin power and look-ahead stages spread the stage slacks by 300 to
       450 ps against 136 ps.
     - serious
     - Stages cut from the synthesized per-stage delay table, each designed
       for 0 to 100 ps of slack.
     - stage-balance script on the placed database
     - passes with every logic stage judged (see C1): 124.3 ps at placement
       (``2026-12-24-combine-recut``), 126.0 ps on the routed layout
       (``2026-12-24-recut-signoff``)
   * - R5
     - The map prefetch at the last symbol of a frame read one past the end.
     - minor
     - The prefetch index wraps modulo the FRAME register.
     - ``protect``
     - passes (bench)
   * - R6
     - The plan said a node adds one ring cycle, but both ring ports are
       registered.
     - minor
     - A node adds exactly two ``ring_clk`` cycles.
     - ``ring_errors``; the bench's forwarding-delay check
     - passes (bench)
   * - R7
     - East-west buses were planned on vertical layers.
     - minor
     - East-west buses on M6 over the macros and on M4 and M6 above them.
     - floorplan check (routing layers); congestion map at global route
     - floorplan check passes; global route 0 congested edges
       (``2026-12-24-l90-signoff``)
   * - R8
     - Before frame timing starts no write could land, so the host could not
       program the block at boot.
     - serious
     - Writes are open while disabled, before the first strobe, in uplink
       and after a missing strobe. One request at a time, others dropped
       with a flag, status always answered.
     - ``boot``, ``uplink``
     - passes (bench)
   * - R9
     - After a ``clk_cfr`` reset, stale or unknown delay-line words left with
       tvalid high.
     - serious
     - A fill counter masks the delay line until it is refilled, so the
       outputs stay 0 for the exact window.
     - ``reset_cfr``; the four-state reset simulation
     - passes (bench, four-state run)
   * - R10
     - A reset of one domain alone broke the ring handshake.
     - serious
     - In-reset flag into ``ring_clk``, requests taken only after seen low,
       held registers without reset, taken requests completed, minimum
       ``rst_cfr_n`` of 64 cycles.
     - ``reset_sweep``, ``reset_cfr``
     - passes (bench)
   * - R11
     - Clock gates hid registers from the synchronous reset.
     - serious
     - Every gate enable includes the reset, and valid and busy flops are
       never gated.
     - four-state reset simulation; ``isolated``
     - passes (four-state run, bench)
   * - R12
     - A ring reset in mid-packet made the next node count bytes from the
       following packet.
     - serious
     - Packets are unbroken runs with an idle cycle between them, wrong
       lengths are dropped and flagged, and a node takes a header only
       after an idle cycle.
     - ``reset_ring``, ``ring_errors``
     - passes (bench)
   * - R13
     - A clock trunk fed from the west edge put the east port registers over
       50 ps from the mean arrival.
     - serious
     - Clock run unbranched to mid-strip, then two mirrored arms, for both
       clocks.
     - port-register skew script after CTS; sign-off clocks check
     - passes: port registers within 19.9 ps of the mean at SS and FF
       (``clk_cfr`` at SS, script and sign-off clocks check),
       ``2026-12-24-release-signoff``; 19.7 ps in ``2026-12-24-signoff-pass``
   * - R14
     - The stage budget alone used up the 136 ps balance window.
     - serious
     - Stages designed for 0 to 100 ps of slack, LVT flops and clock
       buffers, synthesis timed with scan flops.
     - stage-balance script on the placed and routed databases
     - passes with every logic stage judged (see C1): 124.3 ps at placement
       (``2026-12-24-combine-recut``), 126.0 ps on the routed layout
       (``2026-12-24-recut-signoff``)
   * - R15
     - The 5:1 ratio was applied to the core, not the die.
     - minor
     - The die is 5:1 and the core is derived from it.
     - floorplan check (die ratio, utilization)
     - passes (floorplan check: 5.000, 54.76%, ``2026-12-24-recut-signoff``)
   * - S1
     - Threshold rise at a symbol boundary: a sample over its own threshold
       lost the local maximum to a larger neighbour below its own.
     - serious
     - The local maximum is found on d = p - T², each sample with its own T.
     - ``thresholds``
     - passes (bench)
   * - S2
     - Ring reads of the single-port memories had no access rule and could
       collide with a generator's or the tracker's read.
     - serious
     - Memory reads follow the write rules, and tap access opens the
       generator's clock gate.
     - ``uplink``
     - passes (bench)
   * - S3
     - One programmed symbol length cannot fit NR's long and short symbols.
     - serious
     - Two length pairs, selected by a bit of each map entry, used for tags,
       look-ahead and the missing-strobe timeout.
     - ``protect``
     - passes (bench)
   * - S4
     - After a ring reset, a new write could overwrite one that the
       ``clk_cfr`` side had taken but not applied.
     - serious
     - A busy level, synchronized without ring reset, blocks new requests
       until the taken one completes.
     - ``reset_ring``
     - passes (bench)
   * - S5
     - A dropped even map write left the following odd write committing a
       stale staged entry.
     - serious
     - The staged entry carries a valid bit and its word address, and an odd
       write without its own even entry staged is refused.
     - ``boot``
     - passes (bench)
   * - S6
     - A one-cycle drop event was seen by ``ring_clk`` about once in nine.
     - serious
     - The ``clk_cfr`` side gathers drops and passes them to a ``ring_clk``
       flag by a four-phase handshake (release 1.1; releases 1.0 and 1.0.1
       hold a synchronized level that a handshake clears after the status
       read, see H1).
     - ``burst``, ``drop_status``
     - passes (bench)

Review of the first sign-off
----------------------------

A reading of the first signed-off design (RTL, constraints, flow, documents,
run records and layout) found the cases C1 to C8. The recut that C1 asked for
changed the architecture, so the changed plan was reviewed again from the
requirements and the plan alone, which gave D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The stage balance left out the combine. Counted, cycles 23 to 26
       spread the placed stage slacks by 215.7 ps, set by cycle 26
       (+288 ps), which only saturated and gated.
     - serious
     - Cycles 17 to 26 recut: the grant starts the tap reads in cycle 17,
       the correction is one carry-save sum, and subtraction, saturation and
       gate share cycle 25. The script judges every logic stage from cycle 1
       to the output registers, excepts only SRAM pins, and reports the four
       copy stages apart after checking that they carry no logic.
     - ``scripts/stage_balance.tcl`` in CI (placed) and in ``make signoff``
       (routed)
     - passes on the routed layout: 126.0 ps over 22 logic stages (42.2 to
       168.2 ps), copy stages apart (``2026-12-24-recut-signoff``); 124.3 ps
       at placement (``2026-12-24-combine-recut``)
   * - C2
     - The specification held a stale second copy of six sections and a
       stray fragment of the tracking rules.
     - serious
     - One current copy. Every document in ``doc/`` was read end to end and
       built with docutils.
     - docutils build of every document
     - fixed; the documents build without errors
   * - C3
     - Hold on the SRAM inputs had no margin for their typical-only views:
       +2.3 ps at FF on a pulse SRAM's address, which the cell derate does
       not cover.
     - serious
     - The SDC gives every SRAM clock pin 37 ps setup and 18 ps hold
       uncertainty, 10 ps over the clocks'. Since release 1.0.1 the ECO
       repairs hold after its last full route (G2). ``scripts/sram_margin``
       times every SRAM pin class at SS and FF and fails under the margin.
     - ``scripts/sram_margin`` in ``make signoff``; sign-off timing, which
       reads the same SDC
     - passes: worst hold at FF +11.2 ps and setup at SS +199.9 ps beyond
       the clocks' uncertainty, on pulse SRAM pins (estimate,
       ``2026-12-24-recut-signoff``)
   * - C4
     - Resets were tested only from the reset state and over 15 cycles
       around a transfer.
     - moderate
     - Runs that release each reset, alone and together, at its minimum
       length in every cycle of a WRITE, a READ, the busy and the clear
       handshakes, with an access right after, and runs from random flops
       and SRAM words (eight seeds).
     - ``reset_write``, ``reset_read``, ``reset_busy``, ``reset_clear``;
       ``reset_sweep``, ``reset_cfr`` and ``reset_ring`` from random state
     - pass; since release 1.0.1 they are bench runs (G3)
   * - C5
     - STATUS bits 0 and 2 were masked in every case, so a mutant of the tap
       acknowledge survived.
     - moderate
     - The interface specification gives the window in which each bit
       changes, and the bench checks both ends of it.
     - ``reset_sweep``
     - passes; the mutant is caught
   * - C6
     - The floorplan re-derived the frozen outline from the netlist.
     - minor
     - The floorplan starts from the frozen die and core and reports the
       starting utilization against 54% within 2 points.
     - ``scripts/check_floorplan``
     - passes: 54.76% at the start on the recut netlist (``2026-12-24-recut-signoff``); a core 20 rows short fails at 59.53%
   * - C7
     - The README gave pass words where figures exist.
     - minor
     - The README's targets table gives each measured figure with its unit
       and run.
     - README
     - done (README, from ``2026-12-24-recut-signoff``)
   * - C8
     - CI took about 30 minutes against an aim of 20.
     - minor
     - Case generation in four processes; no check dropped.
     - ``.ci/run`` on a clean clone
     - passes: 1,026 s (17.1 min) on a clean clone of 8d4afd8, beside a routing run
   * - D1
     - Copy stages reported apart widen the target: cycle 19 on its own
       would spread the slacks by about 600 ps.
     - serious
     - None. The requirements judge logic stage boundaries, and a copy stage
       carries no logic, which the script checks register by register. Each
       copy stage is named in the specification with its wire and delay.
     - ``scripts/stage_balance.tcl``
     - open to the customer's reading; the copy stages are reported
   * - D2
     - Cycles 19 and 26 are spare: a restart 129 cycles after the last one
       works with the products reading the cycle-18 registers directly, and
       the cycle-25 register could drive the pins.
     - moderate
     - Not made. The fix is a longer error path, so that e crosses the strip
       into each generator at cycle 19, and the freed output cycle given to
       the fullest stage. Both need a recut of the error unit.
     - none yet
     - open
   * - D3
     - The plan's clock-gate enable did not name the grant, so the gate would
       be shut at the edge that loads the tap counter.
     - moderate
     - The enable includes the grant, as the RTL has it, and the
       specification now says so.
     - every bench run (bit-exact taps)
     - passes
   * - D4
     - By gate-level estimate, cycles 22, 24 and 25 are far from full.
     - minor
     - None. The placed slacks are +127.0, +56.0 and +82.5 ps, inside the
       spread.
     - ``scripts/stage_balance.tcl``
     - passes (``2026-12-24-combine-recut``)
   * - D5
     - The number of edges that the gate stays open after the last tap
       address was not given.
     - minor
     - The specification gives five edges.
     - ``isolated``
     - passes (bench)

Review of release 1.0
---------------------

Release 1.0 was built again from a fresh clone, on another machine, as a new
user would build it. Its sign-off failed on one clock pin, which gave G1, and
G2 to G5 came from the same reading. Release 1.0.1 keeps the RTL, outline,
pins, NUM_GEN = 6 and L = 90 of release 1.0 and changes the flow and the
bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - A register clock pin read 61.2 ps at TT against the 60 ps limit
       (58.3 ps in the release run). Every slow leaf carried an SRAM clock
       pin, which the tree step hung on the nearest leaf after the tree was
       built: the delay-line SRAM's two clock pins put 50 fF on a leaf of 5
       registers (2.5 fF). The ECO split such leaves, and its own report
       still listed 3 slow ones.
     - serious
     - Each SRAM clock pin gets a buffer of its own at the leaves' depth in
       the clock-tree stage. The clock-tree and ECO stages time TT, the
       corner at which sign-off reads clock slew, and hold every register
       and SRAM clock pin to 55 ps there. The ECO no longer splits leaves,
       and it stops when a clock pin is over 55 ps after its last route.
     - sign-off clocks; the ECO's own check, which stops on the release 1.0
       layout (58.3 ps at TT)
     - passes: 46.2 ps at TT in sign-off, 50.7 ps at SS in the ECO's
       report (``2026-12-25-clock-hold``)
   * - G2
     - Hold at FF was +0.3 ps after the 8 ps uncertainty, because the ECO
       repaired hold to 10 ps and then routed every signal net again. A
       block inside a top's flat timing commonly reads hold a few
       picoseconds worse than alone.
     - serious
     - The ECO repairs hold after its last full route, and routes again
       only the nets of the cells that this repair adds or resizes.
       ``scripts/hold_margin`` times hold at FF in both modes on the final
       layout and fails under 6 ps. It fails on the release 1.0 layout
       (+0.3 ps in ``func``).
     - ``scripts/hold_margin`` and ``scripts/sram_margin`` in ``make
       signoff``; sign-off slack
     - passes: +9.2 ps at FF in ``func``, +10.0 ps in ``shift``; SRAM
       pins +19.8 ps over the clocks' uncertainty (``2026-12-25-clock-hold``)
   * - G3
     - The eight reset runs of C4 were extra runs of the sign-off, so neither
       the bench check nor a release sign-off ran them.
     - moderate
     - The testbench plays a list of cases in one run, each on its own clock
       origin, and the twelve bench runs hold every case. The four transfer
       sweeps share one run, and ``reset_cfr``, ``reset_ring`` and
       ``reset_sweep`` two more, each run from a random start with a seed of
       its own. No extra run is left.
     - ``test=reset_write,reset_read,reset_busy,reset_clear``,
       ``test=reset_cfr,reset_ring,reset_sweep``,
       ``test=reset_sweep,reset_sweep,reset_cfr,reset_ring``
     - passes (bench check): the twelve runs take 9.8 s together, the
       longest 6.5 s, and the coverage and mutant figures are unchanged
   * - G4
     - In 57 read-backs of THRESH6 and THRESH7 after a reset, the bits that
       differ between handshake timings were masked, so a wrong bit of a
       write that landed could pass.
     - moderate
     - Read data are judged at the four corners of the specification's
       synchronizer window. A word with one value there is expected exactly,
       and a word with two is accepted only when it equals one of them. No
       read-data bit is masked.
     - ``reset_write``, ``reset_read`` and ``reset_busy`` in
       ``test=reset_write,reset_read,reset_busy,reset_clear``
     - passes (bench): 37 read-backs are checked exactly and 20 against two
       values, and a listed value one bit off fails the run
   * - G5
     - The release's sign-off held on one machine and one run, and failed on
       another by 1.2 ps.
     - serious
     - Two clean ``make signoff`` runs from fresh clones of the release
       commit, with empty build folders, and a record of the figures that
       moved between them.
     - ``runs/2026-12-25-release-1.0.1``
     - passes: both runs SIGNOFF PASS with every project script passing;
       slacks moved by 0.14 ps at most, clock-pin slew by 0.06 ps. The two
       ran side by side on one machine, not one after the other

Review of the release 1.1 change
--------------------------------

The drop counters of release 1.1 were first made as a functional ECO on
release 1.0.1's final database (``eco/release-1.1``), and the change's design
review gave E1 to E7. Release 1.1 is now a new layout of the sources with the
counters folded in, so E1, E2 and E7, which concern the ECO, hold for the ECO
at commit 3f9db00 alone. E3 to E6 hold for the new layout too.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - Release 1.0.1's final database has fill or decap in every free site,
       so new cells have nowhere to go, and removing fill or moving a
       resized cell fails a frozen placement check.
     - serious
     - The ECO stage removes every fill and decap cell, legalizes the new
       cells with every start cell locked and stops if a start cell moved,
       repairs with new cells alone (resizing only new cells, with start cells
       dont_touch; buffers only for hold, for a start driver's new loads and
       for a net over a slew or load limit) and stops if a start cell moved or
       changed its master, and fills again after each route. The frozen check
       keeps ports, pins, pin order, outline and placement; its exceptions
       are the dead cells, by name, which the edit stage writes.
     - sign-off frozen, goal ``cells_moved`` at most 0
     - passes in ``make signoff`` of run ``2026-12-26-eco-make`` (a clone
       resumed after two flow fixes, not a release run): frozen 6 of 6,
       cells_moved 0, cells_added 839 of 1,100, cells_removed 424 of 700;
       also in the development build ``cfr_engine_eco19``
       (``2026-12-26-eco-routed-repair``). The exceptions no longer name fill and decap, which
       sign-off does not count as changes (an unused exception failed it in
       build ``cfr_engine_eco12``)
   * - E2
     - A new flop on a leaf under an error-unit stage gate would miss the
       drops of the cycle after a peak; a shared leaf with many more pins
       also moves toward the clock-pin slew limit.
     - serious
     - Each new register hangs on the nearest ``clk_cfr`` leaf that reaches
       the clock port through buffers alone, at most two new registers a leaf
       and never past the largest leaf of the start tree (21 pins). The ECO
       stage stops when a clock pin is over 55 ps at TT after its last route.
     - ``drops`` in ``test=reset_cfr,reset_ring,reset_sweep,drops``, run in
       gate simulation on the ECO's netlist; sign-off clocks
     - passes in ``make signoff`` of run ``2026-12-26-eco-make`` (not a
       release run): gate simulation 24 of 24 on the ECO's netlist, clocks
       16 of 16, clock-pin slew 46.6 ps at TT after the last route; also in
       the development build ``cfr_engine_eco19`` (47.0 ps)
   * - E3
     - ``scripts/stage_balance.tcl`` fails on a register of a staged unit that
       no stage names.
     - serious
     - The stage list names ``u_sched.peak_protected`` in the schedule stage
       (cycle 17); the counters sit in ``cfr_regs``, which is not a staged
       unit. ``make signoff`` runs the stage-balance script on the final
       database (at commit 3f9db00, on the ECO's final database).
     - ``stage_balance`` of ``make signoff``
     - passes in the release run ``2026-12-27-release-1.1``: spread
       111.0 ps over 22 logic stages (45.1 to 156.1 ps) in the first clone,
       110.2 ps in the second. On the ECO at commit 3f9db00 it passed in
       ``make signoff`` of run ``2026-12-26-eco-make`` (not a release run):
       spread 125.2 ps over 22 logic stages (42.0 to
       167.2 ps); 128.2 ps on the development build ``cfr_engine_eco19``. It
       failed on build ``cfr_engine_eco18`` (146.9 ps): a start
       path of ``pulse_product`` fell from +84.3 to +19.4 ps when a net that
       only crossed a new cell was made again and came back on low layers;
       such nets now keep their old guides (``2026-12-26-eco-routed-repair``)
   * - E4
     - A count lost to a ring reset or a dropped read.
     - moderate
     - The counters are ``clk_cfr`` registers that only ``rst_cfr_n`` clears,
       and reads never clear them.
     - ``drops_reset`` in
       ``test=reset_sweep,reset_sweep,reset_cfr,reset_ring,drops_reset``: a
       ring reset released at each of 15 cycles around a counter READ, a READ
       dropped behind a pending one, a READ refused during ``rst_cfr_n``, each
       followed by exact reads
     - passes on the release 1.1 RTL (bench) and in sign-off's gate
       simulation of the release run ``2026-12-27-release-1.1`` (24 of 24,
       both clones and at ``--release``); on the ECO at commit 3f9db00, in
       run ``2026-12-26-eco-make`` and the development builds
       ``cfr_engine_eco18`` and ``eco19`` (24 of 24)
   * - E5
     - Wrap from 0xFFFFFFFF to 0.
     - moderate
     - The model presets both counters near the top and counts through the
       wrap; a bench cannot reach 2^32 events.
     - ``model/check_model.py`` (in CI), seen to fail on a saturating and on a
       non-wrapping counter
     - passes
   * - E6
     - The release 1.0.1 text says that unused addresses read 0 and gives INFO
       no bits 23:16.
     - moderate
     - The interface specification describes both releases and marks what
       release 1.1 adds. The patched cases expect INFO = 0x00015A06 and read
       0x012 and 0x013 as counters; an unused address (0x014) still reads 0.
     - reading the interface specification against the patched bench's
       expected values
     - no contradiction found; a sentence on the read-data register after a
       ring reset was added (it held no defined word, and the model leaves
       such words unchecked)
   * - E7
     - The timing ECO of release 1.0.1 drops every signal wire in its first
       round, which for a late change would route the whole block again.
     - serious
     - The ECO stage routes only the changed nets, the nets whose wires cross
       a new cell and the net of any pin on which the router stops with
       DRT-1231 (the stage then starts again from its input), times the
       routed layout and repairs it with new cells, and routes the nets of
       those cells. The cones reuse nets that release 1.0.1 already computes,
       and the nets that only cross a new cell keep their old guides.
     - frozen figure ``nets_rerouted`` (at most 2,700, derived from the
       patch's synthesis); ``scripts/hold_margin`` on the ECO's final
       database
     - passes in ``make signoff`` of run ``2026-12-26-eco-make`` (not a
       release run): nets_rerouted 2,681 (bound 2,700), ``hold_margin``
       +7.1 ps at FF. The ECO was not taken to a release run, since release
       1.1 is a new layout. The development build
       ``cfr_engine_eco19`` gave 2,681 and +8.4 ps, build
       ``cfr_engine_eco18`` 2,694 and +5.9 ps, a miss
       (``2026-12-26-eco-routed-repair``)

Status bit 3 after release 1.0.1
--------------------------------

A reading of release 1.1's RTL against the interface specification gave H1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - H1
     - A busy drop that set the ``clk_cfr`` level again between the node's
       sample for a status byte and the clear that this status read started
       was lost: a later status read showed bit 3 at 0. The window ran from
       about nine ``clk_cfr`` cycles before to ten after the first
       ``clk_cfr`` edge after the status byte's sampling edge.
     - serious
     - Release 1.1: the ``clk_cfr`` side gathers drops and passes them to the
       node by a four-phase handshake, gathering anew in the cycle that
       raises the request. Bit 3 is a ``ring_clk`` flag, which the status
       read that reports it clears at once.
     - ``drop_status`` in ``test=burst,drop_status`` (a second drop at each
       offset from -20 to +15 ``clk_cfr`` cycles around that edge and at gaps
       of 2 to 58 samples); ``make unit`` (the control bench, with a drop in
       the cycle that raises the request); sign-off crossings
     - ``drop_status`` fails on release 1.0.1's mechanism (41 ring bytes
       with bit 3 at 0) and passes on release 1.1's RTL (bench); the unit
       bench fails with a drop lost in the request's cycle and passes on the
       RTL; sign-off's crossings (8 of 8) and gate simulation (24 of 24)
       pass in the release run ``2026-12-27-release-1.1``, in both clones
       and at ``--release``
