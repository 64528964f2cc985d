=============================
Halmstad-XC integration notes
=============================

Halmstad-XC sits between the modem and drop cluster and the hub fabric. Its
eight ingress ports on the west edge take slot words from the cluster, its
eight egress ports on the east edge return them to the cluster's transmit side,
and its AHB-Lite slave on the north edge is served by the fabric. The block is
one flat level, ``halmstad_xc``, in ASAP7 with ten fakeregfile_128x64 macros.
The ports and registers are specified in Halmstad-XC ports and registers, and
the design in the Halmstad-XC plan.

The routed database of release 1.2 is that of run12, an eco at e91ff66 on
the routed database of run11, which is the RTL of da9927c placed in run10
from a clean clone of 943e3a4 and built from the clock stage to detailed
routing at 3ec977a. Release 1.2 replaces release 1.1 (run07, tag v1.1). It
saturates the event counters, reads 2 as the revision in ID and mends
findings G1 to G8 of the Halmstad-XC design review. Figures that depend on
the layout are taken from run12 wherever it measured them, and from an
earlier run, which is named, where it did not. Every table that holds them
has a Run column. On run12 the sign-off command passes (SIGNOFF PASS) and
the project's checks pass 6 of 6, so release 1.2 is signed off. The open
points are listed in Halmstad-XC remaining risks at hand-off.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 30 28

   * - Clock
     - Frequency
     - Source
     - Pin
     - Relation
   * - clk_core
     - 1.0 GHz
     - hub clock generator
     - north end of the west edge, beside rst_core_n, M4
     - main clock of the block
   * - clk_rad
     - 500 MHz
     - modem and drop cluster
     - west edge, middle, between the pins of ports 3 and 4, M4
     - asynchronous to clk_core, within 5,000 ppm of half of it
   * - hclk
     - 250 MHz
     - fabric
     - north edge, middle of the AHB-Lite pins, M5
     - asynchronous to both

Timing is closed at these frequencies. The read-phase windows are derived for
a ratio of two between clk_core and clk_rad and hold while clk_rad is within
5,000 ppm of half of clk_core on either side. At 5,000 ppm the reads of a grid
drift by at most 0.32 slot times against the writes by its end, inside the
windows' allowance of one core cycle for each latency, and the testbench's
drift runs take both ends of that range. A clk_rad further below half of
clk_core is not supported. Every crossing inside the block goes through a
synchronizer, a Gray pointer or a handshake, and the chip needs no phase
relation between the three clocks.

hclk may stop at any time. Traffic continues with the active table, a pending
swap applies at its grid and is reported once hclk runs again, and a core
reset completes its reload only once hclk runs, with every output idle until
then. While hclk is stopped, a counter or a port's count of quarantine causes
that moves by a multiple of four sets no IRQ_STATUS bit, and a rad reset that
ends within the stop shows neither in RAD_RESET nor in QUARANTINE, nor need
the first start words after it. After a stop, software reads PORT_STATUS and
the counters once hclk has run 10 cycles.

Slip-free operation needs clk_core at or above twice clk_rad, because a grid
takes exactly 128 core cycles. When the cluster's clock runs faster than half
the hub clock, the block drops one whole output grid on every port from time
to time, counts a slip and raises the SLIP interrupt. At 100 ppm this happens
about once in 350 grids (every 40 to 50 us). Where both clocks come from free
running sources, the hub clock should be the one set to run high.

In shift mode every clock pin carries a shift clock of up to 100 MHz under its
own name (section Scan).

Clock latency
-------------

Each clock is buffered inside the block from its own pin. clk_core runs from
its pin at the north end of the west edge on a trunk on M6 and M7 to the middle
of the macro area, where its balanced tree starts. The port budgets count from
the mean clock arrival at the port registers, not from the clock pin. The
chip's clock tree must therefore take the block's balanced latency as the
insertion delay behind each clock pin and balance its own sinks at the other
end of each interface against it. The Liberty views carry these latencies in
their arcs.

