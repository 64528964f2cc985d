==========================================
run10: release 1.2 with leaf-ordered scan
==========================================

run10 lays out release 1.2 (RTL of da9927c) again with the repairs that
run09's sign-off called for. It was built from a clean clone with build/
empty, on 8 threads and 14 for detailed routing: synthesis to placement at
943e3a4 and the clock trees on at 85bd391, whose placement inputs are the
same, so the placement stamps did not change when the clone moved on. It is
not a release database, because its scan reorder broke one functional
connection (below). run11 rebuilds it from the clock stage with the cause
mended.

Utilization
===========

run09 ended at 55.28% against the limit of 55%. Of its 12,860.5 um2 of
cells, 417.6 um2 were 5,729 hold buffers, and 3,906 of them were put on the
shift paths by the hold stage. The placement stage stitches each chain as a
serpentine through bands of rows before any tree exists, so consecutive
flops often sit on different leaves. A shift link between two leaves pays
the 5% derate on both uncommon branches of the tree at FF, which no
pessimism removal gives back. On run09's clock-stage database:

.. list-table::
   :header-rows: 1

   * - Shift links
     - Count
     - Median hold slack at FF
     - Under the 8 ps margin
   * - inside one leaf
     - 5,907
     - 26.8 ps
     - 0
   * - between two leaves
     - 7,544
     - 8.9 ps
     - 3,093
   * - through a repair buffer
     - 3
     -
     -

The clock stage now orders each chain again leaf by leaf once the leaf nets
are final (``flow/scan_reorder.tcl``). Each chain keeps its flops, domain and
length. In run10 the reorder took the links inside one leaf from 5,924 to
12,356 of 13,454, and the flop-to-flop scan wiring from 36,547 to 34,521 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - run09
     - run10
   * - hold buffers of the hold stage, shift and func mode
     - 3,906 and 31
     - 1,191 and 19
   * - hold buffers after global routing
     - 5,729 (417.6 um2)
     - 1,460 (106.4 um2)
   * - cell area of the final database
     - 12,860.5 um2
     - 12,551.3 um2
   * - utilization
     - 55.28%
     - 54.2%

The global route stage of run09 had added about 1,660 hold buffers in func
mode, where hold is still timed at the scan flops' SI pins although scan_en
is held at 0. Most of those went with the reorder too.

Flow figures
============

Setup +50.2 ps at SS and hold +7.8 ps at FF in func mode, +341.7 ps and
+6.1 ps in shift mode, from the flow's final report. The detailed router
took 44 min and left no marker:

::

   iteration    0       1       2      3     4    5
   markers      30,673  4,536   3,609  141   4    0

The eco stage added one buffer by slew repair and no hold buffer, removed
one schedule delay buffer (bank 2 rclk, 18.2 ps late) and routed its
changes to 0 markers. make final took 80 min from the clock stage on.

Equivalence
===========

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in the project's
checkout (21 min for the command) ended SIGNOFF FAIL with 21 checks passed.
equiv and rtl found 14 registers whose next state differs (bank_wdata[383]
and 13 bits of ingress 5's crc_q), gatesim failed 12 of 24 items, and power
and ir stopped because the workload run fails on the final netlist (bit 63
of ingress 5's words). clocks and goals failed only on their pending rows,
which had nothing left to fail: the clock slew and latency items and
utilization passed. The project's checks were stopped to free the machine
for run11. The last flop of
chain 8, ingress 5's pin_data_q[63], fed its functional loads through a
repair buffer (wire7817) that also drove the chain's output path, and the
reorder had moved that buffer's input to the chain's new last flop. The
reorder now moves the output path only from the first net on which it
serves the chain alone (c3228a0). A comparison of every driver's non-scan
loads before and after the reorder on run09's clock-stage database gave
those 2 differences with the old step and none with the mended one, and all
16 chains flush on its result. The sign-off rows of run10 were not kept.

Skew schedule
=============

The room flags of egress 3, 6 and 7 ended 17.5, 20.5 and 20.4 ps late on
the extracted wires, against the 15 ps tolerance (14.0 to 14.3 ps after the
tree). They stayed on the leaves the tree gave them, because the clock
stage moves a late sink only to a leaf below its limit, and the limit of
7055273 equals the clustering size, to which the tree fills every leaf. The
eco stage steps only sinks behind a tap. Two eco steps were tried on a copy
of run10's routed database, judged by the eco's own predictions: a tap
beside each flag's leaf buffer, fed from the net above the leaf, moved the
flags by 1 to 4 ps with a BUFx4, and with a BUFx16f it brought egress 6 and
7 to about 15.3 ps but made the arbiter flops and egress 4 and 5 on the
same upper net 3 to 6 ps later, past the tolerance. Neither was kept. The
clock stage now lets a leaf take moved sinks up to 36 (3ec977a).
