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

**Status: the frozen design of the repaired reset crossings and its ECO to
the late kit update are signed off; its twelve-lane derivative is not**;
the derivative's status and its own checks are under *Twelve-lane
derivative*.
The RTL is that of commit e696c2b, which repairs the reset crossings between
the two clock domains (`runs/reset_crossings.rst`). `make route` at commit
bcc169d built the frozen layout (DEF MD5 f77f1fbf305419cf0fd15f4da8cd7944),
and `signoff run signoff/bullace_acq.toml --record` on it gave **SIGNOFF
PASS** for `bullace_acq` with 29 checks passed. Every own check passed on
it (`make own-checks`: floorplan, scan shift through every chain, four-state
reset, clock gating, straps, skew, insertion delay and SRAM lead, and the
layout slack), and `make handoff` wrote its views. `make eco` then made the
ECO on the updated kit (banned mux4, a2111oi, o2111ai, clkbuf_1 and
clkinv_1, met1 to met3 capacitance +15%; DEF MD5
c1482811108ce6d21119895a2c4cf2c6); `make eco-checks` found no banned
instance among 257,160, 3,475 of 135,719 instances touched (2.56%) besides
1,072 for the banned cells, and proved the ECO's routed netlist equal to the
RTL, and `signoff run signoff/bullace_acq_eco.toml --record` gave
**SIGNOFF PASS with 30 checks passed** for `bullace_acq_eco`
(`runs/reset_crossings.rst`). `make handoff-eco` wrote its views. Global route overflow
against the router's adjusted capacity (123 tracks on 123 edges, detailed
route clean) stays on the project's own pending list.

Releases 1.0 and 1.1 below are layouts of the RTL before the repair, and
their figures are those of that RTL. No release of the repaired RTL has
been made.

The ECO and metal-change scripts of the earlier layouts (`eco/`,
`flow/route/route_eco.tcl`) are the ones that the new layouts run; none
became unneeded.

## Targets

Figures of the frozen design and of the ECO come from their whole
sign-offs on the layouts of commit bcc169d (`runs/reset_crossings.rst`). A
row that names another run takes its figure from there.

| Target | Specification | Frozen design | ECO on the updated kit |
|---|---|---|---|
| Sample clock, setup at ss 1.60 V 100 C with 5% OCV, 0.3 ns uncertainty | 10.016 ns, slack at least 0 | met in both modes at every corner (worst 0.000 ns, the latch-borrowing SRAM read, an estimate) | met in both modes at every corner (worst 0.000 ns, the latch-borrowing SRAM read, an estimate) |
| Hold, 0.05 ns uncertainty | slack at least 0, fast corner too | met, worst +0.135 ns (ff) | met, worst +0.154 ns (ff) |
| Fabric clock | 20 ns, 0.6 ns setup uncertainty | met | met |
| Scan shift mode | both clocks at 40 ns | met | met |
| Port budgets | 6.5 ns front end, 4.0 ns modem and result, 9.0 ns AHB | met, port skew 0.201 ns at ss (at most 0.5) | met, port skew 0.341 ns at ss |
| Latency, last preamble sample to `res_valid` | at most 1,600 cycles | 708 on the workload in sign-off's bench of this run; 1,204 worst case at 5n + 1 symbols and FP_WINDOW 255 (`+test=latency` in the four-state simulator at commit e1771d3, earlier RTL); 1,013 on the 4,096-symbol run (`+test=long`, same simulator and commit) | same RTL |
| Sample rate | 499.2 MS/s | 499.2 MS/s | same RTL |
| Outline | 1.5:1, 55% starting utilization, 3.60 to 3.68 mm2 | 2,347.84 x 1,564.00 um (3.672 mm2), aspect 1.5012, 54.91% (`make check`) | same outline (frozen) |
| Cells | about 90,000 | 91,237 synthesized at LANES = 5 | same netlist with its banned instances replaced; 3,475 of 135,719 instances touched besides 1,072 for the banned cells (`make eco-checks`) |
| Routing layers | signals on met1 to met4, met5 straps on the chip's pitch | as specified; met5 straps 3.2 um, each net every 180 um | as specified |
| Static IR drop | 3% per rail, 8 mW a SRAM | 0.253% (VPWR), 0.145% (VGND), estimates | 0.253% (VPWR), 0.145% (VGND), estimates |
| Power on the workload (tt) | not limited | 189.4 mW, an estimate | 194.8 mW, an estimate |
| Slew, capacitance, fanout | within limits | 0 pins over in both modes at every corner | 0 pins over |
| DRC, LVS, antennas | clean | clean | clean |
| Banned cells after the ECO | none | not applicable | none among 257,160 instances (`make eco-checks`) |
| Instances touched by the ECO | under 5% | not applicable | 3,475 of 135,719 (2.56%), besides 1,072 for the banned cells (`make eco-checks`) |
| Bench time, seven runs | under 40 s | 67 s in the bench check of this run, with other layout runs beside it (over) | same bench |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 18 of 20 in this run; 98.9% lines, 97.4% branches | same bench |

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

### Release 1.0 after the twelve-lane derivative

