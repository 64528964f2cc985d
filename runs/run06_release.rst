=============================================
run06: the changed RTL and the schedule steps
=============================================

run06 took the RTL changed for design review D3, E2 and E4 and for the
review of those changes (F1, F2), with the flow of commit 09d91f3, from a
clean clone with build/ empty, on 8 threads and 14 for detailed routing,
through ``make final``. Before its eco stage the clone was moved to cf6f021,
whose only flow change is the eco stage's schedule tolerance (12 to 15 ps),
and make was started again, so that the eco stage ran with it and nothing
before it was rebuilt. ``make signoff`` did not run, because run06 reached
no final database.

RTL changes
===========

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Finding
     - Cause in release 1.0
     - Change
   * - D3
     - A core reset after a swap applied undid the swap at hclk, while a
       quarantine release that the rad side had taken stood.
     - A release is provisional until the core commits it, after hclk has
       taken SWAP_DONE (second four-phase handshake, release_commit). The
       core's flush withdraws a provisional release. The core answers done
       8 core cycles after the apply.
   * - E2, F2
     - A restart at another offset left words of earlier grids valid at
       addresses that the old table reads again.
     - A shadow count keeps the old cadence for two grids and clears each
       valid bit where the old grids would have written it.
   * - E4
     - A swap soon after a restart read words from before the quarantine
       under the new table.
     - A release clears every valid bit of the port's bank.
   * - F1
     - A quarantined port wrote its new-offset grids into the macro while the
       old table read it.
     - Only valid words are written into the macro.

Synthesis gave 68,204 cells and 12,633 flops for 9,882.7 um2 (run05:
64,092 cells, 12,477 flops, 9,485.8 um2), 4.2% more cell area, mostly the
clear logic of the 1,024 valid flops and the eight shadow counts.

Clock trees and the schedule
============================

After the tree stage, with placement parasitics, every SRAM clock pin lay
within 8.4 ps of intended (bank 1 rclk +8.4 ps, table 0 and table 1 wclk +6.5
and +7.5 ps), where run05 had table 0 wclk 36.3 ps late. The tree stage's
last step, the one that 6052fc7 added after release 1.0, did this. The
balanced latencies were 312.3 ps on clk_core, 253.7 ps on clk_rad and
172.1 ps on hclk, and the clk_core insertion delay 331.4 ps.

After global routing, on its parasitics, four SRAM pins were more than 8 ps
early and took one delay buffer each, and one was 8.1 ps late with no delay
buffer to remove:

.. code-block:: text

   u_slot_table.u_table0.u_macro/rclk        -9.5 ps, delay buffer
   g_bank[0].u_bank.u_ram.u_macro/rclk       -8.1 ps, delay buffer
   g_bank[3].u_bank.u_ram.u_macro/rclk        8.1 ps, late with no delay buffer to remove
   g_bank[7].u_bank.u_ram.u_macro/rclk      -12.4 ps, delay buffer
   u_slot_table.u_table1.u_macro/wclk       -15.6 ps, delay buffer

After the three repair passes every SRAM pin lay within 9.0 ps on global
route parasitics (table 1 wclk +9.0 ps, bank 3 rclk +8.1 ps). The loop flops
have no tap, and the worst of them stayed at +12.3 ps (room flags of
egress 2 and 4).

Repair and global route
=======================

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (func)
     - Hold WNS FF (func)
     - Hold WNS FF (shift)
     - Hold buffers added
   * - after offsets
     - +84.6
     - -20.1
     - -20.1
     -
   * - hold stage (placement parasitics, 8 ps margin)
     - +84.6
     - +8.0
     - +7.9
     - 3,553 (shift) + 25 (func)
   * - global route, before repair
     - +57.5
     - -7.8
     - +0.2 (before the shift pass)
     -
   * - global route, after the func, shift and func passes (12 ps margin)
     - +57.5
     - +12.0
     - +12.0
     - 1,541 + 97 + 0

Global routing ended with no overflow and 680,980 um of wire (run05:
657,603 um).

Detailed routing
================

