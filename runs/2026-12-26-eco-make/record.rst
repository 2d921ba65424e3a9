Run record: 2026-12-26-eco-make
===============================

The first run of release 1.1's ECO by ``make``, in a fresh clone with an
empty build folder and an empty home directory, at 8 threads. It is not a
release run: make stopped at a missing rule, and the clone then took the
fixes below and ran on from the stages that it had built. Power, IR drop and
every SRAM figure rest on the SRAMs' typical-only views and are estimates.

What was run
------------

1. ``make signoff SIGNOFF_ARGS=--record RUN=2026-12-26-release-1.1`` on a
   fresh clone of commit dab1842, with an empty build folder and home
   directory. Release 1.0.1 was built from synthesis to GDS and judged in
   1 h 52 min::

       signoff          PASS  SIGNOFF PASS cfr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       check_floorplan  PASS  check_floorplan: 0 failed
       scan_shift_sim   PASS  scan_shift_sim: PASS
       port_skew        PASS  port_skew: PASS
       sram_margin      PASS  sram_margin: PASS, worst func setup at SS +222.2 ps, hold at FF +19.8 ps, margin 10 ps
       hold_margin      PASS  hold_margin: PASS, worst hold at FF +9.2 ps, margin 6 ps
       stage_balance    PASS  stage_balance: PASS
       check_vt         PASS  check_vt: PASS
       four_state_sim   PASS  four_state: passed
       signoff: 0 failed

   The ECO side stopped at once::

       make[1]: *** No rule to make target 'build/cfr_engine/6_final.v', needed by 'build/cfr_engine_eco/cones.inputs'.
       make[1]: *** No rule to make target 'build/cfr_engine/scan_chains.tsv', needed by 'build/cfr_engine_eco/functional.inputs'.

   Neither file had a rule: the final stage and the scan stage write them
   beside their databases, and every earlier ECO build had started with
   them in place. Commit c7f93c1 gives both a rule, and ``make ci-make-plan``
   (commit 6c00f5d, in CI) now runs ``make -n signoff views``, which fails on
   such a file.

2. Release 1.0.1 in this clone has 57,562 cells after its timing ECO, as the
   second clone of run ``2026-12-25-release-1.0.1`` had; the development
   builds of ``2026-12-26-eco-routed-repair`` started from the first clone's
   database (57,563 cells). Sign-off read setup +44.8 ps at SS and hold
   +9.2 ps at FF, as in that run.

3. ``make eco-final`` in the same clone at commit c7f93c1, after the files
   of an aborted second make in the ECO's folder were removed (everything
   after the patched synthesis). The cones, edits and repair gave the same
   counts as build ``cfr_engine_eco19``::

       eco_cones: 705 cells and 820 nets to copy; cone inputs {'register': 295, 'macro': 198, 'new': 67, 'net': 34}; 48 reused start nets drive their loads through a new buffer
       eco: 753 cone cells copied
       eco: 424 dead cells removed
       eco: 820 new cells placed, 549 of them in a bin with room beside their own
       eco: after the repair, worst setup 44.8 ps, worst hold 6.3 ps, 1493 nets to route

   The first route stopped with DRT-1231 and started again with that pin's
   net, as in build ``cfr_engine_eco19``::

       [ERROR DRT-1231] Pin u_peak.power_c3\[8\]$_DFF_P_/D does not have access point
       eco: restart with 1 more nets: {power_c2\[8\]}

   The second attempt ended with one violation, which stayed through the
   last 40 iterations of the router::

       violation type: Metal Spacing
               srcs: inst:u_tracker.u_map.macro_256x64.u_macro net:eco_net_99
               bbox = (44.3680, 36.7920) - (44.3830, 36.8100) on Layer M2

   ``eco_net_99`` is a new net from ``eco_cell_51`` (x = 46.8 um, east of the
   SRAM's keep-out) to loads east of it and one above the SRAM (x = 32.7 um,
   y = 48.3 um); the violation sits on the SRAM's east edge (x = 44.368 um),
   15 nm wide. In release 1.0.1's own routing no M2 wire's centre line lies
   within 65 nm of that edge (read from its final DEF).

4. Commit fd13f1f: such a violation starts the route stage again with a
   routing blockage over the spot, 0.1 um wider on each side. The route
   stage was started by hand with the DRT-1231 net and that blockage in
   place (the files that make's loop would have written), to save the two
   attempts before it. The violation came back 0.17 um further down the same
   edge::

       eco: restart with 1 more routing blockages: {M2 44.2680 36.4220 44.4830 36.6400}

   Commit 96fd130: the blockage runs along the macro's whole edge, from
   0.05 um inside it to the violation's far side (x = 44.318 to 44.383 um,
   y = 2.16 to 44.16 um on M2 here), and is removed before the database is
   written. The route stage was started by hand again with that blockage
   alone.

