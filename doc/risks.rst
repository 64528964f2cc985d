=========================================
Halmstad-XC remaining risks at hand-off
=========================================

Halmstad-XC is handed over as release 1.2 from run12, which replaces release
1.1 (run07, tag v1.1). Release 1.2 is the RTL of da9927c on the outline fixed
at RTL freeze. It saturates the event counters, reads 2 as the revision in ID
and mends findings G1 to G8 of the Halmstad-XC design review. run12 is an eco
at e91ff66 on the routed database of run11, which took synthesis and
placement from run10 (placed from a clean clone of 943e3a4) and built the
clock trees and routing at 3ec977a. The eco stage gave 60 scheduled loop
flops nine clock taps of their own, added 26 hold buffers and 2 slew
buffers, and routed the 74 changed nets without a marker. The routed block
has 83,179 standard cells of 12,555.9 um2 at a utilization of 54.2%, with
SLVT on 1.5% of the cells (1,207). ``make signoff`` ran at e91ff66. The
sign-off command ended with SIGNOFF PASS (28 checks passed) and the project
checks passed 6 of 6, so release 1.2 is signed off. Every entry of the skew
schedule lies within its 15 ps tolerance (section Skew schedule against the
routed tree).

The items that still stand are listed below: the floorplan check's
projection of 58.9% utilization, which stays in signoff/pending, the credit
loop without a spare cycle (design review D2), which rests on derivation and
zero-delay simulation, statement E10 of the review, which has no bench case,
the typical-only macro view, the figures that are derived and not measured,
and the quarantine run's seeds 23 and 34, which fail in its set-up.

Against release 1.1, release 1.2 orders the scan chains leaf by leaf in the
clock stage, limits the sinks that a clock leaf may take from its
neighbours, and repairs slew and capacitance on the extracted wires in the
eco stage, where a scheduled flop on a plain leaf that lies more than 8 ps
off its intended latency also gets a tap of its own. Every figure below
names the run that measured it, and a figure of an earlier run stands only
where run12 has none. run12 keeps every stage of run11 up to detailed
routing, so figures of those stages carry run11's name. Figures that rest on
the typical-only macro view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 42 10 18

   * - Risk
     - Margin left
     - Run
     - State
   * - clock entry at the northwest corner
     - 28.6 ps of insertion delay, 14.1 ps of balanced latency budget
     - run12
     - met
   * - crossbar wire after the macro access
     - +64.3 ps setup at SS for the whole block, +78.2 ps on the paths
       through a macro (estimate)
     - run12
     - met
   * - schedule offsets against hold at FF
     - +8.3 ps in func, +7.2 ps in shift
     - run12
     - met
   * - skew schedule against the routed tree
     - every entry within the 15 ps tolerance, bank 2 rclk by 0.4 ps
     - run12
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
     - 1.03 points on VDD, 1.06 points on VSS, by the sign-off ir check
     - run12
     - met

Clock entry at the northwest corner
===================================

clk_core enters at the north end of the west edge, while the banks sit in the
middle of the block and the egress flops line the east edge. A one-stage trunk
of SLVT buffers on M6 and M7, with double width and spacing, carries the clock
to the middle of the macro area, where the balanced tree starts. The 64 gated
FIFO row branches are balanced against the ungated registers. No late offset is
scheduled on clk_core, and the far sinks alone set the insertion delay.

The plan derives a balanced latency budget of 310 ps from the 350 ps limit
and half the 80 ps skew limit, because the schedule as built has no late
offset on clk_core (Halmstad-XC plan, section Latency budget).

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Figure, clk_core at SS, extracted
     - Value
     - Limit
     - Run
   * - insertion delay, latest sink
     - 321.4 ps
     - 350 ps
     - run12
   * - balanced latency
     - 295.9 ps
     - 310 ps
     - run12
   * - skew among flops without an offset
     - 34.3 ps
     - 80 ps
     - run12
   * - room flags above the balanced latency
     - 1.4 to 7.9 ps
     - 15 ps
     - run12