The figures below are from the project's clock check
(``scripts/check_clock.tcl``) on the final run12 database, at SS with the 5%
late derate and extracted parasitics, measured from the clock's own pin. The
balanced latency is the mean over the flops without a skew offset, and the skew
is the spread among them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 14 14 18

   * - Clock
     - Flops
     - Balanced latency
     - Earliest flop
     - Latest flop
     - Skew
     - Run
   * - clk_core
     - 5860
     - 295.9 ps
     - 287.1 ps
     - 321.4 ps
     - 34.3 ps
     - run12
   * - clk_rad
     - 5186
     - 235.8 ps
     - 218.2 ps
     - 262.3 ps
     - 44.1 ps
     - run12
   * - hclk
     - 2352
     - 173.2 ps
     - 164.5 ps
     - 186.4 ps
     - 21.9 ps
     - run12

The specification limits the clk_core insertion delay to 350 ps from its pin
and the skew among flops without an offset to 80 ps. The plan holds the
clk_core balanced latency to 310 ps (Halmstad-XC plan, section Latency
budget), which run12 meets by 14.1 ps. The insertion delay of clk_core, over
all of its 5,942 sinks, runs from 245.7 ps at table 0 rclk to 321.4 ps. The
macro clock pins and the loop flops carry the offsets of the skew schedule
(Halmstad-XC skew schedule). In run12 every macro clock pin and loop flop
lies within 15 ps of its intended latency. The port registers carry no
offset. Latencies at FF are shorter and are not recorded.

Resets
======

Each domain has its own active-low reset pin beside its clock pin (rst_core_n,
rst_rad_n and rst_ahb_n). A reset is asserted asynchronously and released
inside the block through a two-flop synchronizer on its own clock.

At power-on all three must be asserted together, because the egress FIFO
pointers have no reset and are cleared by the flush that a core or rad reset
starts. The release order is free. After power-on each reset may be asserted
alone at any time and for any length, one clock cycle included. Both clk_core
and clk_rad must run for a core or rad reset to complete, because the flush is
a handshake between them. Once both domains are out of reset the flush takes
about 30 ns, and the core then waits up to one grid (128 ns) for the next grid
start. No port accepts a transfer while the logic behind it is in reset.

After rst_ahb_n rises, the first address phase that is served is the one on
the third rising hclk edge. Earlier transfers end OKAY without effect and
read 0, so a STATUS read there shows RELOAD_BUSY, CORE_BUSY and RAD_RESET
clear and must not be taken for step 1 of the software sequence. GRID,
the counters and PORT_STATUS end in ERROR for a few cycles more, and the first
PORT_STATUS values can be older than the AHB reset (Halmstad-XC ports and
registers, section Resets at the ports). Writes to the table, the standby
capacities, the standby offsets and SWAP end in ERROR until STATUS shows
RELOAD_BUSY and CORE_BUSY clear.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What software must do afterwards
   * - rst_core_n
     - Nothing, unless a swap was pending. Traffic resumes at the next grid
       with the same table. A pending swap is reported as SWAP_REFUSED and
       can be requested again. If SWAP_DONE was reported just before, read
       PORT_STATUS: a port that the swap released may be quarantined again
       (section Software sequence).
   * - rst_rad_n
     - The port offsets are new and every port is quarantined. Run the software
       sequence below again from the wait for lock.
   * - rst_ahb_n
     - Interrupt enables, TABLE_MASK, the standby capacities and the standby
       offsets are back at their reset values. Write them again before the
       next swap, or the swap will load capacities of 0 and release only the
       ports at offset 0. A pending swap was dropped without a report.
   * - rst_core_n and rst_ahb_n overlapping
     - Both sides reload the reset values, index 0 and capacities of 0, so
       every output is idle until the next swap. CORE_BUSY stays set until
       the AHB side has left its reset and answered. Write the standby
       registers and the table again and run the software sequence from
       step 5.

In scan_mode the synchronizers are bypassed and each reset pin drives every
flop of its domain directly. The reset pins must then be held high through
shift and capture, and moved only between shift bursts.

Software sequence
=================

