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
the balanced latency. A late offset would be built by a delay buffer on the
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
generated from the final database of run05 by ``scripts/schedule_paths.tcl``
(the worst setup slack at SS and hold slack at FF of the paths launched or
captured at each pin) and ``scripts/check_clock.tcl`` (the achieved latency),
joined by ``scripts/schedule_table.py``. The offsets and reasons come from
``flow/skew_schedule.tsv``. The schedule matches the routed tree where an
entry lies within 15 ps of intended and within 60 ps of the balanced
latency, which ``scripts/check_clock.tcl`` checks on the same database.

.. include:: skew_schedule_table.rst

Results
=======

On run05's routed database, with the parasitics extracted from the wires, the
balanced latencies are 292.7 ps on clk_core, 235.2 ps on clk_rad and 163.1 ps
on hclk. Every entry lies within the 60 ps window. Every loop flop and 17 of
the 20 SRAM clock pins lie within 15 ps of intended. Bank 1 rclk is 16.9 ps
early, and table 0 and table 1 wclk are 31.7 and 32.6 ps late, so the
schedule does not yet match the routed tree. The paths that set the offsets
keep at least 78.2 ps of setup slack at SS (bank 0 read address) and 5.8 ps
of hold slack at FF (bank 4 write data).

The two tables sit at the east ends of the north and south macro rows. The
hclk tree has no net between its port and its root in the middle of the block
whose arrival suits their taps, so after the tree stage table 0 wclk was fed
late from the root, and table 1 wclk was fed from the port net through 140 um
of wire, which the placement parasitics priced 32 ps slower than the routed
wire. A last tree step, which moves a late tap to the latest tree net still
early for it and gives an early tap delay buffers, put both within 2 ps after
the tree on a copy of run05's placed database. It was routed in run06, on
the changed RTL, where table 0 wclk lay at +10.4 ps on the extracted wires and
table 1 wclk at +25.5 ps, the latter behind a delay buffer that the
global-route step had added.
