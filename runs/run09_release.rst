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
