=========================================
Halmstad-XC remaining risks at hand-off
=========================================

Halmstad-XC is handed over as release 1.1 from run07. It is the RTL frozen
at 66c4574 on the outline fixed at RTL freeze, built from a clean clone of
2e63a84, moved to a3cb67f at its eco stage, and put through ``make signoff``
at 474a55c, whose flow, constraints and RTL are those of a3cb67f. Release
1.2, which saturates the event counters, reads 2 as the revision in ID and
mends findings G1 to G8 of the Halmstad-XC design review, is built by a new
run (run09) and is not yet signed off, so the layout figures here are still
run07's, and the risks of release 1.2's function are stated for its RTL. The
routed block of run07 has 82,880
standard cells of 12,218.5 um2 at a utilization of 53.0%, with SLVT on 1.4%
of the cells (1,171). The router left no marker. ``make signoff`` ended with SIGNOFF PASS and
every project check passing, and the risks that remain are listed below.

Release 1.0 was run05, the RTL frozen at f9d228c routed with the flow of
a308de8. Against it, release 1.1 changes the RTL for D3, E2, E4, F1 and F2 of
the Halmstad-XC design review, steps the skew schedule again after global
routing and on the extracted wires in the eco stage, and lifts the tree's
spacing rules from routed nets while the eco stage routes. Every figure below
names the run that measured it, and a figure of an earlier run stands only
where run07 has none. Figures that rest on the typical-only macro view are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 42 10 18

   * - Risk
     - Margin left
     - Run
     - State
   * - clock entry at the northwest corner
     - 39.0 ps of insertion delay, 20.4 ps of balanced latency budget
     - run07
     - met
   * - crossbar wire after the macro access
     - +53.1 ps setup at SS for the whole block, estimate
     - run07
     - met
   * - schedule offsets against hold at FF
     - +3.5 ps in func and in shift
     - run07
     - met
   * - skew schedule against the routed tree
     - every SRAM clock pin and loop flop within the 15 ps tolerance, the
       closest 0.3 ps inside it (bank 4 rclk)
     - run07
     - met
   * - credit loop without a spare cycle (D2)
     - none at the worst clock phase
     - derived
     - accepted
   * - core reset between a swap and SWAP_DONE (D3)
     - a safe window after SWAP_DONE that leaves the ports quarantined
     - bench
     - fixed in release 1.1, the quarantine run passes
   * - valid bits kept through a quarantine (E2, E4, F1, F2)
     - a restart between the timer edge and the apply may or may not be
       blocked
     - bench
     - fixed in release 1.2, the quarantine run passes
   * - domain resets against crossing data
     - reset spread at the count and alive flops under one hclk cycle
     - derived
     - fixed in release 1.2, not measured
   * - typical-only macro view
     - every figure through a macro is an estimate
     - all runs
     - open
   * - static IR drop
     - 1.07 points on VDD, 0.73 points on VSS, by the sign-off ir check
     - run07
     - met

Clock entry at the northwest corner
===================================

clk_core enters at the north end of the west edge, while the banks sit in the
middle of the block and the egress flops line the east edge. A one-stage trunk
of SLVT buffers on M6 and M7, with double width and spacing, carries the clock
to the middle of the macro area, where the balanced tree starts. The 64 gated
FIFO row branches are balanced against the ungated registers. No late offset is
scheduled on clk_core, and the far sinks alone set the insertion delay.

The plan first held the balanced latency to 250 ps, to leave room for late
offsets of up to 60 ps. That budget was missed by an LVT tree (run02,
325.6 ps), an SLVT tree (run03, 315.8 ps) and a three-stage trunk (run04,
328.4 ps), all with placement parasitics. The plan now derives a budget of
310 ps from the 350 ps limit and half the 80 ps skew limit, because the
schedule as built has no late offset on clk_core (Halmstad-XC plan, section
Latency budget).

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Figure, clk_core at SS, extracted
     - Value
     - Limit
     - Run
   * - insertion delay, latest sink
     - 311.0 ps
     - 350 ps
     - run07
   * - balanced latency
     - 289.6 ps
     - 310 ps
     - run07
   * - skew among flops without an offset
     - 32.0 ps
     - 80 ps
     - run07
   * - room flags above the balanced latency
     - 5.3 to 13.5 ps
     - 15 ps
     - run07

