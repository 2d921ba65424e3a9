Run record: 2026-12-25-eco-counters
===================================

The first runs of the release 1.1 ECO stage (``flow/eco_functional.tcl``) on
release 1.0.1's final database. The start database is that of the first clean
clone of release 1.0.1 (run ``2026-12-25-release-1.0.1``), copied into the
development build folder. Each run was started by hand with the environment
that ``make eco-functional`` sets, at 8 threads, two runs side by side.

First run: ripple counters and stuck routing
--------------------------------------------

Commit a532f22. The patched synthesis gave 835 cone cells and 67 registers;
472 cells of the old read-data cones were left dead and removed, and 1,639
nets were routed again. The detailed router stopped once with DRT-1231::

    [ERROR DRT-1231] Pin u_peak.power_c3\[10\]$_DFF_P_/SE does not have access point

on a scan-enable net whose neighbour was a new cell 0.16 um away. After that
net and its neighbours' nets were routed again, it ended with 656 violations
that three more rounds did not reduce (538 on M2, most of them between a new
net and an old one in the dense area of the configuration registers), and::

    eco: after routing, worst setup -708.4 ps, worst hold 0.3 ps, 656 router violations

The setup misses were all in the counters. The patched synthesis had mapped
``count + event`` to a ripple of 19 OR3 gates, which meets the synthesis
delay target in ABC's own model but took 1,278 ps once placed (-558.5 ps on
placement estimates, ``u_regs.drops_protected[1]`` to ``[30]``). Repair with
new cells alone reached -132.7 ps and then stopped with RSZ-0074 on a net
that the router had left open.

The new registers were also created under unescaped names, while the start
database holds every register name with its brackets escaped, so the SPEF
named 67 instances that timing could not find (STA-1648).

Fixes, in commit c6f5f96:

* ``cfr_drop_counter`` forms each nibble's carry from a kept two-level
  lookahead, so that no gate group between kept terms is more than a few
  levels deep (811 cone cells; worst setup +9.0 ps on placement estimates,
  on the existing path to ``u_regs.tap_en[5]``, none in the counters).
* New registers keep the database's escaped names.
* Each new cell goes to the nearest bin of 16 rows square that stays under
  70% with it (582 of 878 moved out of their own bin), and is padded two sites
  from its neighbours while it is legalized.
* After each route, the nets of every cell within 1.5 um of a violation are
  routed again, for at most three rounds, and a pin that loses its access
  point has its net and its neighbours' nets routed again.
* Repair marks only the start cells dont_touch (the first run had marked the
  new cells too).

Routing rounds that did not converge
------------------------------------

Commit c6f5f96 (build ``cfr_engine_eco4``). The edited layout timed at
+9.0 ps setup and -19.2 ps hold on placement estimates, and 1,580 nets were
routed. The router stopped once with DRT-1231 on another scan-enable pin
beside a new cell, and after each round it left exactly the same number of
violations::

    eco: round 2 left 716 violations, with 5751 nets near them not routed again
    eco: round 3 left 716 violations, with 0 nets near them not routed again
    eco: after routing, worst setup -30.2 ps, worst hold -0.8 ps, 716 router violations

Routing again every net of every cell within 1.5 um of a violation (7,340
nets in all) did not move the count, so the violations do not come from old
wires beside the new pins. Their cause was not found. A diagnostic run of the
same edits (build ``cfr_engine_eco5``, ``ECO_ROUTE_ALL=1``) routed every signal
net on its guides and left none::

    eco: after routing, worst setup -36.5 ps, worst hold -0.8 ps, 0 router violations

Both runs then stopped in the setup repair with RSZ-0074 (a buffer tree built
from global routes that the detailed route had left stale). The stage now
routes every signal net again when violations are left after the first
route, and repairs on placement estimates (commit 83ee1d4). Routing every net
again means that the frozen figure ``nets_rerouted`` cannot meet its bound of
2,700, which review case E7 asks for.

Repair crash
------------

Commit 83ee1d4 (build ``cfr_engine_eco6``, ``ECO_ROUTE_ALL=1``). Routing every
net again left no violation, and setup -36.5 ps, hold -0.8 ps after
extraction. On placement estimates the repair saw +9.0 ps and worked on the 78
endpoints under its 45 ps margin, then crashed in buffer removal::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _75947_/Y
    Signal 11 received
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

The repair now skips buffer removal and pin swaps, which would only touch
start cells. With that (build ``cfr_engine_eco7``), routing every net again
was clean once more, and the repair stopped as before::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_75982_/Y' and net '_32823_' at grid (258495, 12255): found route to 1 pins, expected 2

So the resizer takes its buffer trees from the global router's own routes
whatever the parasitics source, and those are stale after the detailed route.
The stage now routes every net globally afresh before the repair (commit
deed6ca). That run (build ``cfr_engine_eco8``) stopped in the same way, on a
net that had stopped the first run as well::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_88599_/Y' and net '_44008_' at grid (129675, 32205): found route to 1 pins, expected 4

So a fresh global route does not mend it either, and buffering in the repair
has to be done without the resizer's buffer trees (or the repair moved ahead
of routing). Nothing of release 1.1 has been signed off, and no frozen figure
has been measured by sign-off.

What was not run: the ECO's final stage, sign-off of ``cfr_engine_eco``
(gate simulation, equivalence, frozen, timing, layout, decks), every project
script on an ECO database, and ``make signoff`` from a fresh clone.

The ECO in three sessions (build ``cfr_engine_eco9``)
-----------------------------------------------------

