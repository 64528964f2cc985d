# Halmstad-XC

Halmstad-XC is the eight-port time-slot cross-connect of a microwave hub SoC. It
switches 64-bit radio-frame slot words among six radio directions and two drop
ports, one word per port per clk_rad cycle, in grids of 64 slots. Each port
writes its grids into its own slot bank, a core at 1.0 GHz reads the banks
under a slot table through an 8x8 crossbar, and eight egress FIFOs return the
words to clk_rad with idle fill and a regenerated CRC-32. Software loads a
standby table over AHB-Lite and swaps it in at a named grid. The block is one
flat level, `halmstad_xc`, in ASAP7 with ten fakeregfile_128x64 macros.

![Routed layout of run09, all layers](doc/images/halmstad_xc_routed.png)

The picture is the routed design of run09, release 1.2 (`make final` writes
it as halmstad_xc_route.png; scaled to 480 pixels and 32 colours with
ImageMagick's convert for this page).

## Release 1.2, in progress

Release 1.2 is built by a new run from rtl/. It is not yet laid out to the
end and not yet signed off, so **release 1.1 below is the signed-off
release**. Release 1.2 replaces it: this checkout builds release 1.2 alone,
and release 1.1 is built from its tag v1.1 (9f0db3e) with `make final` and
`make signoff` there.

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
  a quarantine leaves under a later table or twice (G2). The narrow exception
  that release 1.1 listed is gone.
- A domain's reset can no longer hand another domain a mix of old and reset
  values: the port status snapshot has no reset and is kept only behind the
  rad reset level, the Gray counts and GRID pass one stage more than their
  domain's reset level and read 0 in reset, and each reload samples the
  other side's answer into a stage (G3, G4, G5, G7). Some register timings
  move with this, as the interface states (RAD_RESET clears at most 8 hclk
  cycles after rst_rad_n rises, GRID and the counters end in ERROR at edges
  3 to 5 after an AHB reset, PORT_STATUS is at most 36 ns old).

The counter change was first made as an eco on run07's routed database and
signed off there (run08, below). The later mends add logic to the core's
request path, new crossings and new registers, which an eco cannot place
beside their logic, so release 1.2 is laid out anew.

| Target | Limit | Measured | Run, source | State |
|---|---|---|---|---|
| Bench runs on the RTL | all pass | 12 of 12 runs and the counter's own bench (17 of 17 items); the quarantine run includes the new cases for G1, G2 and G6, which fail on release 1.1's RTL | `signoff` bench in the CI dry run at cacad12 | met |
| Coverage | 90% of lines and of branches | 99.4% of lines, 98.6% of branches | `signoff` coverage, CI dry run at cacad12 | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 caught (90%), 18 of 20 in control (90%) | `signoff` mutants, CI dry run at cacad12 | met |
| CI time | about 20 minutes | 9.3 minutes, 5 of 5 steps pass, with only a sign-off run of 8 jobs beside it; 16.0 minutes at cacad12 at lower priority beside run09's detailed routing on 14 threads | dry runs of `.ci/run` from clean clones at 7055273 and cacad12 with an empty HOME | met |
| Surviving mutants | a test or a proof each | survivors 17, 21, 26, 93 and 100 proved equivalent from the zero state (6 of 6 with the wiring check); survivor 0 (the first port status snapshot after an AHB reset taken as valid) is killed by the reset_rad run's new case at cacad12 | `scripts/prove_mutants.sh` at 99716e8, the bench at cacad12 | met |
| Setup at SS (flow's final report, extracted) | 0 | +45.5 ps (func), +328.8 ps (shift) | run09, 6_final reports | met |
| Hold at FF (flow's final report, extracted) | 0 | +6.2 ps (func), +6.2 ps (shift) | run09, 6_final reports | met |
| Router markers | none | 0 after five iterations (30,962 / 4,496 / 3,686 / 161 / 16 / 0), and 0 after the eco stage | run09, flow logs | met |
| All other checks of the command | pass | SIGNOFF FAIL: 25 checks passed; electrical failed (12 pins over the 0.32 ns slew limit, worst 0.341 ns at SS), clocks failed (clock slew up to 142.5 ps at TT against 60 ps on 40 pins of one oversized clk_core leaf), goals failed (utilization 55.28% against at most 55%) | `make signoff` on run09's first final database | open, listed in signoff/pending |
| Power on the workload run | none set | 63.6 mW at TT | `signoff` power, run09 | met |
| Static IR drop, command and own check | 2% per rail | passes; own check 0.91% on VDD, 0.94% on VSS | `signoff` ir, `scripts/check_ir.tcl`, run09 | met |
| Project checks | pass | 4 passed, 2 failed: scan (16 chains), reset_x, mutant proofs (6 of 6) and IR pass; clock fails on the schedule (room flags up to 308.3 ps, the arbiters' second_raddr_q up to 346.2 ps, against 292.5 ps within 15 ps; insertion 346.2 ps against 350 ps), cells fails on utilization (55.3% against 52% within 3 points; SLVT 1.4%, hold buffers 3.25%) | `make signoff`, run09 | open, listed in signoff/pending |

run09 builds release 1.2 from a clean clone with build/ empty, at 99716e8
(RTL of da9927c). On 8 threads and 14 for detailed routing, `make final`
took 88.6 min from the global route stage on (detailed routing 47 min of
it), after about 20 min for synthesis to hold repair. Synthesis gives 71,354 cells of 10,355.6 um2 (release
1.1: 68,204 and 9,882.7 um2). After the clock trees setup stands at +103.9 ps
at SS, and on global route estimates at +51.3 ps with hold at +12.0 ps at FF
after repair. Four earlier attempts of run09 were stopped for RTL changes
from the review or failed in the global route stage with EST-0104 in its
second schedule round, which the stage no longer runs (the run09 record).
On run09's placed database, with a configuration of the command that names
4_place.odb in place of the final database, the command's equiv (6 of 6),
gatesim (24 of 24), crossings (15 of 15, after the entry for the new
per-port crossings was added), rtl (6 of 6) and structure (7 of 7) checks
pass; they are not a sign-off of the final database.

Open for release 1.2: the failed checks of the command and of the project's
own (signoff/pending gives each with its figure and what is known of its
cause). Since that sign-off, the eco stage repairs slew on the extracted
wires (3462276), and on a copy of run09's build its final database passed
electrical (13 of 13), slack, routing and drc, while clocks still failed on
the same leaf; and the clock stage caps the leaf that
takes moved sinks (the oversized leaf's cause), which a trial of the clock
stage on run09's placed database confirmed (31 sinks at most against 79,
every schedule entry within 15 ps), not yet routed. Utilization at 55.3% is
not addressed. Then `make signoff` and the `--release` run on a
database that passes them, `make open-views` on its views, and the
figures that the documents take from run07 (the plan's schedule as built,
the skew schedule and its table, the risk margins, the remaining risks, the
integration notes' clock latency, power and IR figures). The utilization projection, design review D2 and E10 and the
typical-only macro view stay as listed under release 1.1.

### Release 1.2 as an eco on release 1.1 (run08)

The counter change alone was made as a scripted eco on run07's routed
database: eco/ holds the patch of the RTL, model and bench, the netlist edit
(1,723 gates beside their registers, no cell moved or removed), the repair,
the eco route and the eco's design and sign-off configuration with its
`[frozen]` table. They are no longer part of the build or of CI, because
rtl/ now holds the changed RTL, and they run at fd6ab0b, where `make final`
builds release 1.1 and the eco on it and `make signoff` signs it off. run08
did that from a clean clone of ee9d8d9: SIGNOFF PASS with 30 checks (frozen:
1,723 cells added, 0 removed, resized or moved, 3,878 nets rerouted; equiv 6
of 6), setup +53.3 ps at SS and hold +3.7 ps at FF in both modes, and 6 of 6
project checks (the run08 record). That database was not released, since
G1 to G5 were found in its RTL. The eco route's fix (each changed net
renewed, so that the incremental global router gives it guides) is now part
of the flow's own eco stage.

## Release 1.1

Release 1.1 is tag v1.1 (9f0db3e), on the commit that declared it. Its database is run07: the RTL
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
| `make eco` | the schedule steps and hold repair in both modes on the routed and extracted database, with routing of the changed nets |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in build/flow/halmstad_xc/views |
| `make open-views` | reads the views as an integrator would (abstract and Liberty in OpenROAD with a boundary report, netlist in Yosys) |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and the project's checks; fails unless SIGNOFF PASS |
| `make picture` | a PNG of the placed design |
| `scripts/run_checks.sh build/flow/halmstad_xc` | the project's own checks on the latest database; `make signoff` runs them on the final one |
| `scripts/prove_mutants.sh` | the formal proofs of the surviving mutants |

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
