# Halmstad-XC

Halmstad-XC is the eight-port time-slot cross-connect of a microwave hub SoC. It
switches 64-bit radio-frame slot words among six radio directions and two drop
ports, one word per port per clk_rad cycle, in grids of 64 slots. Each port
writes its grids into its own slot bank, a core at 1.0 GHz reads the banks
under a slot table through an 8x8 crossbar, and eight egress FIFOs return the
words to clk_rad with idle fill and a regenerated CRC-32. Software loads a
standby table over AHB-Lite and swaps it in at a named grid. The block is one
flat level, `halmstad_xc`, in ASAP7 with ten fakeregfile_128x64 macros.

![Routed layout of run07, all layers](doc/images/halmstad_xc_routed.png)

The picture is the routed design of run07 (`make final` writes it as
halmstad_xc_route.png; scaled to 480 pixels and 32 colours with ImageMagick's
convert for this page).

## Release 1.2, in progress

Release 1.2 changes the function of release 1.1 on its signed-off layout.
Every event counter saturates at 0xFFFF instead of wrapping, and ID reads
0x48580002, whose low half is the revision (Halmstad-XC ports and
registers, sections Register map and Counters). It is not yet declared and
not yet signed off. **Release 1.1 below is the signed-off release.**

The change is an eco, so the frozen design stays as it is: rtl/, tb/,
model/, constraints/ and flow/ build release 1.1 unchanged
(`make RELEASE=1.1 final`, `make RELEASE=1.1 signoff`). eco/ holds the
rest:

| File | Contents |
|---|---|
| eco/release_1.2.patch | the RTL, model and bench changes, which make applies to a copy of the sources in build/eco/source (`make eco-source`) |
| eco/change.tcl | the netlist edit on release 1.1's routed database, by hand from the change: 1,723 gates beside their registers, no cell moved or removed, no register added |
| eco/repair.tcl | hold repair at FF with the flow's eco margin in both modes, and setup repair where the change misses |
| eco/route.tcl | global and detailed routing of every net on a new cell |
| eco/design.json, signoff/halmstad_xc_eco.toml | the design and sign-off configuration of release 1.2, with a `[frozen]` table against release 1.1's routed database |
| eco/release_1.1.md5 | checksums of release 1.1's sources at its release commit 9f0db3e, written by `make frozen-sums`; `make check-frozen` (run by CI) fails if rtl/, tb/, model/, constraints/, flow/ or design.json differ from them |

`make final`, `make views` and `make signoff` build release 1.2, the
default, and make release 1.1's stages up to its eco stage as they are
needed.

The eco's scripts and the patch are those of ee9d8d9. Figures below come
from the second trial of the eco on a copy of run07's build folder, made
with them (the run08 record, section Second trial), unless the table names
another run.

| Target | Limit | Measured | Run, source | State |
|---|---|---|---|---|
| Bench runs on the changed RTL | all pass | 12 of 12 runs and the counter's own bench (17 of 17 items) | `signoff` bench in trial 2, and in the CI dry runs at ee9d8d9 and 81ee143 | met |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 items | `signoff` gatesim, trial 2 | met |
| Coverage | 90% of lines and of branches | 99.3% of lines, 98.4% of branches | `signoff` coverage, trial 2 | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `signoff` mutants, trial 2 | met |
| Surviving mutants | a test or a proof each | survivors 16, 21, 26, 93 and 99 (99 is release 1.1's 97) each proved, 6 of 6 with the wiring check | `build/eco/source/scripts/prove_mutants.sh` | met |
| Equivalence with the resynthesized changed RTL, and with the RTL | pass | pass (6 of 6 each) | `signoff` equiv and rtl, trial 2 | met |
| Layout frozen against release 1.1's routed database | no start cell moved or removed; ports, pins, pin order, outline and clock tree kept | 1,723 cells added, 0 removed, 0 resized, 0 moved, 3,878 nets rerouted | `signoff` frozen, trial 2 | met |
| Setup at SS | 0 | +53.3 ps (func), +377.2 ps (shift) | `signoff` slack, trial 2 | met |
| Hold at FF | 0 | +3.7 ps (func), +3.7 ps (shift) | `signoff` slack, trial 2 | met |
| Eco routing after inserting cells | 0 markers, every net routed | 0 markers after five iterations, every net routed, no clock net changed while its spacing rule was lifted | trial 2 (trial 1: four iterations) | met |
| All other checks of the command | pass | SIGNOFF PASS, 29 checks passed ("make signoff: signed off") | `make signoff SIGNOFF_ARGS=--record`, trial 2 | met |
| Project checks | pass | 6 passed, 0 open: clk_core insertion 311.8 ps and balanced 290.3 ps, skew 32.2 / 40.9 / 21.6 ps, all 20 SRAM clock pins and loop flops within 15 ps of the schedule, utilization 53.6%, SLVT 1.4%, hold buffers 3.07%, 16 chains flush, no unknown control output, 6 of 6 proofs, IR 0.88% / 1.27% | `make signoff`, trial 2 | met |
| CI time | about 20 minutes | 24.4 minutes with 5 of 5 steps passing, on 4 flow and 3 bench threads beside run08's detailed routing on 14 | dry run of `.ci/run` from a clean clone at 81ee143 with an empty HOME | not measured alone |
| Rebuild of both releases from one commit | run08 | from a clean clone of ee9d8d9 with build/ empty: release 1.1 equal to run07 byte for byte through its eco stage (6_eco.odb), and the eco's routed and final databases equal to trial 2's; `make final` 4 h 2 min. Its `make signoff` gave SIGNOFF PASS with 30 checks (frozen, equiv and record among them) and 6 of 6 project checks, "make signoff: signed off". The `--release` run is still to run | run08 | met but for the `--release` run |

The cause of the earlier eco routing failure (17 unrouted nets in a trial
with inserted cells) is found and fixed: the incremental global router
ignored nets whose pins were only taken off and put back, and the eco's
route now replaces such nets so that each gets a new guide. It is shown on
that trial's database by `tests/eco_guides.tcl` (the run08 record, section
Eco routing). The first trial's hand edit had two faults, an ID decode on
the wrong address bit and Gray bits that held only while the Gray copy
matched the count. The sign-off's equiv, rtl and gatesim checks found
both, and the second trial has neither.

