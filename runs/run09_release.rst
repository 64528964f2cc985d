==================================
run09: release 1.2, a new run
==================================

Release 1.2 saturates the event counters, reads revision 2 in ID and mends
findings G1 to G8 of the Halmstad-XC design review. The counter change alone
had been made as an eco on run07's layout (run08). The mends add a block
input to the core's request logic, a stale flag and a cause count per port,
alive levels of the rad and core domains, a third synchronizer stage on the
33 counts and the grid number, and reload stages on both sides, so release
1.2 is laid out anew from rtl/. run09 builds it from a clean clone with
build/ empty, on 8 threads and 14 for detailed routing.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Commit
     - RTL
     - End
   * - e147f11
     - G1 to G5 mended
     - stopped in placement for the QUARANTINE rule of a rad reset (b3aeb31)
   * - b3aeb31, fb72adc
     - as above
     - global route stage stopped with EST-0104 in its second schedule
       round, before and after a catch of the error around the estimator;
       synthesis 71,937 cells, setup +20.4 ps after the clock trees and
       -29.6 ps on global route estimates before repair
   * - da9927c
     - G6 and G7 mended
     - global route stage stopped with EST-0104 again in its second round,
       with the error also caught at the end of the incremental route and
       after legalization, which did not help
   * - 99716e8
     - as da9927c
     - one schedule round in the global route stage; running

The estimator's error came each time in the second schedule round, after
the first round had removed delay buffers with database edits inside an
incremental global route, and never in the first round. The stage now runs
one round, and the eco stage steps the schedule further on extracted wires,
as it did in run07.

Synthesis of da9927c gives 71,354 cells of 10,355.6 um2 with 13,470 flops
(release 1.1: 68,204 cells and 9,882.7 um2). Its timing after the clock
trees and hold repair:

::

   func mode, after offsets
   corner    setup wns    setup tns   hold wns     hold tns
   SS            103.9          0.0      -17.9        -42.6

   func mode, global route parasitics, before repair
   SS             51.3          0.0        6.5          0.0
   FF            351.1          0.0       -5.3         -8.0

The attempt of b3aeb31, with the same mends but the 1-bit quarantine toggle,
synthesized to 71,937 cells and met only +20.4 ps after the clock trees, with
the valid-bit read from the bank address register to the FIFO row's valid
bit as its worst path. The synthesis of da9927c meets +103.9 ps at the same
stage. Both come from the same flow, so the difference lies in the netlists
that synthesis mapped, which were not compared further.

Checks before routing
=====================

The sign-off command was run on the placed database of 99716e8 with a
configuration that names 4_place.odb as the final database, which is not a
sign-off. equiv passed 6 of 6 items and gatesim 24 of 24 (746 s), rtl 6 of
6 and structure 7 of 7. crossings found 24 crossings without an entry, from
g_ingress[*].u_ingress.quarantine_count and .stale, which the check names by
their source flops; with an entry of their own (14c4957) it passed 15 of
15. ``signoff run --early`` on the same database
passed lock, placement, exceptions, constrained and sdc.

Global route, after repair:

::

   func mode, global route parasitics, after repair
   corner    setup wns    setup tns   hold wns     hold tns
   SS             51.3          0.0       29.8          0.0
   FF            343.7          0.0       12.0          0.0

Every SRAM clock pin stood within 10 ps of its schedule after the one
schedule round, and the room flags of egress 2, 4 and 5 at +16.5 ps, which
the eco stage steps further.

Detailed route and eco stage
============================

The detailed router on 14 threads took 47 min (run07: 1 h 40 min), at most
32.1 GB, and left no marker:

::

   iteration    0       1       2      3     4    5
   markers      30,962  4,496   3,686  161   16   0

