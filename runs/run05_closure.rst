===========================================
run05: closure of the run04 sign-off misses
===========================================

run05 took the frozen RTL (f9d228c) on the outline fixed at RTL freeze from a
clean clone of commit a308de8 with build/ empty, with 8 threads and 14 for
detailed routing, through ``make final``. ``make signoff`` then ran in the
project's own checkout at commit 3c36db7 (a first start at 696f6f4 was
stopped, section Sign-off), whose flow, constraints and RTL are those of
a308de8, so that make rebuilt nothing by the content stamps and the lock
check compared the limits with the specification's.

The run carried one fix for each class that run04 missed:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Class
     - Cause in run04
     - Change in run05
   * - hold at FF in shift mode
     - The hold stage repaired shift mode on placement parasitics, and the
       repair after global routing timed func mode only.
     - The global-route stage repairs hold in func, then shift, then func
       again, each on global-route parasitics with a 12 ps margin. An eco
       stage (``make eco``) repairs both modes again on the extracted
       parasitics of the routed database.
   * - static IR drop
     - The last M8 pair lay 14 um below the north row, so the clock tap
       buffers in the channels between the north macros drew their current
       along M7. The limits also added 1.5 mW to each macro.
     - M8 and M9 straps at a 10.8 um pitch (21.6 um before), offset 2.0 um,
       so the last M8 pair lies within 5 um of the north row. The corrected
       limits add nothing to the macros.
   * - skew schedule
     - Early offsets of -60 ps sat on the edge of the 60 ps window.
     - Early offsets of -45 ps, 15 ps inside the window.
   * - clk_core latency budget
     - The plan's 250 ps made room for late offsets that the schedule does
       not use.
     - The plan derives 310 ps from the schedule as built, and the clock
       check reports it.

Clock trees
===========

After the tree stage, with placement parasitics, the table 0 wclk was
36.3 ps late (intended 129.0 ps, achieved 165.4 ps) and table 1 rclk 12.5 ps
early. The tap of table 0 wclk, at the east end of the north row, was fed from
the hclk root net at the middle of the block (78.5 ps) through 110 um of wire.
The only earlier hclk net is the port net (0 ps), which would have made it far
too early, so no tree net suits it. Every other SRAM clock pin was within
10.8 ps.

.. code-block:: text

   after offsets, placement parasitics
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     312.8     305.1     326.8    21.7     326.8
   clk_rad      5011     255.8     240.5     271.2    30.7     271.2
   hclk         1631     174.0     157.7     196.9    39.1     196.9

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
     - +93.0
     - -20.0
     - -20.0
     -
   * - hold stage (placement parasitics, 8 ps margin)
     - +93.0
     - +7.7
     - +7.3
     - 3,568 (shift) + 48 (func)
   * - global route, before repair
     - +45.4
     - -0.7
     - -6.6 (before the shift pass)
     -
   * - global route, after the func, shift and func passes (12 ps margin)
     - +45.7
     - +12.0
     - +12.0
     - 1,555 + 108 + 1

Global routing ended with no overflow and 657,603 um of wire.

Detailed routing
================

The router took 2 h 3 min on 14 threads with a peak of 30.5 GB. The markers
fell from 27,731 after the first iteration to 4,025, 3,094, 160, 1 and none,
for 518,923 um of wire and 837,268 vias.

Eco stage
=========

The eco stage extracted the routed wires and timed both modes at FF. Every
endpoint met hold by more than its 2 ps margin, so it added no cell and kept
the routing as it was:

.. code-block:: text

   shift mode, routed and extracted, before the eco
   corner    setup wns    setup tns   hold wns     hold tns
   SS            348.6          0.0       27.0          0.0
   FF            646.0          0.0        5.8          0.0
   func mode, routed and extracted, before the eco
   SS             64.1          0.0       29.6          0.0
   FF            392.7          0.0        5.8          0.0
   eco: no cell added, routing unchanged

The earlier eco attempt on run04's routed database, which left 889 markers
after one iteration, was read again from its log. The hold repair had already
taken the wires off the 18 nets that it split (78,520 routed nets before the
repair, 78,502 after), so its count of 0 cleared nets was right and no stale
wire remained. The markers came from the router itself: given a routed
database, it assigns tracks to all 599,000 wire pieces again and works every
region of the die in its first iteration (35 minutes, 28 GB), which left 889
markers, 854 of them metal spacing on M1 and M2, where a first iteration from
scratch leaves about 27,000. The attempt was stopped before the later
iterations that clear such markers. The eco stage therefore routes only when
a repair added cells, with the same iteration limit as the main route, and a
routing eco costs about as much as the last iterations of a full route. Its
routing branch has not run on this design yet, because run05 needed none.

Routed results
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS
     - Hold WNS SS
     - Hold WNS FF
   * - func
     - +64.1
     - +29.6
     - +5.8
   * - shift
     - +348.6
     - +27.0
     - +5.8

.. code-block:: text

   latency at SS with the late derate, ps (extracted)
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     292.7     283.2     308.0    24.8     308.0
   clk_rad      5011     235.2     218.5     255.9    37.4     255.9
   hclk         1631     163.1     145.7     187.5    41.8     187.5

The router left no marker. By ``scripts/check_cells.tcl`` on 6_final.odb:

.. code-block:: text

   pass vt_mix           SLVT 1.5% of 78821 cells, at most 25% (LVT 77664, RVT 0, SLVT 1157)
   pass hold_buffers     5280 buffers matching ^hold\d+$, 384.9 of 11811.0 um2 (3.26%), under 8%
   pass utilization      51.6% (cells 11811.0, taps 134.0, macros 2809.0 of 28587.1 um2), planned 52% within 3 points

Skew schedule, routed
=====================

