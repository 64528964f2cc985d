=============================
run11: release 1.2, released
=============================

run11 rebuilds release 1.2 (RTL of da9927c) from the clock stage on
run10's placed database, with the two causes that run10 found mended: the
scan reorder moves a chain's output path only from the first net on which it
serves the chain alone (c3228a0), and a leaf takes sinks moved for the
schedule up to 36 (3ec977a). It ran at 3ec977a on 8 threads and 14 for
detailed routing, `make route` and then `make final`, and ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` ran in the project's checkout at e514b6b,
whose flow is that of 3ec977a, so it rebuilt nothing.

Flow
====

The reorder gave 12,354 of 13,454 links inside one leaf (5,899 as stitched)
and 34,638 um of flop-to-flop wiring. The hold stage added 1,195 buffers in
shift mode and 19 in func mode, and the global route stage 52 more.

::

   func mode, global route parasitics, after repair
   corner    setup wns    setup tns   hold wns     hold tns
   SS             53.4          0.0       31.5          0.0
   FF            355.6          0.0       12.0          0.0

The detailed router took 36 min (31.2 GB at most) and ended with 0 markers
after twelve iterations (30,814, 4,529, 3,440, 106, 5, then 1 for seven
iterations, then 0). The eco stage added two buffers by slew repair and no
hold buffer, stepped no schedule entry, and routed its four renewed nets to
0 markers in four iterations (105, 1, 1, 0). `make final` took 76 min from
the clock stage on, beside the end of run10's sign-off and a CI dry run.

::

   func mode, parasitics extracted from the routed wires
   corner    setup wns    setup tns   hold wns     hold tns
   SS             62.5          0.0       29.7          0.0
   FF            362.7          0.0        8.3          0.0

   shift mode
   SS            324.3          0.0       29.7          0.0
   FF            630.3          0.0        7.2          0.0

Sign-off
========

The command ended SIGNOFF PASS with 28 checks passed in 21 min, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
project's checks gave 5 passed and 1 open, and make signoff printed "signed
off, with project items open as listed in signoff/pending". ``signoff run
signoff/halmstad_xc.toml --release``, run once on the same database (24 min
on 8 jobs), ended SIGNOFF PASS with 29 checks passed, record 16 of 16 among
them. ``make open-views`` read the views with 0 failures. A CI dry run from a
clean clone of 80b5449 with an empty HOME passed 5 of 5 steps in 11.6 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - run09
     - run10
     - run11
   * - cells of the final database
     - 12,860.5 um2
     - 12,551.3 um2
     - 12,551.6 um2
   * - utilization
     - 55.28%
     - 54.2%
     - 54.2%
   * - hold buffers
     - 5,729
     - 1,460
     - 1,458
   * - clock slew at TT
     - 142.5 ps
     - under 60 ps
     - 58.2 ps
   * - setup at SS, func
     - +45.5 ps
     - +50.2 ps
     - +62.5 ps
   * - hold at FF, func and shift
     - +6.2 and +6.2 ps
     - +7.8 and +6.1 ps
     - +8.3 and +7.2 ps
   * - equiv and gatesim
     - pass
     - fail (reorder fault)
     - pass
   * - power at TT
     - 63.6 mW
     - not measured
     - 63.5 mW

Static IR drop is 0.97% on VDD at bank 4's wclk tap and 0.93% on VSS at a
clk_core leaf buffer (the project's own check: 0.91% and 0.93%). The clock
tree check gives insertion 318.1 ps on clk_core, a balanced latency of 295.6
ps and skews of 31.0, 44.1 and 21.9 ps. All 16 chains flush, no control
output is unknown after reset, and the six mutant proofs pass.

Open item
=========

The skew schedule misses its 15 ps tolerance on 20 of the 56 second_raddr_q
flops of the bank arbiters (arbiters 4, 5 and 6 and one of arbiter 7), at
+15.2 to +19.5 ps. After the tree they were at most 14.7 ps late on
placement estimates. The clock stage had moved some of them onto
neighbouring leaves, which then drove up to 36 sinks and became later on the
routed wires, and the eco stage steps only sinks behind a tap. This is the
third layout to miss the tolerance on loop flops, each for its own cause
(run09: no limit on a leaf; run10: the limit at the clustering size), so
the item stays listed in signoff/pending with this figure and release 1.2
goes on from run11 without being signed off. Setup and hold are met on every
path through these flops.