The derivative shares the five-lane block's RTL body, bench body, hooks and
scripts behind parameters and settings whose defaults keep release 1.0 as
it was. The five-lane netlist kept its MD5 after every RTL change, and from
a clean checkout of commit 1a1a0d1 `make route eco` rebuilt both released
layouts with the recorded DEF MD5 sums (frozen 14daa129..., ECO
e50d1779...). On them both release runs passed again: frozen SIGNOFF PASS
with 30 checks, ECO SIGNOFF PASS with 31, `record` 18 of 18 each.
Clean clones of commit 6281618 and of later commits up to 67992ec, which
hold every later change of the shared hooks and scripts, rebuilt both
layouts again with the same sums (`runs/release_check.rst`).

## Twelve-lane derivative

`bullace_acq_l12` is the same engine with twelve lanes and twelve SRAMs,
for +/-2.4 ppm at the default spacing, with the same ports, clocks, modes
and port budgets. It has its own top (`rtl/l12/`), design description
(`design_l12.json`), bench top and cases (`tb/l12/`, `tests/cases_l12/`),
flow settings (`flow/l12/`), sign-off configuration
(`signoff/bullace_acq_l12.toml`) and build folder (`build/l12`). It is
built on the updated kit from synthesis on. Its SRAMs stand in three rows
of four, and each row of four lanes reports through a compare stage beside
it (`doc/floorplan.rst`, *Twelve-lane derivative*;
`runs/floorplan_twelve_lanes.rst`).

**Status: the derivative of the repaired RTL is not signed off, because
its own clock-skew check on the routed layout reads 1.034 ns at ss against
1.0 ns (`signoff/pending`, `l12_tree_skew`).** `make l12-layout` at commit
b85aa92 built its layout (DEF MD5 8728ddecdcb45b16d03a60cb99a6293e), and
a clean clone of that commit rebuilt the same DEF from synthesis on in about 22 minutes. `signoff run
signoff/bullace_acq_l12.toml --record` on it gave **SIGNOFF PASS with 29
checks passed** (`runs/reset_crossings.rst`, *Derivative: whole sign-off*).
After the routed ECO of the earlier layouts, a last stage
(`flow/route/route_last.tcl`) delays the code tree's gated branch, buffers
the input ports over the slew limit at the mouths of the SRAM gaps, sizes
cells in place, runs the place-and-route tool's routed repair, gives the
registers that still miss setup a clock delay cell of their own (lane 4's
partial products, whose sums come from 1.1 mm away) and mirrors one cell
whose pin contact broke rule ct.1_b (`doc/floorplan.rst`; the forms tried
are in `runs/reset_crossings.rst`). Of the own checks (`make
l12-own-checks`), floorplan, scan shift through all 16 chains, four-state
reset, gating, straps, the skew check on the clock-tree database (0.904 ns
at ss), banned cells, the SRAM margins at ss and ff, layout slack (with
two rows listed in `signoff/pending`) and the 4,096-symbol run pass.
The routed skew check, with sign-off's parasitics, misses; its latest
registers are the code tree's, behind the last stage's delay cell. `make
l12-handoff` wrote its views into `build/l12/handoff`.

Release 1.1 below is the ninth layout of the RTL before the repair
(`runs/signoff_l12.rst`, `runs/closure_l12.rst`).

Figures of the derivative below come from that whole sign-off of commit
b85aa92 and the own checks on its layout, unless the row names another
run.

| Target | Specification | Twelve-lane derivative |
|---|---|---|
| Sample clock, setup at ss 1.60 V 100 C with 5% OCV, 0.3 ns uncertainty | 10.016 ns, slack at least 0 | met in both modes at every corner (worst 0.000 ns, the latch-borrowing SRAM read, an estimate); `fe_acquired` output +0.169 ns; recovery +1.444 ns at ss |
| Hold | slack at least 0, fast corner too | met, worst +0.114 ns (ff) |
| Fabric clock, scan shift mode | 20 ns; 40 ns | met |
| Port budgets | as for the five-lane block | met; `clk_sample` port skew 0.498 ns at ss (2 ps inside 0.5), 0.349 ns at tt, 0.239 ns at ff; clock pins 133.1 ps at tt (at most 150) |
| Latency, last preamble sample to `res_valid` | at most 1,600 cycles | 712 on the workload and 1,208 at worst at 5n + 1 symbols and FP_WINDOW 255 (`+test=latency`), both in sign-off's bench of this run; 1,017 on the 4,096-symbol run (`make l12-bench-long`) |
| Sample rate | at least 499.2 MS/s | 499.2 MS/s |
| Outline | 1.5:1, at most 7 mm2, 55% starting utilization | 3,224.60 x 2,148.80 um (6.929 mm2), aspect 1.5007 (`make l12-check`) |
| Cells | at most 232,000 | 126,503 synthesized on the updated kit; 125,240 counted by sign-off, buffers and ties aside |
| Banned cells | none | none among 126,515 netlist instances or 339,710 final DEF instances (`make l12-banned`) |
| Routing layers, straps | met1 to met4; met5 straps 3.2 um, each net every 180 um | as specified (`make l12-straps`) |
| Static IR drop | 3% with 8 mW a SRAM | 0.256% (VPWR), 0.225% (VGND), estimates |
| Power on the workload (tt) | not limited | 370.3 mW (SRAMs on their typical-only model, an estimate) |
| Slew, capacitance, fanout | within limits | 0 pins over in both modes at every corner (worst slew 0.586 ns at ss, an SRAM address pin) |
| DRC, LVS, antennas | clean | clean |
| Clock skew, insertion, SRAM lead (own) | skew at most 1.0 ns, every lead positive | routed with sign-off's parasitics: **skew 1.034 ns at ss** (insertion 5.084 to 6.118 ns) and 0.437 ns at ff, leads 0.502 to 2.278 ns at ss and 0.214 to 0.953 ns at ff (`make skew-routed`); 0.904 ns at ss on the tree's own estimate (`make l12-skew`); every lane's read behind the latches (0.027 ns at least at ss), read address and write port positive at ss and ff (`make sram-paths`, an estimate) |
| Bench time, eight runs | under 40 s | sign-off's `rtl_simulation_s` reads 37.4 s; the bench check took 128 s of wall time in this run, on a machine shared with a clean-clone layout build |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 99.2% of lines, 97.9% of branches |