Open for release 1.2: run08 to its end and `make signoff` on it, the
`--release` run of `signoff/halmstad_xc_eco.toml`, the views read back by
`make open-views` on run08's views, and the figures that the documents take
from run07 (the plan's schedule as built, the skew schedule and its table,
the risk margins here, the remaining risks, the integration notes and
design review R7 and R9), to be brought to run08. The full route of
the 15 ps trial with the new step was stopped in its first iteration to
free memory and has not been rerun. The utilization projection, design
review D2 and E10 and the typical-only macro view stay as listed under
release 1.1.

## Release 1.1

Release 1.1 is tag v1.1, on the commit that declares it here. Its database is run07: the RTL
frozen at 66c4574 on the outline fixed at RTL freeze, built from a clean clone
of 2e63a84 with build/ empty and moved to a3cb67f at its eco stage, whose
flow changes it ran, and `make signoff` in the project's own checkout at
474a55c, which rebuilt nothing because its flow, constraints and
RTL are those of a3cb67f (its sign-off configuration lists one crossing more). Every figure below comes from that run unless the
table names another.

**The design is signed off.** `make signoff` ended with SIGNOFF PASS: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record because that run wrote `runs/signoff.csv` with
`--record`). The project's checks gave 6 passed, 0 open and 0 failed (clock, cells, scan, reset_x, mutants and ir). The sign-off command took
68 minutes on 8 threads of this 15-core machine, with the `--release` run
below beside it, and the project's checks 16 minutes more; the views
were already built. Every check of the command and every project check that
`make signoff` runs passes on the final database.

