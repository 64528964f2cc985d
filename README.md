# Halmstad-XC

Halmstad-XC is the eight-port time-slot cross-connect of a microwave hub SoC. It
switches 64-bit radio-frame slot words among six radio directions and two drop
ports, one word per port per clk_rad cycle, in grids of 64 slots. Each port
writes its grids into its own slot bank, a core at 1.0 GHz reads the banks
under a slot table through an 8x8 crossbar, and eight egress FIFOs return the
words to clk_rad with idle fill and a regenerated CRC-32. Software loads a
standby table over AHB-Lite and swaps it in at a named grid. The block is one
flat level, `halmstad_xc`, in ASAP7 with ten fakeregfile_128x64 macros.

![Routed layout (run04): banks in two rows at the north and south edges, tables at the east end of each row, clock and crossbar wiring in the middle band](doc/images/halmstad_xc_routed.png)

The picture is the routed design of run04 (`make final` writes it as
halmstad_xc_route.png; scaled to 480 pixels and 32 colours with ImageMagick's
convert for this page).

## Status

The design is **not signed off**. RTL freeze is declared: the RTL in `rtl/`
is frozen as of commit f9d228c, and commit db0aa88 fixed the outline from
run03 at a core of 191.808 x 149.040 um (die 196.128 x 153.360 um,
30,078.2 um2). Later RTL changes need a reason from a report, a review or a
failing test.

