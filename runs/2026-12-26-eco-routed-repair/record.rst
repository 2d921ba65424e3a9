Run record: 2026-12-26-eco-routed-repair
========================================

Development runs of the release 1.1 ECO after ``2026-12-25-eco-counters``, on
the same start database (the first clean clone of release 1.0.1, run
``2026-12-25-release-1.0.1``, copied into the development build folder). Each
stage was started by hand with the environment that make sets for it, at 8
threads; the sign-off run and the project scripts were started the same way on
the development build (``signoff run signoff/cfr_engine_eco.toml -D
build=... -D start=build/cfr_engine``), without ``--record``, so sign-off's
record item fails in each of them. Figures are from the stages' own reports
and from those sign-off runs; power, IR drop and every SRAM figure rest on the
SRAMs' typical-only views and are estimates.

.. image:: layout.png

The picture is build ``cfr_engine_eco19`` after its final stage.

Build cfr_engine_eco12: one router run, then a repair on the routed layout
--------------------------------------------------------------------------

The route stage of commit 24d9c5d, on build ``cfr_engine_eco9``'s repaired
database (edits of commit ac1c5be; the repair of that commit added three hold
buffers). The scripts ran before that commit's clean-up of shared
procedures; run again after it on the same inputs, the edit, repair and
routed-repair stages wrote the same lists of cells and nets. The route stage's list of nets from earlier attempts held
``net3064``, the scan-enable net of the pin on which the router had stopped
with DRT-1231 in builds ``cfr_engine_eco9`` and ``cfr_engine_eco11``; in a
make run the stage writes that list itself after the first attempt. The
detailed router ran once with every iteration::

    eco: 754 more nets have wires over the new cells
    eco: 1 more nets from earlier attempts' pins without access point
    eco: routing 2339 nets
    [INFO DRT-0199]   Number of violations = 5305.
    [INFO DRT-0199]   Number of violations = 198.
    [INFO DRT-0199]   Number of violations = 126.
    [INFO DRT-0199]   Number of violations = 0.

The route took 16 minutes and was clean, but the stage's own timing of the
routed layout missed setup::

    setup at SS                  WNS    -75.7 ps  TNS     -133.4 ps
    hold at FF                   WNS      5.0 ps  TNS        0.0 ps
    pins over Liberty limits     slew 70  load 0

Three causes, read from the paths:

- The repair stage had timed the new nets with no wire at all: reading the
  start parasitics drops the resizer's placement estimates of every net. On
  the routed layout the counters' carry chain (eight OR3 stages of
  ``u_regs.u_busy_count``) took 759 ps from clock to D, against 618 ps on
  placement estimates, and the repair stage had read +44.8 ps.
- A configuration register that gained a load in the copied read
  multiplexer, ``u_regs.cfg_pol_scale``, drove 13.2 fF instead of 3.3 fF,
  which took its start path to ``u_regs.tap_en[4]`` from +75.0 ps (release
  1.0.1's layout, the same session's timing) to -7.6 ps.
- The new registers' scan enable is one new net from one buffer to 64 pins:
  667 ps of slew at SS.

Reading the placement estimates of the changed nets as a second parasitics
file after the start file was tried in build ``cfr_engine_eco13``: 348 start
paths into an SRAM then showed hold misses of up to 44.6 ps, and the hold
repair added 352 buffers (more than the frozen bound on added cells allows),
so that file is not used. The repair stage's setup repair also stopped there
with ODB-0370 (a buffer move tried to disconnect a dont_touch start cell), so
it now resizes only.

The routed repair (``flow/eco_fix.tcl``) times the first route's extraction,
and then, with every start cell dont_touch::

    eco: routed, worst setup -75.7 ps, worst hold 5.0 ps
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 11 VT
    eco: _00039_ drives 1 new loads through eco_isolate_0
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: after the repair, worst setup -5.2 ps, worst hold 8.1 ps, 11 cells added, 64 nets to route

(The -5.2 ps reads the isolated net's old extraction, which still has the wire
to the load that moved behind the buffer.) Its first version also put a
buffer on a clock leaf that fed two new registers; clock nets are now left to
the tree. A swap of a cell's master without the incremental global route open
crashed in the global router's callback (signal 11 in addDirtyNet), so the
stage opens it around the repair. The second route took the 64 nets and 34
nets whose wires crossed the stage's cells, 98 in all::

    [INFO DRT-0199]   Number of violations = 700.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    setup at SS                  WNS     13.7 ps  TNS        0.0 ps
    hold at FF                   WNS      8.1 ps  TNS        0.0 ps
    router violations            0
    pins over Liberty limits     slew 0  load 0
    clock-pin slew               46.9 ps at TT, 0 of 6058 pins over 55 ps

