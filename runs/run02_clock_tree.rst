=========================================================
run02: clock trees, skew schedule, hold repair, global route
=========================================================

A full pass of the flow through clock tree synthesis, the skew schedule of
``flow/skew_schedule.tsv``, hold repair in both modes and global routing,
with 8 threads. It ran on a working copy of the RTL taken shortly before
commit 9a50f34 (synthesis at 06:06), so its figures are indicative for the
committed RTL and are to be repeated. Detailed routing was started from its
global route and had not finished when this record was written.

Clock trees
===========

Latency at SS with the late derate, from the flow's clock report:

.. code-block:: text

   after offsets
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     325.6     308.0     344.2    36.2     344.2
   clk_rad      5011     293.9     275.0     312.5    37.5     312.5
   hclk         1630     197.3     187.4     213.0    25.6     213.0

The clk_core insertion delay of 344.2 ps meets the 350 ps limit and the skew
among unscheduled flops (36.2 ps) meets 80 ps, both before routing. The
balanced latency of clk_core, 325.6 ps, misses the plan's budget of 250 ps
(R7). Above 318 ps no late offset fits under the insertion limit, so every
clk_core correction in the schedule is early.

Skew schedule
=============

Twelve of the twenty SRAM clock pins land within 15 ps of intended. Bank 0
rclk (+14.8 ps) is at the edge, and the misses are bank 7 wclk (+50.6 ps),
bank 4 wclk (+15.6 ps) and both table wclk pins (-22.5 and +21.2 ps). Every
loop flop with offset 0 lies within 5 ps of the balanced latency. The early
bank and table wclk offsets (-60 ps) serve hold of the write inputs at FF.

Timing
======

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (func)
     - Hold WNS FF (func)
     - Hold WNS FF (shift)
   * - after tree, before offsets
     - +21.4
     - -52.2 (TNS -8178)
     - not timed
   * - after offsets
     - +61.9
     - -22.7 (TNS -882)
     - -22.7 (TNS -888)
   * - after hold repair
     - +61.9
     - +7.8
     - +7.7
   * - global route, after repair
     - +34.2
     - +6.9
     - not timed

The schedule cut the fast-corner hold TNS in func mode from -8,178 ps to -882
ps before any buffer was added. Hold repair then inserted 59 buffers for func
mode and 3,935 for shift mode, where the scan hops between flops of one chain
carry the whole clock skew. Global routing inserted 297 more hold buffers.
The hold-buffer share of cell area was not yet measured on this database.

Not checked in this run: overflow is reported only in the global route log
(no overflow stopped the stage), detailed routing, DRC, IR drop and the
sign-off command. The achieved latencies must be measured again on the routed
database.