The project's clock check ran on the final run07 database with extracted
parasitics at SS and reports the balanced latency against the 310 ps budget.
run05 measured 308.0 ps of insertion delay and 292.7 ps of balanced latency.
Latencies at FF were not measured. Any late offset added on clk_core must
keep B + L + 15 ps within 350 ps, which at the run07 balanced latency leaves
at most 45.4 ps.

Crossbar wire after the macro access
====================================

A bank read takes 218 ps (240 ps with the 10% derate) before its data start
across the 8x8 crossbar. The 512 crossbar wires run from the banks in the
middle of the block to the FIFO rows on the east edge and fan out to eight rows
each. The banks stand in two rows flush with the north and south edges, with
their pin channels open onto the middle band, and the crossbar writes straight
into the FIFO rows with its one-hot selects registered beside the bank
addresses. Idle fill and CRC were moved to the clk_rad side to keep them off
this path. The stall loop runs from the room flags, spread along the east
edge, back to the table macros at the east end of the macro rows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Value
     - Run
   * - left for logic and wire, bank to FIFO row (derated)
     - 683 ps
     - plan, estimate
   * - left for logic and wire, table to bank address (derated)
     - 660 ps
     - plan, estimate
   * - left for logic and wire, room flag to table address (derated)
     - 816 ps
     - plan, estimate
   * - slack, bank to FIFO row, ideal clocks after placement
     - +390 ps
     - run01, estimate
   * - slack, table to bank address, ideal clocks after placement
     - +119 ps
     - run01, estimate
   * - worst clk_core slack, table EN bit to a FIFO write enable
     - +92.9 ps
     - run01, estimate
   * - worst setup slack of the block, global routing after repair
     - +57.5 ps
     - run07, estimate
   * - worst setup slack of the block, routed and extracted, table 1 read
       data to the crossbar's second_pending_q[7]
     - +53.1 ps
     - run07, estimate
   * - setup slack at the table rclk pins, table 0 and table 1
     - +101.8 and +53.1 ps
     - run07, estimate
   * - table read to bank read address (table 1 to bank 0 raddr_in[0])
     - +91.7 ps
     - run07, estimate
   * - bank read through the crossbar to a FIFO row (bank 1 to egress 7
       row 2)
     - +354.7 ps
     - run07, estimate
   * - stall loop from the room flags (egress 3 room to egress 7 issued_q[3])
     - +322.5 ps
     - run07
   * - stall loop into the table read address (grid_sync_gray[5] to
       table_raddr[4])
     - +361.4 ps
     - run07

The slacks at the table rclk pins are those of the Halmstad-XC skew
schedule, the worst of the paths launched or captured at each pin on the
final run07 database. The last four rows are the worst setup paths of the
paths that the plan names as risks, as ``scripts/risk_margins.tcl`` reports
them on the same database. run05 kept
+151.0, +397.9, +378.9 and +338.9 ps on them, and +64.1 ps for the whole
block at a path that ended at no scheduled pin. In run07 the worst path of
the block starts at table 1 rclk, which landed 43.2 ps early (table 0 rclk
40.4 ps), and runs from its read data through the crossbar's select logic.

Schedule offsets against hold at FF
===================================

The early offsets that help the macro paths move margin onto hold at FF. The
bank and table wclk pins are clocked early so that the 50 ps macro hold is met
without hold buffers, and the bank rclk pins 30 ps early for the read address
hold. In run07 hold was repaired at FF in shift and func mode after the tree
(8 ps margin, 3,553 and 25 buffers), again in func, shift and func mode on
global-route parasitics (12 ps margin, 1,541, 97 and 0 buffers), and checked
by the eco stage on the routed and extracted database (2 ps margin). The eco
stage found every endpoint above its margin and added no hold buffer. The
first flops of the synchronizers have no hold check, since they sample at any
phase of their source.