Sign-off of the final database (``signoff run``, no ``--record``)::

    FAIL  frozen       5 of 6 items passed, 277 s
            fail listed: 2 frozen.except names that match no change: FILLER*, DECAP*
    FAIL  goals        12 of 13 items passed, 0 s
            fail nets_rerouted: 2841 (at most 2700)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cfr_engine_eco (not signed off): 27 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, equiv, gatesim (24 of 24 on the ECO's netlist),
clocks, drc and lvs among them. Sign-off's figures: setup +13.7 ps at SS,
hold +8.1 ps at FF, clock-pin slew 46.9 ps at TT, cells_added 893,
cells_removed 472, cells_moved 0, cells_resized 0, IR drop 2.14%, power
39.0 mW (estimates). The frozen check passed once the stage stopped naming
fill and decap (``signoff run --only frozen`` on the same build, commit
c7443a2): sign-off does not count them as changes, and an exception that
matches no change fails.

The project scripts on the same database::

    scan_shift_sim   PASS
    port_skew        PASS
    sram_margin      PASS  worst func setup at SS +203.5 ps, hold at FF +18.1 ps, margin 10 ps
    hold_margin      PASS  worst hold at FF +8.1 ps, margin 6 ps
    stage_balance    FAIL  spread 152.9 ps is over 136 ps
    check_vt         PASS
    check_floorplan  PASS
    four_state_sim   PASS

The stage balance fails on a start path: ``pulse_product`` (cycle 20) has its
worst slack at 13.7 ps (``gen_slice[0].u_gen.product_iq_c20[0][59]``), against
84.3 ps on release 1.0.1's layout. One net of that path, the output of
``_77684_``, was routed again with the nets that cross new cells and came back
at 15.3 fF instead of 5.1 fF (173 ps of slew instead of 59); the stage adds
33 ps and the next one 33 ps more. The hand-off views of this build were
written and read back; ``check_views`` failed only because the development
run gave the stage table no commit and run.

A count of routed nets from the two DEF files that the frozen check writes
gives 1,482 nets of the start whose routing changed, 893 new nets and 472
removed ones (2,847); sign-off's figure is 2,841. The copied cones and the
nets removed with the dead cells make 1,365 of them, so the start nets that
may be routed again number about 1,335.

Build cfr_engine_eco16: no nets routed for crossing new cells
-------------------------------------------------------------

The same repaired database with the 754 nets that cross new cells left to the
router (``ECO_OVER_CELLS=0``, a development switch). Each attempt stopped in
the router's third iteration with DRT-1231 on another scan-enable pin, after
753 and 669 violations in its second::

    [ERROR DRT-1231] Pin u_peak.threshold_square_c4\[3\]\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_peak.power_c3\[10\]$_DFF_P_/SE does not have access point

The run was stopped during its third attempt (``net3064``, ``net3199`` and
``net3209`` then routed again), so nothing is known of how it would end.

Builds cfr_engine_eco17 and eco18: start nets reused in the cones
-----------------------------------------------------------------

Commit a833902's ``flow/eco_cones.py`` stops a cone at a net that release
1.0.1's netlist already computes, found by structural signature (the patched
synthesis is that of build ``cfr_engine_eco9``)::

    eco_cones: 705 cells and 820 nets to copy; cone inputs {'register': 295, 'macro': 198, 'new': 67, 'net': 34}; 48 reused start nets drive their loads through a new buffer

Without the buffers (build ``cfr_engine_eco17``: 705 cells, 772 nets, 82
reused nets) the first route was clean but left 338 pins over the slew limit:
eleven address-decode inverters of the start (``INVx1``) took 19 to 33 new
loads each, and setup read -120.3 ps. With a new buffer for each patched net
whose start net would take more than four loads (build ``cfr_engine_eco18``)::

    eco: 753 cone cells copied
    eco: 424 dead cells removed
    eco: 821 cells added, 1490 nets to route
    eco: before the repair, worst setup 44.8 ps, worst hold -3.4 ps
    eco: 3 cells added by the repair
    eco: 701 more nets have wires over the new cells
    eco: routing 2194 nets
    [INFO DRT-0199]   Number of violations = 4740.
    [INFO DRT-0199]   Number of violations = 237.
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    setup at SS                  WNS     -6.4 ps  TNS       -6.4 ps
    hold at FF                   WNS      2.8 ps  TNS        0.0 ps
    pins over Liberty limits     slew 78  load 0

The first route needed no restart. The routed repair first stopped in the
resizer's slew repair: RSZ-3006 on ``u_regs.tap_addr[3]``, a start net with no
new load whose routing had changed, and, once start nets were split first,
RSZ-0074 on one of the resizer's own buffers. It now splits every net over a
limit with its own buffers::

    eco: _00039_ drives 1 loads through eco_isolate_0 (setup)
    eco: eco_scan_enable drives 14 loads through eco_isolate_1 (over a limit)
    ...
    eco: _01728_ drives 5 loads through eco_isolate_11 (over a limit)
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: after the repair, worst setup 19.4 ps, worst hold 8.0 ps, 27 cells added, 48 nets to route

