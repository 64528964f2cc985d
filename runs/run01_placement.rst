=======================================
run01: first placement of the full RTL
=======================================

The first full pass of the RTL at commit 9a50f34 through synthesis, floorplan,
power grid, scan insertion and placement, run as ``make place THREADS=4`` in a
clean checkout. It decided the first outline and showed that the one-cycle
macro paths fit at 1.0 GHz before the clock tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cells after synthesis
     - 65,696 and 10 macros (12,476 flops)
   * - cell area after synthesis
     - 9,634.4 um2
   * - die / core
     - 201.312 x 155.520 um / 196.992 x 151.200 um
   * - instances after placement
     - 78,367 (73,589 cells, 4,768 taps and end caps, 10 macros)
   * - utilization after placement
     - 47.3%
   * - setup WNS at SS, ideal clocks
     - clk_core +92.9 ps, clk_rad +314.3 ps, hclk +868.3 ps, TNS 0
   * - scan chains
     - 16: 8 on clk_core (729 to 730), 6 on clk_rad (835 to 836), 2 on hclk (815)

The worst clk_core path starts at the active table macro and ends at an
egress FIFO write enable. It is the issue decision of the first bank read:

.. code-block:: text

   u_slot_table.u_table0.u_macro/rdata_out[15] (fakeregfile_128x64)   239.8
   ... 17 gates of request and arbitration logic ...
   u_switch.g_egress[6].u_egress_port.fifo_write$_DFF_PN0_/D           852.2
   library setup time                                                  -24.9
   slack (MET)                                                          92.9

The table to bank read address path closed with 119 ps and the bank through the
crossbar into the FIFO rows with 390 ps. The access time of the macro rests on
its typical view with a 10% derate, so these figures are estimates.

Findings
========

The 78,367 placed instances are 57% above the planned size of about 50,000
instances, and the 65,696 synthesized cells 31% above it. About
7,900 inverters follow flops whose only scan twin has an inverted output, 5,822
reset flops carry a scan multiplexer, and the 16 CRC-32 trees of 64 bits
account for most of the 10,300 XOR and XNOR cells. No logic was added or
removed, and the planned size in the specification was corrected instead.

Not checked in this run: hold, the fast corner, shift mode and anything after
placement.