run04 took the frozen RTL from a clean clone to a routed database and GDS on
that outline (flow commit 3688dec, final stage and `make signoff` at 7e9de88),
and `make signoff` ran the whole sign-off on it. The command's verdict was
SIGNOFF FAIL with 25 checks passed and two failed: hold in shift mode at FF
by 2.2 ps on 3 scan endpoints, and static IR drop of 2.53% (VDD) and 2.41%
(VSS) against 2%. The IR figure counts 5.57 mW per macro (the fake macro
view's own 4.07 mW and the 1.5 mW that the locked limits add), where the
specification takes 1.5 mW per macro, so it is pessimistic and the limit as
written misstates the requirement. The project's own checks miss the skew
schedule, and the plan's clk_core latency budget is missed. The full list
with figures is in `signoff/pending` and in the run04 record.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench runs on the RTL | all pass | 11 of 11 pass | `signoff` in run04 | met |
| Gate-level runs, synthesized and final netlist | all pass | 22 of 22 items | `signoff` in run04 | met |
| Sustained throughput | 100% | 100% (`bench_throughput_pct`) | bench workload run | met |
| Coverage | 90% of lines and of branches | 98.9% of lines (652 of 659), 98.3% of branches (290 of 295) | `signoff --only ...coverage`, a66c9a7; passed again in run04 | met, in CI from a66c9a7 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (survivors 15, 21, 26, 94) | `signoff --only ...mutants`, a66c9a7 | met |
| Setup at SS, func and shift | 0 ps | +57.3 ps (func), +342.3 ps (shift) | `signoff` in run04 | met |
| Hold at FF, func | 0 ps | +2.6 ps | `signoff` in run04 | met |
| Hold at FF, shift | 0 ps | -2.2 ps on 3 of 20,122 endpoints (`signoff` slack) | run04 | missed |
| Equivalence, LVS, DRC, crossings, electrical, clocks, SDC | clean | pass | `signoff` in run04 | met |
| Power on the workload run | none set | 77.4 mW, 55.7 mW of it in the macros | `signoff` in run04 | recorded |
| Router markers | none | 0 after 5 iterations | run04 | met |
| Static IR drop | 2% per rail, 1.5 mW per macro | 2.53% VDD, 2.41% VSS, at the bank 1 clock taps, with 5.57 mW per macro | `signoff` in run04 | missed, as measured with the locked limits |
| clk_core insertion delay | at most 350 ps | 308.5 ps (extracted) | run04, `scripts/check_clock.tcl` | met |
| clk_core balanced latency (plan budget, R7) | at most 250 ps | 292.2 ps (extracted) | run04 | missed after three attempts |
| Skew among unscheduled flops | at most 80 ps | 26.4 / 35.1 / 42.8 ps (core, rad, hclk) | run04, `scripts/check_clock.tcl` | met |
| Skew schedule | within 15 ps of intended and 60 ps of balanced | 15 of 20 SRAM pins within 15 ps, every loop flop within 13.7 ps; 7 SRAM pins outside the 60 ps window | run04, `scripts/check_clock.tcl` | missed |
| Utilization | 52% | 51.3% | run04, `scripts/check_cells.tcl` | met within the 3-point band |
| Outline | 1.3:1 at 52%, fixed at RTL freeze | 191.808 x 149.040 um core (1.287:1 after rounding both sides up) | run03, db0aa88 | fixed |
| SLVT share | at most 25% of cells | 1.5% (the clock tree buffers) | run04, `scripts/check_cells.tcl` | met |
| Hold-buffer area | under 8% of cell area | 2.52% (4,044 buffers, 294.8 of 11,721.4 um2) | run04, `scripts/check_cells.tcl` | met |
| Scan flush | 16 chains | all 16 flush on the routed netlist | run04, `scripts/check_scan.sh` | met |
| No unknown control output after reset | none | none | run04, `scripts/check_reset_x.sh` | met |
| CI time | about 20 minutes | 21.5 minutes (placement 1,065 s on 4 threads), 5 of 5 steps pass | dry run of `.ci/run` from a clean clone, d7339c8 | missed aim |

The clk_core latency budget of the plan (250 ps) was missed by LVT clock
buffers (run02, 325.6 ps), by SLVT clock buffers (run03, 315.8 ps before
offsets) and by a three-stage trunk (run04, 328.4 ps), all with placement
parasitics. Routed and extracted, run04 gives 292.2 ps. The trunk from the
northwest corner pin and the 64 gated FIFO row branches, to which the ungated
registers are balanced, set the latency. No late offset is scheduled on
clk_core, and the insertion limit of 350 ps is met with 41 ps to spare.

The skew schedule misses because its early offsets of -60 ps sit on the edge
of the 60 ps window, so an early error of a few ps puts a pin outside it. The
offsets need a margin of the 15 ps tolerance inside the window, which takes a
new tree and routing.

Known weaknesses, found by reasoning and listed in the design review table:
a core reset between a swap taking effect and SWAP_DONE reaching hclk undoes
the swap while a quarantine release already taken stands, and the credit loop
closes with no spare cycle at the worst clock phase. Four mutants survive
without a better test (15, 21, 26 and 94 of the current draw). No input could
be found that tells them from the design: two invert a grid counter bit that
is cleared with the slot counter, one sits in both sides of a compare, and one
drops a reset that the synchronized reset always covers.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | self-checking testbench and its reference model; tb/models has the macro model |
| constraints/ | func.sdc and shift.sdc |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, with checkpoints in build/flow/halmstad_xc |
| signoff/ | the sign-off configuration and the specification's locked limits |
| scripts/, tests/ | the project's own checks and their failure demonstrations |
| doc/ | plan (the specification), interface, integration notes, design review table, skew schedule |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The test command, run by CI:

```
bash .ci/run
```

It runs the lock, design, bench, coverage and mutant checks of `signoff`, the
flow through placement, `signoff run --early` on the placed database and the
floorplan checks, and ends with a line `N passed, N failed`.

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan insertion, placement and a timing report |
| `make final` | clock trees, hold repair, routing, fill, the final database and the GDS |
| `make views` | GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC in build/flow/halmstad_xc/views |
| `make signoff` | all of the above from a clean checkout, then `signoff run` and the project's checks; fails unless SIGNOFF PASS |
| `make picture` | a PNG of the placed design |
| `scripts/run_checks.sh build/flow/halmstad_xc` | the project's own checks on the latest database |

`build/` holds every result and is not part of the repository. `make final`
takes about four hours on 8 threads, of which detailed routing took 2 h 46 min
in run04, and the sign-off command about 40 minutes more.

## Tools

The project needs these installed tools: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU
make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7` with `$PDK_ROOT`.
