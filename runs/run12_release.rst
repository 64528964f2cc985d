================================
run12: release 1.2, signed off
================================

run12 is an eco on run11's routed database (release 1.2, RTL of da9927c),
made to bring the loop flops of the skew schedule within their tolerance.
Synthesis, placement, the clock trees and detailed routing are run11's, in a
copy of run11's build folder. Every stage stamp up to the routed database
matched, so ``make final`` ran only the eco stage and the final stage, at
the flow of e91ff66, on 8 threads and 14 for the router. ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` then ran in the project's checkout at
e91ff66 with build/ linked to that folder and the skew schedule's row taken
out of signoff/pending (committed in ae33398), and rebuilt nothing but the
views.

Cause
=====

On run11's extracted wires the second_raddr_q flops of arbiters 4 to 7 sat
on leaves that had taken moved sinks at the clock stage. Leaf 37 drove 36
sinks across 36 um, and its far sinks, arbiter 5 among them, came 12.5 ps
after its buffer's output (315.1 ps against a balanced latency of 295.6
ps). Leaf 32 was fed 8 ps later than its neighbours by the net above. The
eco stage stepped only sinks behind a tap, so it left them as they were.

Fix
===

The eco stage's schedule step now takes every scheduled flop on a plain leaf
that lies more than 8 ps off on the extracted wires off its leaf. The flops
of one leaf within 40 um share a new tap, fed from the net above the leaf and
placed beside the leaf buffer on that net whose extracted input arrival,
plus 0.25 ps for each um to the flops, is earliest. Each tap takes the size
from BUFx24 to BUFx8 whose predicted mean error is least. A second pass then
extracts the eco's routing and repairs hold in both modes again.

Three trials on copies of the same build folder came first, each judged by
``scripts/check_clock.tcl`` on its final database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Arbiter flops (error, ps)
     - Why it was left
   * - trade clock pins with nearby unscheduled flops, taps for the rest
     - up to +25.3
     - the trade aimed at the placement-estimated balanced latency, about
       17 ps above the extracted one
   * - nine taps among their flops
     - up to +26.6 (arbiters 6 and 7 on an untouched leaf)
     - the net above was routed again along another shape, and its leaf
       inputs came 8 to 14 ps later
   * - nine taps beside a leaf buffer of the net above
     - -2.6 to +13.4
     - kept; run12 is this trial with the second hold pass added

The third trial and run12 start from the same database and made the same
first pass, so their final databases are the same.

Flow
====

The schedule step on run11's extracted wires found 60 scheduled flops on
plain leaves more than 8 ps off: 54 arbiter flops on leaves 28, 29, 32, 37,
39 and 41, and the room flags of egress 2 to 7 on leaves 24, 29 and 37. It gave
them nine taps, predicted at -1.9 to +4.8 ps of mean error, and stepped no
macro tap. The hold repair that followed added 26 buffers in shift mode,
where the earlier clock at the tapped flops had taken the scan links from
them to -8.9 ps at FF, none in func mode, and 2 slew buffers. The first
route renewed 74 nets and ended with 0 markers after four iterations (270,
6, 1, 0). On the extraction of that routing the second pass found hold at
+7.2 ps in shift and +8.3 ps in func mode at FF, above its 2 ps margin, and
changed nothing. The eco stage took 25 min.

::

   eco: 37 cells added, 7 changed, 74 nets renewed (37 had wires)
   shift mode, 6_eco_first routed and extracted, before the eco
   corner    setup wns    setup tns   hold wns     hold tns
   SS            324.3          0.0       29.7          0.0
   FF            630.3          0.0        7.2          0.0
   func mode, 6_eco_first routed and extracted, before the eco
   SS             64.3          0.0       29.7          0.0
   FF            362.7          0.0        8.3          0.0
   eco: no cell added or changed, routing unchanged

The nets above the changed leaves were routed again, and their leaf inputs
came 2 to 7 ps later than in run11 (leaf 36 from 264.4 to 271.2 ps at SS).
The loop flops left on those leaves stay within the tolerance, the latest
of them at +13.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - run11
     - run12
   * - arbiter second_raddr_q, error against 15 ps
     - +4.5 to +19.5 ps
     - -2.6 to +13.4 ps
   * - room flags, table address and scheduler flags
     - +5.5 to +12.1 ps
     - +1.4 to +7.9 ps
   * - SRAM clock pins
     - -4.9 to +14.8 ps
     - -5.2 to +14.6 ps
   * - clk_core insertion, balanced latency, skew
     - 318.1, 295.6, 31.0 ps
     - 321.4, 295.9, 34.3 ps
   * - setup at SS, func and shift
     - +62.5 and +324.3 ps
     - +64.3 and +324.3 ps
   * - hold at FF, func and shift
     - +8.3 and +7.2 ps
     - +8.3 and +7.2 ps
   * - cells, area, utilization
     - 83,144, 12,551.6 um2, 54.2%
     - 83,179, 12,555.9 um2, 54.2%
   * - hold buffers, SLVT share
     - 1,458 (0.85%), 1.4%
     - 1,484 (0.86%), 1.5%
   * - power at TT
     - 63.5 mW
     - 63.6 mW
   * - static IR drop, VDD and VSS
     - 0.97% and 0.93%
     - 0.97% and 0.94%

Sign-off
========

The command ended SIGNOFF PASS with 28 checks passed in 20 min, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
project's checks passed 6 of 6 in 6.5 min (clock 20 of 20 items, cells,
scan with all 16 chains flushing, reset_x, mutant proofs 6 of 6, and IR at
0.91% on VDD and 0.94% on VSS), and make printed "make signoff: signed off".
The clock slew at TT is 58.2 ps against 60 ps. ``make open-views`` read the
views with 0 failures (chip-top slack at the ports setup +826.0 / hold
+80.1 ps on the SS model, +967.7 / +48.9 ps on the FF model, 83,189 cells in
Yosys). ``signoff run
signoff/halmstad_xc.toml --release``, run once on the same database at
ae33398 (27 min on 8 jobs), ended SIGNOFF PASS with 29 checks passed,
record 16 of 16 among them. A CI dry run from a clean clone of ae33398 with
an empty HOME passed 5 of 5 steps in 9.7 min beside it.

Not checked
===========

The margins of bank 2 rclk (0.4 ps) and of the two arbiter flops left on
leaf 36 (1.6 ps) are thin, and no run has measured how far an eco that
routes the clock nets there again would move them. The skew schedule is
judged at SS alone, as the plan defines it.
