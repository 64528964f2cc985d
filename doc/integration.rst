=============================
Halmstad-XC integration notes
=============================

Halmstad-XC sits between the modem and drop cluster and the hub fabric. Its
eight ingress ports on the west edge take slot words from the cluster, its
eight egress ports on the east edge return them to the cluster's transmit side,
and its AHB-Lite slave on the north edge is served by the fabric. The ports and
registers are specified in Halmstad-XC ports and registers, and the design in
the Halmstad-XC plan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Clock
     - Frequency
     - Source and pin
     - Relation
   * - clk_core
     - 1.0 GHz
     - hub clock generator, northwest corner
     - main clock of the block
   * - clk_rad
     - 500 MHz
     - modem and drop cluster, west edge middle
     - asynchronous to clk_core, at most half of it
   * - hclk
     - 250 MHz
     - fabric, north edge middle
     - asynchronous to both

The block is specified for these frequencies. Timing is closed at a 1.0 ns
clk_core period, and the read-phase windows are derived for a ratio of two
between clk_core and clk_rad, within a tolerance of parts per million.

Slip-free operation needs clk_core at or above twice clk_rad, because a grid
takes exactly 128 core cycles. When the cluster's clock runs faster than half
the hub clock, the block drops one whole output grid on every port from time
to time, counts a slip and raises the SLIP interrupt. At 100 ppm this happens
about once in 350 grids (every 40 to 50 us). Where both clocks come from free
running sources, the hub clock should be the one set to run high.

Resets
======

Each domain has its own active-low reset pin, asserted asynchronously and
released inside the block through a synchronizer. At power-on all three must
be asserted, because the egress FIFO pointers have no reset and are cleared by
the flush that a core or rad reset starts. After that each reset may be
asserted alone at any time and for any length, one clock cycle included, and
the release order is free.

After rst_ahb_n rises, the first address phase that is served is the one on the
third rising hclk edge. Earlier transfers end OKAY without effect. GRID, the
counters and PORT_STATUS end in ERROR for a few cycles more, and the first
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
       must be requested again at once, because a port may already have been
       released for it (section Software sequence).
   * - rst_rad_n
     - The port offsets are new and every port is quarantined. Run the software
       sequence below again from the wait for lock.
   * - rst_ahb_n
     - Interrupt enables, TABLE_MASK, the standby capacities and the standby
       offsets are back at their reset values. Write them again before the
       next swap, or the swap will load capacities of 0 and release only the
       ports at offset 0. A pending swap was dropped without a report.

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
#. Read PORT_STATUS. A port that is still QUARANTINED has changed its offset
   since step 3, and the sequence is run again from step 2.

A swap releases a quarantined port only if its offset is still the one written
to STANDBY_OFFSET, so a table is not applied to a port at another offset.
From output grid G + 2 on, every valid word of a released port is carried.

A core reset just after a swap has taken effect can undo the swap while a port
has already been released for it. The block then reports SWAP_REFUSED, and the
port carries traffic under the old table, which was made for its previous
offset, until the swap is requested again. After a SWAP_REFUSED, a port that
was quarantined before the request and now reads QUARANTINED 0 shows this
case. The block does not prevent it.

Interrupts
==========

ahb_irq is a level, active high and synchronous to hclk. It is the OR of the
IRQ_STATUS bits enabled in IRQ_ENABLE. A cause is cleared by writing 1 to its
IRQ_STATUS bit, and the matching counter tells how many events occurred.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cause
     - Meaning for the system
   * - CONFLICT
     - the active table reads a bank more than twice in a slot, so the table
       is wrong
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
     - a port's offset changed or the rad domain was reset, so a new table is
       needed

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins, in order
     - Timing
   * - west
     - ig\_ buses, port 0 at the north end, clk_rad and rst_rad_n at the
       middle
     - input 0.8 ns max, 0.1 ns min against clk_rad
   * - east
     - eg\_ buses, port 0 at the north end
     - output 0.9 ns against clk_rad
   * - north
     - clk_core and rst_core_n at the west end, AHB-Lite, hclk and rst_ahb_n
       at the middle
     - input and output 2.0 ns against hclk
   * - south
     - scan_en, scan_mode, scan_in[15:0], scan_out[15:0]
     - 2.0 ns in shift mode and 0.2 ns in func, against the clock of the
       chain

The port budgets are met against the clock as it arrives at the block's port
registers, with a BUFx4_ASAP7_75t_L driving each input, clocks included, and
10 fF on each output. In func the scan pins must be held steady. The reset
pins are asynchronous in func. In shift they reach all flops of their domain
directly, so the tester must change them only between shift bursts. The Liberty
view carries the block's own clock insertion delay (at most 350 ps on
clk_core), and the chip's clock tree must balance against it. Every port is
registered next to its pin, so no path runs through the block from input to
output.

Power
=====

The block has one supply, VDD and VSS, with no power gating or retention. Its
supply pins are the M8 and M9 straps that run across it, and the chip's grid
connects to them from above. Routing inside the block uses M1 to M7 only. The
block's own static IR drop is held under 2% per rail from those pins, counting
1.5 mW for each of its ten macros. The chip's grid adds its own drop up to the
pins, and the two must fit the chip's total.

Scan
====

The block has 16 scan chains from scan_in[i] to scan_out[i], each within one
clock domain. In shift mode scan_mode and scan_en are 1 and each clock pin
carries up to 100 MHz. The chains of a domain shift on that domain's clock
pin, and the chain list written with the netlist gives the domain and length
of each. In run01 there were 8 chains of 729 or 730 flops on clk_core, 6 of
835 or 836 on clk_rad and 2 of 815 on hclk. In scan_mode the reset pins
drive the flops directly, so they must be held high during shift and capture.
The clock gates are transparent while scan_en is high.

The ten macros are not on any chain and have no built-in test. The table
macros cannot be read back over AHB, so they and the banks are covered by
functional traffic.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with pins, obstructions and the M8 and M9 supply pins
   * - Liberty
     - timing model of the block at SS and FF
   * - netlist
     - Verilog of the routed block with scan
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the func and shift modes

``make views`` writes every view into build/flow/halmstad_xc/views from the
routed database, and ``make signoff`` rebuilds the database, the GDS and the
views from a clean checkout before it runs the sign-off command and the
project's checks.

The Liberty models are written from the func constraints without the driving
cell on the inputs, because the timing model would otherwise count that
driver into every arc from an input, the clock pins included. Each corner is
written in an OpenROAD session of its own with only that corner's libraries
loaded, so the FF model does not take SS clock-to-output delays. ASAP7 has one
set of extraction rules, so the SS and FF SPEF files hold the same parasitics.

The constraints source ``/opt/signoff/sdc.tcl`` for at_mean_arrival, which
sets the port budgets against the mean clock arrival at the port registers.
A chip-level flow must provide that procedure or replace each call by the
latency it returns on the routed block.

The macros have only a typical Liberty view, so the timing in the block's
Liberty and SPEF-based figures that include a macro are estimates.