Commits e9225a9 to b842aea split the stage into three OpenROAD sessions: the
edits (``flow/eco_functional.tcl``), the repair (``flow/eco_repair.tcl``) and
the routing (``flow/eco_route.tcl``), each from the database that the one
before writes. The start database and the patched synthesis are those of the
runs above; each session ran by hand with the environment that make sets, at
8 threads.

Edits, as before: 811 cone cells, 67 registers and one scan-enable buffer
added (879 cells), 472 dead cells removed, 1,580 changed nets. No start cell
moved. The edit stage now writes the frozen check's exceptions
(``frozen_removed.toml``: fill, decap and the 472 cells by name).

Repair. The repair session runs no global route, and times every net that
the edits left alone, and every clock net, on release 1.0.1's extracted
parasitics (662 changed nets on placement estimates). Two first attempts
failed and were changed:

* With the clock leaves on placement estimates, start paths showed hold
  misses of -7.3 ps (the estimate moved the registers' clock arrival).
* With the start cells dont_touch, the hold repair stopped::

      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_tracker.strobe_taken$_SDFF_PP0_/QN'.

  since it has to reconnect a start register's pin. The marks now cover the
  setup repair alone; the stage still stops if a start cell moved or changed
  its master.

The final repair session read::

    eco: 1580 changed nets, 662 of them left out of the start parasitics
    eco: before the repair, worst setup 44.8 ps, worst hold -6.4 ps
    eco: 3 cells added by the repair

Setup needed no repair (44.8 ps against the 20 ps margin). The two hold
paths were the change's own: a new register's scan output straight into the
next chain member (``u_regs.u_protected_count.count[23]`` to
``u_error.weight_scaled_c4[10]/SI``, -3.5 ps) and
``u_tracker.strobe_taken``, whose output gained a load, to the SRAM's
``we_in`` (-6.4 ps). The resizer's own figure after three hold buffers was
+6.3 ps; it read no routed parasitics. RSZ-0074 did not appear, since the
session has no global routes, but no setup repair ran either, so the
buffering moves that failed before were not exercised.

Routing. Found and changed, in order:

* In a fresh session the global router's incremental mode routed nothing::

      [INFO GRT-0009] rerouting 0 nets.

  The new nets had no guides (702 of the 1,584 nets to route had any, from
  release 1.0.1's flow), and reconnecting a pin or moving a cell did not mark
  a net. A net that is made again under its own name (pins, signal type and
  non-default rule kept) is routed: 882 nets, and every net to route then had
  guides.
* Each round routing every changed net again stopped in the router's third
  iteration with DRT-1231, on a pin beside a new cell
  (``u_peak.threshold_square_c4[3][0]/SE``, then ``u_peak.power_c3[10]/SE``,
  then ``u_peak.power_c3[8]/D``), after 733 violations in its second
  iteration. The router's source raises the error when none of a pin's
  access points lies inside its window; pin access itself left no pin without
  a preferred access point.
* With the nets that the last iteration's violations name added as well, the
  second round left 668 violations, and from its fifth iteration on the
  router did nothing with them (0 s an iteration). Most were M2 shorts and
  end-of-line spacing between old wires that had run over fill and the new
  cells' pins and blockages (73 shorts of an old net with a new register's
  M2 blockage).
* The 754 nets whose M1, V1 or M2 wires cross a new cell were then routed
  from the first round (2,338 nets in all). The second iteration left 192
  violations, and the third stopped with DRT-1231 on
  ``gen_slice[1].u_gen.product_ii_c20[0][12]/SE``, far from any new cell, on
  a scan-enable net that crosses one.
* Passes of the router's first two iterations alone: the first left 192
  violations; making the joining nets again after the router had read the
  design crashed the second pass (signal 11); without that, the passes that
  routed the named nets again around the others left 292 and then 381
  violations, so they do not converge. Of the 381, 188 are cut spacing
  (177 on V5), 149 of them on the copied cone's own nets (``eco_net_*``),
  29 on SRAM output nets and 10 on other old nets; 114 violations are on M2.

An experiment with scripts outside the repository (build
``cfr_engine_eco11``, from the same repaired database) wrote the database
after the first pass (192 violations) and ran the router's every iteration on
it in a fresh session. It started at 164 violations and stopped in its third
iteration with DRT-1231 on the same pin,
``gen_slice[1].u_gen.product_ii_c20[0][12]/SE``, so the error does not come
from state that one session carries from pass to pass.

A diagnostic run (build ``cfr_engine_eco10``, ``ECO_ROUTE_ALL=1``, every
signal net made again and routed in one run of 15 iterations) routed clean,
but its clocks broke::

    setup at SS                  WNS   -222.4 ps  TNS   -21102.4 ps
    hold at FF                   WNS    -54.1 ps  TNS    -1430.0 ps
    clock-pin slew               108.2 ps at TT, 104 of 6058 pins over 55 ps

The earlier full reroutes, which only destroyed the wires, gave -36.5 ps and
-0.8 ps, so making every net again loses something that the clock nets need;
the cause was not found.

State at the end of these runs: the repair works with new cells alone on the
edited layout; routing only the changed nets is not solved, so review case
E7 still fails and no ECO database exists. The size of the change comes from
the copied read-data cone: it replaces the whole read multiplexer of
``u_regs.cfr_rdata`` (878 new nets, which carry most of the violations
left), and the 256 SRAM output nets and 324 register outputs that it reads
gain loads and are routed again, where the change needs only the
multiplexer's last stages. Nothing of release 1.1 has been signed off.

What was not run: the ECO's final stage, sign-off of ``cfr_engine_eco``, the
project scripts and views on an ECO database, and ``make signoff`` from a
fresh clone (three clones were started and stopped when the routing code
changed under them).