The clk_core balanced latency is 292.7 ps against the budget of 310 ps, and
the insertion delay 308.0 ps against the limit of 350 ps. With the offsets at
-45 ps every SRAM clock pin now lies within the 60 ps window, and 17 of the
20 lie within 15 ps of intended, as does every loop flop (at most 13.9 ps).
Three pins miss the tolerance:

.. code-block:: text

   FAIL schedule  g_bank[*].u_bank.u_ram.u_macro/rclk, 8 pins at 245.8 to 268.1 ps, intended 262.7 within 15, balanced 292.7 within 60
   FAIL schedule  u_slot_table.u_table*.u_macro/wclk, 2 pins at 149.8 to 150.7 ps, intended 118.1 within 15, balanced 163.1 within 60

Bank 1 rclk is 16.9 ps early. Table 0 and table 1 wclk are 31.7 and 32.6 ps
late. Table 0 wclk kept the late feed from the tree stage, and table 1 wclk,
which the tree stage had placed within 0.3 ps through a feed on the hclk port
net at the north edge, lost 32 ps to the 140 um of wire from there to the
south row, which placement parasitics price far higher than the routed wire.
``runs/skew_schedule_achieved.tsv`` holds every entry, and the Halmstad-XC
skew schedule gives each with the slack of the paths that set it.

Tree-stage fix for the hclk taps
================================

After run05 the tree stage was given a last step for taps that no tree net
brings within the tolerance: a tap left late moves to the latest tree net that
is still early for it, and a tap left early takes BUFx2 delay buffers at its
input, one a round, until it lands within the tolerance. It was run on a copy
of run05's placed database at 2 threads (21 minutes) and judged after the
tree, with placement parasitics:

.. code-block:: text

   tree stage, error against intended (ps)   run05   with the fix
   u_slot_table.u_table0.u_macro/wclk        +36.3   -1.8
   u_slot_table.u_table1.u_macro/wclk         +0.3   +2.0
   u_slot_table.u_table1.u_macro/rclk        -12.5   +6.3
   worst of the other 17 SRAM clock pins     10.8    6.0

It was not routed, so whether the two table wclk pins hold their place
through routing is not known, and the bank 1 rclk shift between placement
parasitics and the routed wires is not addressed by it.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in the project's own
checkout at commit 3c36db7, with build/ pointing at run05's build. make
rebuilt no stage and wrote the views, and the sign-off command ran every
check in about an hour:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings, macros,
         lvs, parasitics, electrical, slack, corners, routing, drc, rtl,
         constrained, clocks, exceptions, sdc, goals
   OPEN  bench        16 of 17 items passed   (quarantine run: E2, E4, D3)
   OPEN  coverage     1 of 2 items passed     (needs every run to pass)
   OPEN  mutants      0 of 1 items passed     (needs every run to pass)
   OPEN  gatesim      22 of 24 items passed   (quarantine run on both netlists)
   OPEN  power        0 of 1 items passed     (tool: macro_mw = 0.0 refused)
   OPEN  ir           0 of 1 items passed     (tool: the same)
   figures: setup_slack_ns=0.064115 hold_slack_ns=0.00575 die_area_um2=30078
            cell_area_um2=11811 wire_length_um=5.1892e+05 synth_cells=64092
   SIGNOFF OPEN halmstad_xc (not signed off): 22 passed; open: bench, coverage,
   mutants, gatesim, power, ir

An earlier start of the same command at 696f6f4 was stopped after its slack
check had failed only on the pending row for shift-mode hold, under which
nothing failed any more. The row was removed (61a50fe) and the command
started again. A ``--release`` run at 696f6f4 on the same database ended
SIGNOFF FAIL with 21 checks passed, since the release bars admit no open item:
bench, coverage, mutants, gatesim, power and ir as above, slack on the same
stale row, and record because power_mw was no longer measured.

The power check still wrote its table of instances, 62.5 mW in all and
40.7 mW in the macros. The project's checks on 6_final.odb gave:

.. code-block:: text

   FAIL clock     schedule: bank rclk (bank 1 -16.9 ps), table wclk (+31.7, +32.6 ps)
   pass cells     vt_mix 1.5% SLVT, hold buffers 3.26%, utilization 51.6%
   pass scan      all 16 chains flush (729 to 836 flops)
   pass reset_x   no control output unknown after reset
   pass mutants   5 of 5 proofs (four survivors equivalent, wiring)
   pass ir        drop/VDD 0.97% (6.8 mV) at the bank 1 rclk tap
                  drop/VSS 1.10% (7.7 mV) at the bank 4 wclk tap

The drop fell from 1.84% and 1.75% on run04, with the same script and the
kit view's macro power, to 0.97% and 1.10%. The worst point is still a clock
tap between two macros, now at half the drop.

Static IR drop
==============

.. list-table::
   :header-rows: 1

   * - Database
     - M8 and M9 pitch
     - Macro power
     - VDD
     - VSS
     - Judged by
   * - run04
     - 21.6 um
     - kit view plus 1.5 mW
     - 2.53%
     - 2.41%
     - sign-off command (old limits)
   * - run04
     - 21.6 um
     - kit view
     - 1.84%
     - 1.75%
     - ``scripts/check_ir.tcl``
   * - run05
     - 10.8 um
     - kit view
     - 0.97%
     - 1.10%
     - ``scripts/check_ir.tcl``

Not run or not checked
======================

The routing branch of the eco stage has not run on this design. The tree-stage
fix for the hclk taps was judged at the tree stage only. Coverage and mutants
were not measured, because the quarantine run fails. The hand-off views were
opened once by ``tests/open_views.sh`` (abstract and both Liberty views in
OpenROAD with a boundary report, netlist in Yosys), which passed. The
sign-off command's power and ir checks did not judge anything.