.. list-table::
   :header-rows: 1
   :widths: 44 24 14 18

   * - Figure
     - Value
     - Limit
     - Run
   * - hold WNS at FF, func
     - +3.5 ps
     - 0 ps
     - run07
   * - hold WNS at FF, shift
     - +3.5 ps
     - 0 ps
     - run07
   * - hold WNS at SS, func and shift
     - +18.5 and +18.5 ps
     - 0 ps
     - run07
   * - hold buffer area
     - 3.11% (5,216 buffers, 380.2 of 12,218.5 um2)
     - 8%
     - run07
   * - least hold slack at FF at a scheduled pin, bank 4 read address
     - +3.5 ps
     - 0 ps
     - run07

Hold at FF in shift mode, which run04 missed by 2.2 ps on scan hops, has
been met since run05 (+5.8 ps in both modes). The -45 ps offsets give up
15 ps of early offset at the macro write pins against run04, and the hold
buffers rose from 4,044 (2.52%) in run04 to 5,280 (3.26%) in run05 and stand
at 5,216 in run07, well under the limit. Capture in scan mode is not a timed
mode and has no hold check of its own.

The margin of +3.5 ps rests on the typical-only macro view at the bank read
address. An eco trial with a 15 ps hold margin on a copy of run07's routed
database added 1,264 cells and lifted hold at FF to +15.0 ps in both modes,
on the parasitics of the old wires. Its routing left 17 nets without wires,
because release 1.1's eco stage gives the nets of cells that it adds no new
guides (run08 record, section Eco routing). The eco route of release 1.2
renews those nets, and a larger hold margin can be bought by an eco that
uses it.

Skew schedule against the routed tree
=====================================

On run07's final database every SRAM clock pin and loop flop lies within
15 ps of its intended latency and within the 60 ps window (Halmstad-XC skew
schedule, section Results), so the schedule matches the routed clock tree.
The pins closest to the tolerance are these.

.. list-table::
   :header-rows: 1
   :widths: 40 16 26 18

   * - Pin
     - Clock
     - Error against intended
     - Run
   * - bank 4 rclk
     - clk_core
     - +14.7 ps
     - run07
   * - bank 1 rclk
     - clk_core
     - +13.6 ps
     - run07
   * - room flags of egress 6 and 7
     - clk_core
     - +13.5 ps
     - run07

The eco stage of run07 removed the delay buffers that the global-route step
had put ahead of bank 0 rclk (+15.5 ps on the extracted wires before it) and
table 1 wclk (+25.5 ps), which then landed at -0.2 and +4.9 ps. run05 had
missed the tolerance on three SRAM clock pins and run06 on two. Bank 4 and
bank 1 rclk are late taps without a delay buffer, and the room flags sit on
leaf nets without a tap, so no schedule step can make them earlier. A later
change that reroutes their clock nets (a hold ECO, for example) can take them
past 15 ps, and the schedule must be checked again after it.

The paths that set the offsets keep at least 53.1 ps of setup slack at SS and
3.5 ps of hold slack at FF in run07. Table 1 rclk landed 43.2 ps early, 16.8
ps inside the 60 ps window (59.8 ps early in run05).

Credit loop without a spare cycle (D2)
======================================

Each output holds one credit per FIFO entry, and at full rate the eight entries
cover 16 core cycles. The round trip of a credit takes 14, 15 or 16 core
cycles depending on the phase of clk_rad against the row write (Halmstad-XC
plan, section Credit loop). At the worst phase, with coinciding edges and both
first synchronizer flops resolving late, the loop uses all 16 cycles. The RTL
keeps the depth at 8 and no stage may be added anywhere in the loop, because
one more cycle would make a slot wait at that phase and the wait is never made
up at exactly twice clk_rad.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Value
     - Run
   * - margin at the worst phase
     - 0 core cycles
     - derived
   * - sustained throughput on the workload run
     - 100%
     - run07 sign-off
   * - bench runs on the RTL, phase sweep included
     - 12 of 12 pass (11 of 12 in the run05 sign-off)
     - run07 sign-off
   * - gate-level runs, synthesized and final netlist
     - 24 of 24 items pass (22 of 24 in the run05 sign-off)
     - run07 sign-off

