==========================
Halmstad-XC skew schedule
==========================

The skew schedule sets the clock latency of every SRAM clock pin and every
loop flop of Halmstad-XC. All other flops take the balanced latency of their
clock tree. The flow reads the schedule from ``flow/skew_schedule.tsv``, one
row for each pin pattern, with its clock, its offset in ps and its reason, and
the clock tree stage builds it after tree synthesis and ahead of timing repair.

Latency
=======

Latency is the late arrival of the rising clock edge at a pin, at SS with the
5% late derate of the constraints, measured from the clock's own pin. The
balanced latency of a clock is the mean latency of its flops that have no
entry, taken on the same database. The intended latency of an entry is the
balanced latency plus its offset, and the achieved latency must lie within
15 ps of it.

An offset stays within 60 ps of the balanced latency. A late offset L on
clk_core must also keep the insertion limit of 350 ps, which with the 15 ps
tolerance and the derate means L ≤ 318 ps - B for a balanced latency B. The
balanced latency of clk_core is 313 ps or more (section Results), which leaves
no useful late offset, so clk_core takes none and every correction there is
early.

Construction
============

Each macro clock pin is taken off the net before tree synthesis and driven
afterwards by a tap buffer of its own beside the pin, because the pin loads
25 fF. The tap buffer is fed from the tree net whose arrival, plus the delay of
the tap buffer and its wire, lands nearest the intended latency. A tap more
than 40 um from that net, or on the clock pin's own net, gets a feed buffer at
the net, so that the tree above sees one small pin and keeps its balance. The
tap buffer is then sized between BUFx24 and BUFx8 to close the remaining
difference. A flop with an early offset gets a tap buffer in the same way.

A flop with an offset of 0 that the tree leaves more than 8 ps from the
balanced latency is moved to the neighbouring leaf net whose flops sit nearest
the balanced latency. A late offset would be built by a delay buffer on the
sink's own leaf net (insert_buffer with the sink as its only load), but the
schedule has none.

Entries
=======

The achieved column is measured on the routed database and filled in there.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 10 10 32

   * - Sinks
     - Clock
     - Offset (ps)
     - Intended (ps)
     - Achieved (ps)
     - Reason
   * - table0 and table1 rclk
     - clk_core
     - -60
     - B - 60
     -
     - table read data reach the arbiters and the FIFO write enables in one
       cycle, the least setup slack of the block
   * - bank0 to bank7 rclk
     - clk_core
     - -30
     - B - 30
     -
     - read address hold at FF, paid from the read address setup slack
   * - bank0 to bank7 wclk
     - clk_rad
     - -60
     - B - 60
     -
     - write data and address hold at FF from the port registers
   * - table0 and table1 wclk
     - hclk
     - -60
     - B - 60
     -
     - write data, mask and address hold at FF from the AHB registers
   * - room flags (8)
     - clk_core
     - 0
     - B
     -
     - start of the stall loop, no path needs an offset
   * - slot counter and table address (table_raddr, 6)
     - clk_core
     - 0
     - B
     -
     - no path needs an offset
   * - word1_q (merged with word0_valid_q by synthesis)
     - clk_core
     - 0
     - B
     -
     - no path needs an offset
   * - ready_q
     - clk_core
     - 0
     - B
     -
     - end of the stall loop, no path needs an offset
   * - arbiter second_raddr_q (56)
     - clk_core
     - 0
     - B
     -
     - no path needs an offset

Results
=======

run04 (flow commit 3688dec) built the schedule on the frozen RTL. With
placement parasitics after the tree, the balanced latencies at SS were
313.2 ps on clk_core, 256.5 ps on clk_rad and 177.1 ps on hclk. Eighteen of
the twenty SRAM clock pins were within 15 ps of intended, and every loop flop
within 7.8 ps. Table 0 wclk was 15.8 ps early and table 1 wclk 17.1 ps late.
The two tables sit at the east ends of the north and south macro rows, and the
hclk tree reaches them from the middle of the north edge at very different
depths, so the tap search finds no tree net whose arrival suits both.

The achieved latencies on the routed database are written by
``scripts/check_clock.tcl`` to ``runs/skew_schedule_achieved.tsv``. The file
in the repository still comes from run02 before routing, because run04 had
not finished routing when it was last committed.
