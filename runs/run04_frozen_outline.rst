===================================================
run04: the frozen RTL on its outline, to GDS
===================================================

The first run of the frozen RTL on the outline fixed at RTL freeze
(191.808 x 149.040 um core), from a clean clone of commit db0aa88 with build/
empty, with 8 threads. After the tree stage had run once with a three-stage
clk_core trunk, the clone was moved to commit 3688dec (one trunk stage), and
make reran the clock tree stage and everything after it, by the content
stamps of their inputs. Later commits changed only the final stage (fill for
both flavours) and added the views and ``make signoff``, which then ran in
the same clone at commit 7e9de88.

Trunk stages
============

The three-stage trunk was meant to shorten the clk_core trunk, whose single
stage takes 86 ps of RC delay at placement (run03). It made the balanced
latency worse, because each added BUFx24 costs about 25 ps while the shorter
segments saved less than that in wire delay:

.. code-block:: text

   before offsets, placement parasitics
   trunk      balanced  earliest    latest    skew insertion
   3 stages      328.4     321.2     343.5    22.3     380.0
   1 stage       311.7     304.5     327.1    22.5     363.5

The trunk went back to one stage.

Clock trees
===========

.. code-block:: text

   after offsets, placement parasitics
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     313.2     304.9     327.9    23.0     327.9
   clk_rad      5011     256.5     242.5     272.3    29.8     272.3
   hclk         1631     177.1     161.0     199.9    39.0     199.9

After the tree, eighteen of the twenty SRAM clock pins were within 15 ps of
intended. Table 0 wclk was 15.8 ps early and table 1 wclk 17.1 ps late, both
on hclk, whose tree is small and reaches the two tables from the middle of
the north edge at very different depths.

Repair and global route
=======================

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (func)
     - Hold WNS FF (func)
     - Hold WNS FF (shift)
     - Hold buffers
   * - after offsets
     - +113.2
     - -21.4 (TNS -776)
     - -21.4 (TNS -962)
     -
   * - after hold repair
     - +113.2
     - +8.0
     - +7.2
     - 3,486 (shift) + 58 (func)
   * - global route, before repair
     - +39.4
     - -1.1
     - not timed
     -
   * - global route, after repair
     - +39.4
     - +6.9
     - not timed
     - 500 more

Global routing ended with no overflow, 657,395 um of wire and 22.1% of the
derated resources used.

Detailed routing
================

The first iteration of the detailed router took 47 minutes and left 26,956
markers, most of them end-of-line keep-out and spacing on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1491      0    213      0     63
   Metal Spacing      355      0    605      0   1245      0    198
   Recheck             13      0   5046      0   3225      0    682
   Short                0      1   2344     77    534     23    138
   eolKeepOut           0      0   8889      0    788      0    271

The markers fell to 4,130, 3,185 and 132 in the next three iterations and to
none in the fifth. Routing took 2 h 46 min on 8 threads with a peak of 27.8 GB,
for 518,185 um of wire and 831,579 vias. The first two iterations, about 50
minutes each, are most of it.

Routed results
==============

The flow's final report reads the parasitics that OpenROAD extracts with the
kit's rules, at SS with the late derate for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS
     - Hold WNS SS
     - Hold WNS FF
   * - func
     - +57.3
     - +25.0
     - +2.6
   * - shift
     - +342.3
     - +18.0
     - -2.2 (TNS -5.1)

Shift-mode hold at FF misses by 2.2 ps after extraction. The hold stage
repaired shift mode with a margin of 8 ps on placement parasitics, and global
route repair timed func mode only.

.. code-block:: text

   latency at SS with the late derate, ps (extracted)
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     292.2     282.0     308.5    26.4     308.5
   clk_rad      5011     237.6     220.7     255.7    35.1     255.7
   hclk         1631     166.4     149.1     191.9    42.8     191.9

With the routed trunk on M6 and M7 at double width, its second stage takes
68.9 ps against 86 ps estimated at placement, and the clk_core balanced
latency is 292.2 ps, still 42 ps over the plan's 250 ps. The insertion delay
of 308.5 ps meets the 350 ps limit.

The router left no marker. Utilization is 51.3%, the hold buffers are 2.52%
of cell area and SLVT cells 1.5% of the cells, unchanged from global routing.

Skew schedule, routed
=====================

Fifteen of the twenty SRAM clock pins are within 15 ps of intended, and every
loop flop within 13.7 ps. Bank 0 rclk (-21.3 ps) and bank 5 rclk (-15.6 ps)
miss the tolerance. By the window, table 0 and 1 rclk (-61.7 and -62.9 ps of
the balanced latency), bank 3, 4 and 6 wclk (-65.1, -60.5 and -73.8 ps) and
table 0 wclk (-74.4 ps) lie outside 60 ps, for the reason found after global
routing. ``runs/skew_schedule_achieved.tsv`` holds every entry.

