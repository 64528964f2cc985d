==========================================
run07: the eco stage routed, release 1.1
==========================================

run07 took the RTL frozen at 66c4574 and the flow of 2e63a84 from a clean
clone with build/ empty, on 8 threads and 14 for detailed routing, through
``make final``. When detailed routing had finished, the clone was moved to
a3cb67f, whose only flow changes are in the eco stage (the tree rules lifted
while its router runs, and ``ECO_SCHEDULE_ROUNDS`` back at 3), and make was
started again, so that the eco stage ran with them and nothing before it was
rebuilt. ``make signoff`` then ran in the project's own checkout at 474a55c,
whose flow, constraints and RTL are those of a3cb67f, so that make rebuilt
nothing and the lock check compared the limits with the specification's.

Up to detailed routing run07 repeats run06 exactly: 68,204 cells and 12,633
flops from synthesis, the same tree latencies, the same schedule steps and
repair at global routing, 680,980 um of global route, and the router's
markers falling 28,512, 4,307, 3,394, 172, 9 and none, for 884,534 vias.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid, placement
     - 15 min
     - 68,204 cells, 9,882.7 um2
   * - clock trees, hold repair in both modes
     - 17 min
     - setup +84.6 ps at SS, hold +8.0 ps at FF, 3,553 + 25 hold buffers
   * - global route, schedule steps, repair
     - 29 min
     - setup +57.5 ps, hold +12.0 ps in both modes, no overflow
   * - detailed route
     - 1 h 40 min, 31.3 GB
     - 0 markers after six iterations
   * - eco stage
     - 33 min, 30.0 GB
     - two delay buffers removed, four clock nets routed, 0 markers
   * - final, fill, GDS, reports
     - 8 min
     - setup +53.1 ps at SS, hold +3.5 ps at FF in both modes

``make final`` took 3 h 27 min in all, including the minute of the eco
extraction that the restart at a3cb67f repeated.

Eco stage
=========

On the extracted parasitics of the routed database, bank 0 rclk lay 15.5 ps
and table 1 wclk 25.5 ps late, both behind a delay buffer that the
global-route step had added (the Halmstad-XC skew schedule, section
Construction). The eco stage removed both buffers, which placement estimates
put at -0.3 ps and +7.1 ps:

.. code-block:: text

   round 0, errors predicted from the extracted ones
   g_bank[0].u_bank.u_ram.u_macro/rclk      15.5 ps, delay buffer ..._rclk_tap_gdelay010929 removed
   u_slot_table.u_table1.u_macro/wclk       25.5 ps, delay buffer ..._wclk_tap_gdelay010931 removed

Setup stayed at +53.1 ps at SS and hold at +3.5 ps at FF in both modes, so
the hold repair added no cell. The stage cleared the four clock nets of the
two removed buffers, lifted the tree rules from 141 routed nets and routed:

.. code-block:: text

   eco: 0 cells added, 2 changed, 4 routed nets cleared
   eco: tree rules lifted from 141 routed nets while the router ran

   pin access 5.6 min, track assignment 0.6 min
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:52:25, elapsed time = 00:16:09, memory = 26283.13 (MB), peak = 29970.18 (MB)
   Total wire length = 536053 um.
   Total number of vias = 884526.

The router finished its first iteration with no marker, where run06's eco
stage had held 755 through two.

Cause of the eco stage's markers
================================

run06's eco stage cleared four clock nets, and its router then held 755
spacing markers on M1 and M2, at cell pins all over the die, through two
iterations. The kit's small gcd design, routed by the stock flow on 2
threads and then routed again in a new session as the eco stage does,
showed the same class:

.. list-table::
   :header-rows: 1

   * - Second route of the routed gcd database
     - Markers after iterations 0, 1, 2, 3, 4, 5
   * - no edit, tree rule on the two root nets (stock)
     - 4, 4, 4, 0
   * - no edit, tree rule put on all six clock nets (48 pins)
     - 36, 36, 36, 1, 1, 0
   * - no edit, tree built with ``-apply_ndr none``
     - 0
   * - eight hold buffers added, rule on all six clock nets
     - 41, 36, 36, 1, 1, 0
   * - the same, tree rules lifted while the router runs
     - 5, 0
   * - no edit, tree rules lifted while the router runs
     - 0