The eco stage extracted the routed wires and found setup +45.5 ps at SS and
hold +6.2 ps at FF in func mode, and hold +6.2 ps at FF in shift mode, so its
hold repair added no cell. Its schedule steps removed one delay buffer
(table 0's rclk tap, 18.4 ps late), and its route renewed the 2 nets of that
change, both of which had guides.

Sign-off of the first final database
====================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran in the project's
checkout on run09's final database. It started at 8e3f5f4, whose flow,
constraints and RTL are those of 99716e8, so its make final rebuilt nothing;
commits up to 3462276 landed while it ran. It ended "make signoff: not signed
off": SIGNOFF FAIL with 25 checks passed and clocks, electrical and goals
failed, and project checks 4 passed and 2 failed. The rows that the run
wrote to runs/signoff.csv were not kept, since the database is not signed
off.

::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 12 pins over; worst scan_out_0_buffer/A 0.3409 ns (at most 0.32)
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 142.47 ps (at most 60),
              u_switch.u_scheduler.g_arbiter[6].u_arbiter.second_raddr_q[6]$_DFF_PN0_/CLK; 40 of 13470 pins over
   FAIL  goals        7 of 8 items passed
         fail utilisation_pct/max: 55.282 (at most 55)

Everything else passed: slack (setup +45.5 ps at SS, hold +6.2 ps at FF),
equiv, rtl, gatesim 24 of 24, bench, coverage, mutants, crossings 15 of 15,
drc, lvs, routing, ir, power (63.6 mW at TT), placement, macros and grid.
The project's checks passed scan (16 chains), reset_x, the mutant proofs
(6 of 6) and IR (0.91% on VDD, 0.94% on VSS), and failed clock (the
schedule of the room flags, up to 308.3 ps, and of the arbiters'
second_raddr_q, up to 346.2 ps, against 292.5 ps within 15 ps; insertion
346.2 ps against 350 ps) and cells (utilization 55.3% against 52% within 3
points; SLVT 1.4%, hold buffers 3.25%).

Causes, as far as found:

* Slew on the extracted wires: the global route stage repairs slew on
  estimates, and the eco stage only repaired hold. The eco stage now runs
  repair_design on the extracted wires in its functional pass (3462276),
  which added 5 buffers on a copy of run09's build folder.
* Clock slew and the arbiters' latency: 40 pins on clk_core leaf
  clkbuf_leaf_29, a BUFx24 that drives 79 sinks over about 10 by 6 um,
  although the tree's clustering size is 30. Why the tree built this leaf is
  not found yet.
* Utilization: release 1.2 adds about 3,100 cells (synthesis 71,354 against
  68,204), and the final database holds 12,860.5 um2 of cells against
  run07's 12,218.5 um2, so the fixed outline ends at 55.3%.

Repairs after the sign-off
==========================

Slew on the extracted wires. The eco stage of 3462276 ran on a copy of
run09's build folder (from the routed database on): its functional pass
added 5 buffers by repair_design, the route renewed 11 nets and ended with
0 markers, and timing stayed at setup +45.5 ps at SS and hold +6.2 ps at FF
in both modes. The command's electrical check then passed 13 of 13 items,
slack 45 of 45, routing 6 of 6 and drc 3 of 3 on that final database, and
clocks failed as before on the oversized leaf (a run with ``--only``, not a
sign-off).

The oversized clock leaf. After the tree is built, the clock stage moves
each late sink without a schedule offset to the neighbouring leaf net whose
registers sit nearest the balanced latency, and it had no limit on a leaf's
sinks, so the 56 second_raddr_q flops of the bank arbiters went to one leaf
of 23 sinks. cts.tcl now skips a leaf that already holds the clustering size
(30). A trial of the clock and hold stages on run09's placed database with
that change gave at most 31 sinks on a leaf (run09: 79), every schedule
entry within 15 ps after the tree (the arbiter flops at 4.6 to 12.3 ps,
run09: 10.9 to 23.3 ps), setup +104.7 ps at SS and hold +8.0 ps at FF after
hold repair. It was not routed.

Utilization stays at 55.3% and is not addressed yet.
