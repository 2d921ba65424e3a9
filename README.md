# Juneau-CFR engine

`cfr_engine` is the crest factor reduction engine of the 16-transmit radio unit
SoC, one hardened partition per transmit path, built on ASAP7 at 1105.92 MHz.
It takes one complex sample every cycle from the digital up-converter, finds
peaks above a per-symbol threshold, and subtracts shaped cancellation pulses
from NUM_GEN = 6 pulse generators before the samples leave for the DPD, with a
constant latency. Its configuration comes over an 8-bit register ring on its
own 125 MHz clock. The design is one flat level of about 50,000 placed cells
plus eight SRAM macros on a 5:1 strip.

![Routed layout](runs/2026-12-27-release-1.1/layout.png)

**Status: release 1.1 (commit 5934dc3) is signed off.** It adds the drop
counters DROPS_BUSY and DROPS_PROTECTED and mends status bit 3. Its release
run, `runs/2026-12-27-release-1.1`, built it from two fresh clones with
SIGNOFF PASS and every project script passing in both, then passed
`signoff run --release` and `make views`. The figures below are from that run
unless a row names another. Release 1.0.1 (15c5275) is the release before it.

## Releases

| Release | Commit | State | What it is |
|---|---|---|---|
| 1.1 | 5934dc3 | signed off (`runs/2026-12-27-release-1.1`) | release 1.0.1's design with the drop counters DROPS_BUSY and DROPS_PROTECTED, the revision field of INFO and the mended status bit 3, laid out anew from its sources |
| 1.0.1 | 15c5275 | signed off (`runs/2026-12-25-release-1.0.1`); superseded by 1.1 | release 1.0's RTL and outline with the clock-tree and hold fixes of review cases G1 to G5 |
| 1.0 | b2e5959 | superseded | failed sign-off's clocks check by 1.2 ps on a second machine |

`make` builds release 1.1's sources. Releases 1.0.1 and 1.0 build with
`make signoff` at their own commits.

### Release 1.1

Release 1.1 adds two read-only 32-bit counters of the peaks that the engine
could not cancel, DROPS_BUSY (0x012) and DROPS_PROTECTED (0x013), and the
revision field of INFO (bits 23:16, 1). It also mends status bit 3 (dropped
peaks). In releases 1.0 and 1.0.1 the node's clear request cleared the whole
`clk_cfr` level, so a drop within about ten `clk_cfr` cycles after the status
read that reported an earlier one was lost. In release 1.1 the `clk_cfr` side
gathers drops and passes them to a `ring_clk` flag by a four-phase handshake,
and the status read that reports the flag clears it, as for bits 1 and 4. The
interface specification and the specification describe both releases and mark
what 1.1 changes. The outline, pins, port budgets, clocks, SRAMs, NUM_GEN and
L = 90 are those of release 1.0.1.

Release 1.1 is a new layout from synthesis to GDS, not an ECO. The counters
were first made as a functional ECO on release 1.0.1's final database
(`eco/release-1.1/`, run `runs/2026-12-26-eco-make`). Its patches are now
folded into the sources, and its scripts (`scripts/eco_tree`,
`flow/eco_cones.py`, `flow/eco_functional.tcl`, `flow/eco_repair.tcl`,
`flow/eco_route.tcl`, `flow/eco_fix.tcl`, `flow/eco_common.tcl`) and its
sign-off configuration (`signoff/cfr_engine_eco.toml`) stay in the tree,
outside the build and CI. They run at commit 3f9db00.

The new layout needed three flow changes (`runs/2026-12-26-layout-clock-leaves`):

* The clock-tree stage moves a buffer that drives only register clock pins to
  the centre of its registers when it stands more than 15 um away and that
  centre is clear of the macros. The tree builder had moved a leaf buffer of
  the error unit off an SRAM to the SRAM's far edge, and 18 clock pins routed
  at up to 71.1 ps at TT (limit 60).
* The ECO stage's hold round repeats on its own routed wires while hold reads
  under 8 ps, and then gives each endpoint still under 8 ps a buffer of its
  own. Routing the hold buffers' nets had taken 4.4 to 4.8 ps of a 10 ps
  repair back, and repair_timing counted the worst endpoint repaired by its
  own wire estimate, so `scripts/hold_margin` failed at +5.2 ps.
* The ECO stage routes the last changed nets once more after it times hold
  on an extraction, since the extraction drops the router's patches (sign-off
  read 16,458 minimum-area faults on M2 without them).

The bench has a new case, `drop_status`, in which a second drop comes at
every offset from -20 to +15 `clk_cfr` cycles around the status read that
reports a first one, and at gaps of 2 to 58 samples. It fails on release
1.0.1's mechanism (41 ring bytes, bit 3 read 0) and passes on release 1.1's.
The unit benches of the control path and the tracker now run in CI
(`make unit`). The control bench tests the new handshake and is seen to fail
with a drop lost in the cycle that raises the request, a fault that no
top-level case can place.

