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

**Status: not signed off.** The RTL is frozen at commit d722eab
(`runs/signoff_first.rst`). The whole sign-off run on the layout built from
it (commit 68790ec) gave SIGNOFF FAIL with 28 checks passed, DRC and LVS
among them, and two failed: `electrical` (23 pins over the slew limit at the
slow corner) and `record` (`runs/signoff.csv` holds only the figures of a
partial recording run). With
the repair after global route switched on (commit c5b963a, the flow as it
stands) the slew misses fell to 17 pins, worst 1.12 ns, which stands in
`signoff/pending` with the project's own open item, global route overflow
against the router's adjusted capacity. The ECO to the late kit update has
not started.

## Targets

Figures come from the second whole sign-off run, on the frozen RTL's layout
(`runs/signoff_first.rst`, layout of commit 68790ec), unless the run column
says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at ss 1.60 V 100 C with 5% OCV, 0.3 ns uncertainty | 10.016 ns, slack at least 0 | met in both modes at every corner (worst 0.000 ns, on the latch-borrowing SRAM read) | sign-off `slack` |
| Hold, 0.05 ns uncertainty | slack at least 0, fast corner too | met, worst +0.129 ns (ff) | sign-off `slack` |
| Fabric clock | 20 ns, 0.6 ns setup uncertainty | met | sign-off `slack` |
| Scan shift mode | both clocks at 40 ns | met | sign-off `slack` |
| Port budgets | 6.5 ns front end, 4.0 ns modem and result, 9.0 ns AHB | met, port skew 0.22 ns | sign-off `slack`, `clocks` |
| Latency, last preamble sample to `res_valid` | at most 1,600 cycles | 1,013 (4,096 symbols, FP_WINDOW 64); 1,204 at FP_WINDOW 255 by the latency table | bench `long`, sign-off `goals` |
| Sample rate | 499.2 MS/s | 499.2 MS/s | bench `workload` |
| Outline | 1.5:1, 55% starting utilization, under 7 mm2 | 2,337.72 x 1,558.56 um (3.64 mm2), aspect 1.4999, 55.05% | `make check`, sign-off `goals` |
| Cells | about 90,000 | 90,066 synthesized at LANES = 5 | `runs/synthesis_lanes.rst` |
| Routing layers | signals on met1 to met4, grid on met4 and met5, met5 straps on the chip's pitch | as specified; met5 straps 3.2 um, each net every 180 um | sign-off `routing`, `make straps` |
| Static IR drop | 3% per rail, 8 mW a SRAM | 0.25% (VPWR), 0.14% (VGND), fed from the block's met5 straps | sign-off `ir` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Slew, capacitance, fanout | within limits | 23 pins over the slew limit at ss (17, worst 1.12 ns, with the repair after global route, commit c5b963a) | sign-off `electrical`, open |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 16 of 20; 99.4% lines, 98.5% branches | `runs/mutants.rst` |

SRAM timing and power rest on the macro's typical-only model (derated by
10%), so every SRAM figure above is an estimate. The design is one flat
level, so sign-off's timing is already flat.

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
SPEF and SDC). Stage targets are `make synth`, `floorplan`, `place`, `cts`,
`grt` and `route`; `make cases` regenerates the model's test cases.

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