Every marker that stayed lay on a clock net under a tree rule, at its pins.
The router reads the pin vias of a routed net without their taper flag (21
TAPER flags in the stock DEF, 13 after one more route), so it checks them
at the rule's doubled spacing. Its first iterations do not rip up those
nets, and only its later guide and stubborn-tile passes clear them. Guides,
placement and the reading of parasitics were ruled out on gcd: the guides
survive a read and write of the database, the locked legalization moved no
instance, and reading parasitics changed no marker.

The tree stage puts a rule of this kind (CTS_NDR_*, default widths and
doubled spacing) on 141 nets of this design, with 748 pins, close to the
755 markers of run06. The eco stage now takes those rules off every routed
net before its router runs and puts them back after it (a3cb67f). Cleared
nets keep their rule and are routed with it. The trunk's own rule, which
doubles the width on M6 and M7, is left on. A net whose rule is lifted could
be ripped up and routed again at the default spacing; in run07 the router
needed no second iteration.

Skew schedule by stage
======================

The latency of each SRAM clock pin at SS with the late derate, and its error
against the intended latency (the balanced latency of its clock plus its
offset), after the tree (placement parasitics), after global routing and its
schedule steps (global route parasitics), on the routed database before the
eco stage and on the final database (both with extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock, offset
     - Tree (ps)
     - Global route (ps)
     - Extracted, before the eco (ps)
     - Final (ps)
   * - u_table0/rclk
     - clk_core, -45
     - 262.5, -4.9
     - 286.0, +1.6
     - 249.2, +4.6
     - 249.2, +4.6
   * - u_table1/rclk
     - clk_core, -45
     - 269.3, +1.9
     - 285.7, +1.3
     - 246.4, +1.8
     - 246.4, +1.8
   * - g_bank[0]/rclk
     - clk_core, -30
     - 281.0, -1.3
     - 306.8, +7.4
     - 275.0, +15.5
     - 259.4, -0.2
   * - g_bank[1]/rclk
     - clk_core, -30
     - 290.7, +8.4
     - 302.0, +2.6
     - 273.2, +13.6
     - 273.2, +13.6
   * - g_bank[2]/rclk
     - clk_core, -30
     - 282.8, +0.5
     - 299.9, +0.5
     - 257.6, -2.0
     - 257.6, -2.0
   * - g_bank[3]/rclk
     - clk_core, -30
     - 287.4, +5.1
     - 307.5, +8.1
     - 263.5, +3.9
     - 263.5, +3.9
   * - g_bank[4]/rclk
     - clk_core, -30
     - 289.4, +7.1
     - 304.9, +5.5
     - 274.3, +14.7
     - 274.3, +14.7
   * - g_bank[5]/rclk
     - clk_core, -30
     - 286.3, +3.9
     - 302.0, +2.6
     - 264.2, +4.7
     - 264.3, +4.7
   * - g_bank[6]/rclk
     - clk_core, -30
     - 276.9, -5.5
     - 294.1, -5.3
     - 255.3, -4.2
     - 255.4, -4.2
   * - g_bank[7]/rclk
     - clk_core, -30
     - 277.4, -4.9
     - 306.2, +6.8
     - 271.3, +11.7
     - 271.3, +11.7
   * - g_bank[0]/wclk
     - clk_rad, -45
     - 209.9, +1.2
     - 222.3, -3.2
     - 192.9, +6.2
     - 192.9, +6.2
   * - g_bank[1]/wclk
     - clk_rad, -45
     - 206.6, -2.1
     - 218.1, -7.4
     - 187.9, +1.2
     - 187.9, +1.2
   * - g_bank[2]/wclk
     - clk_rad, -45
     - 213.3, +4.6
     - 225.0, -0.5
     - 189.0, +2.4
     - 189.0, +2.3
   * - g_bank[3]/wclk
     - clk_rad, -45
     - 208.7, +0.0
     - 220.5, -5.0
     - 186.9, +0.3
     - 186.9, +0.2
   * - g_bank[4]/wclk
     - clk_rad, -45
     - 212.0, +3.4
     - 226.5, +0.9
     - 193.2, +6.6
     - 193.3, +6.6
   * - g_bank[5]/wclk
     - clk_rad, -45
     - 209.9, +1.2
     - 222.7, -2.8
     - 194.6, +8.0
     - 194.6, +7.9
   * - g_bank[6]/wclk
     - clk_rad, -45
     - 208.8, +0.1
     - 222.4, -3.1
     - 189.3, +2.6
     - 189.3, +2.6
   * - g_bank[7]/wclk
     - clk_rad, -45
     - 208.5, -0.2
     - 222.0, -3.5
     - 189.2, +2.5
     - 189.2, +2.5
   * - u_table0/wclk
     - hclk, -45
     - 133.6, +6.5
     - 135.7, -0.2
     - 123.7, +10.4
     - 123.7, +10.4
   * - u_table1/wclk
     - hclk, -45
     - 134.6, +7.5
     - 145.0, +9.0
     - 138.7, +25.5
     - 118.2, +4.9

Every SRAM clock pin and loop flop lies within 15 ps of intended on the
final database. The largest errors are bank 4 rclk (+14.7 ps) and bank 1
rclk (+13.6 ps), which no stage moved, and the room flags of egress 6 and 7
(+13.5 ps). The eco stage's prediction for its two steps (-0.3 and +7.1 ps)
came out at -0.2 and +4.9 ps. The schedule row is gone from
``signoff/pending``, and the clock check fails it should it stand again
while every pin passes.

.. code-block:: text

   pass budget           clk_core balanced latency 289.6 ps, budget 310 ps
   pass insertion        clk_core 311.0 ps at most, 246.4 ps at least, over 5853 sinks, limit 350 ps
   pass skew             clk_core 32.0 ps over 5771 unscheduled flops
   pass skew             clk_rad 40.3 ps over 5159 unscheduled flops
   pass skew             hclk 21.8 ps over 1631 unscheduled flops
   pass schedule         g_bank[*].u_bank.u_ram.u_macro/rclk, 8 pins at 255.4 to 274.3 ps, intended 259.6 within 15, balanced 289.6 within 60
   pass schedule         u_slot_table.u_table*.u_macro/wclk, 2 pins at 118.2 to 123.7 ps, intended 113.3 within 15, balanced 158.3 within 60

Cells
=====

.. code-block:: text

   pass vt_mix           SLVT 1.4% of 82880 cells, at most 25% (LVT 81709, RVT 0, SLVT 1171)
   pass hold_buffers     5216 buffers matching ^hold\d+$, 380.2 of 12218.5 um2 (3.11%), under 8%
   pass utilization      53.0% (cells 12218.5, taps 134.0, macros 2809.0 of 28587.1 um2), planned 52% within 3 points

Cell area grew 6.0% from placement (11,522 um2) to the final database, so
the floorplan check's projection with the flow's 16% allowance (56.6%)
overstates the routed utilization by 3.6 points.

Sign-off
========

``make signoff`` ran at 474a55c with ``SIGNOFF_ARGS=--record``, so that the
command wrote every figure of ``runs/signoff.csv`` from run07. An earlier
start at 668427b was stopped once a ``--release`` run beside it had failed
crossings on one handshake that the configuration did not list: the commit
acknowledge, which returns to clk_core straight from the rad side's commit
synchronizer (``u_commit_sync.q``). The RTL changes of release 1.1 added it,
and 474a55c lists it with the other handshake levels.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 374 s
   PASS  slack        45 of 45 items passed, 1197 s
   PASS  power        5 of 5 items passed, 1627 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  gatesim      24 of 24 items passed, 2626 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  mutants      2 of 2 items passed, 3080 s
   PASS  constrained  19 of 19 items passed, 3752 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halmstad_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run07
     - run05
   * - setup at SS, func
     - +53.1 ps (table 1 rdata to the crossbar's second_pending_q[7])
     - +64.1 ps
   * - hold at FF, func and shift
     - +3.5 ps
     - +5.8 ps
   * - power on the workload run, TT
     - 62.8 mW, 40.7 mW in the macros
     - 62.5 mW, 40.7 mW
   * - static IR drop (ir check)
     - 0.93% on VDD, 1.27% on VSS, at bank 5's clock taps
     - not judged (tool)
   * - static IR drop (``scripts/check_ir.tcl``)
     - 0.88% on VDD, 1.27% on VSS, at bank 5's rclk tap
     - 0.97% on VDD, 1.10% on VSS
   * - coverage, lines and branches
     - 99.3%, 98.4%
     - not measured
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - not measured
   * - wire length
     - 536,053 um, 884,526 vias
     - 518,924 um
   * - cell area
     - 12,218.5 um2, 82,880 cells
     - 11,811 um2, 78,821 cells

The command's ir check and the project's script read the same database and
power table. The script's drop is 0.05 points (0.4 mV) lower
on VDD and equal to 0.01 point on VSS, and both name the same clock taps of
bank 5 (the rclk tap on VDD, and on VSS the rclk and wclk taps, which sit at
the same point).

The project's checks in ``make signoff``:

.. code-block:: text

   pass drop/VDD         0.88% (6.1 mV) at g_bank\[5\].u_bank.u_ram.u_macro_rclk_tap at 87.0480 34.2900, limit 2.0%
   pass drop/VSS         1.27% (8.9 mV) at g_bank\[5\].u_bank.u_ram.u_macro_rclk_tap at 87.0480 34.0200, limit 2.0%
   pass clock      127 s
   pass cells       15 s
   pass scan       128 s
   pass reset_x      4 s
   pass mutants    404 s
   pass ir         269 s
   6 passed, 0 open, 0 failed

   make final       done
   make views       done
   signoff run      done, SIGNOFF PASS
   project checks   done, 6 passed, 0 open
   make signoff: signed off

``signoff run signoff/halmstad_xc.toml --release`` ran once, at 474a55c beside
``make signoff`` and on the same database, and ended SIGNOFF PASS with 29
checks passed. Its record check passed 16 of 16 items against ``runs/signoff.csv``, which
held run07's figures of the size, placement and routing checks (recorded at
668427b) and, by the time the check ran, those that ``make signoff`` had just
written.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS halmstad_xc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Eco routing trial
=================

A trial of the routing branch with inserted cells ran on a copy of
run07's routed database with a 15 ps hold margin (``ECO_HOLD_MARGIN=15``,
stage of a3cb67f, 6 threads). The stage removed the same two delay buffers,
and the hold repair added 1,247 cells in shift mode and 17 in func mode,
which lifted hold at FF from +3.5 to +15.0 ps in both modes on the old
wires' parasitics, with setup unchanged (+53.1 ps func, +377.2 ps shift).
It cleared 19 routed nets. Its first router start was stopped by a memory
guard at 20% of the first iteration, with 0 markers so far, while both
sign-off runs ran beside it (3 GB free). Its routing step was started again
from the legalized database on 8 threads once they had ended:

.. code-block:: text

   pin access and track assignment  about 6 min
   first iteration   24.9 min, 1,037 markers (run05's trial: 1,852)
   second iteration  23.8 min, 139 markers (run05's trial: 963)
   third iteration   stopped by DRT-1231 after about 7 min, peak 28.7 GB
   [ERROR DRT-1231] Pin u_switch.g_egress\[6\].u_egress_port.g_row\[0\].entry_q\[49\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_switch.g_egress\[5\].u_egress_port.g_row\[3\].entry_q\[13\]$_DFF_P_/SE does not have access point

With the tree rules lifted, the first two iterations left about 800 markers
fewer than run05's trial, close to the 755 that the rules had held there.
The third iteration stopped as run05's trial did, on the scan pins of two
egress FIFO flops beside new hold buffers. The stage's DRT-1231 branch then
ran for the first time: it cleared the two nets of those pins and started
the router again from the database written with its guides
(``eco: router stopped with DRT-1231 on 2 pins, 2 nets cleared (2 had wires)
and routed again``). That route ran as follows:

.. code-block:: text

   pin access 2.2 min, track assignment 0.4 min
   first iteration   1,054 markers
   second iteration  133 markers
   third iteration   0 markers, 51 min for the three, peak 28.9 GB
   [WARNING ODB-0232] Net net13809 is not routed.
   ... 17 nets, net13809 to net13825
   Error: eco.tcl, 247 the eco left nets unrouted

The router ended with no marker, but the stage's own check found 17 nets
without wires, so the stage failed and wrote no database. Seventeen is the
number of cells that the func-mode repair added; that these are their nets,
and why they got no guides, has not been traced. The routing branch has
therefore ended with 0 markers after a schedule step (run07), not yet after
inserting cells, and stays listed. The trial took 2 h 6 min from the
legalized database to the failure, on 8 threads.

Not run
=======

The views were built by the stopped first ``make signoff`` from the same
final database, and ``tests/open_views.sh`` was not run on them. Each own
check failed once on a bad input made from run07's databases
(``tests/check_bad_inputs.sh``: clock tree, schedule, stale schedule row, Vt
mix, hold-buffer share, scan chain, reset and IR drop).

