Release 1.0.1
=============

Release 1.0.1 is commit 15c5275. Two fresh clones of it under the project's
parent folder, each with an empty build folder and an empty home directory,
ran ``make signoff RUN=2026-12-25-release-1.0.1``, the first with
``SIGNOFF_ARGS=--record``. Each built every stage from synthesis to GDS and
ran ``signoff run`` and every project script. The second clone started one
minute after the first, and the two ran side by side on one machine at
8 threads each (2 h 16 min each). The first clone then ran
``signoff run signoff/cfr_engine.toml --release`` and
``make views RUN=2026-12-25-release-1.0.1``.

Every command passed. ``runs/signoff.csv`` is the one that the first clone's
``make signoff`` wrote.

.. image:: layout.png

What changed since release 1.0
------------------------------

A fresh clone of release 1.0, built on another machine, failed sign-off's
clocks check::

    fail slew/func/TT: 61.164 ps (at most 60), u_sched.gen_error_q[146]$_DFFE_PP_/CLK; 1 of 5974 pins over

Release 1.0's own run had read 58.3 ps on the same pin. The cause and the fix
are in ``runs/2026-12-25-clock-hold``: the SRAM clock pins sat on shared
leaves, and each now has a buffer of its own. The clock-tree and ECO stages
time TT and hold every clock pin to 55 ps, and the ECO stops over that after
its last route instead of splitting leaves. Hold is repaired after the ECO's
last full route, with only the changed nets routed again, and
``scripts/hold_margin`` fails under 6 ps at FF. The bench folds the eight
reset runs of review case C4 into its twelve runs and judges every read-back
bit. The RTL, outline, pins, NUM_GEN = 6 and L = 90 are those of release 1.0.

Results
-------

From the summary of the first clone's ``make signoff``::

    signoff          PASS  SIGNOFF PASS cfr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan  PASS  check_floorplan: 0 failed
    scan_shift_sim   PASS  scan_shift_sim: PASS
    port_skew        PASS  port_skew: PASS
    sram_margin      PASS  sram_margin: PASS, worst func setup at SS +222.3 ps, hold at FF +19.9 ps, margin 10 ps
    hold_margin      PASS  hold_margin: PASS, worst hold at FF +9.2 ps, margin 6 ps
    stage_balance    PASS  stage_balance: PASS
    check_vt         PASS  check_vt: PASS
    four_state_sim   PASS  four_state: passed
    signoff: 0 failed

The second clone's summary has the same lines, with 29 sign-off checks
passed and +19.8 ps SRAM hold. Without ``--record`` the record check runs,
and it found the main figures within 2% of the committed
``runs/signoff.csv``, which was release 1.0's at that commit.

From ``signoff run signoff/cfr_engine.toml --release`` (17.5 min), which ran
the bench with every reset case::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``make views RUN=2026-12-25-release-1.0.1`` (4.5 min)::

    views: SS without input drivers, setup WNS 44.8 ps, hold WNS 19.6 ps
    views: FF without input drivers, setup WNS 273.8 ps, hold WNS 3.8 ps
    check_views: 198 cloned registers over 6 generators
    check_views: stage table with 26 stages, commit 15c5275, run 2026-12-25-release-1.0.1
    check_views: PASS
    ring_hold: FF, ring_out to ring_in with no wire and no skew: hold slack 196.9 ps at second/ring_in_data[0], setup slack 7759.4 ps at second/ring_in_data[2]
    ring_hold: SS, ring_out to ring_in with no wire and no skew: hold slack 333.7 ps at second/ring_in_data[4], setup slack 7576.8 ps at second/ring_in_data[6]
    ring_hold: PASS

The FF view without input drivers reads hold +3.8 ps (release 1.0: +0.3 ps),
below sign-off's +9.2 ps because sign-off drives every input through a
BUFx4. ``scripts/view_margins`` was run on these views afterwards, outside
make: the ``s_axis_tvalid`` setup requirement in the SS view is -218.7 and
-211.0 ps, and -219.0 and -211.3 ps in the block without derates and
uncertainty.