#. Wait until STATUS shows RELOAD_BUSY, CORE_BUSY and RAD_RESET clear.
#. Wait until PORT_STATUS shows LOCKED for every port that carries traffic.
#. Read each port's OFFSET k.
#. Compute the table off line. For every source port p and slot s set the
   PHASE that the plan gives for t = k + s (section Read phase and windows),
   use no forbidden pair of source slot and output slot, and keep every bank
   at two requests or fewer in every output slot.
#. Write the standby table through the TABLE window, using TABLE_MASK or
   halfword writes for partial changes. Write STANDBY_CAP for each output
   and STANDBY_OFFSET for each port, with the offsets read in step 3. After a
   swap the standby macro holds the previous table, so every entry that
   differs from it must be written.
#. Read GRID and write SWAP with a grid a few grids ahead. GRID + 2 is
   accepted if SWAP is written within about 100 ns of the GRID read, and
   GRID + 8 allows about 0.8 us.
#. Poll STATUS until SWAP_PENDING is 0, or wait for the SWAP_DONE or
   SWAP_REFUSED interrupt. After SWAP_REFUSED, go back to step 6 without
   delay, as soon as STATUS shows CORE_BUSY clear.
#. Wait 10 hclk cycles after SWAP_PENDING has read 0, then read PORT_STATUS.
   The release reaches a port at most 10 clk_rad cycles (20 ns) after the
   timer edge that starts grid G, SWAP_PENDING clears no earlier than 19 ns
   after that edge, and PORT_STATUS shows the ports as they were up to 36 ns
   before the read, so an earlier read can still show QUARANTINED for a
   released port. A port that is still QUARANTINED after the wait has changed
   its offset since step 3, and the sequence is run again from step 2.

A swap releases a quarantined port only if its offset is still the one written
to STANDBY_OFFSET, so a table is not applied to a port at another offset.
From output grid G + 2 on, every valid word of a released port is carried.