The project's clock check ran on the final run12 database with extracted
parasitics at SS and reports the balanced latency against the 310 ps budget.
Latencies at FF were not measured. Any late offset added on clk_core must
keep B + L + 15 ps within 350 ps, which at the run12 balanced latency leaves
at most 39.1 ps.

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
     - +53.4 ps
     - run11
   * - worst setup slack of the block, routed and extracted, scheduler
       request g_request[0].entry[15] to the crossbar's second_pending_q[7]
     - +64.3 ps
     - run12
   * - setup slack at the table rclk pins, table 0 and table 1
     - +92.7 and +133.4 ps
     - run12, estimate
   * - table read to bank read address (table 0 to bank 0 raddr_in[6])
     - +92.7 ps
     - run12, estimate
   * - bank read through the crossbar to a FIFO row (bank 1 to egress 7
       row 7)
     - +343.5 ps
     - run12, estimate
   * - stall loop from the room flags (egress 3 room to egress 4 issued_q[3])
     - +309.9 ps
     - run12
   * - stall loop into the table read address (grid_sync_gray[12] to
       table_raddr[1])
     - +412.4 ps
     - run12

The slacks at the table rclk pins are those of the Halmstad-XC skew
schedule, the worst of the paths launched or captured at each pin on the
final run12 database. The last four rows are the worst setup paths of the
paths that the plan names as risks, as ``scripts/risk_margins.tcl`` reports
them on the same database. The worst path of the block runs from a request
register of the scheduler through the crossbar's select logic and passes no
macro. The least setup slack of a path through a macro is +78.2 ps, from the
same request register (g_request[0].entry[15]) to the read address of
bank 0.

Schedule offsets against hold at FF
===================================

The early offsets that help the macro paths move margin onto hold at FF. The
bank and table wclk pins are clocked early so that the 50 ps macro hold is met
without hold buffers, and the bank rclk pins 30 ps early for the read address
hold. Hold is repaired at FF in shift and func mode after the tree (8 ps
margin, 1,195 and 19 buffers) and again in func, shift and func mode on
global-route parasitics (12 ps margin, 192, 52 and 0 buffers), in the stages
of run11 that run12 keeps. The eco stage of run12 repaired hold on the
routed and extracted database with a 2 ps margin and added 26 buffers in
shift mode and none in func mode. Its second pass, on the extraction of the
eco's routing, found every endpoint above that margin and added nothing. The
first flops of the synchronizers have no hold check, since they sample at
any phase of their source.

.. list-table::
   :header-rows: 1
   :widths: 44 24 14 18

   * - Figure
     - Value
     - Limit
     - Run
   * - hold WNS at FF, func
     - +8.3 ps
     - 0 ps
     - run12
   * - hold WNS at FF, shift
     - +7.2 ps
     - 0 ps
     - run12
   * - hold WNS at SS, func and shift
     - +29.7 and +29.7 ps
     - 0 ps
     - run12
   * - hold buffer area
     - 0.86% (1,484 buffers, 108.2 of 12,555.9 um2)
     - 8%
     - run12
   * - least hold slack at FF at a scheduled pin, bank 0 write data
     - +11.2 ps
     - 0 ps
     - run12, estimate

A shift link between two clock leaves loses hold slack at FF to the derate
on the uncommon branches of the tree. The clock stage therefore orders each
chain leaf by leaf (Halmstad-XC plan, section Scan). Capture in scan mode is
not a timed mode and has no hold check of its own.

The worst hold paths at FF are scan links between registers (ingress 5's
pin_crc_q in func, align_err_gray in shift) and pass no macro, so the
block's hold margin does not rest on the typical-only macro view. The
least hold slack at a macro pin is the estimate in the table above. An eco
with a larger hold margin can be added on the routed database. A trial with
a 15 ps margin on a copy of run07's database added 1,264 cells and lifted
hold at FF to +15.0 ps in both modes (run08 record, section Eco routing),
and the eco stage of release 1.2 routes the nets of the cells that it adds.

Skew schedule against the routed tree
=====================================

On run12's final database every one of the 20 SRAM clock pins and 72 loop
flops lies within 15 ps of its intended latency and within the 60 ps window,
so the schedule matches the routed clock tree (Halmstad-XC skew schedule,
section Results). The eco stage gave 60 of the loop flops (second_raddr_q
flops of the bank arbiters and room flags) nine taps of their own, beside
leaf buffers of the nets above their old leaves. The largest error of each
group of pins is this.

.. list-table::
   :header-rows: 1
   :widths: 46 14 22 18

   * - Pins, the worst named
     - Clock
     - Largest error
     - Run
   * - 8 bank rclk pins, bank 2
     - clk_core
     - +14.6 ps
     - run12
   * - 2 table rclk pins, table 1
     - clk_core
     - +13.6 ps
     - run12
   * - 56 arbiter flops, arbiter 6 second_raddr_q[5] and arbiter 7
       second_raddr_q[4]
     - clk_core
     - +13.4 ps
     - run12
   * - 2 table wclk pins, table 1
     - hclk
     - +10.1 ps
     - run12
   * - 8 room flags, egress 6 and 7
     - clk_core
     - +7.9 ps
     - run12