## Release 1.1

Release 1.1 is commit 7461e26, beside the unchanged release 1.0. It
releases the twelve-lane derivative's ninth layout. Later commits change
records and documents, and tried a bounded clock tree that commits afb70a2
and 2ccfd15 took out again; a clean clone of 2ccfd15 rebuilds the same
ninth layout (`runs/release_check.rst`). From a checkout of 7461e26, on
the layout that `make l12-layout` built at commit 67992ec:

| Configuration | Command | Result |
|---|---|---|
| Twelve-lane derivative | `signoff run signoff/bullace_acq_l12.toml --release` | SIGNOFF PASS, 30 checks passed, `record` 18 of 18 |

From a clean clone of commit 7e7857e, which differs from 7461e26 in
records and documents, `make l12-signoff SIGNOFF_ARGS=--release` rebuilt
the same layout and its release run passed again (29 checks, `record` 18
of 18; the lock check reported itself not applicable there), as did both
release runs of release 1.0 from the same clone
(`runs/release_check.rst`).

What is open in release 1.1:

- the own skew check on the derivative's clock-tree database (1.307 ns at
  ss against 1.0 ns; 0.833 ns routed with sign-off's parasitics), listed as
  `l12_tree_skew` with its cause and the three attempts at it;
- global route overflow against the adjusted capacity (10,830 tracks on
  8,506 edges, none short of raw tracks, detailed route clean);
- the bench's time against the 40 s aim: 107 s in the recorded run and
  70 s in the clean clone's release run, both on a machine busy with other
  jobs.

`make l12-handoff` wrote the derivative's hand-off views of this layout
(GDS, LEF, netlist, Liberty at ss, tt and ff each in a session of its own,
SPEF under the scaled rules, SDC of both modes) into `build/l12/handoff`,
in 250 s; they are not committed.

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

CI runs the reset-split bench (`make reset-split`, cases a to h, each with
a reset that reaches the other domain on either side of one of its clock
edges) and sees each case fail on the earlier form of the RTL that it was
written against (`make reset-split-cases`, patches in
`tests/cases/reset_split`).

CI also takes the twelve-lane derivative through synthesis on the updated
kit (`make l12-synth`), the proof of its netlist against the RTL (`make
l12-equivalence`), the banned-cell check on that netlist with its spoiled
cases (`make l12-banned`, `make l12-banned-cases`) and sign-off's lock,
design and bench checks. Its layout, whole sign-off, own checks and
hand-off views are left to `make signoff`. A clean-checkout CI run of
commit 194ff07 (`.ci/run` with an empty HOME) passed its 20 steps in
1,733 s, beside the ECO's whole sign-off.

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
views under the raised capacitance. Last it runs `make l12-signoff`: the
derivative's layout to GDS (`make l12-route`), its whole sign-off with
`signoff/bullace_acq_l12.toml`, its own checks (`make l12-own-checks`:
floorplan, scan shift, four-state reset, gating, straps, skew on the tree
and on the routed layout with sign-off's parasitics, SRAM margins, banned
cells, layout slack and the 4,096-symbol run) and its hand-off views (`make
l12-handoff`). `SIGNOFF_ARGS=--record` renews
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
| `rtl/` | the RTL, one module per file, the shared top body, and the derivative's top in `rtl/l12/` |
| `tb/` | the testbench body, the five-lane and twelve-lane (`tb/l12/`) bench tops and the SRAM simulation model |
| `model/` | the reference model and the case generator |
| `tests/cases/`, `tests/cases_l12/` | generated test cases of both benches and spoiled inputs of the checks |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes and for layout |
| `flow/` | layout settings by stage and hooks, and the derivative's settings in `flow/l12/` |
| `scripts/` | the project's own checks, CI steps and hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, units, floorplan, verification, review, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
