# Juneau-CFR engine

`cfr_engine` is the crest factor reduction engine of the 16-transmit radio unit
SoC, one hardened partition per transmit path, built on ASAP7 at 1105.92 MHz.
It takes one complex sample every cycle from the digital up-converter, finds
peaks above a per-symbol threshold, and subtracts shaped cancellation pulses
from NUM_GEN = 6 pulse generators before the samples leave for the DPD, with a
constant latency. Its configuration comes over an 8-bit register ring on its
own 125 MHz clock. The design is one flat level of about 50,000 placed cells
plus eight SRAM macros on a 5:1 strip.

![Routed layout](runs/2026-12-25-release-1.0.1/layout.png)

**Status: release 1.0.1 is the signed-off release. Release 1.1, which adds
the drop counters DROPS_BUSY and DROPS_PROTECTED as a functional ECO on
release 1.0.1's final database, is not released yet** (see "Release 1.1"
below).

Release 1.0.1 passed sign-off (SIGNOFF PASS) with every project target met. Release 1.0.1 is commit 15c5275. Two fresh clones of it, each with an
empty build folder and an empty home directory, ran `make signoff` (every
stage from synthesis to GDS, `signoff run` and every project script), the
first with `SIGNOFF_ARGS=--record`, and both passed. The two ran side by side
on one machine at 8 threads each, not one after the other. The first clone
then ran `signoff run signoff/cfr_engine.toml --release` and `make views`,
and both passed (`runs/2026-12-25-release-1.0.1`, figures in
`runs/signoff.csv`). The two runs agree to within 0.14 ps on every slack
(see the spread below). The commits after 15c5275 leave release 1.0.1's
RTL, bench, model, cases, constraints and flow scripts as they are. They add
release 1.1's patches, ECO stage, configuration and documents, and the
Makefile's release 1.1 targets, so that `make signoff` and `make views` now
cover release 1.1 as well (`make signoff-1.0.1` and `make views RELEASE=1.0.1`
keep release 1.0.1's alone). Power, IR drop and every path through an SRAM
rest on the SRAMs' typical-only views and are estimates.

Release 1.0 (commit b2e5959) is superseded. A fresh clone of it, built on
another machine with an empty build folder, failed sign-off's clocks check:
one register clock pin read 61.2 ps at TT against the 60 ps limit (58.3 ps in
release 1.0's own run), and hold at FF was +0.3 ps in that run. Release
1.0.1 keeps the
RTL, outline, pins, NUM_GEN = 6 and L = 90 and changes the following
(review cases G1 to G5 in `doc/design_review.rst`):

* Each SRAM clock pin gets a clock buffer of its own at the clock tree. The
  slow leaves were those on which the tree stage hung an SRAM clock pin
  (25 fF, as much as fifty register clock pins) after the tree was built.
  The clock-tree and ECO stages now time TT and hold every clock pin to
  55 ps there, and the ECO stops over it instead of splitting leaves.
* The ECO repairs hold after its last full route and routes again only the
  nets of the cells that the hold repair adds or resizes.
  `scripts/hold_margin`, now in `make signoff`, fails under 6 ps at FF.
* The eight reset runs of review case C4 are part of the twelve bench runs,
  so the bench check and a release run them. Read-backs after a reset are
  judged against each outcome that the synchronizer window allows, with no
  bit masked.

### Release 1.1

Release 1.1 adds two read-only 32-bit counters of the peaks that the engine
could not cancel, DROPS_BUSY (0x012) and DROPS_PROTECTED (0x013), and the
revision field of INFO (bits 23:16, 1). The interface specification and the
specification describe both releases and mark what 1.1 adds. Release 1.0.1's
RTL, bench, model, cases, constraints and flow scripts are unchanged, so
`make` still rebuilds its database as before. Release 1.1's changes are
patches in `eco/release-1.1/` (RTL, model and cases, bench, the stage
list, and the tree's own record of the commit it comes from), which `scripts/eco_tree` applies to a copy of the sources in
`build/cfr_engine_eco/src`. The model and bench changes were written from the
interface specification, not by the author of the RTL change.

The ECO stage (`flow/eco_cones.py`, then five OpenROAD sessions:
`flow/eco_functional.tcl`, `flow/eco_repair.tcl`, `flow/eco_route.tcl`,
`flow/eco_fix.tcl` and `flow/eco_route.tcl` again; steps in
`eco/release-1.1/README.rst`) synthesizes the patched RTL with the release's
settings, copies the cones of the 67 new and 32 changed registers into
release 1.0.1's final database, stopping at nets that release 1.0.1 already
computes (found by structural signature), removes the cells left dead, places
the new cells with every start cell locked, hangs the new flops on ungated
`clk_cfr` leaves and stitches them into the scan chains; repairs with new
cells alone on release 1.0.1's parasitics for every unchanged net; routes the
changed nets and the nets that cross new cells (the route stage starts again
with the net of any pin on which the router stops with DRT-1231, or with a
routing blockage along a macro's edge where the router leaves a wire too close
to it); repairs the
routed layout on its extraction with new cells alone; routes the nets of
those cells; and fills again. `signoff/cfr_engine_eco.toml` is its sign-off
configuration, with a `[frozen]` table and bounds on the frozen figures
derived from the patch's synthesis. `make signoff` now builds and judges
both releases.

Where release 1.1 stands (figures from run `runs/2026-12-26-eco-make`, the
first `make signoff` of both releases: a fresh clone of commit dab1842 with an
empty build folder and home directory built release 1.0.1 and stopped the ECO
at a missing make rule; the same clone then took commits c7f93c1 to 96fd130,
ran its first ECO route stage by hand twice, each time with the blockage
that the attempt before called for, and ran `make eco-final` and `make signoff SIGNOFF_ARGS=--record`, then
`signoff run --release` and, at commit 2cf242c, `make views`.
So it is not a release run: no fresh clone of one commit has yet run
`make signoff` to the end):

| Item | State |
|---|---|
| Specification, interface, model | done; the model checks the wrap (review case E5) |
| Bench on the patched RTL | 12 of 12 runs pass, with the new cases `drops` (E2) and `drops_reset` (E4); coverage 100.0% lines, 99.8% branches; mutants 27 of 30 (90%) and 19 of 20 in control logic (95%), which passes the bars |
| Mutant survivor in the new logic | `u_busy_count.nibble_full[5]` stuck at 0 shows only past 2^24 events, which no bench run reaches; not answered by a test |
| Patched synthesis and cones | 705 cone cells copied and 34 start nets reused (48 patched nets of them through a new buffer), 67 new registers, 32 changed registers (`u_regs.cfr_rdata`); 424 dead cells removed |
| Placement | no start cell moves |
| Routing | clean in both routes: the first after a DRT-1231 restart and a restart with a routing blockage along an SRAM's east edge (2,194 nets), the second with 64 nets |
| `make signoff`, both releases | SIGNOFF PASS on both configurations (release 1.0.1: 28 passed; release 1.1: 29 passed, record not compared since the run wrote it) and every project script passes on both |
| Release 1.1's figures | setup +42.0 ps at SS, hold +7.1 ps at FF (both modes), clock-pin slew 46.6 ps at TT, stage balance 125.2 ps (limit 136), SLVT 12.58%, `sram_margin` +202.2/+17.1 ps, IR drop 2.14% and power 39.0 mW (estimates), cells_added 839 of 1,100, cells_removed 424 of 700, cells_moved 0, nets_rerouted 2,681 of 2,700 |
| `signoff run --release` and `make views` in that clone | `--release` on the ECO's configuration: SIGNOFF PASS, 30 passed (lock and record included); `make views` passed its read-back (`check_views`, `ring_hold`) after the stage table's commit fix (commit c47286e) |
| Development builds before it | `runs/2026-12-26-eco-routed-repair` (builds `cfr_engine_eco12` to `eco19`, stages started by hand) |
| Release run from a fresh clone | not run to the end |

CI runs release 1.1's design and bench checks on the patched tree.

### Closed and open

Closed: the specification, model, RTL, bench, coverage and mutants
(milestone 1); the back half of the flow, the RTL freeze and outline and the
first sign-off (milestone 2); the review of that sign-off (milestone 3, cases
C1 to C8 and the recut's review D1 to D5); the hand-off and release 1.0
(milestone 4); and release 1.0.1 (G1 to G5). The pipeline was recut in
cycles 17 to 26 after the RTL freeze, so that every logic stage from cycle 1
to the output registers is judged.

Open:

* Release 1.1 (the drop counters, with the change's review cases E1 to
  E7): `make signoff` passed on both configurations in run
  `2026-12-26-eco-make`, with every project script, but that run was
  resumed in its clone after two fixes to the flow, so it is not a release
  run, and nothing of release 1.1 is signed off. The release run (a fresh
  clone of one commit, `make signoff SIGNOFF_ARGS=--record`,
  `signoff run --release` on the ECO's configuration, `make views`) takes
  about 4 h and has not been made. `nets_rerouted` is 2,681 there, 19 under
  its bound of 2,700.
* The ECO's route stage starts again only on DRT-1231 and on a wire left too
  close to a macro's edge (a blockage along that edge). Any other violation
  that the router leaves after its last iteration stops the stage, and make
  with it.
* Review case D2: cycles 19 and 26 are spare copy stages. Removing them needs
  a longer error path, so that the error crosses the strip into each generator
  at cycle 19, and a recut of the error unit. Not made.
* The two clean runs of release 1.0.1 ran side by side on one machine, not
  one after the other, and on the same machine as the build that was
  released, so a difference between machines is not covered by them.
* Of the eight random starts of the former reset runs, three remain: each
  multi-case bench run starts from random flops and SRAM words, and its later
  cases start from where the case before left off.
* 20 read-backs after a reset are accepted at either of two values. The RTL
  always returns the first, so the second is never exercised.
* Three mutants survive (`model/README.rst` explains each).
* The clock-tree builder's clustering is unchanged (at most 15 sinks a leaf,
  by buffer load). Only the SRAM clock pins were moved to buffers of their
  own.
* The path from the configuration registers through the scheduler's grant to
  the tap-access enables is timed although no tap access meets a grant. It
  set the worst slack at global routing in release 1.0 (-51.5 ps). In release
  1.0.1 the four failing endpoints at global routing lie in the combine's
  correction stage (-29.3 ps at worst), and the ECO closes them.

## Targets and results

Figures are from `runs/2026-12-25-release-1.0.1` (release 1.0.1, commit 15c5275,
first clone) unless the source column says otherwise. Slack is at the worst of both modes unless a
mode is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, `func` | met at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | +44.8 ps at SS, +264.6 ps at FF | sign-off slack |
| Setup, `shift` | met | +491.8 ps at SS, +654.1 ps at FF | sign-off slack |
| Hold, `func` and `shift` | met at SS and FF, 8 ps uncertainty | +23.1 ps at SS, +14.0 ps at TT, +9.2 ps at FF (both modes) | sign-off slack |
| Hold margin at FF (the project's, for the top's flat timing) | 6 ps over the uncertainty | +9.2 ps in `func`, +10.0 ps in `shift` | `scripts/hold_margin` |
| SRAM pin margin | 10 ps over the uncertainty at SS (setup) and FF (hold) | +222.3 ps setup at SS, +19.9 ps hold at FF, worst over every pin class (estimate) | `scripts/sram_margin` |
| Throughput | 1 sample per cycle | 1.000 | bench, `+test=workload` |
| Latency | constant, at most 96 cycles, same in RTL and netlist | 90 in every bench run; the synthesized and final netlists pass the same bench | sign-off bench and gatesim |
| Bit-exact against the reference model | every sample | every run passes | sign-off bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 caught (93%), 19 of 20 in control logic (95%), with every reset run in the bench | sign-off mutants |
| Coverage | 90% lines and branches | 100.0% lines, 99.8% branches | sign-off coverage |
| Size | about 50,000 placed cells | 57,563 cells after the ECO (52,744 at detailed placement), NUM_GEN = 6 | sign-off size |
| SLVT share | at most 25% | 12.36% of the final cells | `scripts/check_vt` |
| Outline | 5:1, 54% starting utilization, die 20,819 to 20,822 um² | 322.65 x 64.53 um, 20,820.6 um², 54.76% at the start | sign-off goals, `scripts/check_floorplan` |
| Stage balance | spread at most 136 ps | 123.9 ps over 22 logic stages (44.8 to 168.7 ps), copy stages apart | `scripts/stage_balance.tcl` |
| Pins | west and east edges only | as planned | `scripts/check_floorplan` |
| Static IR drop | at most 3% per rail | VDD 15.0 mV (2.14%), VSS 14.6 mV (2.09%) (estimate) | sign-off ir |
| Power | no target | 38.9 mW, of which 27.9 mW in the SRAMs (estimate) | sign-off power |
| Clock insertion delay and skew | no target | `clk_cfr` 376 ps at SS and 228 ps at FF; skew 55.8 ps | sign-off clocks |
| Port-register skew | within 30 ps of the mean at SS and FF | 12.8 ps worst (8.6 ps in release 1.0) | `scripts/port_skew`, sign-off clocks |
| Clock-pin slew | at most 60 ps at TT | 46.2 ps worst (the flow holds 55 ps) | sign-off clocks |
| Pin slew | Liberty's 320 ps | passes, electrical 13 of 13 | sign-off electrical |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in both clean runs (28 and 29 passed), and 29 at `--release` with the lock and record checks; every project script passes in both | `signoff run` |

The two clean runs of release 1.0.1 built the same database up to the ECO,
which added 96 hold buffers in one and 91 in the other. The figures that
moved between them:

| Figure | First clone | Second clone | Moved by |
|---|---|---|---|
| Setup at SS, `func` / `shift` | +44.77 / +491.76 ps | +44.80 / +491.62 ps | 0.03 / 0.14 ps |
| Hold at SS / FF | +23.10 / +9.25 ps | +23.10 / +9.17 ps | 0.00 / 0.08 ps |
| Clock-pin slew at TT | 46.21 ps | 46.27 ps | 0.06 ps |
| Stage balance | 123.9 ps | 123.9 ps | under 0.1 ps |
| SRAM setup / hold margin | +222.3 / +19.9 ps | +222.3 / +19.8 ps | under 0.1 ps |

Both ran on one machine. Between two machines, release 1.0's worst clock pin
moved by 2.9 ps (58.3 and 61.2 ps), so the flow keeps 5 ps under the clock-pin
limit and `scripts/hold_margin` 6 ps of hold over the uncertainty.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -j 2 ci

It checks the reference model, regenerates the bench cases and compares them
with the committed ones, runs the sign-off tool's function checks (lock,
design, bench, coverage and mutants), takes the design through synthesis,
floorplan, power grid and placement, and holds the placed database to the
floorplan targets, the stage balance and, with `signoff run --early`, to its
constraints. It also lays out release 1.1's patched tree and runs the sign-off
tool's design and bench checks on it (`make ci-eco-bench`), and checks with
`make -n` that the plans of `make signoff` and `make views` have a rule for
every file they read (`make ci-make-plan`). On a clean clone
of commit 2cf242c with an empty home directory it passed in 926 s
(15.4 min), beside a sign-off run (779 s on commit a833902, beside an ECO
routing run).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `detail-place` | one flow stage each, with a saved database under `build/cfr_engine/` |
| `make stage-balance` | worst setup slack of every logic stage from cycle 1 to the output registers, with the copy stages apart |
| `make four-state` | four-state Icarus simulation: no output unknown after reset |
| `make lint`, `make check-vt` | Verilator lint; SLVT share of the placed cells |
| `make scan`, `cts`, `groute`, `droute`, `eco`, `final` | the back half, one stage each |
| `make signoff` | rebuilds release 1.0.1 to GDS and then release 1.1 by its ECO, runs `signoff run` whole on both configurations and every project script on both databases, and prints a summary of each; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-1.0.1`, `make eco-signoff` | one release's half of `make signoff` |
| `make eco-tree`, `eco-synth`, `eco-functional`, `eco-final` | release 1.1's stages in `build/cfr_engine_eco/`: the patched tree, its synthesis, the ECO on release 1.0.1's final database (edits, repair and routing, each in a session of its own), and the GDS |
| `make views` | release 1.1's hand-off views in `build/cfr_engine_eco/views/` (`RELEASE=1.0.1` for release 1.0.1's, in `build/cfr_engine/views/`), read back by `scripts/check_views` |

`make views` writes the hand-off views into `build/cfr_engine/views/` from the
final stage's database and parasitics, each in a stage of its own, and reads
them back. Make reruns it when the final database or a view script changes.

| View | File | Stage of `make views` |
|---|---|---|
| Liberty at SS, parasitics for SS | `cfr_engine_ss.lib`, `cfr_engine_ss.spef` | `views-ss` (`flow/views.tcl`, SS alone) |
| Liberty at FF, parasitics for FF | `cfr_engine_ff.lib`, `cfr_engine_ff.spef` | `views-ff` (`flow/views.tcl`, FF alone) |
| SDC of each mode | `cfr_engine_func.sdc`, `cfr_engine_shift.sdc` | `views-func-sdc`, `views-shift-sdc` |
| LEF, netlist, cloned registers, GDS and stage table | `cfr_engine.lef`, `cfr_engine.v`, `cloned_registers.csv`, `cfr_engine.gds`, `cfr_engine_stages.csv` | `abstract` (`flow/abstract.tcl`) |
| read-back of every view | | `views-check` (`scripts/check_views`) |
| ring chaining at SS and FF from the Liberty views | | `ring-hold` (`scripts/ring_hold`) |

The GDS is the final stage's (`make final`), and the stage table is the one
that `make signoff` writes. `make signoff RUN=NAME` and `make views RUN=NAME`
write the run's name into both tables. One extraction rule set serves both
SPEF corners.

`scripts/pin_table` and `scripts/scan_table` regenerate the pin and scan
chain tables of the integration notes from a build, and
`scripts/view_margins` shows that the Liberty views carry neither the
block's derates nor its clock uncertainty.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before long runs.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
its SIGNOFF PASS is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the behavioral SRAM models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (see `model/README.rst`) |
| `tb/` | the self-checking testbench, unit benches and the four-state bench |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and table generators |
| `signoff/` | the sign-off configurations of release 1.0.1 (`cfr_engine.toml`) and release 1.1 (`cfr_engine_eco.toml`) and the specification's locked limits |
| `eco/release-1.1/` | release 1.1's RTL, model and bench patches, the changed-register list and the ECO's frozen bounds |
| `runs/` | run table and records |