Cells after global routing, by ``scripts/check_cells.tcl`` on 6_groute.odb:

.. code-block:: text

   pass vt_mix           SLVT 1.5% of 77588 cells, at most 25% (LVT 76430, RVT 0, SLVT 1158)
   pass hold_buffers     4044 buffers matching ^hold\d+$, 294.8 of 11721.4 um2 (2.52%), under 8%
   pass utilization      51.3% (cells 11721.4, taps 134.0, macros 2809.0 of 28587.1 um2), planned 52% within 3 points

The project's clock check on the same database, still with placement
parasitics, showed that the schedule misses its window as well as its
tolerance:

.. code-block:: text

   pass insertion        clk_core 327.9 ps at most (u_core_reset_sync.stage1_q$_DFF_PN0_/CLK), 248.9 ps at least, over 5845 sinks, limit 350 ps
   pass skew             clk_core 23.0 ps over 5763 unscheduled flops, ... mean 313.2 ps, limit 80 ps
   FAIL schedule         u_slot_table.u_table0.u_macro/rclk, 1 pin at 251.9 ps, intended 253.2 within 15, balanced 313.2 within 60
   FAIL schedule         u_slot_table.u_table1.u_macro/rclk, 1 pin at 248.9 ps, intended 253.2 within 15, balanced 313.2 within 60
   FAIL schedule         g_bank[*].u_bank.u_ram.u_macro/wclk, 8 pins at 184.9 to 203.9 ps, intended 196.5 within 15, balanced 256.5 within 60
   FAIL schedule         u_slot_table.u_table*.u_macro/wclk, 2 pins at 101.3 to 134.2 ps, intended 117.1 within 15, balanced 177.1 within 60

Table 0 rclk lands 1.3 ps from intended and still fails, because an intended
offset of -60 ps lies on the edge of the 60 ps window, so any early error puts
the pin outside it. The early offsets of the schedule need a margin of at
least the 15 ps tolerance inside the window, that is -45 ps, and the hold
repair then pays for the 15 ps given up at the macro write pins. That change
needs a new tree and routing, and is left to the next run. The scan flush
(16 chains), the four-state reset test, the Vt mix, the hold-buffer share
and utilization passed on this database.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the clone (commit
7e9de88, whose pending list did not yet name the two failures) rebuilt the
final stage with both fill flavours, wrote the views and ran every check in
49 minutes:

.. code-block:: text

   PASS  size, placement, structure, design, grid, lvs, equiv, crossings, macros,
         parasitics, electrical, corners, bench, power, coverage, gatesim, drc,
         routing, rtl, mutants, constrained, clocks, exceptions, sdc, goals
   FAIL  slack        44 of 45 items passed, 956 s
         fail hold/shift/FF: -0.002167 ns (at least 0), align_err_gray[127]$_DFFE_PN0P_/QN to
         align_err_gray[106]$_DFFE_PN0P_/D; 3 of 20122 endpoints miss, by 0.005267 ns in all
   FAIL  ir           0 of 2 items passed, 1618 s
         fail drop/VDD: 2.532 % (at most 2), 17.7 mV at g_bank[1].u_bank.u_ram.u_macro_wclk_tap (87.048, 149.31)
         fail drop/VSS: 2.4141 % (at most 2), 16.9 mV at g_bank[1].u_bank.u_ram.u_macro_rclk_tap (87.048, 149.04)
   N/A   lock, frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF FAIL halmstad_xc (not signed off): 25 passed; failed: ir, slack

The lock check had nothing to compare in the clone, which lies outside the
project's usual place; CI runs it on every landing. The record check wrote
``runs/signoff.csv``, which is committed as that run left it.

Setup at SS in func mode is +57.3 ps, hold at FF in func mode +2.6 ps, power
77.4 mW on the workload run, and the DRC deck, LVS, equivalence and the
gate-level runs pass.

The power figure holds 55.7 mW for the ten macros. Each macro is counted with
4.07 mW of internal power from its clock pins in the kit's fakeregfile view
and 1.5 mW that the specification's limits add to every instance, 5.57 mW in
all, where the specification takes 1.5 mW per macro. The drop peaks at the
tap buffers of bank 1, between the north macros, so it is pessimistic by the
extra macro current. The drop with 1.5 mW per macro has not been computed.

The hold miss is 2.2 ps in shift mode on scan hops. The hold stage repaired
shift mode with an 8 ps margin on placement parasitics, and the repair after
global routing timed func mode only.

The project's checks in the same run failed ``clock`` on the parasitics item
as well as the schedule. ``scripts/check_clock.tcl`` counted 631 drivers
without parasitics, all of them without loads (583 dummy clock loads of the
tree builder, 40 unread table read data bits and 8 unread AHB inputs). The
check now leaves drivers without loads out, passes that item on the run04
SPEF, and still fails on a SPEF cut to its first net (78,519 loaded drivers
without parasitics).