Against release 1.0 (first clone):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Worst register or SRAM clock-pin slew at TT
     - 58.3 ps (61.2 ps in the other machine's build)
     - 46.2 ps
   * - Hold at SS / TT / FF, both modes
     - +10.9 / +6.4 / +0.3 ps
     - +23.1 / +14.0 / +9.2 ps
   * - Setup at SS, ``func`` / ``shift``
     - +28.0 / +514.1 ps
     - +44.8 / +491.8 ps
   * - Setup at FF, ``func`` / ``shift``
     - +265.2 / +674.7 ps
     - +264.6 / +654.1 ps
   * - SRAM pins over the uncertainty, setup at SS / hold at FF (estimate)
     - +198.9 / +10.3 ps
     - +222.3 / +19.9 ps
   * - Stage balance
     - 123.5 ps (42.6 to 166.1 ps)
     - 123.9 ps (44.8 to 168.7 ps)
   * - Port-register skew (sign-off clocks)
     - 8.6 ps
     - 12.8 ps
   * - ``clk_cfr`` latency at SS / FF, clock skew
     - 376 / 228 ps, 66.9 ps
     - 376 / 228 ps, 55.8 ps
   * - Cells after the ECO / at detailed placement
     - 57,848 / 52,744
     - 57,563 / 52,744
   * - Cell area, utilization, SLVT share
     - 7,945.3 um², 58.0%, 12.25%
     - 7,925.1 um², 57.9%, 12.36%
   * - Power, IR drop VDD / VSS (estimate)
     - 38.9 mW, 2.14% / 2.09%
     - 38.9 mW, 2.14% / 2.09%
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 100.0% / 99.8%
     - 28 of 30, 19 of 20; 100.0% / 99.8%

The mutant and coverage figures of release 1.0 did not count the eight reset
runs, which were extra runs then. Release 1.0.1's do.

Spread between the two clean runs
---------------------------------

The detailed-placement, clock-tree, global-route, detailed-route and
ECO-start reports of the two clones are equal byte for byte. They part in the
ECO: after its full reroute the hold repair inserted 96 buffers in the first
clone and 91 in the second, and the final layouts have 57,563 and 57,562
cells. Why the two reroutes differ was not traced.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - First clone
     - Second clone
     - Moved by
   * - Setup at SS, ``func``
     - +44.77 ps
     - +44.80 ps
     - 0.03 ps
   * - Setup at SS, ``shift``
     - +491.76 ps
     - +491.62 ps
     - 0.14 ps
   * - Hold at SS
     - +23.10 ps
     - +23.10 ps
     - 0.00 ps
   * - Hold at FF
     - +9.25 ps
     - +9.17 ps
     - 0.08 ps
   * - Clock-pin slew at TT
     - 46.21 ps
     - 46.27 ps
     - 0.06 ps
   * - Stage balance (``scripts/stage_balance.tcl``)
     - 123.9 ps
     - 123.9 ps
     - under 0.1 ps
   * - SRAM setup / hold margin (``scripts/sram_margin``)
     - +222.3 / +19.9 ps
     - +222.3 / +19.8 ps
     - under 0.1 ps
   * - Port-register skew
     - 12.78 ps
     - 12.78 ps
     - under 0.01 ps

Between machines the spread was larger: release 1.0's clock pin read 58.3 ps
in its own run and 61.2 ps in the other machine's build, 2.9 ps apart. The
two runs here ran on one machine, so they do not measure that. Release
1.0.1's worst clock pin lies 8.8 ps under the flow's 55 ps and 13.8 ps under
the specification's 60 ps, and hold at FF 3.2 ps over the 6 ps that
``scripts/hold_margin`` requires.

Not run or not covered
----------------------

* The two runs ran side by side, not one after the other.
* Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and are estimates.
