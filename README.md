# Halmstad-XC

Halmstad-XC is the eight-port time-slot cross-connect of a microwave hub SoC. It
switches 64-bit radio-frame slot words among six radio directions and two drop
ports, one word per port per clk_rad cycle, in grids of 64 slots. Each port
writes its grids into its own slot bank, a core at 1.0 GHz reads the banks
under a slot table through an 8x8 crossbar, and eight egress FIFOs return the
words to clk_rad with idle fill and a regenerated CRC-32. Software loads a
standby table over AHB-Lite and swaps it in at a named grid. The block is one
flat level, `halmstad_xc`, in ASAP7 with ten fakeregfile_128x64 macros.

![Placed layout (run01): banks in two rows at the north and south edges, tables at the east end of each row](doc/images/halmstad_xc_placed.png)

The picture is the placed design of run01 (`make picture`, scaled down). No
routed layout exists yet.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints for
both modes and the flow through placement are in place and checked in CI. The
clock tree, skew schedule and hold repair stages have run once (run02, on a
working copy just before the committed RTL), and detailed routing, GDS and the
full sign-off run are still open. RTL freeze has not been declared.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench runs on the RTL | all pass | 11 of 11 pass (`signoff --only design,bench`) | bench at the landing commit | met |
| Sustained throughput | 100% | 100% (`bench_throughput_pct`) | bench workload run | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, and at least 14 of 20 in control (8 survivors listed by the check) | bench | met |
| clk_core setup at SS, placed, ideal clocks | no worse than -50 ps | +92.9 ps, TNS 0 | run01, 9a50f34 | met |
| clk_rad and hclk setup at SS, placed | 0 ps | +314.3 and +868.3 ps | run01, 9a50f34 | met |
| Setup at SS after global route | 0 ps | +34.2 ps | run02, working copy | indicative |
| Hold at FF after hold repair, func and shift | 0 ps | +7.8 and +7.7 ps | run02, working copy | indicative |
| clk_core insertion delay | at most 350 ps | 344.2 ps (placement wires) | run02, working copy | to repeat on the routed database |
| clk_core balanced latency (plan budget) | at most 250 ps | 325.6 ps | run02, working copy | missed |
| Skew among unscheduled flops | at most 80 ps | 36.2 / 37.5 / 25.6 ps (core, rad, hclk) | run02, working copy | to repeat routed |
| Skew schedule within 15 ps | 20 SRAM pins and loop flops | 15 of 20 SRAM pins and every loop flop | run02, working copy | missed (5 pins) |
| Utilization | 52% | 47.3% after placement | run01, 9a50f34 | open until the routed run |
| Outline | 1.3:1 | 196.992 x 151.200 um core (1.303:1) | run01, 9a50f34 | first outline, fixed at RTL freeze |
| Planned size | about 50,000 instances | 78,367 placed instances, 65,696 cells after synthesis | run01, 9a50f34 | estimate corrected in the plan |
| SLVT share | at most 25% | 0% | run01, run02 | met so far |
| Hold-buffer area | under 8% | not measured (4,291 hold buffers in run02) | run02 | open |
| Static IR drop | 2% per rail | not analysed | | open |
| DRC, LVS, antennas, sign-off timing | clean | not routed | | open |

The known misses stand in `signoff/pending`. The run records under `runs/`
give the figures with the lines of the reports they came from.

Known weaknesses, found by reasoning and listed in the design review table:
a core reset between a swap taking effect and SWAP_DONE reaching hclk undoes
the swap while a quarantine release already taken stands, and the credit loop
closes with no spare cycle at the worst clock phase.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | self-checking testbench and its reference model; tb/models has the macro model |
| constraints/ | func.sdc and shift.sdc |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, with checkpoints in build/flow/halmstad_xc |
| signoff/ | the sign-off configuration and the specification's locked limits |
| scripts/, tests/ | the project's own checks and their failure demonstrations |
| doc/ | plan (the specification), interface, integration notes, design review table |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The test command, run by CI:

```
bash .ci/run
```

It runs the bench and the design checks of `signoff`, the flow through
placement, `signoff run --early` on the placed database and the floorplan
checks, and ends with a line `N passed, N failed`.

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan insertion, placement and a timing report |
| `make picture` | a PNG of the placed design |
| `scripts/run_checks.sh build/flow/halmstad_xc` | the project's own checks on the latest database |
| `signoff run signoff/halmstad_xc.toml` | the full sign-off (needs the routed database and GDS) |

`build/` holds every result and is not part of the repository.

## Tools

The project needs these installed tools: `signoff` (the sign-off command), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU
make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7` with `$PDK_ROOT`.