The router took 1 h 46 min on 14 threads with a peak of 31.1 GB. The markers
fell from 28,512 after the first iteration (28 minutes) to 4,307, 3,394, 172,
9 and none, for 536,055 um of wire and 884,534 vias (run05: 518,923 um and
837,268 vias).

Skew schedule by stage
======================

The latency of each SRAM clock pin at SS with the late derate, and its error
against the intended latency (the balanced latency of its clock plus its
offset), after the tree (placement parasitics), after global routing and its
schedule steps (global route parasitics) and on the routed database before
the eco stage (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock, offset
     - Tree: latency, error (ps)
     - Global route: latency, error (ps)
     - Extracted: latency, error (ps)
   * - u_table0/rclk
     - clk_core, -45
     - 262.5, -4.9
     - 286.0, +1.6
     - 249.2, +4.6
   * - u_table1/rclk
     - clk_core, -45
     - 269.3, +1.9
     - 285.7, +1.3
     - 246.4, +1.8
   * - g_bank[0]/rclk
     - clk_core, -30
     - 281.0, -1.3
     - 306.8, +7.4
     - 275.0, +15.5
   * - g_bank[1]/rclk
     - clk_core, -30
     - 290.7, +8.4
     - 302.0, +2.6
     - 273.2, +13.6
   * - g_bank[2]/rclk
     - clk_core, -30
     - 282.8, +0.5
     - 299.9, +0.5
     - 257.6, -2.0
   * - g_bank[3]/rclk
     - clk_core, -30
     - 287.4, +5.1
     - 307.5, +8.1
     - 263.5, +3.9
   * - g_bank[4]/rclk
     - clk_core, -30
     - 289.4, +7.1
     - 304.9, +5.5
     - 274.3, +14.7
   * - g_bank[5]/rclk
     - clk_core, -30
     - 286.3, +3.9
     - 302.0, +2.6
     - 264.2, +4.7
   * - g_bank[6]/rclk
     - clk_core, -30
     - 276.9, -5.5
     - 294.1, -5.3
     - 255.3, -4.2
   * - g_bank[7]/rclk
     - clk_core, -30
     - 277.4, -4.9
     - 306.2, +6.8
     - 271.3, +11.7
   * - g_bank[0]/wclk
     - clk_rad, -45
     - 209.9, +1.2
     - 222.3, -3.2
     - 192.9, +6.2
   * - g_bank[1]/wclk
     - clk_rad, -45
     - 206.6, -2.1
     - 218.1, -7.4
     - 187.9, +1.2
   * - g_bank[2]/wclk
     - clk_rad, -45
     - 213.3, +4.6
     - 225.0, -0.5
     - 189.0, +2.4
   * - g_bank[3]/wclk
     - clk_rad, -45
     - 208.7, +0.0
     - 220.5, -5.0
     - 186.9, +0.3
   * - g_bank[4]/wclk
     - clk_rad, -45
     - 212.0, +3.4
     - 226.5, +0.9
     - 193.2, +6.6
   * - g_bank[5]/wclk
     - clk_rad, -45
     - 209.9, +1.2
     - 222.7, -2.8
     - 194.6, +8.0
   * - g_bank[6]/wclk
     - clk_rad, -45
     - 208.8, +0.1
     - 222.4, -3.1
     - 189.3, +2.6
   * - g_bank[7]/wclk
     - clk_rad, -45
     - 208.5, -0.2
     - 222.0, -3.5
     - 189.2, +2.5
   * - u_table0/wclk
     - hclk, -45
     - 133.6, +6.5
     - 135.7, -0.2
     - 123.7, +10.4
   * - u_table1/wclk
     - hclk, -45
     - 134.6, +7.5
     - 145.0, +9.0
     - 138.7, +25.5

Global route parasitics put most pins earlier than the tree's estimate did
(by up to 7.5 ps, and table 1 wclk by 23.1 ps), and extraction put them later
again (by up to 11.0 ps, and table 1 wclk by 16.5 ps). Two pins missed the
15 ps tolerance on the routed database, bank 0 rclk (+15.5 ps) and table 1
wclk (+25.5 ps), and both had taken a delay buffer at global routing for an
error of -8.1 and -15.6 ps that the extraction does not show. Without those
buffers they would have landed at about 0.0 and +0.9 ps, taking the effect
of each buffer as global routing measured it. The other two buffers (table 0
rclk and bank 7 rclk) moved their pins from about -6.5 and -7.5 ps to +4.6 and
+11.7 ps, within the tolerance either way. On this design the global route parasitics of the clock taps are
a worse guide than the tree's placement parasitics.

Eco stage
=========

The eco stage found both late pins behind a delay buffer added at global
routing and removed both buffers, which placement estimates put at -0.3 ps
and +7.1 ps. On the extracted parasitics, before the removal, setup was
+53.1 ps at SS (func) and hold +3.5 ps at FF in both modes, so the hold
repair added no cell. Four clock nets were cleared and the router ran on the
routed database, the first run of the stage's routing branch on a real run:

.. code-block:: text

   pin access 5 min, track assignment 0.5 min
   first iteration  24.3 min, 755 markers (Metal Spacing: M1 380, M2 375)
   second iteration 22.0 min, 755 markers
   peak 31.7 GB on 14 threads

M1 carries no routed wire here, so the markers sit at cell pins, and the
second iteration cleared none of them. The earlier attempt on run04's
database had left the same class (854 of its 889 markers were metal spacing
on M1 and M2). The route was stopped after the second iteration as not
converging, with the session near its end. The cause was found later by an
experiment on the kit's gcd design, which the run07 record holds. The router
reads the pin vias of a routed net without their taper flag, so on a net
under a tree spacing rule (CTS_NDR_*, doubled spacing) it flags every clock
pin with a spacing marker that no early iteration clears. Commit a3cb67f
lifts those rules from routed nets while the eco router runs and puts them
back after it.

The eco stage was then set to report the schedule without stepping it
(``ECO_SCHEDULE_ROUNDS = 0``, commit 34ee321), and make was started again in
the clone at that commit, so that the final database would be the routed one
with the two late pins. The final stage was not completed before the machine
was replaced, so run06 has no final database, views or sign-off. Commit
a3cb67f set the eco stage to step the schedule again
(``ECO_SCHEDULE_ROUNDS = 3``). The skew schedule stays listed with its best
figures.

Routing branch of the eco stage
===============================

The eco stage's routing branch had not run on this design. It was tried
once, before run06's route and with no other route running, on a copy of
run05's routed database with a hold margin of 15 ps (``ECO_HOLD_MARGIN=15``,
commit 66c4574 of the stage, 10 threads). The repair added 1,167 hold
buffers in shift mode and 17 in func mode, which lifted hold at FF from
+5.8 to +15.0 ps on the extracted parasitics of the old wires, with setup at
SS unchanged (+64.1 ps func, +348.6 ps shift). The hold sessions had already
taken the wires off the nets they split, so the stage cleared 9 more.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Markers after it
     - Memory
   * - extraction, hold repair in shift and func
     - 9 min
     - -
     - -
   * - pin access, track assignment
     - 8 min
     - -
     - 3.1 GB
   * - first router iteration (the whole die)
     - 37.7 min
     - 1,852
     - 29.0 GB
   * - second iteration
     - 35.3 min
     - 963
     - 29.6 GB
   * - third iteration
     - stopped after 12 min
     - DRT-1231
     - 29.1 GB

The router stopped in its third iteration with DRT-1231 on the SE pin of
``u_switch.g_egress[0].u_egress_port.g_row[0].entry_q[66]`` and the SI pin of
``u_switch.g_egress[7].u_egress_port.g_row[4].entry_q[14]``, scan flops whose
neighbours had moved for new hold buffers. The stage now writes the database
with its guides before the router runs, and when the router stops with
DRT-1231 it clears the nets of the pins named, reconnects them for new guides
and routes again from that database (``ECO_STEP=reroute``). That path has
not run yet: a second trial takes about two hours and 30 GB, which could not
run beside run06's route on this machine, so the routing branch has not yet
ended with 0 markers and stays listed.

Not run
=======

run06 has no final database, no hand-off views and no sign-off. The
DRT-1231 reroute path of the eco stage has not run.