5. With the strip in place the router was clean after four iterations (about
   20 minutes); ``make eco-final`` then ran the routed repair, the second
   route and the final stage::

       eco: 1 routing blockages from earlier attempts
       eco: 1493 nets routed globally again, 701 on their old guides
       eco: routing 2194 nets
       [INFO DRT-0199]   Number of violations = 5287.
       [INFO DRT-0199]   Number of violations = 304.
       [INFO DRT-0199]   Number of violations = 141.
       [INFO DRT-0199]   Number of violations = 0.
       setup at SS                  WNS     15.9 ps  TNS        0.0 ps
       hold at FF                   WNS      5.0 ps  TNS        0.0 ps
       pins over Liberty limits     slew 70  load 0

       eco: routed, worst setup 15.9 ps, worst hold 5.0 ps
       eco: _00039_ drives 1 loads through eco_isolate_0 (setup)
       eco: eco_scan_enable drives 14 loads through eco_isolate_1 (over a limit)
       ... (four more groups of the scan enable)
       eco: _50590_ drives 1 loads through eco_isolate_6 (over a limit)
       eco: _01728_ drives 5 loads through eco_isolate_7 (over a limit)
       eco: after the repair, worst setup 42.0 ps, worst hold 8.4 ps, 15 cells added, 25 nets to route

       eco: routing 64 nets
       [INFO DRT-0199]   Number of violations = 224.
       [INFO DRT-0199]   Number of violations = 21.
       [INFO DRT-0199]   Number of violations = 10.
       [INFO DRT-0199]   Number of violations = 0.
       clock-pin slew               46.6 ps at TT, 0 of 6058 pins over 55 ps

   The final stage's report::

       cells                        57977
       utilization                  58.2%
       setup at SS                  WNS     42.0 ps  TNS        0.0 ps
       hold at SS                   WNS     19.1 ps  TNS        0.0 ps
       setup at FF                  WNS    264.2 ps  TNS        0.0 ps
       hold at FF                   WNS      7.1 ps  TNS        0.0 ps
       SRAM inputs setup            WNS    192.2 ps
       SRAM inputs hold             WNS      7.1 ps

   The second route needed no blockage. The picture above is this final
   database.

6. ``make signoff SIGNOFF_ARGS=--record RUN=2026-12-26-eco-make`` in the same
   clone at commit 96fd130. make found every stage of both releases up to
   date (no stage's inputs had changed), so it ran sign-off and every
   project script on both final databases, side by side.
   It took 27.5 min and passed::

       signoff          PASS  SIGNOFF PASS cfr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       check_floorplan  PASS  check_floorplan: 0 failed
       scan_shift_sim   PASS  scan_shift_sim: PASS
       port_skew        PASS  port_skew: PASS
       sram_margin      PASS  sram_margin: PASS, worst func setup at SS +222.2 ps, hold at FF +19.8 ps, margin 10 ps
       hold_margin      PASS  hold_margin: PASS, worst hold at FF +9.2 ps, margin 6 ps
       stage_balance    PASS  stage_balance: PASS
       check_vt         PASS  check_vt: PASS
       four_state_sim   PASS  four_state: passed
       signoff: 0 failed

       signoff          PASS  SIGNOFF PASS cfr_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       check_floorplan  PASS  check_floorplan: 0 failed
       scan_shift_sim   PASS  scan_shift_sim: PASS
       port_skew        PASS  port_skew: PASS
       sram_margin      PASS  sram_margin: PASS, worst func setup at SS +202.2 ps, hold at FF +17.1 ps, margin 10 ps
       hold_margin      PASS  hold_margin: PASS, worst hold at FF +7.1 ps, margin 6 ps
       stage_balance    PASS  stage_balance: PASS
       check_vt         PASS  check_vt: PASS
       four_state_sim   PASS  four_state: passed
       eco-signoff: 0 failed

   From the ECO configuration's sign-off log and the scripts' logs::

       PASS  frozen       6 of 6 items passed, 314 s
       PASS  clocks       16 of 16 items passed, 446 s
       PASS  equiv        6 of 6 items passed, 544 s
       PASS  gatesim      24 of 24 items passed, 1232 s
       PASS  mutants      2 of 2 items passed, 1259 s
       PASS  goals        13 of 13 items passed, 0 s
       stage_balance: worst slacks of 22 logic stages from 42.0 to 167.2 ps, spread 125.2 ps, limit 136 ps
       check_vt: SLVT share 12.58%, limit 25%
       port_skew: 102 port registers, 0 over 30 ps

   The mutant survivors are the four of the development builds: three of
   release 1.0.1 (``model/README.rst`` explains each) and
   ``u_regs.u_busy_count.nibble_full[5]`` stuck at 0, which shows only past
   2^24 events. ``runs/signoff.csv`` is the one that this make run wrote,
   with the rows of both configurations.

Release 1.1's figures in this run, against release 1.0.1 (run
``2026-12-25-release-1.0.1``, first clone):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0.1
     - Release 1.1, this run
     - Target
   * - Setup at SS, ``func`` / ``shift``
     - +44.8 / +491.8 ps
     - +42.0 / +378.1 ps
     - at least 0
   * - Setup at FF, ``func``
     - +264.6 ps
     - +266.0 ps
     - at least 0
   * - Hold at SS / TT / FF, both modes
     - +23.1 / +14.0 / +9.2 ps
     - +19.1 / +12.8 / +7.1 ps
     - at least 0; at FF at least +6 (``hold_margin``)
   * - Worst register or SRAM clock-pin slew at TT
     - 46.2 ps
     - 46.6 ps
     - at most 55 (flow), 60 (specification)
   * - Stage balance (``stage_balance.tcl``)
     - 123.9 ps (44.8 to 168.7 ps)
     - 125.2 ps (42.0 to 167.2 ps)
     - at most 136
   * - SRAM pins over the uncertainty, setup at SS / hold at FF (estimate)
     - +222.3 / +19.9 ps
     - +202.2 / +17.1 ps
     - at least 10
   * - Cells (sign-off placed cells)
     - 57,563
     - 57,977
     -
   * - Cell area, utilization, SLVT share
     - 7,925.1 um², 57.9%, 12.36%
     - 7,983.9 um², 58.2%, 12.58%
     - SLVT at most 25%
   * - Frozen figures
     -
     - cells_added 839, cells_removed 424, cells_moved 0, nets_rerouted 2,681
     - at most 1,100, 700, 0, 2,700
   * - Power, IR drop (estimate)
     - 38.9 mW, 2.14%
     - 39.0 mW, 2.14%
     - IR drop at most 3%
   * - Latency, throughput (bench)
     - 90 cycles, 1 sample a cycle
     - 90 cycles, 1 sample a cycle
     - 90, 1.000
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 100.0% / 99.8%
     - 27 of 30, 19 of 20; 100.0% / 99.8%
     - 26 of 30, 14 of 20; 90%

