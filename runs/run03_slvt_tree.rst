========================================================
run03: SLVT clock buffers, global route and the outline
========================================================

A pass of the RTL as of commit f9d228c (unchanged since) through synthesis,
placement, clock trees, hold repair and global routing, with 8 threads, on the
first outline (196.992 x 151.200 um core). The flow was the working copy that
became commit db0aa88, except that the clk_core trunk had one stage and the
outline was still sized from the synthesized area. It decided the outline at
RTL freeze. Detailed routing was stopped in its first iteration to give the
memory to run04.

Synthesis fault
===============

The first synthesis on this machine stopped inside abc:

.. code-block:: text

   36.1. Extracting gate netlist of module `\halmstad_xc' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B
   yosys-abc[7546]: segfault at 4 ip 000055b12abe6ce4 ... error 4 in yosys-abc

Run by hand on the saved input, abc crashed in ``stime -c`` after warning that
the library had no buffer and no inverter:

.. code-block:: text

   Warnings: genlib library reader cannot detect the buffer gate.
   Warnings: genlib library reader cannot detect the invertor gate.

The merged library that this Yosys writes for abc held 75 cells and none of
the buffer and inverter view, which was the first of the four files. Read
after the other three, the view is kept, and the mapping completes. The order
of the logic views in ``flow/config.mk`` was changed accordingly. Synthesis then
gave 64,092 cells (12,477 flops, 9,485.8 um2), against 65,696 cells
(9,634.4 um2) in run01 with the same RTL on the earlier installation.

Clock trees
===========

run02 had LVT clock buffers and a clk_core balanced latency of 325.6 ps. Here
every clock tree buffer, tap and trunk buffer is SLVT, which is 14% faster
than LVT at SS in the kit's tables (BUFx16f, 21.0 against 17.9 ps at the
smallest load). The clock gates and flops stay LVT, and repair after the tree
is kept off SLVT.

.. code-block:: text

   latency at SS with the late derate, ps, before offsets
   clock       flops  balanced  earliest    latest    skew insertion
   clk_core     5763     315.8     304.6     331.8    27.3     364.1
   clk_rad      5011     254.9     240.2     271.4    31.3     271.4
   hclk         1631     158.7     145.0     175.2    30.2     175.2

   after offsets
   clk_core     5763     317.0     306.4     333.4    27.0     333.4
   clk_rad      5011     258.5     242.7     277.7    35.0     277.7
   hclk         1631     171.5     157.9     188.1    30.2     188.1

clk_rad and hclk gained about 40 ps each, clk_core only 10 ps. The clock path
of a clk_core flop shows why. The single trunk stage, about 195 um from the
corner pin to the centre of the macro area, takes 86 ps by itself (94 ps with
global-route parasitics), and the tree below it is balanced to the 64 gated
FIFO row branches, so the ungated registers get three delay buffers ahead of
their own tree:

.. code-block:: text

        31.84   19.58   26.50   31.41 ^ clk_core_trunk_0/Y (BUFx24_ASAP7_75t_SL)
        13.83   26.67   85.95  117.36 ^ clk_core_trunk_1/Y (BUFx24_ASAP7_75t_SL)
         3.20   12.55   26.56  143.92 ^ delaybuf_1_clk_core/Y (BUFx24_ASAP7_75t_SL)
         3.20   11.77   22.61  166.53 ^ delaybuf_2_clk_core/Y (BUFx24_ASAP7_75t_SL)
         3.16   11.72   22.41  188.93 ^ delaybuf_3_clk_core/Y (BUFx24_ASAP7_75t_SL)
         ...
        28.90   27.27   42.57  320.81 ^ clkbuf_leaf_33_net_clk_core_trunk_1_regs/Y

The trunk is an RC line whose delay grows with the square of its length, so
run04 first split it into three stages, which made the latency worse (see
run04). The parasitics at this stage are estimates
on M5 for every clock net, while the trunk is routed on M6 and M7 at double
width, so the routed trunk is expected to be faster than these figures.

Skew schedule
=============

Nineteen of the twenty SRAM clock pins landed within 15 ps of intended, and
every loop flop within 11.2 ps. The one miss is table 1 wclk, 22.1 ps late of
its intended 111.5 ps on hclk. The run02 misses of bank 7 and bank 4 wclk and
table 0 wclk were within 15 ps here, in a flow whose tap estimate also counts
the delay of the feed buffer.

Timing and repair
=================

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (func)
     - Hold WNS FF (func)
     - Hold WNS FF (shift)
     - Hold buffers
   * - after offsets
     - +53.2
     - -28.1 (TNS -2,541)
     - -25.8 (TNS -2,569)
     -
   * - after hold repair
     - +53.2
     - +8.0
     - +7.6
     - 3,614 (shift) + 64 (func)
   * - global route, before repair
     - +10.0
     - -3.1
     - not timed
     -
   * - global route, after repair
     - +10.0
     - +7.6
     - not timed
     - 467 more

Global routing ended with no overflow on any layer, 660,234 um of wire and
21.3% of the derated resources used. After hold repair the hold buffers were
268.1 um2 of 11,696.8 um2 of cell area (2.29%), and SLVT cells 1.5% of the
77,221 cells, by ``scripts/check_cells.tcl``.

Outline
=======

The outline is derived from the database after global routing and its repair,
the last stage that adds cells. At 52% with 1.3:1 and both sides rounded up to
the floorplan grid (``scripts/derive_outline.tcl``):

.. code-block:: text

   cells 11731.7 um2, taps 139.0 um2, macros 2809.0 um2
   core at 52%: 28230.1 um2, 191.570 x 147.362 um rounded up
   FLOORPLAN_CORE_WIDTH := 191.808
   FLOORPLAN_CORE_HEIGHT := 149.040
   die 196.128 x 153.360 um, 30078.2 um2

On the first outline the same cells filled 49.3% of the core.

Detailed routing
================

Detailed routing started and was stopped by hand after 28 minutes, at 70% of
its first iteration with 10,675 violations and 21.9 GB of memory, because
run04 with the frozen outline needed the memory for its own routing. No routed
database, DRC, GDS or sign-off figure comes from this run.