The phase run sweeps the clk_core to clk_rad phase over at least eight steps
of a clk_rad period and expects a throughput of 100% at each. The gate-level
runs use cells without delay. No simulation with back-annotated delays was
run, and the loop is shown only by derivation and zero-delay simulation.
The quarantine run fails on the RTL of release 1.0 and passes on the RTL of
release 1.1 (section Valid bits kept through a quarantine).

Core reset between a swap and SWAP_DONE (D3)
============================================

A swap applies at the first table read of its grid and can release
quarantined ports. Release 1.0 let a core reset undo the swap while a release
that the rad side had already taken stood, so a released port was read under
a table made for its previous offset. From release 1.1 a release is
provisional on the rad side until the core commits it, after hclk has taken
SWAP_DONE, and the core's flush after a reset quarantines a provisionally
released port again and clears its valid bits. The core answers done 8 core
cycles after the apply, so a reset up to about 11 ns after the timer edge
always undoes the swap, and SWAP_DONE can be read 19 to 24 ns after that edge
(measured over 10 swaps in the reset_rad run).

One window remains, which is safe: a core reset after hclk has taken
SWAP_DONE and before the commit reaches clk_rad leaves the swap standing with
its released ports quarantined again. A reset less than 3 ns after hclk took
SWAP_DONE always does, and one 8 ns or more after it never does, which is 22
to 32 ns after the timer edge plus the core's lag (derived, not measured). Software sees QUARANTINED 1 after SWAP_DONE, writes the active table
into the standby macro again and requests the swap again. The bench case
(undone_release in the quarantine run, core reset 4.5, 6.5 and 8.5 ns after
the grid begins) passes. No case resets the core inside the remaining window.

Valid bits kept through a quarantine (E2, E4, F1, F2)
=====================================================

A port that restarts at another offset is quarantined. In release 1.0 its
valid bits survived the quarantine, so a word could be sent a second time
(E2, E4), and its grids at the new offset overwrote words that the old table
was still reading (F1). From release 1.1 only valid words are written into
the macro, a shadow count clears the valid bits at the old cadence for two
grids after the restart, and a release clears every valid bit of the port's
bank (Halmstad-XC plan, section Source validity). The quarantine run's cases
for E2 and E4 pass unchanged.

Release 1.1 still let a later table read words from before a quarantine in
three cases: a swap that did not release the port, a table made for the old
offset, and a release in the first grid after the restart, where the release
reached the bank after the new table's first reads. Release 1.2 blocks every
port that the core sees quarantined when a swap applies, until the release
has cleared its bank, and the blocked_sources case of the quarantine run
covers all three. It fails on release 1.1's RTL with words sent twice and an
old word sent under the new table, and passes on release 1.2.

The block covers every quarantine up to the timer edge that starts the
swap's grid. A port quarantined in the few slot times between that edge and
the apply may or may not be blocked, and one that is not blocked is read by
the new table as it would read any released port, so the table must be made
for the offset that the port has at that edge. A restart that software plans
for a swap must therefore reach the port in the grid before the swap's grid.
The bench models the window as valid or idle and does not aim a restart into
it. The macro's simulation model does not mark a read that meets a write, so
the F1 collision was shown by reasoning and a short simulation of the ingress
port and bank, not by a failing bench run.

Domain resets against crossing data
===================================

A domain's reset clears its registers at once, while the other domains keep
sampling them. In release 1.1 the port status snapshot, the Gray event counts
and the Gray grid number, and the reload copies of the active index and
capacities could each be caught by the other clock in the middle of that
clear, so a read could return a value that never existed. Release 1.2 keeps
the snapshot without a reset, passes the counts and the grid number behind a
reset level that hclk sees one stage earlier, and samples the reload copies
into a stage that is used only if the answer is still up a cycle later
(Halmstad-XC plan, sections Event counters and Clocks and modes).

