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
balanced latency is moved to the neighbouring leaf net, within 30 um, whose
flops sit nearest the balanced latency. A leaf takes such a flop only while it
drives at most 36 sinks, the clustering size of 30 and 6 more, because the
tree fills every leaf to the clustering size and a leaf without a limit grew
to 79 sinks and 142.5 ps of clock slew at TT. A late offset would be built by
a delay buffer on the sink's own leaf net (insert_buffer with the sink as its
only load), but the schedule has none. The tree stage ends with a step for
taps that no tree net brings within the tolerance: a late tap moves to the
latest tree net still early for it, and an early tap takes BUFx2 delay
buffers at its input, one a round.

Placement parasitics misprice long wires, so the schedule is judged again
after global routing, on its parasitics: a tap more than 8 ps early takes a
delay buffer and a tap more than 8 ps late loses one, in one round followed
by incremental global routing. A late tap with no delay buffer at its input
is only reported. Sizing the tap or its feed and a repeater halfway along a
long feed made late taps later on routed estimates as often as earlier, so
they are not used.

The eco stage judges the schedule a last time on the parasitics extracted
from the routed wires. A tap more than 15 ps off is stepped as after global
routing, in up to three rounds. A scheduled flop on a plain leaf, one driven
by a buffer of the tree itself, that lies more than 8 ps from its intended
latency leaves that leaf for a tap of its own. The flops of one leaf within
40 um share the tap, which is fed from the net above the leaf and placed
beside the leaf buffer on that net whose extracted input arrival, plus
0.25 ps for each um to the flops, is earliest. Standing beside a pin that
the net already has, the tap leaves the net's route nearly as it was when
the net is routed again. The tap is sized between BUFx24 and BUFx8 by the
mean error that placement estimates predict for its flops, corrected by the
difference between the extracted and the estimated arrival at that leaf
buffer's input. The eco stage routes the changed nets with the tree's
spacing rules (CTS_NDR_*) lifted while its router runs, since with those
rules on the router flags every clock pin of a routed net. A second pass
then repairs hold on the extraction of that routing, because the nets above
the changed leaves are routed again and their arrivals move by a few ps.

Entries
=======

Every SRAM clock pin and every loop flop has an entry. The table below is
generated from the final database of run12 by ``scripts/schedule_paths.tcl``
(the worst setup slack at SS and hold slack at FF of the paths launched or
captured at each pin) and ``scripts/check_clock.tcl`` (the achieved latency),
joined by ``scripts/schedule_table.py``. The offsets and reasons come from
``flow/skew_schedule.tsv``. The schedule matches the routed tree where an
entry lies within 15 ps of intended and within 60 ps of the balanced
latency, which ``scripts/check_clock.tcl`` checks on the same database.

.. include:: skew_schedule_table.rst

Results
=======

On run12's final database, with the parasitics extracted from the routed
wires, the balanced latencies are 295.9 ps on clk_core, 235.8 ps on clk_rad
and 173.2 ps on hclk. Every one of the 20 SRAM clock pins and the 72 loop
flops lies within 15 ps of its intended latency and within 60 ps of the
balanced latency, which ``scripts/check_clock.tcl`` checks on the same
database.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 22 20

   * - Group (run12)
     - Pins
     - Intended (ps)
     - Achieved (ps)
     - Error (ps)
   * - table rclk
     - 2
     - 250.9
     - 245.7 and 264.5
     - -5.2 and +13.6
   * - bank rclk
     - 8
     - 265.9
     - 262.8 to 280.5
     - -3.1 to +14.6
   * - bank wclk
     - 8
     - 190.8
     - 193.1 to 195.4
     - +2.3 to +4.6
   * - table wclk
     - 2
     - 128.2
     - 135.1 to 138.3
     - +6.9 and +10.1
   * - room flags, table address and scheduler flags
     - 16
     - 295.9
     - 297.3 to 303.8
     - +1.4 to +7.9
   * - arbiter second_raddr_q
     - 56
     - 295.9
     - 293.3 to 309.3
     - -2.6 to +13.4

The eco stage of run12 gave 60 of the loop flops nine taps of their own,
beside leaf buffers of the nets above their old leaves (the run12 record).
The others, and every SRAM clock pin, keep the tree and taps of the clock
stage. Bank 2 rclk lies 0.4 ps inside the tolerance and both arbiter flops
left on leaf 36 (arbiter 6 bit 5 and arbiter 7 bit 4) 1.6 ps inside it. A
later change that routes the clock nets near them again can take them past
15 ps, so the schedule must be checked again after any such change.

In run12 the paths launched or captured at a scheduled pin keep at least
78.2 ps of setup slack at SS (a scheduler request entry to the read address
of bank 0) and 11.2 ps of hold slack at FF (bank_wdata[3] to the write data
of bank 0). Both end at a macro and are estimates. The worst setup path of
the block (+64.3 ps) runs between registers and touches no scheduled pin.