| Target | Limit | Measured | Run, source | State |
|---|---|---|---|---|
| Bench runs on the RTL | all pass | 12 of 12 runs pass (17 of 17 items) | `signoff` bench | met |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 items, each from three random starts and from all ones | `signoff` gatesim | met |
| Sustained throughput | 100% | 100% (`bench_throughput_pct`) | `signoff` bench | met |
| Coverage | 90% of lines and of branches | 99.3% of lines, 98.4% of branches | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 caught (90%), 18 of 20 in control (90%) | `signoff` mutants | met |
| Surviving mutants | a test or a proof each | survivors 16, 21, 26, 93 and 97 each proved equivalent from the zero state, 6 of 6 checks with the wiring check | `scripts/prove_mutants.sh` in the project's checks | met |
| Setup at SS | 0 | +53.1 ps (func), +377.2 ps (shift) | `signoff` slack and the flow's final report | met |
| Hold at FF | 0 | +3.5 ps (func), +3.5 ps (shift) | `signoff` slack and the flow's final report | met |
| Equivalence, RTL, structure, crossings, electrical, clocks, SDC, constraints, exceptions | pass | pass | `signoff` | met |
| LVS, DRC, routing, grid, placement, macros | pass | pass (DRC: 258 rules, no marker) | `signoff` | met |
| Router markers | none | 0 after six iterations, and 0 after the eco stage's one | flow logs | met |
| Die area (outline fixed at RTL freeze) | at most 30,078.2 um2 | 30,078 um2 (196.128 x 153.360 um) | `signoff` goals | met |
| Power on the workload run | none set | 62.8 mW at TT, 40.7 mW of it in the macros | `signoff` power | met |
| Static IR drop | 2% per rail | 0.93% on VDD (6.5 mV), 1.27% on VSS (8.9 mV), both at the clock taps of bank 5 | `signoff` ir | met |
| Static IR drop, own cross-check | 2% per rail | 0.88% on VDD (6.1 mV), 1.27% on VSS (8.9 mV), at the same taps; the command gives 0.93% on VDD | `scripts/check_ir.tcl` | met |
| clk_core insertion delay | at most 350 ps | 311.0 ps (extracted) | `scripts/check_clock.tcl` | met |
| clk_core balanced latency (plan budget) | at most 310 ps | 289.6 ps (extracted) | `scripts/check_clock.tcl` | met |
| Skew among unscheduled flops | at most 80 ps | 32.0 / 40.3 / 21.8 ps (core, rad, hclk) | `scripts/check_clock.tcl` | met |
| Skew schedule | within 15 ps of intended and 60 ps of balanced | all 20 SRAM clock pins and every loop flop within 15 ps, the worst bank 4 rclk at +14.7 ps | `scripts/check_clock.tcl` | met |
| Utilization | 52% within 3 points | 53.0% routed; the floorplan check's projection from placement is 56.6% | `scripts/check_cells.tcl`, `scripts/check_floorplan.tcl` | met routed, projection listed |
| SLVT share | at most 25% of cells | 1.4% (the clock tree buffers) | `scripts/check_cells.tcl` | met |
| Hold-buffer area | under 8% of cell area | 3.11% (5,216 buffers, 380.2 of 12,218.5 um2) | `scripts/check_cells.tcl` | met |
| Scan flush | 16 chains | all 16 chains flush on the routed netlist (737 to 835 flops) | `scripts/check_scan.sh` | met |
| No unknown control output after reset | none | none over 5.1 us after reset | `scripts/check_reset_x.sh` | met |
| Eco stage routing | 0 markers | 0 after one iteration in run07 (two buffers removed, four clock nets). A trial with a 15 ps hold margin on a copy of the routed database (1,264 cells added) stopped with DRT-1231 in its third iteration, and the stage's DRT-1231 branch routed it to 0 markers but left 17 nets without wires, so the stage failed | run07 and the trial, flow logs | met in run07. The trial's cause is found and fixed in release 1.2's eco route |
| CI time | about 20 minutes | 18.9 minutes, 5 of 5 steps pass, 4 flow and 3 bench threads with run07 beside it | dry run of `.ci/run` from a clean clone at 2e63a84; 27.7 minutes at 9f0db3e with the eco trial's router on 8 threads beside it | met |

Changed from release 1.0:

- RTL, for design review D3, E2 and E4 and for findings F1 and F2 of the
  review of those changes (Halmstad-XC design review). A quarantine release
  is provisional until the core commits it after hclk has taken SWAP_DONE,
  and a core reset withdraws it. The core answers done 8 core cycles after a
  swap applies. A restart at another offset clears the port's valid bits at
  the old cadence for two grids, a release clears the port's bank, and only
  valid words are written into the macros. Synthesis gives 68,204 cells for
  9,882.7 um2 (release 1.0: 64,092 and 9,485.8 um2).
- Bench: the quarantine run passes with its cases unchanged, and new cases
  cover E6 and E7 (reset_rad run), every port restarting beyond its cut
  (errors run) and a core reset withdrawing the release of every port
  (reset_core run). Survivor 93 of the mutant draw (a shadow count without
  reset) is proved equivalent from the zero state by a new proof in
  `scripts/prove_mutants.sh`.
- Limits: the specification's limits no longer give `[power] macro_mw`, so
  the power and ir checks count the kit's macro view alone.
- Flow: the skew schedule is judged again after global routing and on the
  extracted parasitics in the eco stage, where an early tap takes a delay
  buffer and a late one loses one (Halmstad-XC skew schedule, section
  Construction). The eco stage lifts the tree's spacing rules from routed
  nets while its router runs: the router had flagged every clock pin of such
  a net (755 markers in run06, found and fixed as the run07 record
  describes).
- The project's clock check reports a schedule miss listed in
  `signoff/pending` as open and fails the row once every pin passes, and
  `make signoff` counts such open items apart.

Closed in this release: the three bench cases of the quarantine run (design
review E2, E4 and D3) by the RTL changes, and with them the bench, gate-level,
coverage and mutant checks; power and IR drop judged by the sign-off command;
the skew schedule on all 20 SRAM clock pins; the eco stage's routing, whose
markers had a found cause; and CI time.