The counts rely on the domain's reset reaching every count flop and the
alive flop within one hclk cycle (4 ns) of each other. The reset nets are
buffered trees from the reset synchronizers, whose spread is far below that,
but no check of the project measures it. None of these cases can be shown in
a zero-delay simulation, so they rest on reasoning, and the bench checks only
that the counts, GRID and PORT_STATUS read their reset values after each
reset.

Typical-only macro view
=======================

The kit's fakeregfile_128x64 has only a typical Liberty view. It stands in at
SS and at FF, with a 10% derate on its delays in place of the 5% OCV of the
cells. Nothing has been run against a view of another corner, because the
kit has none. The figures in this table are estimates for that reason.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Figure
     - Value
     - Run
   * - macro read access (with the derate)
     - 218 ps (240 ps)
     - kit view
   * - macro setup and hold (with the derate)
     - 50 ps (55 ps)
     - kit view
   * - budgets of the three fixed paths
     - 660, 683 and 816 ps
     - plan
   * - slacks with ideal clocks, table to bank address, bank to FIFO row and
       table to FIFO write enable
     - +119, +390 and +92.9 ps
     - run01
   * - setup slack at SS of every path through a macro (worst of the block)
     - +53.1 ps
     - run07
   * - hold WNS at FF in func, macro pins included, and the wclk offsets set
       for it
     - +3.5 ps
     - run07
   * - power on the workload run
     - 62.8 mW at TT, 40.7 mW of it in the macros
     - run07 sign-off
   * - macro power from the kit view, without an addition
     - about 4.2 mW per bank, 3.5 mW per table
     - run04
   * - static IR drop by the sign-off ir check
     - 0.93% VDD, 1.27% VSS
     - run07 sign-off
   * - arcs of the block's Liberty views that pass a macro
     - SS and FF models
     - every run

Static IR drop
==============

The specification allows 2% of the 0.7 V supply (14 mV) on each rail, as the
block's share from its M9 pins to the cells. The chip's grid adds its own drop
on top. The limits give no macro power, so the power and ir checks of the
sign-off command take the power of each macro from the kit's view alone,
about 4.2 mW per bank and 3.5 mW per table on the workload run, which is
already above the 1.5 mW per macro that the specification takes. The sign-off
ir check judges the drop from run07 on. In the run05 sign-off it stopped on
the former setting of 0.0 mW per macro. The project's own script ``scripts/check_ir.tcl`` checks the drop in the same way.
It takes the power of every instance from the table that the sign-off power
check writes, feeds each net over its M9 straps and takes the platform's
resistances. The platform gives none for M8 and M9, which take M7's sheet
resistance as an estimate.

.. list-table::
   :header-rows: 1
   :widths: 48 16 16 20

   * - Figure
     - VDD
     - VSS
     - Run
   * - own script, kit macro power, 21.6 um straps
     - 1.84%
     - 1.75%
     - run04 final database
   * - sign-off ir check, 5.57 mW per macro, 21.6 um straps
     - 2.53%
     - 2.41%
     - run04 sign-off
   * - own script, kit macro power, 10.8 um straps
     - 0.97% (6.8 mV)
     - 1.10% (7.7 mV)
     - run05 final database
   * - sign-off ir check, kit macro power, 10.8 um straps
     - 0.93% (6.5 mV)
     - 1.27% (8.9 mV)
     - run07 sign-off
   * - own script, kit macro power, 10.8 um straps
     - 0.88% (6.1 mV)
     - 1.27% (8.9 mV)
     - run07 final database
   * - margin to 2%, sign-off ir check
     - 1.07 points (7.5 mV)
     - 0.73 points (5.1 mV)
     - run07

