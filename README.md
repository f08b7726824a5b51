# Bullace-ACQ

Bullace-ACQ is the long-preamble acquisition engine of an 802.15.4ab
narrowband-assisted UWB ranging chip. It folds the 499.2 MS/s sample stream
five symbols at a time, correlates each folded symbol with the length-127
ternary preamble code in a ring correlator, and combines the correlations
coherently in drift lanes, each owning one 512x32 SRAM and slipping its
address at its own hypothesized sampling-clock drift. A detector then reports
the best lane, the peak and the first path on a 64-bit valid/ready link, and
a 32-bit AHB-Lite slave carries configuration, status and accumulator
readout. The block is one flat level, `bullace_acq`, on sky130hd at
99.84 MHz, built with five lanes.

![Routed layout](runs/routed.png)

**Status: the frozen design and the ECO to the late kit update are both
signed off.** The RTL is frozen at commit d722eab. `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit da1bcc8 rebuilt the
frozen layout (the same DEF, byte for byte, as the one signed off at commit
e1c04c5) and gave **SIGNOFF PASS** for `bullace_acq` with 29 checks passed.
Every own check of that run passed: floorplan, scan shift through every
chain, four-state reset, clock gating, straps, skew, insertion delay and
SRAM lead, and the layout slack. The same run then made the ECO on the
updated kit (banned mux4, a2111oi, o2111ai, clkbuf_1 and clkinv_1, met1 to
met3 capacitance +15%) and gave **SIGNOFF PASS with 30 checks passed** for
`bullace_acq_eco`; `make eco-checks` found no banned instance, 3,327 of
142,189 instances touched (2.34%) besides the banned cells' replacements,
and proved the ECO's routed netlist equal to the RTL
(`runs/eco_closure.rst`). Global route overflow against the router's
adjusted capacity (155 tracks on 154 edges, detailed route clean) stays on
the project's own pending list.

## Targets

Figures of the frozen design come from the whole sign-off of commit
e1c04c5 (`runs/signoff_final.rst`), which the run of commit da1bcc8 repeated
on the same layout with the same figures. Figures of the ECO come from its
whole sign-off in the run of commit da1bcc8 (`runs/eco_closure.rst`).
A row that names another run takes its figure from there.

| Target | Specification | Frozen design | ECO on the updated kit |
|---|---|---|---|
| Sample clock, setup at ss 1.60 V 100 C with 5% OCV, 0.3 ns uncertainty | 10.016 ns, slack at least 0 | met in both modes at every corner (worst 0.000 ns, the latch-borrowing SRAM read) | met in both modes at every corner (worst 0.000 ns, the latch-borrowing SRAM read; +0.029 ns elsewhere, at an SRAM's `csb1`, an estimate) |
| Hold, 0.05 ns uncertainty | slack at least 0, fast corner too | met, worst +0.078 ns (ff) | met, worst +0.054 ns (ff) |
| Fabric clock | 20 ns, 0.6 ns setup uncertainty | met | met |
| Scan shift mode | both clocks at 40 ns | met | met |
| Port budgets | 6.5 ns front end, 4.0 ns modem and result, 9.0 ns AHB | met, port skew 0.385 ns at ss (at most 0.5) | met, port skew 0.482 ns at ss |
| Latency, last preamble sample to `res_valid` | at most 1,600 cycles | 1,013 (4,096 symbols, FP_WINDOW 64) | same RTL |
| Sample rate | 499.2 MS/s | 499.2 MS/s | same RTL |
| Outline | 1.5:1, 55% starting utilization, 3.60 to 3.68 mm2 | 2,337.72 x 1,558.56 um (3.643 mm2), aspect 1.4999, 54.95% | same outline (frozen) |
| Cells | about 90,000 | 90,108 synthesized at LANES = 5 | same netlist with 7,321 banned instances replaced, 476 cells sized in place, one clock buffer and 2,847 hold buffers |
| Routing layers | signals on met1 to met4, met5 straps on the chip's pitch | as specified; met5 straps 3.2 um, each net every 180 um | as specified |
| Static IR drop | 3% per rail, 8 mW a SRAM | 0.247% (VPWR), 0.144% (VGND) | 0.247% (VPWR), 0.144% (VGND) |
| Power on the workload (tt) | not limited | 194.5 mW | 200.1 mW |
| Slew, capacitance, fanout | within limits | 0 pins over in both modes at every corner | 0 pins over |
| DRC, LVS, antennas | clean | clean | clean |
| Banned cells after the ECO | none | not applicable | 0 of 7,321 (`make eco-checks`) |
| Instances touched by the ECO | under 5% | not applicable | 3,327 of 142,189 (2.34%), besides 7,339 for the banned cells (`make eco-checks`) |
| Bench time, seven runs | under 40 s | 67 s in the bench check of the da1bcc8 run, with CI running beside it, and 47 s for the bench at d6911a0 on a loaded machine (over) | same bench |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 18 of 20 in the run of da1bcc8 (`runs/mutants.rst`); 99.4% lines, 98.5% branches | same bench |

SRAM timing, power and drop rest on the macro's typical-only model (derated
by 10%), so every SRAM figure above is an estimate. The design is one flat
level, so sign-off's timing is already flat.

## Release 1.0

Release 1.0 is commit 51dec77. It records in `runs/signoff.csv` the figures
of the whole sign-off of commit da1bcc8, and differs from that commit in
records and documents only. From a checkout of 51dec77, on the layouts that
the run of da1bcc8 built, both release runs passed:

| Configuration | Command | Result |
|---|---|---|
| Frozen design | `signoff run signoff/bullace_acq.toml --release` | SIGNOFF PASS, 30 checks passed, `record` 18 of 18 |
| ECO on the updated kit | `signoff run signoff/bullace_acq_eco.toml --release` | SIGNOFF PASS, 31 checks passed, `record` 18 of 18 |

The hand-off views of both (`make handoff`, `make handoff-eco`) are built
in `build/handoff` and `build/eco/handoff` and are not committed
(`doc/integration.rst`).

## Running

The test command that CI runs is

    make ci

It checks the reference model, sees the slack check fail on spoiled inputs,
runs the sign-off command's lock, design, bench, mutants and coverage checks,
synthesizes the block and proves the netlist equal to the RTL. It then runs
the layout flow at full size through detailed routing and proves the routed
netlist equal to the RTL too. That netlist is written from the routed DEF
without tap and fill cells, and is compared with `scan_en` and `scan_mode`
held at 0 and without the `scan_out` ports, which the RTL ties low. CI then
checks the routed slack and the router's violations against
`signoff/pending`, runs the floorplan check (and sees it fail on spoiled
inputs), and runs `signoff run --early` and sign-off's placement, macros,
grid and routing checks on the routed DEF. The sign-off function checks and
the layout checks run in the background beside the flow and the early run,
each with its own log, and are counted at the end. Each step prints its
time, and the last line counts the steps passed and failed. `.ci/run` installs what it
needs and calls it. Step names given to `scripts/ci.sh` run those steps
alone, and `CI_WORK` moves the sign-off reports out of `build/ci`.

The faults below fail CI in the step named.

| Fault | CI step | Sign-off check |
|---|---|---|
| Endpoint, input or output with no constraint | `signoff-early` | `constrained` |
| Constraint or exception that matches nothing | `signoff-early` | `sdc`, `exceptions` |
| Macro unplaced, outside the die, off the grid or overlapping | `signoff-layout` | `macros`, `placement` |
| Supply pin on no net, or a supply net in pieces | `signoff-layout` | `grid`, and `macros` for the SRAM's pins |
| Signal net unrouted or open | `signoff-layout` | `routing` |

The early run can judge whether an exception matches a path because the
routed DEF has its scan chains stitched. An SRAM turned or moved out of its
row also fails the floorplan check. The routed proof takes about half a
minute and the layout checks about 7 minutes, most of it in the routing
check.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the
whole sign-off, the project's own checks (`make own-checks`: floorplan, scan
shift through every chain, the four-state reset simulation, clock-gating
coverage, the met5 strap pitch, clock skew, insertion delay and SRAM clock
lead at the slow and fast corners, and the layout slack), and writes the
hand-off views (`make handoff`: GDS, LEF, Liberty for each corner, netlist,
SPEF and SDC of both modes). It then does the same for the ECO on the
updated kit: `make eco` writes the updated kit into `build/kit` and runs the
ECO on the routed database to GDS as a flow variant of its own, the ECO's
whole sign-off runs with `signoff/bullace_acq_eco.toml`, `make eco-checks`
counts banned instances and the share of instances touched and proves the
ECO's routed netlist equal to the RTL, and `make handoff-eco` writes its
views under the raised capacitance. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Stage targets are `make synth`, `floorplan`, `place`,
`cts`, `grt` and `route`; `make sram-paths` reports the SRAM read and write
margins per lane, and `make cases` regenerates the model's test cases.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence run on the team's tools, named with their
versions and their steps in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts with the project's own hooks in `flow/`. The kit is
sky130A (sky130_fd_sc_hd, sky130_sram_macros), read in place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the SRAM simulation model |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test cases and spoiled inputs of the checks |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes and for layout |
| `flow/` | layout settings by stage and hooks |
| `scripts/` | the project's own checks, CI steps and hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, units, floorplan, verification, review, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