The routing of the changed nets gave the same ``nets_rerouted`` as build
``cfr_engine_eco19`` (2,681), from a start database with one cell fewer.

7. ``signoff run signoff/cfr_engine_eco.toml -D build=build/cfr_engine_eco
   -D start=build/cfr_engine -j 8 --release`` in the same clone (17 min),
   which compares the lock and the record::

       PASS  lock         1 of 1 items passed, 0 s
       PASS  frozen       6 of 6 items passed, 200 s
       PASS  equiv        6 of 6 items passed, 214 s
       PASS  clocks       16 of 16 items passed, 376 s
       PASS  gatesim      24 of 24 items passed, 925 s
       PASS  mutants      2 of 2 items passed, 1006 s
       PASS  goals        13 of 13 items passed, 0 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS cfr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

8. ``make views RUN=2026-12-26-eco-make`` at commit 96fd130 wrote every
   view and then failed its read-back::

       check_views: 198 cloned registers over 6 generators
       FAIL  cfr_engine_stages.csv does not say that it comes from the final database, nor its commit and run
       check_views: FAIL, 1 problems

   The release 1.1 stage table is written by the patched tree's
   stage-balance script, which runs in the tree, and the tree is no git
   checkout, so the table said ``commit unknown (not a git checkout)``. (The
   development build ``cfr_engine_eco19`` failed in the same way, which its
   record put down to the missing run name.) Commit c47286e: ``make
   eco-origin`` writes the project's commit and state into the tree, and the
   tree's ``build_origin`` reads them (``eco/release-1.1/40-origin.patch``).
   The clone took commit 2cf242c, the table was removed, and ``make views
   RUN=2026-12-26-eco-make`` ran again; make laid the tree again (its
   patches had changed) and left the synthesis and every ECO stage as they
   were.

   It passed (7 min)::

       eco-origin: commit 2cf242c
       stage_balance: PASS
       views: SS without input drivers, setup WNS 42.0 ps, hold WNS 19.1 ps
       views: FF without input drivers, setup WNS 275.1 ps, hold WNS 3.9 ps
       check_views: stage table with 26 stages, commit 2cf242c, run 2026-12-26-eco-make
       check_views: PASS
       ring_hold: FF, ring_out to ring_in with no wire and no skew: hold slack 198.2 ps at second/ring_in_data[0], setup slack 7753.1 ps at second/ring_in_data[5]
       ring_hold: SS, ring_out to ring_in with no wire and no skew: hold slack 336.7 ps at second/ring_in_data[4], setup slack 7556.9 ps at second/ring_in_data[5]
       ring_hold: PASS

   As in release 1.0.1 (+3.8 ps), the FF view without input drivers reads
   hold +3.9 ps, below sign-off's +7.1 ps, because sign-off drives every
   input through a BUFx4.

What this run does not show
---------------------------

* It is not a release run. Release 1.0.1 was built at commit dab1842, the
  ECO at commits fd13f1f and 96fd130 (with its first route stage started
  twice by hand),
  the views at commit 2cf242c, all in one clone; the flow's stages for
  release 1.0.1 are the same at each of these commits. A fresh clone of one
  commit running ``make signoff SIGNOFF_ARGS=--record`` to the end, then
  ``--release`` and ``make views``, has not been made.
* In a make run from an empty build folder the first route stage would take
  three attempts (the DRT-1231 restart, the blockage restart, the clean
  route), about 20 minutes each.
* The two fixes to the route stage were each tried once, on this database.
  Any router violation other than a wire at a macro's edge still stops the
  stage.
* Power, IR drop and every SRAM figure are estimates (typical-only SRAM
  views).