In run05 the worst points were the clock tap of bank 1 rclk on VDD and that
of bank 4 wclk on VSS. In run07 both rails peak at the clock taps of bank 5,
and the project's script reads 0.05 points less than the ir check on VDD and
the same on VSS. The drop with 1.5 mW per macro, as the specification
takes it, has not been computed. Current density is not judged by either
check. The figures assume that the chip holds every point of the M9 straps at
the supply. A chip grid that reaches the straps at fewer points adds drop
inside the block that the figures do not contain.

Items of signoff/pending
========================

.. list-table::
   :header-rows: 1
   :widths: 18 36 32 14

   * - Key
     - Figure
     - Action
     - State
   * - ``utilization``
     - placed projection of 56.6% with the flow's 16% allowance (run07,
       11,522 um2 placed), against the band of 49 to 55%. The routed run07
       block is at 53.0%, after cell area grew 6.0% from placement.
     - the outline stays as fixed at RTL freeze
     - open

Hold at FF in shift mode (key halmstad_xc:slack:hold/shift/FF) and the
clk_core balanced latency (key clock_budget) were taken off the list after
run05, which met them with +5.8 ps and 292.7 ps against 310 ps. The skew
schedule (key skew_schedule) was taken off after run07, in which every SRAM
clock pin and loop flop met it. The bench, gate-level, coverage and mutant
rows of the run05 sign-off were taken off once every bench run passed on the
RTL for release 1.1, and the power and ir rows once the limits no longer gave
a macro power. CI time is not listed. The CI run after the landing of
f8a8d60 took 19.8 minutes on its own, and the dry runs of release 1.2's CI
took 25.9 minutes (ee9d8d9) and 24.4 minutes (81ee143) beside run08's
routing. The eco routing row (key eco_route) was taken off once the
eco of release 1.2 routed its inserted cells to 0 markers with every net
routed, on a copy of run07's database (the run08 record, sections
Eco routing and Second trial).

Other open points
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - State
   * - surviving mutants
     - At 66c4574 the mutant check caught 27 of 30 and 16 of 20 in control.
       The bench cases of f413337 kill survivors 90 and 92, and
       ``scripts/prove_mutants.sh`` proves survivor 93 equivalent from the
       zero state (5f46745), beside the four survivors of release 1.0 (15,
       21, 26 and 94). The CI dry run at 2e63a84 caught 27 of 30 and 18 of
       20 in control, with coverage at 99.3% of lines and 98.4% of branches,
       and the run07 sign-off gave the same figures. Its five survivors (16,
       21, 26, 93 and 97) are proved equivalent by
       ``scripts/prove_mutants.sh`` (6 of 6 checks in run07's project
       checks). On release 1.2's RTL (da9927c) the check caught 26 of 30
       and 18 of 20 in control, with coverage at 99.4% of lines and 98.6%
       of branches. Survivors 17, 21, 26, 93 and 100 are proved equivalent
       (6 of 6 checks). Survivor 0 made the first port status snapshot after
       an AHB reset count as valid. The reset_rad run's case of a port that
       moves during an AHB reset (cacad12) now fails it on a stale
       PORT_STATUS value, and the CI dry run at cacad12 caught 27 of 30 and
       18 of 20 in control.
   * - quarantine run at other seeds
     - Seeds 23 and 34 of the quarantine run fail in its set-up, before any
       case runs (a port's offset that disagrees with the others by 31
       cycles), on release 1.1's testbench as on release 1.2's. The
       sign-off runs seed 12. The cause is in the testbench and is not
       found yet.
   * - statements asked for by the design review
     - E1, E3 and E5 to E7 and E10 are stated in the plan or the
       interface. E6 and E7 are covered by the reset_rad run. E10 has no
       bench case, because no run lets a swap fall on a slipped grid, and
       rests on the text and on the swap run's refusal rules.
   * - views of the shift mode
     - The Liberty models hold the func mode only.
   * - scan chain list
     - It is written by the placement stage and is not among the hand-off
       views.
   * - constraints at chip level
     - The SDC views source at_mean_arrival from the sign-off command's
       installation, which a chip flow must provide or replace.
