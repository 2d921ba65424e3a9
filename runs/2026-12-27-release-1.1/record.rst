Release 1.1
===========

Release 1.1 is commit 5934dc3. Two fresh clones of it under the project's
parent folder, each with an empty build folder and an empty home directory,
ran ``make signoff SIGNOFF_ARGS=--record RUN=2026-12-27-release-1.1``. Each
built every stage from synthesis to GDS and ran ``signoff run`` and every
project script. The second clone started 33 s after the first, and the two
ran side by side on one machine at 8 threads each (1 h 42 min each, of which
the ECO stage took 61 min). The first clone then ran
``signoff run signoff/cfr_engine.toml --release`` (6.4 min) and
``make views RUN=2026-12-27-release-1.1`` (2.2 min).

Every command passed. ``runs/signoff.csv`` is the one that the first clone's
``make signoff`` wrote.

.. image:: layout.png

What changed since release 1.0.1
--------------------------------

Release 1.1 adds the drop counters DROPS_BUSY and DROPS_PROTECTED and the
revision field of INFO, and mends status bit 3 (review case H1). It is a new
layout of the sources from synthesis to GDS, not an ECO. The outline, pins,
port budgets, clocks, SRAMs, NUM_GEN = 6 and L = 90 are those of release
1.0.1. The flow changes that the new layout needed (a clock buffer that
drives only registers moves back to their centre, the ECO's repeated hold
round and hold pads, and the last route after the hold extraction) are in
``runs/2026-12-26-layout-clock-leaves``. This is the first run of them from a
fresh clone, and the first at 8 threads in the ECO stage.

Results
-------

From the summary of the first clone's ``make signoff``::

    signoff          PASS  SIGNOFF PASS cfr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan  PASS  check_floorplan: 0 failed
    scan_shift_sim   PASS  scan_shift_sim: PASS
    port_skew        PASS  port_skew: PASS
    sram_margin      PASS  sram_margin: PASS, worst func setup at SS +250.1 ps, hold at FF +20.1 ps, margin 10 ps
    hold_margin      PASS  hold_margin: PASS, worst hold at FF +10.1 ps, margin 6 ps
    stage_balance    PASS  stage_balance: PASS
    check_vt         PASS  check_vt: PASS
    four_state_sim   PASS  four_state: passed
    signoff: 0 failed

The second clone's summary has the same lines, with +250.5 ps and +20.0 ps
SRAM margins and +10.0 ps hold at FF. From the first clone's project
scripts::

    stage_balance: worst slacks of 22 logic stages from 45.1 to 156.1 ps, spread 111.0 ps, limit 136 ps
    check_vt: SLVT share 12.28%, limit 25%
    port_skew: 99 port registers, 0 over 30 ps

From ``signoff run signoff/cfr_engine.toml --release``, which ran the bench
with every reset case and compared the record with the figures that
``make signoff`` had just written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 171 s
    PASS  gatesim      24 of 24 items passed, 346 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``make views RUN=2026-12-27-release-1.1``::

    views: SS without input drivers, setup WNS 45.1 ps, hold WNS 16.6 ps
    views: FF without input drivers, setup WNS 272.8 ps, hold WNS 6.3 ps
    check_views: 198 cloned registers over 6 generators
    check_views: stage table with 26 stages, commit 5934dc3, run 2026-12-27-release-1.1
    check_views: PASS
    ring_hold: FF, ring_out to ring_in with no wire and no skew: hold slack 188.4 ps at second/ring_in_data[3], setup slack 7763.0 ps at second/ring_in_data[1]
    ring_hold: SS, ring_out to ring_in with no wire and no skew: hold slack 327.6 ps at second/ring_in_data[3], setup slack 7559.5 ps at second/ring_in_data[1]
    ring_hold: PASS

``scripts/view_margins`` was run on these views afterwards, outside make::

    view_margins: Liberty view at SS                 -240.9   -235.3
    view_margins: block, derates and uncertainty     -192.0   -185.9
    view_margins: block, uncertainty only            -213.9   -208.3
    view_margins: block, neither                     -240.9   -235.3

``scripts/pin_table`` on the first clone's final database wrote the same
table as on release 1.0.1's, but for its header line. ``scripts/scan_table``
gave chains of 836 and 837 flops (release 1.0.1: 827 to 828), 6,040 flops in
all.

The ECO stage's own report, first clone: after its full reroute and setup
repair, setup +45.1 ps and hold -7.4 ps; hold round 1 changed 280 cells and
left +5.1 ps, rounds 2 and 3 changed 6 and 1 cells and left +5.2 and
+4.8 ps, and the hold pads (``gen_slice[0].u_gen.error_q_c19[12]`` and two
address pins of the data-map SRAM) left +10.0 ps.

