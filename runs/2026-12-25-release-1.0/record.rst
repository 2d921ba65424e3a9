Release 1.0
===========

Release 1.0 is commit b2e5959. A fresh clone of it under the project's
parent folder, with an empty build folder and an empty home directory, ran
three commands in turn:

* ``make signoff SIGNOFF_ARGS=--record RUN=2026-12-25-release-1.0``, which
  built every stage from synthesis to GDS and ran ``signoff run`` and every
  project script (1 h 55 min at 8 threads, beside a CI run for its first
  20 minutes),
* ``signoff run signoff/cfr_engine.toml --release`` on that build (17 min),
* ``make views RUN=2026-12-25-release-1.0`` (6 min).

Each passed. ``runs/signoff.csv`` is the one that the first command wrote.
The commits after b2e5959 change documents and run records, and the line in
which ``scripts/check_views`` prints a stage table's run name, which stopped
at the first dot of the name. They also add ``scripts/view_margins``, which
reads the views of this build and which no make target runs.

.. image:: layout.png

What changed since the last sign-off
------------------------------------

The design, constraints and layout stages are those of
``2026-12-24-recut-signoff``. That run reached commit c043cc2 by rerunning
only the ECO, final and sign-off stages, so this is the first build of that
design from synthesis onwards. The detailed placement, clock tree and global
route reports equal the earlier run's byte for byte. Detailed routing
differs by a few tenths of a picosecond (setup -4.8 ps against -5.2 ps), and
every later figure moves by about that much.

Commit b2e5959 added what the hand-off needs and changed no stage of the
layout:

* The stage table names its database, commit and run, gives the spread on
  its second line, and marks the stages that have excepted SRAM paths: the
  inputs of the six pulse SRAMs in cycle 17 and the 144 register inputs that
  read them in cycle 18.
* The cloned-register list names its commit and run and says where the start
  registers sit and why, with their worst slack before and after the recut.
* ``scripts/ring_hold`` chains two instances from the Liberty views and times
  the ring pins. It was seen to fail on a view whose ``ring_in_data[0]`` hold
  arc was raised to 300 ps (-78.8 ps) and on a missing SS view.

Results
-------

From the summary of ``make signoff``::

    signoff          PASS  SIGNOFF PASS cfr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan  PASS  check_floorplan: 0 failed
    scan_shift_sim   PASS  scan_shift_sim: PASS
    port_skew        PASS  port_skew: PASS
    sram_margin      PASS  sram_margin: PASS, worst func setup at SS +198.9 ps, hold at FF +10.3 ps, margin 10 ps
    stage_balance    PASS  stage_balance: PASS
    check_vt         PASS  check_vt: PASS
    four_state_sim   PASS  four_state: passed

From ``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 982 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``make views``::

    check_views: stage table with 26 stages, commit b2e5959, run 2026-12-25-release-1
    check_views: PASS
    ring_hold: FF, ring_out to ring_in with no wire and no skew: hold slack 196.9 ps at second/ring_in_data[0], setup slack 7761.2 ps at second/ring_in_data[6]
    ring_hold: SS, ring_out to ring_in with no wire and no skew: hold slack 333.6 ps at second/ring_in_data[4], setup slack 7577.0 ps at second/ring_in_data[6]
    ring_hold: PASS

The stage table's second line::

    # Spread over 22 logic stages: 123.5 ps, from 42.6 to 166.1 ps, limit 136 ps; wire stages are not in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2026-12-24-recut-signoff`` (c043cc2)
     - Release 1.0 (b2e5959)
   * - Setup, ``func`` at SS and FF
     - +27.6 ps, +265.5 ps
     - +28.0 ps, +265.2 ps
   * - Hold at SS and FF
     - +9.9 ps, +0.7 ps
     - +10.9 ps, +0.3 ps
   * - SRAM pins over the uncertainty, setup at SS and hold at FF
     - +199.9 ps, +11.2 ps
     - +198.9 ps, +10.3 ps
   * - Stage balance, routed
     - 126.0 ps (42.2 to 168.2 ps)
     - 123.5 ps (42.6 to 166.1 ps)
   * - Cells after the ECO
     - 57,849
     - 57,848
   * - Port-register skew, clock-pin slew at TT
     - 8.7 ps, 58.4 ps
     - 8.6 ps, 58.3 ps
   * - Power, IR drop on VDD and VSS (estimates)
     - 38.9 mW, 2.14%, 2.09%
     - 38.9 mW, 2.14%, 2.09%
   * - Cloned start registers, worst slack
     - 272.7 ps
     - 273.9 ps

The ECO repaired the routed layout as before: setup went from -4.8 to
+28.0 ps and hold at FF from -11.5 to +0.3 ps, 34 tie cells were added for
the tie net across the strip, and seven leaf clock nets were split.

Not run or open
---------------

* Hold at FF is +0.3 ps at worst after the 8 ps uncertainty. The ECO repairs
  hold to 10 ps before its full reroute, which takes most of that back.
* ``signoff run`` judges no committed view (``rebuilt`` is not applicable),
  because no view is committed. ``scripts/check_views`` reads them back.
* The C4 reset runs are extra bench runs, which do not count at a release.
  The bench check at ``--release`` ran the twelve cases of the design's own
  bench.
* The copy stages of cycles 19 and 26 are spare (review case D2).
* Power, IR drop, the SRAM margins and every arc of the views through an
  SRAM rest on the SRAMs' typical-only views and are estimates.