A core reset up to about 11 ns after the timer edge that starts grid G
undoes a swap that applied there. The block reports SWAP_REFUSED, the old
table stays active, and a port that the swap had released is quarantined
again, so software repeats the sequence from step 6. A core reset after hclk
has taken SWAP_DONE and before the release is committed, which is the case
for a reset up to 3 ns after hclk took SWAP_DONE and may be the case up to
8 ns after it (22 to 32 ns after the timer edge, plus the core's lag), leaves
the swap standing with the released ports quarantined again. Software then
sees QUARANTINED 1 in step 8, writes the active table into the standby
macro, which now holds the previous one, and requests the swap again
(Halmstad-XC design review, D3).

After a port restarts at another offset, its words from before the restart
leave at most once, and never under the
table of a swap whose grid starts at or after the quarantine. A swap blocks
every port that is quarantined by the timer edge that starts its grid,
whether or not it releases the port, until the release has cleared the
port's bank (Halmstad-XC design review, E2, E4, F1 and F2). A swap applies its table to every port that is not quarantined
at that edge, so the table must be made for such a port's offset at that
edge. A restart that software plans for grid G must therefore reach the port
in timer grid G - 1 or earlier.

Interrupts
==========

ahb_irq is a level, active high and synchronous to hclk. It is the OR of the
IRQ_STATUS bits enabled in IRQ_ENABLE. A cause is cleared by writing 1 to its
IRQ_STATUS bit, and the matching counter tells how many events occurred.
From release 1.2 a counter holds at 0xFFFF, which reads as at least 65,535
events, and a held counter sets no further bit until its domain's reset
clears it. Release 1.1's counters wrap. Software tells the two apart by the
revision in ID (1 or 2).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cause
     - Meaning for the system
   * - CONFLICT
     - the active table reads a bank more than twice in a slot, which means
       the table is wrong
   * - SLIP
     - clk_core ran below twice clk_rad and one output grid was dropped
   * - CRC_ERR, ALIGN_ERR
     - an ingress port received a damaged or misframed grid
   * - UNDERRUN
     - an egress FIFO ran empty inside a grid, which normal operation never
       causes
   * - SWAP_DONE, SWAP_REFUSED
     - outcome of a swap request
   * - QUARANTINE
     - a port's offset changed, also again on a port that is quarantined
       already, a release was withdrawn, or the rad domain was reset, and a
       new table is needed

Pins
====

Pins are placed by ``flow/floorplan.tcl`` in port order along the height of
the core. clk_core and rst_core_n sit at the north end of the west edge, and
the ig\_ buses of port 0 follow them. On the east edge port 0 is at the north
end. The abstract measures 196.128 x 153.36 um and has 1,816 pins, VDD and
VSS included (run12).
The LEF view gives every pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 10 8 62 20

   * - Edge
     - Layer
     - Pins, from north to south or from west to east
     - Count
   * - west
     - M4
     - clk_core and rst_core_n, ig\_ buses of ports 0 to 3, clk_rad and
       rst_rad_n, ig\_ buses of ports 4 to 7
     - 844
   * - east
     - M4
     - eg\_ buses of ports 0 to 7
     - 840
   * - north
     - M5
     - first half of the AHB-Lite pins, hclk and rst_ahb_n, second half, all
       at the middle of the edge
     - 96
   * - south
     - M5
     - scan_en, scan_mode, then scan_in[i] and scan_out[i] by chain, at the
       middle of the edge
     - 34

Every ig\_ and ahb\_ input is registered next to its pin and every eg\_ and
ahb\_ output comes from a register. No path runs through the block from input
to output. The LEF closes every layer that the block uses, M1 to M9, apart
from its pins, and no chip wire can cross the block.

Port timing
===========

The budgets below are those of the constraints (constraints/func.sdc and
constraints/shift.sdc) and of the port entries of the sign-off configuration.
Each counts from the mean clock arrival at the block's port registers. The
column left inside the block is the plan's derivation (section Port timing),
after the setup uncertainty of the clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 22 18

   * - Pins
     - Clock
     - Modes
     - Input delay, max and min
     - Output delay, max and min
     - Left inside the block
   * - ig\_
     - clk_rad
     - func, shift
     - 0.8 ns, 0.1 ns
     - none
     - 1.14 ns to the port register
   * - eg\_
     - clk_rad
     - func, shift
     - none
     - 0.9 ns, 0 ns
     - 1.04 ns from the output register
   * - ahb\_
     - hclk
     - func, shift
     - 2.0 ns, 0 ns
     - 2.0 ns, 0 ns
     - 1.88 ns
   * - scan_in, scan_out
     - clock of the flop at the pin's end of the chain
     - func
     - 0.2 ns, 0 ns
     - 0.2 ns, 0 ns
     - pins held steady
   * - scan_in, scan_out
     - clock of the flop at the pin's end of the chain
     - shift
     - 2.0 ns, 0 ns
     - 2.0 ns, 0 ns
     - about 7.9 ns
   * - rst_core_n, rst_rad_n, rst_ahb_n
     - own clock, at 0 ns
     - func
     - max delay 1.0 ns, no hold check
     - none
     - 1.0 ns to the two synchronizer flops
   * - rst_core_n, rst_rad_n, rst_ahb_n
     - own clock, at 0 ns
     - shift
     - max delay 5.0 ns, no hold check
     - none
     - 5.0 ns to every flop of the domain

Every input, the clocks included, is driven by a BUFx4_ASAP7_75t_L and every
output carries 10 fF, in both modes. scan_en and scan_mode are held by case
analysis (0 in func, 1 in shift) and are not timed. In func the scan pins only
have to be steady. The clock periods are 1.0, 2.0 and 4.0 ns in func and
10 ns for all three clocks in shift. Setup uncertainty is 30, 60 and 120 ps
(clk_core, clk_rad, hclk) and hold uncertainty 8 ps, in both modes. Timing
uses 5% OCV on cells and nets, 10% on the macros, SS (0.63 V, 100 C) for
setup and FF for hold.

The constraints source ``/opt/signoff/sdc.tcl`` for at_mean_arrival, which
names the port register nearest the mean clock arrival as the reference pin of
each budget. A chip-level flow must provide that procedure or replace each call
by the latency it returns on the routed block.

The final timing reports of the flow time every port path with the block's
own paths. The figures below are from run12, routed and with extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, whole block
     - func
     - shift
     - Run
   * - setup WNS at SS
     - +64.3 ps
     - +324.3 ps
     - run12
   * - hold WNS at SS
     - +29.7 ps
     - +29.7 ps
     - run12
   * - hold WNS at FF
     - +8.3 ps
     - +7.2 ps
     - run12

The worst setup path in func runs from the scheduler's request register
g_request[0].entry[15] to the crossbar's second_pending_q[7] and passes no
macro. The worst hold paths at FF are scan links, inside ingress 5's pin_crc_q
in func and inside align_err_gray in shift. None of them touches a port. The
slack of each interface alone was not recorded in run12. The boundary report
of the hand-off views gives the worst slack at the ports of a chip top through
the Liberty models (section Hand-off views).

Power
=====

The block has one supply, VDD and VSS, with no power gating or retention.
Its supply pins are the straps on M8 (horizontal) and M9 (vertical) that
run across the core, VDD and VSS side by side in pairs. The chip's grid must
connect to the M9 straps. Routing inside the block uses M1 to M7. In run12
the abstract has 14 M8 and 18 M9 pin shapes for each of VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Flow
     - Strap width
     - VDD to VSS spacing
     - Pitch of a pair
     - Offset
   * - run04 (flow 3688dec)
     - 1.6 um
     - 2.0 um
     - 21.6 um
     - 4.0 um
   * - run05 on (flow a308de8 on)
     - 1.6 um
     - 2.0 um
     - 10.8 um
     - 2.0 um

Static IR drop
--------------

The specification allows 2% of the 0.7 V supply (14 mV) on each rail. This is
the block's own share, from its M9 pins to the cells, and the drop of the
chip's grid up to those pins comes on top of it. The two must fit the chip's
total together. The limits give no macro power, so the power and ir checks
of the sign-off command take the power of each macro from the kit's view
alone. The project's own script ``scripts/check_ir.tcl`` checks the drop in
the same way, and is part of ``scripts/run_checks.sh`` and of ``make
signoff``.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Assumption
     - Value
     - Run
   * - supply
     - 0.7 V nominal on VDD, 0 V on VSS
     - all
   * - activity
     - the testbench's workload run (test=workload, seed=1)
     - all
   * - power of each instance
     - the sign-off power check's table of instances on the final database
       (power/instances.tsv in the sign-off run's folder), 63.6 mW in all,
       40.7 mW of it in the macros
     - run12
   * - macro power
     - the kit view's own power on the workload, about 4.2 mW per slot bank
       and 3.5 mW per table macro, with nothing added. The specification
       takes 1.5 mW per macro, which makes the figure conservative.
     - run12
   * - sources
     - every point of the M9 straps of each net, as if the chip's grid held
       them at the supply
     - all
   * - resistance
     - the platform's wire and via values. The platform gives none for M8
       and M9, which take M7's sheet resistance.
     - all

The results below were taken on run04, with the straps at a 21.6 um pitch,
and on run12, with the straps at a 10.8 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Result
     - VDD
     - VSS
     - Run
   * - ``scripts/check_ir.tcl``, kit macro power
     - 1.84%
     - 1.75%
     - run04 final database
   * - ``scripts/check_ir.tcl``, kit macro power
     - 0.91% (6.4 mV)
     - 0.94% (6.6 mV)
     - run12 final database
   * - sign-off ir check, kit macro power
     - 0.97% (6.8 mV)
     - 0.94% (6.6 mV)
     - run12 sign-off
   * - sign-off ir check with 5.57 mW per macro (the kit's 4.07 mW and 1.5 mW
       added by the former limits)
     - 2.53% (17.7 mV)
     - 2.41% (16.9 mV)
     - run04 sign-off

In the run04 sign-off the drop peaked at the clock tap buffers of bank 1,
between the north macros, which drew their current along M7 from the last M8
pair 14 um below the north row. The 10.8 um pitch brings that pair within 5 um
of the row. In run12 the drop peaks at the wclk tap of bank 4 on VDD and at
a clk_core leaf buffer (clkbuf_leaf_18) on VSS. A chip grid that touches the
M9 straps at fewer points than the whole strap adds drop inside the block
that these figures do not contain.

Scan
====

The block has 16 scan chains from scan_in[i] to scan_out[i], each within one
clock domain. Chains are numbered by domain in the order clk_core, clk_rad,
hclk, and their number per domain follows the domain's share of the flops.
The lengths within a domain differ by one flop at most.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 32 20

   * - Chains
     - Domain
     - Shift clock pin
     - Length (flops)
     - Run
   * - 0 to 6
     - clk_core
     - clk_core
     - 847 or 848
     - run12
   * - 7 to 12
     - clk_rad
     - clk_rad
     - 864 or 865
     - run12
   * - 13 to 15
     - hclk
     - hclk
     - 784
     - run12

The placement stage (``flow/scan_stitch.tcl``) writes the chain list of each
build to build/flow/halmstad_xc/reports/scan_chains.txt, with the domain,
length, first and last flop of each chain, and the clock stage
(``flow/scan_reorder.tcl``), which orders each chain leaf by leaf, writes it
again with the new first and last flops. ``scripts/check_scan.sh`` reads
that list and flushes every chain in a simulation of the routed netlist. The
list is not among the hand-off views and must be taken from the build of the
same run. At 100 MHz the longest chain loads in about 8.7 us.

In shift mode scan_mode and scan_en are 1, and each chain shifts on its
domain's clock pin. In capture scan_en is 0 and scan_mode stays 1. The clock
gates are transparent while scan_en is high, the reset synchronizers pass
their pins straight through in scan_mode, and no chain ends on the first flop
of a synchronizer. Only the func and shift modes are timed, and capture has no
timing of its own.

The ten macros are not on any chain and have no built-in test. The table
macros cannot be read back over AHB, so they and the banks are covered by
functional traffic.

Hand-off views
==============

``make views`` writes every view into build/flow/halmstad_xc/views from the
routed database, and builds the database first if it is missing. Each file
also has its own make target under that folder.

.. list-table::
   :header-rows: 1
   :widths: 12 28 24 36

   * - View
     - File
     - Written by
     - Contents
   * - GDS
     - halmstad_xc.gds
     - ``make final`` (flow/stream.py in KLayout), copied by ``make views``
     - layout of the routed block with fill. The ten macro cells are empty,
       because the kit has no layout for fakeregfile_128x64.
   * - LEF
     - halmstad_xc.lef
     - flow/views.tcl
     - abstract with the signal pins, the M8 and M9 supply pins and every
       used layer closed
   * - Liberty
     - halmstad_xc_SS.lib, halmstad_xc_FF.lib
     - flow/views.tcl, one OpenROAD session per corner
     - timing model of the block in func mode at SS and at FF
   * - netlist
     - halmstad_xc.v
     - flow/views.tcl
     - Verilog of the routed block with scan, without fill, decap and taps
   * - SPEF
     - halmstad_xc_SS.spef, halmstad_xc_FF.spef
     - flow/views.tcl
     - parasitics of the routed block
   * - SDC
     - halmstad_xc_func.sdc, halmstad_xc_shift.sdc
     - copied from constraints/
     - constraints of the func and shift modes

The Liberty models are written from the func constraints without the driving
cell on the inputs, because the timing model would otherwise count that
driver into every arc from an input, the clock pins included. Each corner is
written in a session of its own with only that corner's libraries loaded, so
the FF model does not take SS clock-to-output delays. There is no model of
the shift mode. ASAP7 has one set of extraction rules, so the SS and FF SPEF
files hold the same parasitics.

The macros have only a typical Liberty view, which stands in at SS and at FF
with a 10% derate. Every arc of the block's Liberty that passes a macro, and
every figure above that includes a macro, is therefore an estimate.

``tests/open_views.sh`` reads the views as an integrator would. It fails when
a view is missing or empty. It builds a chip top that only instantiates the
block from the netlist's port list and gives it the clocks and port budgets
of the func mode. In OpenROAD, one session per corner, it reads the abstract
with the platform's LEF, counts the pin shapes by layer and the obstructions,
requires a VDD and a VSS pin, and times the chip top through the block's
Liberty model with slew and capacitance violations listed. In Yosys it reads
the netlist against the cell and macro Liberty files and checks its
hierarchy. The script needs the platform's TECH_LEF, STD_LEFS, STD_LIBS,
CTS_LIBS_SS and MACRO_LIB in its environment, and ``make signoff`` does not
run it. On the views of run12 it read every view and reported these figures:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Check on the run12 views
     - Result
   * - abstract in OpenROAD
     - 196.128 x 153.36 um, 1,816 pins, 14 M8 and 18 M9 pin shapes for each
       of VDD and VSS
   * - worst slack at the chip top's ports, SS model
     - setup +826.0 ps, hold +80.1 ps
   * - worst slack at the chip top's ports, FF model
     - setup +967.7 ps, hold +48.9 ps
   * - netlist in Yosys
     - 83,189 cells

Rebuilding the routed database
==============================

The routed database is built from a clean checkout by make, with the installed
tools (Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog and
``signoff``) and the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``.
A stage reruns only when its inputs or settings change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Result
   * - ``make place``
     - synthesis, floorplan, power grid, scan insertion and placement
   * - ``make cts``
     - clock trees with the skew schedule, hold repair in shift and func mode
   * - ``make route``
     - global routing with skew schedule steps, setup repair in func mode
       and hold repair in both modes, then detailed routing
   * - ``make eco``
     - skew schedule steps, taps for scheduled flops on plain leaves and
       hold repair in both modes on the routed and extracted database,
       routing of the changed nets, and hold repair again on the extraction
       of that routing
   * - ``make final``
     - fill, the final database, SPEF, GDS, the timing reports of both modes
       and a picture
   * - ``make views``
     - the hand-off views
   * - ``make signoff``
     - ``make final`` and ``make views``, then ``signoff run`` and the
       project's own checks. It fails unless the verdict is SIGNOFF PASS.

The eco stage's route step replaces each changed net by a new net of the
same name that takes its pins, because the incremental global router does
not count a pin taken off a net and put back as a change and would leave
such a net without guides. It stops if a renewed net has no guide.

``make signoff THREADS=8`` is the command for a full rebuild. Its parts all
run even after one fails, apart from the views, and it prints the state of
each. It ends with "make signoff: signed off" only if the verdict is SIGNOFF
PASS and every project check passes, and with "make signoff: not signed off"
and a non-zero exit if any part fails. A project check whose miss is listed in
signoff/pending counts as open. The command then ends with "signed off, with
project items open as listed in signoff/pending" and exits with 0, but the
target is still missed and the block is not signed off. It leaves
the database, the views and every report. The project's IR check reads the
power table of that same sign-off run (build/signoff/full).

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Step
     - Time
     - Run
   * - whole CI run of release 1.2 from a clean clone, 5 of 5 steps,
       beside a sign-off run of 8 jobs
     - 9.3 min
     - CI dry run at 7055273
   * - whole CI run of release 1.2, 5 of 5 steps, 8 flow and 6 bench
       threads at lower priority, beside run09's detailed routing
     - 16.0 min
     - CI dry run at cacad12
   * - ``make final`` from a clean checkout, 8 threads and 14 for detailed
       routing
     - 1 h 26 min, of which 6 min up to placement
     - run10
   * - ``make final`` from the clock stage on, 8 threads and 14 for
       detailed routing
     - 1 h 16 min
     - run11
   * - global routing, schedule steps and repair
     - 8 min
     - run11
   * - detailed routing, 14 threads
     - 38 min, peak memory 31.2 GB
     - run11
   * - eco stage, router on the changed nets, 14 threads
     - 2.4 min for pin access and 12 min for four iterations, peak memory
       31.3 GB
     - run12
   * - ``make signoff`` after ``make final``: the views, ``signoff run``
       and the project's checks, 14 threads
     - 31 min (3, 21 and 7 min)
     - run11

An eco stage that adds cells or steps the schedule also routes, and its
router works over the whole die again. In run12 its four iterations left
270, 6, 1 and 0 markers. In the trial on run05's database and in run06,
before the tree's spacing rules were lifted during the eco route, an
iteration took 22 to 38 minutes and 29 to 32 GB on 10 to 14 threads. The
views take about 3 minutes on 14 threads when they are not yet built.
