# Halmstad-XC

Halmstad-XC is the eight-port time-slot cross-connect of a microwave hub SoC. It
switches 64-bit radio-frame slot words among six radio directions and two drop
ports, one word per port per clk_rad cycle, in grids of 64 slots. Each port
writes its grids into its own slot bank, a core at 1.0 GHz reads the banks
under a slot table through an 8x8 crossbar, and eight egress FIFOs return the
words to clk_rad with idle fill and a regenerated CRC-32. Software loads a
standby table over AHB-Lite and swaps it in at a named grid. The block is one
flat level, `halmstad_xc`, in ASAP7 with ten fakeregfile_128x64 macros.

![Routed layout of run12, all layers](doc/images/halmstad_xc_routed.png)

The picture is the routed design of run12, release 1.2 (`make final` writes
it as halmstad_xc_route.png; scaled to 480 pixels and 32 colours with
ImageMagick's convert for this page).

## Release 1.2

Release 1.2 is tag v1.2.1, on the commit that declared it, and replaces
release 1.1. This checkout builds release 1.2 alone from rtl/, and release
1.1 is built from its tag v1.1 (9f0db3e) with `make final` and `make
signoff` there. Release 1.2's database is run12: the RTL of da9927c on the
outline fixed at RTL freeze, with run10's synthesis, floorplan and placement
(a clean clone of 943e3a4 with build/ empty), run11's clock trees and
routing (built at 3ec977a), and the eco and final stages of e91ff66. Every
stage stamp up to the routed database matched, so `make final` ran only the
eco stage and the final stage. `make signoff` ran in the project's own
checkout at e91ff66, with the skew schedule's row already taken out of
`signoff/pending` as ae33398 commits it, and rebuilt nothing but the views.
Every figure below
comes from that run unless the table names another. Tag v1.2 marks the
first layout declared for release 1.2 (run11), which missed the skew
schedule on 20 arbiter flops and is replaced by run12.

**Release 1.2 is signed off.** `make signoff` ended with SIGNOFF PASS (28
checks passed; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge), the project's checks passed 6 of 6, and make printed
"make signoff: signed off". The command took 20 minutes on 14 threads and
the project's checks 6.5 more. One project item stays listed in
`signoff/pending`: the floorplan check, which runs in CI on the placed
database, projects 58.9% utilization with its 16% allowance for the tree and
repair, while the routed block is at 54.2%.

Against release 1.1, release 1.2 changes the function as follows
(Halmstad-XC ports and registers, and the Halmstad-XC design review, rows
G1 to G8):

- Every event counter saturates at 0xFFFF instead of wrapping, and ID reads
  0x48580002, whose low half is the revision.
- Every quarantine cause sets QUARANTINE, also on a port that is quarantined
  already, also for causes in consecutive clk_rad cycles, and a rad reset
  sets it (G1, G6).
- A swap blocks every port that the core sees quarantined when it applies,
  which includes every port quarantined by the timer edge that starts its
  grid, until the release has cleared the port's bank, so no word from before
  a quarantine leaves under the table of a swap whose grid starts at or after
  the quarantine, or twice (G2). The narrow exception that release 1.1 listed
  is gone.
- A domain's reset can no longer hand another domain a mix of old and reset
  values. The port status snapshot has no reset and is kept only behind the
  rad reset level, the Gray counts and GRID pass one stage more than their
  domain's reset level and read 0 in reset, and each reload samples the
  other side's answer into a stage (G3, G4, G5, G7). Some register timings
  move with this, as the interface states (RAD_RESET clears at most 8 hclk
  cycles after rst_rad_n rises, GRID and the counters end in ERROR at edges
  3 to 5 after an AHB reset, PORT_STATUS is at most 36 ns old).

The flow changed with it:

- The clock stage orders each scan chain again leaf by leaf once the leaf
  nets are final. A shift link between two leaves loses hold slack at FF to
  the derate on the uncommon tree branches, so the hold stage's shift-mode
  buffers fell from 3,906 (run09) to 1,195, and utilization from 55.3% to
  54.2% (the run10 record).
- A leaf takes sinks moved for the schedule up to 36. run09, with no limit,
  built one clk_core leaf of 79 sinks with 142.5 ps of clock slew at TT.
- The eco stage repairs slew and capacitance on the extracted wires (run09
  had 12 pins over the slew limit) and renews each changed net, so that the
  incremental global router gives it guides. The global route stage runs one
  schedule round.
- The eco stage takes every scheduled flop on a plain leaf that lies more
  than 8 ps off on the extracted wires off its leaf, onto a tap shared by
  the leaf's flops within 40 um, fed from the net above and placed beside a
  leaf buffer of that net (Halmstad-XC skew schedule, section Construction).
  A second pass extracts the eco's routing and repairs hold once more. In
  run12 nine taps took 60 loop flops, and the second pass changed nothing.

| Target | Limit | Measured | Run, source | State |
|---|---|---|---|---|
| Bench runs on the RTL | all pass | 12 of 12 runs and the counter's own bench (17 of 17 items); the quarantine run includes the cases for G1, G2 and G6, which fail on release 1.1's RTL | `signoff` bench | met |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 items, each from three random starts and from all ones | `signoff` gatesim | met |
| Sustained throughput | 100% | 100% | `signoff` bench | met |
| Coverage | 90% of lines and of branches | 99.4% of lines, 98.6% of branches | `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 caught (90%), 18 of 20 in control (90%) | `signoff` mutants | met |
| Surviving mutants | a test or a proof each | survivors 17, 21, 26, 93 and 100 proved equivalent from the zero state, 6 of 6 checks with the wiring check | `scripts/prove_mutants.sh` in the project's checks | met |
| Setup at SS | 0 | +64.3 ps (func), +324.3 ps (shift) | `signoff` slack and the flow's final report | met |
| Hold at FF | 0 | +8.3 ps (func), +7.2 ps (shift) | `signoff` slack and the flow's final report | met |
| Equivalence, RTL, structure, crossings, electrical, clocks, SDC, constraints, exceptions | pass | pass; crossings 15 of 15, clock slew 58.2 ps at TT against 60 ps | `signoff` | met |
| LVS, DRC, routing, grid, placement, macros | pass | pass (DRC: 258 rules, no judged marker) | `signoff` | met |
| Router markers | none | 0 after twelve iterations of the detailed router (run11: 30,814 / 4,529 / 3,440 / 106 / 5, then 1 for seven iterations, then 0), and 0 after the eco stage's four (270 / 6 / 1 / 0) | flow logs | met |
| Die area (outline fixed at RTL freeze) | at most 30,078.2 um2 | 30,078 um2 (196.128 x 153.360 um) | `signoff` goals | met |
| Utilization | at most 55%; 52% within 3 points | 54.2% (12,555.9 um2 of cells); the floorplan check's projection from placement is 58.9% | `signoff` goals, `scripts/check_cells.tcl`, `scripts/check_floorplan.tcl` | met routed, projection listed |
| Power on the workload run | none set | 63.6 mW at TT, 40.7 mW of it in the macros | `signoff` power | met |
| Static IR drop | 2% per rail | 0.97% on VDD (6.8 mV, bank 4 wclk tap), 0.94% on VSS (6.6 mV, a clk_core leaf buffer) | `signoff` ir | met |
| Static IR drop, own cross-check | 2% per rail | 0.91% on VDD, 0.94% on VSS, at the same places | `scripts/check_ir.tcl` | met |
| clk_core insertion delay | at most 350 ps | 321.4 ps (extracted) | `scripts/check_clock.tcl` | met |
| clk_core balanced latency (plan budget) | at most 310 ps | 295.9 ps (extracted) | `scripts/check_clock.tcl` | met |
| Skew among unscheduled flops | at most 80 ps | 34.3 / 44.1 / 21.9 ps (core, rad, hclk) | `scripts/check_clock.tcl` | met |
| Skew schedule | within 15 ps of intended and 60 ps of balanced | all 20 SRAM clock pins and 72 loop flops within 15 ps, at -5.2 to +14.6 ps (bank 2 rclk the latest); the arbiter flops second_raddr_q at -2.6 to +13.4 ps | `scripts/check_clock.tcl` | met |
| SLVT share | at most 25% of cells | 1.5% (the clock tree buffers and taps) | `scripts/check_cells.tcl` | met |
| Hold-buffer area | under 8% of cell area | 0.86% (1,484 buffers, 108.2 of 12,555.9 um2) | `scripts/check_cells.tcl` | met |
| Scan flush | 16 chains | all 16 chains flush on the routed netlist (784 to 865 flops) | `scripts/check_scan.sh` | met |
| No unknown control output after reset | none | none over 5.1 us after reset | `scripts/check_reset_x.sh` | met |
| CI time | about 20 minutes | 9.7 minutes, 5 of 5 steps pass, with a `--release` run of 8 jobs beside it | dry run of `.ci/run` from a clean clone at ae33398 with an empty HOME | met |

Margins left at sign-off on the paths that the plan names as risks are in
the Halmstad-XC remaining risks. The worst setup path at SS (+64.3 ps) runs
from the scheduler's request entries to the crossbar's second_pending_q and
passes no macro. `make open-views` read run12's views as an integrator would
(abstract of 196.128 x 153.36 um with 1,816 pins, chip-top slack at the
ports setup +826.0 / hold +80.1 ps on the SS model and +967.7 / +48.9 ps on
the FF model, netlist of 83,189 cells in Yosys). `signoff run signoff/halmstad_xc.toml
--release`, run once on run12's final database at ae33398 beside the CI dry
run, ended SIGNOFF PASS with 29 checks passed, record among them (16 of 16
figures against the rows that make signoff wrote to `runs/signoff.csv`).

Earlier layouts of release 1.2, each in its run record: run08 made the
counter change alone as an eco on run07's routed database and signed it off
(SIGNOFF PASS, 30 checks); that eco stays in eco/, outside the build and CI,
and runs at fd6ab0b. run09 laid out the mended RTL and failed electrical,
clocks and utilization. run10 added the leaf-ordered chains and met
utilization, but its reorder moved a repair buffer that also fed a flop's
functional loads, which equiv, rtl and gatesim found. run11 passed the
sign-off command, but 20 arbiter flops lay up to 19.5 ps late against the
skew schedule's 15 ps tolerance; it was declared as tag v1.2 without being
signed off in full, and run12 is the eco on its routed database that
mended them.

## Release 1.1

Release 1.1 is tag v1.1 (9f0db3e), run07: the RTL frozen at 66c4574, built
from a clean clone of 2e63a84 and signed off by `make signoff` (SIGNOFF PASS,
28 checks, project checks 6 of 6) and a `--release` run (SIGNOFF PASS, 29
checks). Setup +53.1 ps at SS, hold +3.5 ps at FF in both modes, power 62.8
mW, utilization 53.0%, every schedule entry within 15 ps. Its figures are in
the run07 record, and its changes from release 1.0 in the README at its tag.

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
| tb/, model/ | self-checking testbench, the counter's own testbench and the reference model; tb/models has the macro model |
| constraints/ | func.sdc and shift.sdc |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, with checkpoints in build/flow/halmstad_xc |
| eco/ | the eco that made release 1.2's counter change on release 1.1's layout, outside the build; it runs at fd6ab0b |
| signoff/ | the sign-off configuration, the part it shares with the eco's, the specification's locked limits and the pending list |
| scripts/, tests/ | the project's own checks, the mutant proofs and their failure demonstrations |
| doc/ | plan (the specification), interface, integration notes, design review table, skew schedule, remaining risks |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The test command, run by CI:

```
bash .ci/run
```

It runs the lock, design, bench, coverage and mutant checks of `signoff`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan checks, and ends with a line `N passed, N failed`. A check whose
failures all stand in `signoff/pending` ends OPEN and counts as passed.

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan insertion, placement and a timing report |
| `make final` | clock trees, hold repair, global and detailed routing, the eco stage, fill, the final database and the GDS |
| `make eco` | the schedule steps, taps for scheduled flops on plain leaves, and hold repair in both modes on the routed and extracted database, with routing of the changed nets, then hold repair again on the extraction of that routing |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in build/flow/halmstad_xc/views |
| `make open-views` | reads the views as an integrator would (abstract and Liberty in OpenROAD with a boundary report, netlist in Yosys) |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and the project's checks; fails unless SIGNOFF PASS |
| `make picture` | a PNG of the placed design |
| `scripts/run_checks.sh build/flow/halmstad_xc` | the project's own checks on the latest database; `make signoff` runs them on the final one |
| `scripts/prove_mutants.sh` | the formal proofs of the surviving mutants |

`build/` holds every result and is not part of the repository. On a
15-core machine with 47 GB, 8 threads and 14 for detailed routing, synthesis
to placement took 6.5 min in run10 and `make final` 80 min from the clock
stage on (detailed routing 44 min); in run11 `make final` took 76 min from
the clock stage on beside other work (detailed routing 36 min, 31.2 GB at
most). In run12 the eco stage took 25 min with both of its passes, and
`make signoff` took 20 minutes for the sign-off command and 6.5 for the
project's checks, after rebuilding the views.

## Tools

The project needs these installed tools: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU
make, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7` with
`$PDK_ROOT`.
