# Juneau-CFR engine

`cfr_engine` is the crest factor reduction engine of the 16-transmit radio unit
SoC, one hardened partition per transmit path, built on ASAP7 at 1105.92 MHz.
It takes one complex sample every cycle from the digital up-converter, finds
peaks above a per-symbol threshold, and subtracts shaped cancellation pulses
from NUM_GEN = 6 pulse generators before the samples leave for the DPD, with a
constant latency. Its configuration comes over an 8-bit register ring on its
own 125 MHz clock. The design is one flat level of about 50,000 placed cells
plus eight SRAM macros on a 5:1 strip.

![Routed layout](runs/2026-12-25-release-1.0/layout.png)

**Status: release 1.0, signed off (SIGNOFF PASS), with every project target
met.** Release 1.0 is commit b2e5959. A fresh clone of it, with an empty build
folder and an empty home directory, ran `make signoff SIGNOFF_ARGS=--record`
(every stage from synthesis to GDS, `signoff run` and every project script),
then `signoff run signoff/cfr_engine.toml --release`, then `make views`, and
each passed (`runs/2026-12-25-release-1.0`, figures in `runs/signoff.csv`).
The commits after b2e5959 change documents, run records and one printed line
of `scripts/check_views`, and add `scripts/view_margins`, which reads the
views and which no make target runs. Power, IR drop and every path through an SRAM rest
on the SRAMs' typical-only views and are estimates.

### Closed and open

Closed: the specification, model, RTL, bench, coverage and mutants
(milestone 1); the back half of the flow, the RTL freeze and outline and the
first sign-off (milestone 2); the review of that sign-off (milestone 3, cases
C1 to C8 and the recut's review D1 to D5 in `doc/design_review.rst`); and the
hand-off (milestone 4): the views, the per-stage slack table, the
cloned-register list, the integration notes in `doc/integration.rst` and
release 1.0. The pipeline was recut in cycles 17 to 26 after the RTL freeze,
so that every logic stage from cycle 1 to the output registers is judged.

Open:

* Review case D2: cycles 19 and 26 are spare copy stages. Removing them needs
  a longer error path, so that the error crosses the strip into each generator
  at cycle 19, and a recut of the error unit. Not made.
* The eight reset runs of review case C4 (`reset_write`, `reset_read`,
  `reset_busy`, `reset_clear` and four runs of older reset cases, each
  started from random flops and SRAM words) are `[[extra_bench]]` runs,
  because the bench holds at most twelve runs. They count in the coverage and mutant
  checks but not in the bench check, and not at a release.
* In 57 read-backs of THRESH6 and THRESH7 in those reset cases, the bits that
  differ between the handshake timings that the specification allows are
  masked, so whether a write landed is checked only in the other bits.
* Three mutants survive (`model/README.rst` explains each).
* Hold at FF is +0.3 ps at worst, after the 8 ps uncertainty, on a register
  input. The ECO repairs hold to 10 ps before its full reroute, which takes
  most of that back. SRAM inputs keep their own 10 ps margin (+10.3 ps).
* The path from the configuration registers through the scheduler's grant to
  the tap-access enables is timed although no tap access meets a grant; it
  set the worst slack at global routing (-51.5 ps), and the ECO closes it.

## Targets and results

Figures are from `runs/2026-12-25-release-1.0` (release 1.0, commit b2e5959)
unless the source column says otherwise. Slack is at the worst of both modes unless a
mode is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, `func` | met at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | +28.0 ps at SS, +265.2 ps at FF | sign-off slack |
| Setup, `shift` | met | +514.1 ps at SS, +674.7 ps at FF | sign-off slack |
| Hold, `func` and `shift` | met at SS and FF, 8 ps uncertainty | +10.9 ps at SS, +0.3 ps at FF (both modes) | sign-off slack |
| SRAM pin margin | 10 ps over the uncertainty at SS (setup) and FF (hold) | +198.9 ps setup at SS, +10.3 ps hold at FF, worst over every pin class (estimate) | `scripts/sram_margin` |
| Throughput | 1 sample per cycle | 1.000 | bench, `+test=workload` |
| Latency | constant, at most 96 cycles, same in RTL and netlist | 90 in every bench run; the synthesized and final netlists pass the same bench | sign-off bench and gatesim |
| Bit-exact against the reference model | every sample | every run passes | sign-off bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 caught (93%), 19 of 20 in control logic (95%) | sign-off mutants |
| Coverage | 90% lines and branches | 100.0% lines, 99.8% branches | sign-off coverage |
| Size | about 50,000 placed cells | 57,848 cells after the ECO (52,744 at detailed placement), NUM_GEN = 6 | sign-off size |
| SLVT share | at most 25% | 12.25% of the final cells | `scripts/check_vt` |
| Outline | 5:1, 54% starting utilization, die 20,819 to 20,822 um² | 322.65 x 64.53 um, 20,820.6 um², 54.76% at the start | sign-off goals, `scripts/check_floorplan` |
| Stage balance | spread at most 136 ps | 123.5 ps over 22 logic stages (42.6 to 166.1 ps), copy stages apart | `scripts/stage_balance.tcl` |
| Pins | west and east edges only | as planned | `scripts/check_floorplan` |
| Static IR drop | at most 3% per rail | VDD 15.0 mV (2.14%), VSS 14.6 mV (2.09%) (estimate) | sign-off ir |
| Power | no target | 38.9 mW, of which 27.9 mW in the SRAMs (estimate) | sign-off power |
| Clock insertion delay and skew | no target | `clk_cfr` 376 ps at SS and 228 ps at FF; skew 66.9 ps | sign-off clocks |
| Port-register skew | within 30 ps of the mean at SS and FF | 8.6 ps worst | `scripts/port_skew`, sign-off clocks |
| Clock-pin slew | at most 60 ps at TT | 58.3 ps worst | sign-off clocks |
| Pin slew | Liberty's 320 ps | passes, electrical 13 of 13 | sign-off electrical |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, and 29 at `--release` with the record check; every project script passes | `signoff run` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -j 2 ci

It checks the reference model, regenerates the bench cases and compares them
with the committed ones, runs the sign-off tool's function checks (lock,
design, bench, coverage and mutants), takes the design through synthesis,
floorplan, power grid and placement, and holds the placed database to the
floorplan targets, the stage balance and, with `signoff run --early`, to its
constraints. On a clean clone of commit 0762497 with an empty home directory
it passed in 881 s (14.7 min), and on one of b2e5959 in 1,255 s beside the
release build on the same machine.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `detail-place` | one flow stage each, with a saved database under `build/cfr_engine/` |
| `make stage-balance` | worst setup slack of every logic stage from cycle 1 to the output registers, with the copy stages apart |
| `make four-state` | four-state Icarus simulation: no output unknown after reset |
| `make lint`, `make check-vt` | Verilator lint; SLVT share of the placed cells |
| `make scan`, `cts`, `groute`, `droute`, `eco`, `final` | the back half, one stage each |
| `make signoff` | rebuilds to GDS, runs `signoff run` whole and every project script, and prints a summary; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run table and records |