The second route (100 nets) was clean, with no pin over a limit and clock-pin
slew 45.9 ps at TT. Sign-off of the final database::

    SIGNOFF FAIL cfr_engine_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Only the record item failed (a development run without ``--record``). The
frozen check, the goals (cells_added 851 of 1,100, cells_removed 424 of 700,
cells_moved 0, nets_rerouted 2,694 of 2,700), equiv, gatesim (24 of 24),
clocks, drc and lvs passed. Setup +19.4 ps at SS, hold +5.9 ps at FF (both
modes), clock-pin slew 45.9 ps at TT, IR drop 2.14%, power 39.0 mW
(estimates). Two project scripts failed::

    hold_margin      FAIL  func worst +5.9 ps at gen_slice[0].u_gen.u_taps.macro_256x32.u_macro/addr_in[0], 1 of 12513 endpoints under 6 ps
    stage_balance    FAIL  worst slacks of 22 logic stages from 19.4 to 166.3 ps, spread 146.9 ps, limit 136 ps

The stage balance fails on the same start path as in build
``cfr_engine_eco12``: the output net of ``_77684_`` (``_34444_``), routed on M6
in release 1.0.1 from x = 153.5 to 181.1 um, crossed a new cell near its load
pin, was made again, and came back on M2 to M4 out to y = 45 um (14.6 fF
instead of 5.1). The hold miss is on ``u_regs.tap_addr[0]``, whose net, routed
again in the same way, was over the slew limit and was split by the routed
repair.

Build cfr_engine_eco19: nets that only cross new cells keep their old guides
----------------------------------------------------------------------------

Build ``cfr_engine_eco18``'s repaired database, routed with the route stage of
the landing commit: the 701 nets that only cross a new cell, and the net of
any DRT-1231 pin, lose their wires but keep their pins and old guides, and
only the changed nets are made again. The first attempt stopped with
DRT-1231 and the stage started again with that pin's net::

    [ERROR DRT-1231] Pin u_peak.power_c3\[8\]$_DFF_P_/D does not have access point
    eco: restart with 1 more nets: {power_c2\[8\]}
    eco: 1493 nets routed globally again, 702 on their old guides
    eco: routing 2195 nets
    [INFO DRT-0199]   Number of violations = 5340.
    [INFO DRT-0199]   Number of violations = 312.
    [INFO DRT-0199]   Number of violations = 154.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    setup at SS                  WNS     28.6 ps  TNS        0.0 ps
    hold at FF                   WNS      4.2 ps  TNS        0.0 ps
    pins over Liberty limits     slew 70  load 0

The routed repair split the new registers' scan enable into five groups and
two start nets over the slew limit, and added 11 hold buffers (18 cells); the
second route took 73 nets::

    setup at SS                  WNS     28.3 ps  TNS        0.0 ps
    hold at FF                   WNS      8.4 ps  TNS        0.0 ps
    router violations            0
    pins over Liberty limits     slew 0  load 0
    clock-pin slew               47.0 ps at TT, 0 of 6058 pins over 55 ps

Every project script passed on the final database::

    hold_margin      PASS  worst hold at FF +8.4 ps, margin 6 ps
    stage_balance    PASS  worst slacks of 22 logic stages from 38.8 to 167.0 ps, spread 128.2 ps, limit 136 ps
    scan_shift_sim   PASS
    port_skew        PASS
    sram_margin      PASS  worst func setup at SS +171.5 ps, hold at FF +18.4 ps, margin 10 ps
    check_vt         PASS
    check_floorplan  PASS
    four_state_sim   PASS

Sign-off of the final database::

    PASS  frozen       6 of 6 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  goals        13 of 13 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cfr_engine_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Only the record item failed (a development run without ``--record``).
Sign-off's figures: setup +28.3 ps at SS, hold +8.4 ps at FF in both modes,
clock-pin slew 47.0 ps at TT, cells_added 842, cells_removed 424, cells_moved
0, nets_rerouted 2,681 (bound 2,700), cell area 7,984.2 um2, IR drop 2.14%,
power 39.0 mW (estimates). The count of routed nets from the frozen check's
DEF files gives 1,422 start nets with other routing, 842 new nets and 424
removed ones (2,688).

Before and after, against release 1.0.1 (run ``2026-12-25-release-1.0.1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Build ``cfr_engine_eco19``
   * - setup at SS (ps)
     - +44.8
     - +28.3
   * - hold at FF (ps)
     - +9.2
     - +8.4
   * - clock-pin slew at TT (ps)
     - 46.2
     - 47.0
   * - stage balance spread (ps)
     - 123.9
     - 128.2
   * - placed cells (sign-off)
     - 57,563
     - 57,981

The hand-off views of this build were written and read back as ``make
views`` does; ``check_views`` failed only on the stage table, which a run
started by hand writes without its commit and run, and ``ring_hold`` passed.

This build is not release 1.1: it was made by hand from the repair stage on,
with the edits of commit a833902, and it has no ``--record`` run. A release
run of 1.1 from a fresh clone has not been made.