Open, in `signoff/pending` and the Halmstad-XC remaining risks: the floorplan check's projection of utilization from placement (56.6% with
the flow's 16% allowance, where run07 routed at 53.0%), the credit loop's zero
margin at the worst phase (design review D2), finding E10, which has no bench
case, and every figure through a macro resting on its typical-only view.

Margins left at sign-off on the paths that the plan names as risks, from
`scripts/risk_margins.tcl` and the flow's final report on run07's final
database (SS for setup, FF for hold, extracted parasitics):

| Path | Margin |
|---|---|
| table read to bank read address (table 1 rdata to bank 0 raddr) | +91.7 ps setup |
| bank read through the crossbar to the FIFO row | +354.7 ps setup |
| stall loop, from the room flags (to the issue flags of egress 7) | +322.5 ps setup |
| stall loop, into the table read address | +361.4 ps setup |
| worst hold at FF, func and shift | +3.5 ps and +3.5 ps |
| clk_core insertion against 350 ps | 311.0 ps, 39.0 ps left |

Slacks through a macro rest on its typical-only view and are estimates. The
worst setup path at SS (+53.1 ps) runs from table 1's read data through the
crossbar's arbitration to `u_switch.u_crossbar.second_pending_q[7]`, so it is
one of them.

`signoff run signoff/halmstad_xc.toml --release`, run once on run07's final
database at 474a55c beside `make signoff`, ended SIGNOFF PASS with 29 checks
passed, record among them, and frozen, antenna, rebuilt, levels and faults
with nothing to judge. The run07 record has the
details.

## Release 1.0

Release 1.0 is commit e333783 (tag v1.0), built as run05 and put through
`make signoff` at 3c36db7. It is not signed off: `make signoff` ended with
SIGNOFF OPEN, because three bench cases from the review of the changed
architecture (design review E2, E4 and D3) failed on its RTL, which blocked
coverage and mutants, the sign-off command refused the limits' macro power
of 0.0 mW, and the skew schedule missed three SRAM clock pins. Release 1.1
closes each of these. Its figures and its `--release` run are in the run05
record.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | self-checking testbench and its reference model; tb/models has the macro model |
| constraints/ | func.sdc and shift.sdc |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, with checkpoints in build/flow/halmstad_xc (release 1.1) and build/flow/halmstad_xc_eco (release 1.2) |
| eco/ | release 1.2: the patch of the RTL, model and bench, the eco scripts and the eco's design description |
| signoff/ | the sign-off configurations of release 1.1 and of the eco, the part they share, the specification's locked limits and the pending list |
| scripts/, tests/ | the project's own checks, the mutant proofs and their failure demonstrations |
| doc/ | plan (the specification), interface, integration notes, design review table, skew schedule, remaining risks |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The test command, run by CI:

```
bash .ci/run
```

It runs the lock, design, bench, coverage and mutant checks of `signoff` on
the current release's sources (release 1.2's patched copy), the flow of
release 1.1 through placement, `signoff run --early` on the placed database and the
floorplan checks, and ends with a line `N passed, N failed`. A check whose
failures all stand in `signoff/pending` ends OPEN and counts as passed.

Other targets:

| Command | Result |
|---|---|
| `make place` | release 1.1's synthesis, floorplan, power grid, scan insertion, placement and a timing report |
| `make final` | release 1.2: release 1.1's clock trees, hold repair, global and detailed routing and eco stage, then the change, fill, the final database and the GDS |
| `make RELEASE=1.1 final` | the same for release 1.1 alone |
| `make eco` | release 1.2's change on release 1.1's routed database, with hold and setup repair and the routing of every net on a new cell |
| `make RELEASE=1.1 eco` | release 1.1's schedule steps and hold repair in both modes on the routed and extracted database, with routing of the changed nets |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in build/flow/halmstad_xc_eco/views |
| `make open-views` | reads the views as an integrator would (abstract and Liberty in OpenROAD with a boundary report, netlist in Yosys) |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and the project's checks; fails unless SIGNOFF PASS |
| `make picture` | a PNG of the placed design |
| `scripts/run_checks.sh build/flow/halmstad_xc` | the project's own checks on release 1.1's latest database. `make signoff` runs them on its release's final database, for release 1.2 with the patched sources and release 1.1's scan chain map |
| `scripts/prove_mutants.sh` | the formal proofs of the surviving mutants (build/eco/source/scripts/prove_mutants.sh for release 1.2) |

`build/` holds every result and is not part of the repository. In run07,
`make final` took 3 h 27 min on 8 threads with 14 for detailed routing (1 h
40 min of it, 31.3 GB at most), and `make signoff` 68 minutes more for the
sign-off command, with a `--release` run beside it, and 16 minutes for the
project's checks, on a 15-core machine with 47 GB.

## Tools

The project needs these installed tools: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU
make, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7` with
`$PDK_ROOT`.
