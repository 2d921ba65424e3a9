# Juneau-CFR engine

`cfr_engine` is the crest factor reduction engine of the 16-transmit radio unit
SoC, one hardened partition per transmit path, built on ASAP7 at 1105.92 MHz.
It takes one complex sample every cycle from the digital up-converter, finds
peaks above a per-symbol threshold, and subtracts shaped cancellation pulses
from NUM_GEN = 6 pulse generators before the samples leave for the DPD, with a
constant latency. Its configuration comes over an 8-bit register ring on its
own 125 MHz clock. The design is one flat level of about 50,000 placed cells
plus eight SRAM macros on a 5:1 strip.

![Placed layout](runs/2026-12-24-stage-balance/layout.png)

**Status: not signed off.** The RTL, the reference model and the testbench
are complete, and the full-size design is placed on its floorplan with setup
met at SS. Scripts for scan stitching, the clock tree, routing, the ECO stage
and the GDS exist as a first pass, tried only on an older database
(`runs/2026-12-24-backend-first-pass`): they have not run on this design, so
no routed timing, GDS or whole sign-off run exists yet, and the RTL is not
frozen. Figures below come from commit dd6d858 and the runs
named in the table; `runs/README.rst` lists every run.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock `clk_cfr` | 1105.92 MHz (904.2 ps) | placed WNS +72.7 ps, TNS 0 at SS, 5% OCV, 27 ps uncertainty, ideal clocks | `runs/2026-12-24-stage-balance` |
| Setup after routing, SS; hold at SS and FF | met | not run yet | |
| Throughput | 1 sample per cycle | 1.000 | bench, `+test=workload` |
| Latency | constant, at most 96 cycles, same in RTL and netlist | 90 in every run (RTL); netlist not simulated yet | bench, all 12 runs |
| Bit-exact against the reference model | every sample | all 12 runs pass | bench |
| Mutants | 26 of 30, 14 of 20 | passed on the RTL of dd6d858; 4 survivors, each explained in `model/README.rst` | `signoff --only mutants` |
| Coverage | 90% lines and branches | passed on the RTL of dd6d858 | `signoff --only coverage` |
| Size | about 50,000 placed cells | 51,961 placed (52,794 synthesized), NUM_GEN = 6 | `runs/2026-12-24-stage-balance` |
| SLVT share | at most 25% | 13.0% placed, 17.2% synthesized | same |
| Outline | 5:1, 54% starting utilization | 322.65 x 64.53 um, 54.2% | same |
| Stage balance | spread at most 136 ps | 110 ps at placement, ideal clocks (peak path and generators, SRAM read excepted; 216 ps with the combine, not judged) | same |
| Pins | west and east edges only | as planned | `scripts/check_floorplan` |
| Static IR drop | at most 3% per rail | not run yet | |
| Port-register skew | within 30 ps of the mean at SS and FF | not run yet (no clock tree) | |
| Sign-off | SIGNOFF PASS | not run whole yet | |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make -j 2 ci

It checks the reference model, regenerates the bench cases and compares them
with the committed ones, runs the sign-off tool's function checks (lock,
design, bench, coverage and mutants), takes the design through synthesis,
floorplan, power grid and placement, and holds the placed database to the
floorplan targets and, with `signoff run --early`, to its constraints.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `detail-place` | one flow stage each, with a saved database under `build/cfr_engine/` |
| `make stage-balance` | per-stage worst setup slack table of the peak path and generators |
| `make four-state` | four-state Icarus simulation: no output unknown after reset |
| `make lint`, `make check-vt` | Verilator lint; SLVT share of the placed cells |
| `make scan`, `cts`, `groute`, `droute`, `eco`, `final` | the back half, first pass (see the status above) |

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
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro_models/` holds the behavioral SRAM models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (see `model/README.rst`) |
| `tb/` | the self-checking testbench, unit benches and the four-state bench |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run table and records |