Against release 1.0.1
---------------------

Release 1.0.1's figures are those of its release run
(``runs/2026-12-25-release-1.0.1``, first clone). Release 1.1 is a new
layout, so every figure moved. Power, IR drop and the SRAM margins rest on
the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0.1
     - Release 1.1
   * - Setup at SS, ``func`` / ``shift``
     - +44.8 / +491.8 ps
     - +45.1 / +320.3 ps
   * - Setup at FF, ``func`` / ``shift``
     - +264.6 / +654.1 ps
     - +263.5 / +592.9 ps
   * - Hold at SS / TT / FF, both modes
     - +23.1 / +14.0 / +9.2 ps
     - +16.6 / +11.9 / +10.0 ps
   * - Worst register or SRAM clock-pin slew at TT
     - 46.2 ps
     - 35.5 ps
   * - ``clk_cfr`` latency at SS / FF, clock skew
     - 376 / 228 ps, 55.8 ps
     - 398 / 241 ps, 45.4 ps
   * - Port-register skew (sign-off clocks)
     - 12.8 ps
     - 15.1 ps
   * - SRAM pins over the uncertainty, setup at SS / hold at FF (estimate)
     - +222.3 / +19.9 ps
     - +250.1 / +20.1 ps
   * - Stage balance (``scripts/stage_balance.tcl``)
     - 123.9 ps (44.8 to 168.7 ps)
     - 111.0 ps (45.1 to 156.1 ps)
   * - Cells after synthesis / in the final layout
     - 53,529 / 57,563
     - 53,715 / 58,042
   * - Cell area, utilization, SLVT share
     - 7,925.1 um², 57.9%, 12.36%
     - 7,988.2 um², 58.2%, 12.28%
   * - Wire length
     - 251,454 um
     - 248,329 um
   * - Power, IR drop VDD / VSS (estimate)
     - 38.9 mW, 2.14% / 2.09%
     - 39.1 mW, 2.14% / 2.09%
   * - FF view's hold without input drivers, ring hold at FF (``make views``)
     - +3.8 ps, +196.9 ps
     - +6.3 ps, +188.4 ps
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 100.0% / 99.8%
     - 27 of 30, 19 of 20; 100.0% / 99.8%

Setup in the shift mode fell by 171.5 ps and is still 320 ps over. The ECO's
setup repair reached +45.1 ps here, against +31.4 ps in the candidate of
``runs/2026-12-26-layout-clock-leaves``, whose ECO stage ran at 6 threads.

Spread between the two clean runs
---------------------------------

The reports of synthesis, floorplan, placement, detailed placement, scan,
clock tree and global route are equal byte for byte between the two clones,
and so are the detailed route's summary and DRC reports and the ECO stage's
start, limits and DRC reports. The detailed route's path report is not: its
worst hold path (into ``u_ring.u_in_reset_sync.meta``) reads 531.45 and
531.61 ps of arrival, so the two detailed routes differ slightly. Why they
differ was not traced. The ECO stages then part: hold round 1 changed 280
cells in the first clone and 274 in the second.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - First clone
     - Second clone
     - Moved by
   * - Setup at SS, ``func``
     - +45.06 ps
     - +45.92 ps
     - 0.87 ps
   * - Setup at SS, ``shift``
     - +320.3 ps
     - +345.2 ps
     - 24.9 ps
   * - Hold at SS / TT / FF
     - +16.60 / +11.92 / +10.05 ps
     - +16.48 / +11.88 / +10.02 ps
     - 0.12 ps at most
   * - Clock-pin slew at TT, clock skew
     - 35.46 ps, 45.36 ps
     - 35.53 ps, 45.91 ps
     - 0.55 ps at most
   * - Port-register skew
     - 15.15 ps
     - 14.98 ps
     - 0.17 ps
   * - Stage spread
     - 111.0 ps
     - 110.2 ps
     - 0.8 ps
   * - Cells, cell area
     - 58,042, 7,988.22 um²
     - 58,044, 7,988.37 um²
     - 2 cells
   * - Power, IR drop (estimate)
     - 39.104 mW, 2.143%
     - 39.105 mW, 2.143%
     - under 0.01%

Not run or not checked
----------------------

* Both clones ran on one machine. Release 1.1 was not laid out on a second
  machine; the flow keeps 5 ps under the clock-pin limit (35.5 ps here
  against 60 ps) and ``scripts/hold_margin`` 6 ps of hold over the
  uncertainty for such a spread.
* ``make views`` and ``signoff run --release`` ran in the first clone only.
* The ECO stage's hold rounds 2 and 3 again did not raise the worst hold
  endpoint; the pads did.

``layout.png`` is the final layout of the first clone, drawn by
``flow/final_image.tcl`` and reduced to 1,600 pixels wide.