The release run (`runs/2026-12-27-release-1.1`) is the first run of these
flow changes from a fresh clone and at 8 threads in every stage. Two clones
of commit 5934dc3 ran side by side; both passed, and the table after the
targets gives what moved between them. Against release 1.0.1 the run record
has a table of every main figure. The candidate build of
`runs/2026-12-26-layout-clock-leaves`, whose ECO stage ran at 6 threads,
had passed every check but the record before it.

### Closed and open

Closed: the specification, model, RTL, bench, coverage and mutants
(milestone 1); the back half of the flow, the RTL freeze and outline and the
first sign-off (milestone 2); the review of that sign-off (milestone 3, cases
C1 to C8 and the recut's review D1 to D5); the hand-off and release 1.0
(milestone 4); release 1.0.1 (G1 to G5); the interface's six rules that a
reader had to guess (tap-word bits, a packet at bit 0's fall, a withdrawn
write, unused addresses, the symbol index, the edges of bits 3, 5 and 6); the
mend of status bit 3 in the RTL, bench, model, documents and sign-off
configuration (review case H1); and release 1.1, signed off by its release
run.

Open:

* The clock-tree stage's buffer move and the ECO's hold pads have run on
  three builds of one layout (the candidate and the release run's two
  clones). In each the ECO's hold rounds 2 and 3 did not raise the worst
  hold endpoint and the pads did. If no hold round runs, the first round's
  extraction is the last step before the layout is written, which would drop
  the router's patches. That case has not occurred and is not handled.
* Review case D2: cycles 19 and 26 are spare copy stages. Removing them needs
  a longer error path, so that the error crosses the strip into each generator
  at cycle 19, and a recut of the error unit. Not made.
* Release 1.1 has been laid out on this machine alone. Its two clones, side
  by side, moved by 0.9 ps of setup at SS in `func`, 24.9 ps in `shift`,
  0.12 ps of hold and 0.08 ps of clock-pin slew. Between two machines,
  release 1.0's worst clock pin moved by 2.9 ps (58.3 and 61.2 ps), so the
  flow keeps 5 ps under the clock-pin limit and `scripts/hold_margin` 6 ps of
  hold over the uncertainty.
* Of the eight random starts of the former reset runs, three remain: each
  multi-case bench run starts from random flops and SRAM words, and its later
  cases start from where the case before left off.
* 20 read-backs after a reset are accepted at either of two values. The RTL
  always returns the first, so the second is never exercised.
* Four mutants survive (`model/README.rst` explains each), among them
  `u_busy_count.nibble_full[5]` stuck at 0, which shows only past 2^24 drop
  events, more than any bench run reaches. The counters are read-only, so no
  case can preset them.
* The bench places a drop at every offset around a status read, but bit 3 is
  judged at the four corners of the synchronizer window only, and a drop in
  the exact cycle that raises the drop request is caught by the unit bench
  alone, since no top-level case can place it at every window corner.
* The path from the configuration registers through the scheduler's grant to
  the tap-access enables is timed although no tap access meets a grant.
* The Liberty views carry neither the block's derates nor its clock
  uncertainty (`scripts/view_margins`). Power, IR drop and every path through
  an SRAM rest on the SRAMs' typical-only views and are estimates.

## Targets and results of release 1.1

Figures are from `runs/2026-12-27-release-1.1` (release 1.1, commit 5934dc3,
first clone) unless the source column says otherwise. Slack is at the worst
of both modes unless a mode is named. Release 1.0.1's figures are in its run
record, `runs/2026-12-25-release-1.0.1`, and release 1.1's record sets the
two side by side.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, `func` | met at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | +45.1 ps at SS, +263.5 ps at FF | sign-off slack |
| Setup, `shift` | met | +320.3 ps at SS, +592.9 ps at FF | sign-off slack |
| Hold, `func` and `shift` | met at SS and FF, 8 ps uncertainty | +16.6 ps at SS, +11.9 ps at TT, +10.0 ps at FF (both modes) | sign-off slack |
| Hold margin at FF (the project's, for the top's flat timing) | 6 ps over the uncertainty | +10.1 ps in `func` and in `shift` | `scripts/hold_margin` |
| SRAM pin margin | 10 ps over the uncertainty at SS (setup) and FF (hold) | +250.1 ps setup at SS, +20.1 ps hold at FF, worst over every pin class (estimate) | `scripts/sram_margin` |
| Throughput | 1 sample per cycle | 1.000 | bench, `+test=workload` |
| Latency | constant, at most 96 cycles, same in RTL and netlist | 90 in every bench run; the synthesized and final netlists pass the same bench | sign-off bench and gatesim |
| Bit-exact against the reference model | every sample | every run passes | sign-off bench |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 caught (90%), 19 of 20 in control logic (95%) | sign-off mutants |
| Coverage | 90% lines and branches | 100.0% lines, 99.8% branches | sign-off coverage |
| Size | about 50,000 placed cells | 58,042 cells after the ECO (52,979 at detailed placement), NUM_GEN = 6 | sign-off size |
| SLVT share | at most 25% | 12.28% of the final cells | `scripts/check_vt` |
| Outline | 5:1, 54% starting utilization, die 20,819 to 20,822 um² | 322.65 x 64.53 um, 20,820.6 um², 54.95% at the start | sign-off goals, `scripts/check_floorplan` |
| Stage balance | spread at most 136 ps | 111.0 ps over 22 logic stages (45.1 to 156.1 ps), copy stages apart | `scripts/stage_balance.tcl` |
| Pins | west and east edges only | as planned, the same as release 1.0.1's | `scripts/check_floorplan`, `scripts/pin_table` |
| Static IR drop | at most 3% per rail | VDD 15.0 mV (2.14%), VSS 14.6 mV (2.09%) (estimate) | sign-off ir |
| Power | no target | 39.1 mW, of which 27.9 mW in the SRAMs (estimate) | sign-off power |
| Clock insertion delay and skew | no target | `clk_cfr` 398 ps at SS and 241 ps at FF; skew 45.4 ps | sign-off clocks |
| Port-register skew | within 30 ps of the mean at SS and FF | 15.1 ps worst | `scripts/port_skew`, sign-off clocks |
| Clock-pin slew | at most 60 ps at TT | 35.5 ps worst (the flow holds 55 ps) | sign-off clocks |
| Pin slew | Liberty's 320 ps | passes, electrical 13 of 13 | sign-off electrical |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in both clean runs (28 passed), and 29 at `--release` with the lock and record checks; every project script passes in both | `signoff run` |

The two clean runs of release 1.1 built the same database up to detailed
routing, whose wires differed slightly (0.16 ps on one reported path). Their
ECO stages then parted: hold round 1 changed 280 cells in one and 274 in the
other. The figures that moved between them:

| Figure | First clone | Second clone | Moved by |
|---|---|---|---|
| Setup at SS, `func` / `shift` | +45.06 / +320.3 ps | +45.92 / +345.2 ps | 0.87 / 24.9 ps |
| Hold at SS / TT / FF | +16.60 / +11.92 / +10.05 ps | +16.48 / +11.88 / +10.02 ps | 0.12 ps at most |
| Clock-pin slew at TT | 35.46 ps | 35.53 ps | 0.08 ps |
| Stage balance | 111.0 ps | 110.2 ps | 0.8 ps |
| SRAM setup / hold margin | +250.1 / +20.1 ps | +250.5 / +20.0 ps | under 0.5 ps |

Both ran on one machine. Between two machines, release 1.0's worst clock pin
moved by 2.9 ps (58.3 and 61.2 ps), so the flow keeps 5 ps under the clock-pin
limit and `scripts/hold_margin` 6 ps of hold over the uncertainty.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -j 2 ci

It checks the reference model, regenerates the bench cases and compares them
with the committed ones, runs the unit benches of the control path and the
tracker (`make unit`), runs the sign-off tool's function checks (lock, design,
bench, coverage and mutants), takes the design through synthesis, floorplan,
power grid and placement, and holds the placed database to the floorplan
targets, the stage balance and, with `signoff run --early`, to its
constraints. It also checks with `make -n` that the plans of `make signoff`
and `make views` have a rule for every file they read (`make ci-make-plan`).
On a clean clone of commit 4083d9e with an empty home directory it passed in
405 s (6.8 min) on an otherwise idle machine, and in 723 s on commit 6b7a299
at low priority beside two layout runs.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `detail-place` | one flow stage each, with a saved database under `build/cfr_engine/` |
| `make stage-balance` | worst setup slack of every logic stage from cycle 1 to the output registers, with the copy stages apart |
| `make four-state` | four-state Icarus simulation: no output unknown after reset |
| `make lint`, `make check-vt`, `make unit` | Verilator lint; SLVT share of the placed cells; the unit benches |
| `make scan`, `cts`, `groute`, `droute`, `eco`, `final` | the back half, one stage each |
| `make signoff` | rebuilds the design to GDS, runs `signoff run` whole and every project script, and prints a summary; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views in `build/cfr_engine/views/`, read back by `scripts/check_views` |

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
| `signoff/` | the sign-off configuration (`cfr_engine.toml`), the specification's locked limits, and the ECO's configuration of commit 3f9db00 (`cfr_engine_eco.toml`, outside the build) |
| `eco/release-1.1/` | the patches, changed-register list and notes of the drop counters' ECO, which runs at commit 3f9db00 (outside the build) |
| `runs/` | run table and records |
