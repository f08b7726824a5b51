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

**Status: not signed off.** The design is at the trial netlist: RTL,
testbench and model are complete, and the layout runs through placement and
global route. No routed layout and no whole sign-off run exist yet. Open
items are listed below and in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, ss 1.60 V 100 C, 5% OCV | 10.016 ns, setup uncertainty 0.3 ns | see status | `runs/` |
| Fabric clock | 20 ns, setup uncertainty 0.6 ns | see status | `runs/` |
| Latency, last preamble sample to `res_valid` | at most 1,600 cycles | 1,013 (4,096 symbols, FP_WINDOW 64); 1,204 by the latency table at FP_WINDOW 255 | bench `long` |
| Sample rate | 499.2 MS/s | 499.2 MS/s | bench `workload` |
| Outline | 1.5:1, 55% starting utilization, under 7 mm2 | see status | `runs/` |
| Cells | about 90,000 | 89,858 at LANES = 5 | `runs/synthesis_lanes.rst` |
| Static IR drop | 3% per rail | not run | |

## Running

The test command that CI runs is

    make ci

It checks the reference model, runs the sign-off command's lock, design,
bench and mutants checks, synthesizes the block, proves the netlist equal to
the RTL, runs the layout flow at full size through global route, checks the
layout slack against `signoff/pending`, runs the floorplan check (and sees it
fail on spoiled inputs), and runs `signoff run --early` on the placed design.
Its last line counts the steps passed and failed. `.ci/run` installs what it
needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make check`, `make cases` (the model's test cases), and
`make sim SIM_ARGS=+test=NAME` (a bench run in the four-state simulator).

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, units, floorplan, verification, review, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
