Runs
====

One row per run that decided something. Figures are at the SS corner in
``func`` mode. Area is the placed standard-cell area including taps; the die
is 5:1 at 54% starting utilization. Each run's record is in its folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
     - Die (um)
   * - ``2026-12-24-first-placement``
     - f2a3ef3
     - detailed placement
     - -254.5
     - -69,956
     - not run
     - not run
     - not run
     - 7,102
     - 306.45 x 61.29
   * - ``2026-12-24-placement-l90``
     - 2c6abe3
     - detailed placement
     - +61.2
     - 0
     - not run
     - not run
     - not run
     - 7,280
     - 322.65 x 64.53
   * - ``2026-12-24-stage-balance``
     - dd6d858
     - detailed placement
     - +72.7
     - 0
     - not run
     - not run
     - not run
     - 7,343
     - 322.65 x 64.53
   * - ``2026-12-24-backend-first-pass``
     - 8469861 (scripts), L = 84 database
     - detailed route (fill failed)
     - -301.3 (L = 84 netlist)
     - -104,635
     - +18.0 SS, +1.6 FF
     - 0 congested edges
     - 0 router violations
     - 7,394
     - 306.45 x 61.29
   * - ``2026-12-24-l90-signoff``
     - d19b332 (scripts), RTL of dd6d858
     - sign-off, whole (``signoff run`` and every project script)
     - +21.4
     - 0
     - +23.0 SS, +5.2 FF
     - 0 congested edges
     - 0 router violations
     - 7,749
     - 322.65 x 64.53
   * - ``2026-12-24-release-signoff``
     - f12cc8d, clean clone, ``make signoff``
     - SIGNOFF PASS; stage balance 140.9 ps (open)
     - +25.0
     - 0
     - +25.1 SS, +2.1 FF
     - 0 congested edges
     - 0 router violations
     - 7,751
     - 322.65 x 64.53
   * - ``2026-12-24-signoff-pass``
     - 4de3a4a, clean clone, ``make signoff``
     - SIGNOFF PASS; every project script passes
     - +48.3
     - 0
     - +21.6 SS, +2.3 FF
     - 0 congested edges
     - 0 router violations
     - 7,751
     - 322.65 x 64.53
   * - ``2026-12-24-combine-recut``
     - 3478285
     - detailed placement; stage spread 124.3 ps over every logic stage
     - +29.8
     - 0
     - not run
     - not run
     - not run
     - 7,457
     - 322.65 x 64.53
   * - ``2026-12-24-recut-signoff``
     - 7a4de5b, clean clone, ``make signoff``; ECO, final and sign-off again at 34d2b9c and c043cc2
     - SIGNOFF PASS; every project script passes
     - +27.6
     - 0
     - +9.9 SS, +0.7 FF
     - 0 congested edges
     - 0 router violations
     - 7,945
     - 322.65 x 64.53
   * - ``2026-12-25-release-1.0``
     - b2e5959 (release 1.0), clean clone, ``make signoff``, ``signoff run --release``, ``make views``
     - SIGNOFF PASS, also at ``--release``; every project script and every view check passes
     - +28.0
     - 0
     - +10.9 SS, +0.3 FF
     - 0 congested edges
     - 0 router violations
     - 7,945
     - 322.65 x 64.53
   * - ``2026-12-25-clock-hold``
     - 15c5275, clock tree to GDS on the release 1.0 placement, ``signoff run``
     - SIGNOFF PASS; hold, SRAM, port-skew, stage-balance and Vt scripts pass
     - +44.8
     - 0
     - +23.1 SS, +9.2 FF
     - 0 congested edges
     - 0 router violations
     - 7,925
     - 322.65 x 64.53
   * - ``2026-12-25-release-1.0.1``
     - 15c5275 (release 1.0.1), two clean clones side by side, ``make signoff`` in each; ``signoff run --release`` and ``make views`` in the first
     - SIGNOFF PASS in both, also at ``--release``; every project script and every view check passes
     - +44.8
     - 0
     - +23.1 SS, +9.2 FF
     - 0 congested edges
     - 0 router violations
     - 7,925
     - 322.65 x 64.53
   * - ``2026-12-25-eco-counters`` (first run)
     - a532f22, release 1.1 ECO stage on the release 1.0.1 database
     - detailed route, 656 violations left; repair stopped (RSZ-0074)
     - -708.4 (counters, ripple increment)
     - not read
     - +0.3
     - not read
     - 656 router violations
     - not read
     - 322.65 x 64.53
   * - ``2026-12-25-eco-counters`` (``cfr_engine_eco4``)
     - c6f5f96, lookahead counters, spread and padded new cells, routing rounds
     - detailed route, 716 violations in every round; repair stopped (RSZ-0074)
     - -30.2
     - not read
     - -0.8
     - not read
     - 716 router violations
     - not read
     - 322.65 x 64.53
   * - ``2026-12-25-eco-counters`` (``cfr_engine_eco5`` to ``eco8``)
     - c6f5f96, 83ee1d4, the repair without buffer removal, and deed6ca, each with ``ECO_ROUTE_ALL=1`` (every signal net routed again)
     - detailed route clean; repair stopped (RSZ-0074, signal 11, RSZ-0074, RSZ-0074)
     - -36.5
     - not read
     - -0.8
     - not read
     - 0 router violations
     - not read
     - 322.65 x 64.53
   * - ``2026-12-25-eco-counters`` (``cfr_engine_eco9``)
     - e9225a9 to b842aea, the ECO in three sessions (edits, repair, routing)
     - repair: 3 hold buffers, no setup repair needed; detailed route of the changed nets not clean (192 to 381 violations, DRT-1231 in the router's third iteration)
     - +44.8 before the repair (start parasitics and placement estimates)
     - not read
     - -6.4 before the repair, +6.3 after (the resizer's estimate)
     - not read
     - 192 router violations at best
     - not read
     - 322.65 x 64.53
   * - ``2026-12-25-eco-counters`` (``cfr_engine_eco10``)
     - b842aea with ``ECO_ROUTE_ALL=1``, every signal net made again and routed
     - detailed route clean; clock-pin slew 108.2 ps at TT
     - -222.4
     - -21,102.4
     - -54.1 FF
     - not read
     - 0 router violations
     - not read
     - 322.65 x 64.53
   * - ``2026-12-26-eco-routed-repair`` (``cfr_engine_eco12``)
     - 24d9c5d, stages started by hand (the fill exceptions as in c7443a2 for the frozen check)
     - sign-off of the development build: frozen (fill exceptions, then passed) and goals (nets_rerouted 2,841 of 2,700) failed; stage balance 152.9 ps
     - +13.7
     - 0
     - +8.1 FF
     - not read
     - 0 router violations, drc passed
     - 7,982.9
     - 322.65 x 64.53
   * - ``2026-12-26-eco-routed-repair`` (``cfr_engine_eco18``)
     - a833902, stages started by hand
     - sign-off of the development build: 29 passed, record failed (no ``--record``); nets_rerouted 2,694 of 2,700; ``hold_margin`` (+5.9 ps) and ``stage_balance`` (146.9 ps) failed
     - +19.4
     - 0
     - +5.9 FF
     - not read
     - 0 router violations, drc passed
     - 7,985.0
     - 322.65 x 64.53
   * - ``2026-12-26-eco-routed-repair`` (``cfr_engine_eco19``)
     - the landing commit's route and routed-repair stages on build ``cfr_engine_eco18``'s repaired database, started by hand
     - sign-off of the development build: 29 passed, record failed (no ``--record``); nets_rerouted 2,681 of 2,700; every project script passes (stage balance 128.2 ps, ``hold_margin`` +8.4 ps)
     - +28.3
     - 0
     - +8.4 FF
     - not read
     - 0 router violations
     - 7,984.2
     - 322.65 x 64.53
   * - ``2026-12-26-eco-make`` (release 1.1)
     - dab1842 for release 1.0.1, then c7f93c1 to 96fd130 in the same clone (first route stage started twice by hand), views at 2cf242c
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS on both configurations, every project script passes on both (stage balance 125.2 ps, ``hold_margin`` +7.1 ps); nets_rerouted 2,681 of 2,700; ``--release`` on the ECO's configuration passed (30); ``make views`` passed at 2cf242c; not a release run
     - +42.0
     - 0
     - +7.1 FF
     - not read
     - 0 router violations, drc passed
     - 7,983.9
     - 322.65 x 64.53
   * - ``2026-12-26-layout-clock-leaves`` (first build)
     - 7e1bd05's sources in a working-tree copy
     - ECO stopped: 18 clock pins over 55 ps at TT (71.1 ps worst) after its last route
     - +39.9
     - 0
     - +5.6 FF
     - 0 congested edges
     - 0 router violations
     - 8,046.2 (tree stage)
     - 322.65 x 64.53
   * - ``2026-12-26-layout-clock-leaves`` (second build)
     - f3f20b4's clock tree on the first build's scan database, then the ECO stage of 7236156, 6b7a299 and c67b4f1
     - GDS; ``hold_margin`` failed (+5.2 ps) until 6b7a299's pads (+10.0 ps); sign-off of 6b7a299's database failed routing, DRC and LVS (router patches dropped by an extraction); c67b4f1's database: 27 passed, record failed (not renewed), every project script passes (stage spread 124.4 ps); a candidate, not a release run
     - +33.0
     - 0
     - +10.0 FF
     - 0 congested edges
     - 0 router violations, drc passed (c67b4f1)
     - 7,988.6
     - 322.65 x 64.53
   * - ``2026-12-27-release-1.1``
     - 5934dc3 (release 1.1), two clean clones side by side, ``make signoff`` in each; ``signoff run --release`` and ``make views`` in the first
     - SIGNOFF PASS in both, also at ``--release``; every project script and every view check passes (stage spread 111.0 ps)
     - +45.1
     - 0
     - +16.6 SS, +10.0 FF
     - 0 congested edges
     - 0 router violations
     - 7,988
     - 322.65 x 64.53
