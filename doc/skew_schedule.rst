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

An offset stays within 60 ps of the balanced latency, and an early offset is
set at most 45 ps early, so that the 15 ps tolerance stays inside the window.
A late offset L on clk_core must also keep the insertion limit of 350 ps,
which means B + L + 15 ps ≤ 350 ps for a balanced latency B. The plan holds B
to 310 ps (section Latency budget), and the schedule as built has no late
offset on clk_core, so every correction there is early.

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
the balanced latency. A leaf takes such a flop only while it drives at most
36 sinks, the clustering size of 30 and 6 more. Without a limit run09 moved
56 arbiter flops onto one leaf, whose clock slew then reached 142.5 ps at TT.
At the clustering size alone no leaf could take a flop, because the tree fills
every leaf to it, and run10 left the room flags of egress 3, 6 and 7 up to
20.5 ps late. A late offset would be built by a delay buffer on the
sink's own leaf net (insert_buffer with the sink as its only load), but the
schedule has none. The tree stage ends with a step for taps that no tree net
brings within the tolerance: a late tap moves to the latest tree net still
early for it, and an early tap takes BUFx2 delay buffers at its input, one a
round.

Placement parasitics misprice long wires, so the schedule is judged again
after global routing, on its parasitics: a tap more than 8 ps early takes a
delay buffer and a tap more than 8 ps late loses one, in up to four rounds,
each followed by incremental global routing. A late tap with no delay buffer
at its input is only reported. Sizing the tap or its feed and a repeater
halfway along a long feed were tried and judged by placement estimates, and
on a copy of run05's database after hold repair they made late taps later on
routed estimates as often as earlier (bank 2 wclk went from 13.0 to 18.7 ps
late in two rounds), so they are not used. The eco stage repeats the step on
the extracted parasitics for taps more than 15 ps off, in up to three rounds,
and routes the changed nets with the tree's spacing rules (CTS_NDR_*) lifted
while its router runs. With those rules on, the router flagged every clock pin
of a routed net (755 markers in run06).

Entries
=======

Every SRAM clock pin and every loop flop has an entry. The table below is
generated from the final database of run11 by ``scripts/schedule_paths.tcl``
(the worst setup slack at SS and hold slack at FF of the paths launched or
captured at each pin) and ``scripts/check_clock.tcl`` (the achieved latency),
joined by ``scripts/schedule_table.py``. The offsets and reasons come from
``flow/skew_schedule.tsv``. The schedule matches the routed tree where an
entry lies within 15 ps of intended and within 60 ps of the balanced
latency, which ``scripts/check_clock.tcl`` checks on the same database.

.. include:: skew_schedule_table.rst

Results
=======

On run11's final database, with the parasitics extracted from the routed
wires, the balanced latencies are 295.6 ps on clk_core, 235.8 ps on clk_rad
and 173.2 ps on hclk. Every one of the 20 SRAM clock pins and 52 of the 72
loop flops lie within 15 ps of their intended latency, and every entry lies
within 60 ps of the balanced latency. The other 20 loop flops, the
second_raddr_q flops of arbiters 4, 5 and 6 and one of arbiter 7, lie 15.2
to 19.5 ps late, so the schedule misses its tolerance there. That miss is
listed in the project's pending items.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 22 20

   * - Group (run11)
     - Pins
     - Intended (ps)
     - Achieved (ps)
     - Error (ps)
   * - table rclk
     - 2
     - 250.6
     - 245.7 and 264.5
     - -4.9 and +13.9
   * - bank rclk
     - 8
     - 265.6
     - 262.8 to 280.4
     - -2.8 to +14.8
   * - bank wclk
     - 8
     - 190.8
     - 193.0 to 195.4
     - +2.2 to +4.6
   * - table wclk
     - 2
     - 128.2
     - 135.1 to 138.3
     - +6.9 and +10.1
   * - room flags, table address and scheduler flags
     - 16
     - 295.6
     - 301.1 to 307.7
     - +5.5 to +12.1
   * - arbiter second_raddr_q
     - 56
     - 295.6
     - 300.1 to 315.1
     - +4.5 to +19.5

The arbiter flops have no tap. The clock stage left them at most 14.7 ps
late on placement estimates, after it had moved some of them onto
neighbouring leaves, which then drove up to 36 sinks and became later on
the routed wires. The eco stage steps only sinks behind a tap, and found
none to step in run11. Three layouts have missed the tolerance on loop
flops, each for its own cause: run09 with no limit on the sinks of a leaf
(one leaf of 79 sinks, the arbiter flops up to 53.7 ps late), run10 with the
limit at the clustering size (no leaf could take a flop, the room flags up
to 20.5 ps late) and run11 with six sinks more. Taps for late loop flops,
fed from the net above their leaf, were tried in the eco stage on run10's
routed database and moved them too little or made the other leaves on that
net later (the run10 record). Setup and hold are met on every path through
these flops.

run05 missed the tolerance on three SRAM clock pins (bank 1 rclk and both
table wclk pins) and run06 on two (bank 0 rclk and table 1 wclk, the two that
the eco stage of run07 corrected). The table wclk pins sit at the east ends of the
north and south macro rows, where the hclk tree has no net between its port
and its root whose arrival suits them. The last tree step, which moves a late
tap to the latest tree net still early for it and gives an early tap delay
buffers, put them at +6.5 and +7.5 ps after the tree of run07, on placement
parasitics.

In run11 the paths launched or captured at a scheduled pin keep at least
76.6 ps of setup slack at SS (active_idx to the read address of bank 4) and
11.2 ps of hold slack at FF (bank_wdata[3] to the write data of bank 0).
Both end at a macro and are estimates. The worst setup path of the block
(+62.5 ps) runs between registers and touches no scheduled pin.