Bank 2 rclk lies 0.4 ps inside the tolerance, table 1 rclk 1.4 ps, and the
two arbiter flops left on leaf 36 (arbiter 6 bit 5 and arbiter 7 bit 4)
1.6 ps. A later change that reroutes the clock nets near them (a hold eco,
for example) can take them past 15 ps, so the schedule must be checked again
after any such change.

The paths that set the offsets keep at least 78.2 ps of setup slack at SS
and 11.2 ps of hold slack at FF in run12. Table 0 rclk landed 50.2 ps early,
9.8 ps inside the 60 ps window.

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
     - run12 sign-off
   * - bench runs on the RTL, phase sweep included
     - 12 of 12 pass (17 of 17 items)
     - run12 sign-off
   * - gate-level runs, synthesized and final netlist
     - 24 of 24 items pass
     - run12 sign-off

The phase run sweeps the clk_core to clk_rad phase over at least eight steps
of a clk_rad period and expects a throughput of 100% at each. The gate-level
runs use cells without delay. No simulation with back-annotated delays was
run, and the loop is shown only by derivation and zero-delay simulation.
The quarantine run fails on the RTL of releases 1.0 and 1.1 and passes on
the RTL of release 1.2 (section Valid bits kept through a quarantine).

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
   * - least setup slack at SS of a path through a macro
     - +78.2 ps (bank 0 read address)
     - run12
   * - least hold slack at FF at a macro pin, with the wclk offsets set
       for it
     - +11.2 ps (bank 0 write data)
     - run12
   * - power on the workload run
     - 63.6 mW at TT, 40.7 mW of it in the macros
     - run12 sign-off
   * - macro power from the kit view, without an addition
     - 4.20 to 4.22 mW per bank, 3.49 to 3.53 mW per table
     - run12 sign-off
   * - static IR drop by the sign-off ir check
     - 0.97% VDD, 0.94% VSS
     - run12 sign-off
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
already above the 1.5 mW per macro that the specification takes. The
project's own script ``scripts/check_ir.tcl`` checks the drop in the same
way. It takes the power of every instance from the table that the sign-off power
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
   * - sign-off ir check, kit macro power, 10.8 um straps
     - 0.97% (6.8 mV)
     - 0.94% (6.6 mV)
     - run12 sign-off
   * - own script, kit macro power, 10.8 um straps
     - 0.91% (6.4 mV)
     - 0.94% (6.6 mV)
     - run12 final database
   * - margin to 2%, sign-off ir check
     - 1.03 points (7.2 mV)
     - 1.06 points (7.4 mV)
     - run12

In run12 VDD peaks at the wclk tap of bank 4 and VSS at a clk_core leaf
buffer (clkbuf_leaf_18) in both checks, and the project's script reads 0.06
points less than the ir check on VDD and the same on VSS. The drop with 1.5 mW per macro, as the specification
takes it, has not been computed. Current density is not judged by either
check. The figures assume that the chip holds every point of the M9 straps at
the supply. A chip grid that reaches the straps at fewer points adds drop
inside the block that the figures do not contain.

Items of signoff/pending
========================

.. list-table::
   :header-rows: 1
   :widths: 18 42 26 14

   * - Key
     - Figure
     - Action
     - State
   * - ``utilization``
     - placed projection of 58.9% with the flow's 16% allowance (12,101 um2
       placed in run10, whose placement run11 and run12 reuse), against the
       band of 49 to 55%. The routed run12 block is at 54.2%, which the
       project's cell check judges.
     - the outline stays as fixed at RTL freeze
     - open

CI time is not listed. The dry runs of release 1.2's CI took 16.0
minutes at cacad12, beside run09's detailed routing, and 9.3 minutes at
7055273.

Other open points
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - State
   * - surviving mutants
     - On release 1.2's RTL the mutant check catches 27 of 30 and 18 of 20
       in control, with coverage at 99.4% of lines and 98.6% of branches
       (run12 sign-off). Survivors 17, 21, 26, 93 and 100 are proved
       equivalent from the zero state by ``scripts/prove_mutants.sh`` (6 of
       6 checks in run12's project checks). Survivor 0, which made the
       first port status snapshot after an AHB reset count as valid, is
       killed by the reset_rad run's case of a port that moves during an
       AHB reset (cacad12).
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
