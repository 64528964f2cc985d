=================================================
run08: release 1.2, a functional eco on run07
=================================================

Release 1.2 changes the function of the signed-off release 1.1 on its
layout instead of in a new run. Every event counter saturates at 0xFFFF and
ID reads 0x48580002 (Halmstad-XC ports and registers, section Counters).
The requirements for an eco keep the frozen design's RTL and scripts as they
are, so rtl/, tb/, model/, constraints/ and flow/ still build release 1.1,
and the change is a patch in eco/ that make applies to a copy
(build/eco/source), with its own scripts and sign-off configuration
(signoff/halmstad_xc_eco.toml, with a ``[frozen]`` table).

Eco routing: why the 15 ps trial left 17 nets unrouted
======================================================

The trial of run07's eco stage with a 15 ps hold margin (run07 record,
section Eco routing trial) added 1,247 cells in its shift step and 17 in
its functional step. Its DRT-1231 branch routed to 0 markers but left 17
nets without wires, net13809 to net13825. These are the output nets of the
17 buffers of the functional step (hold13825 to hold13841).

The stage's route step clears every net on a new or reconnected cell, and
takes its pins off and puts them back while the incremental global router
runs, so that the router gives the net new guides. The global router of
this OpenROAD reroutes only nets whose pins change while it runs, and a pin
taken off and put back on the same net is no change. It rerouted none of the
2,529 nets of the trial, and the detailed router worked from the guides that
the nets already had. Nets that the shift step's repair had made carried
guides, and some of them wires, taken over from the nets that they were
split from (net12000, for example, had 3 guides and a wire before the route
step), so they were routed within guides drawn for another topology. The 17
nets of the functional step had none, so the detailed router never routed
them, and the stage's check found them.

The eco's route (``eco/route.tcl``) replaces each such net by a new net of
the same name that takes over its pins, which the incremental router counts
as a change, and stops before detailed routing if any of these nets has no
guide. ``tests/eco_guides.tcl`` shows both methods on the trial's database
before its route step (6_eco_placed.odb, 1,264 cells added and 2
reconnected):

.. code-block:: text

   METHOD=reconnect
   1266 cells, 2529 nets, 17 without a global route
   [INFO GRT-0009] rerouting 0 nets.
   [INFO GRT-0014] Routed nets: 0
   reconnect: 17 nets without a global route after it: net13809 ... net13825

   METHOD=renew
   1266 cells, 2529 nets, 17 without a global route
   [INFO GRT-0009] rerouting 2529 nets.
   [INFO GRT-0014] Routed nets: 2529
   renew: 0 nets without a global route after it

Release 1.1's eco stage (flow/eco.tcl) is frozen with the design and keeps
the reconnecting step. In run07 it added no cell, and its two reconnected
clock cells' nets were routed within their old guides with 0 markers.

The full route of the 15 ps trial with the new step was started on the
trial's database (the 1,264 cells plus the 2 reconnected clock cells, 2,529
nets renewed, every one with a guide) and stopped by hand in its first
iteration (438 markers at 50%, 27 GB), because the sign-off of the first
trial below needed the memory. It has not been run to its end. The
global-route case above shows the 17-of-17 pattern and its fix, and the two
trials below show the new step routing to 0 markers with every net routed
after inserting 734 and 1,723 cells.

Trials of the eco on run07's database
=====================================

Before run08, the eco ran twice on a copy of run07's build folder, which
make found up to date with the flow of ee9d8d9 (``make RELEASE=1.1 eco``
rebuilt nothing). The router ran on 9 threads, beside other work, where
run08 uses 14.

The change
----------

``eco/change.tcl`` edits the netlist by hand, from the change itself, and
not from a comparison of two synthesized netlists. Each register keeps its
cell, its name and its scan mux, and a new gate goes between the scan mux's
functional input and the net that fed it:

- Each of the 33 counters gets an all-ones detector on the inverted outputs
  of its 16 count bits (four OR4 gates, an OR4 and an inverter), and an OR2
  that holds each count bit at one when the count is full. Synthesis merged
  bit 15 of each count with bit 15 of its Gray copy. The script finds the
  Gray registers by name and checks that the fan-in of each holds that
  counter's count bits and no other's.
- Each of the Gray copy's bits 0 to 14 gets a NOR2 and an OR2 that add the
  present bit to its next state while the count is full. The Gray code of 0
  has these bits at 0, so their old next state at a full count is 0 or the
  present bit, and with the present bit added they hold.
- ID: bit 0 of the read data register is cleared, and bit 1 set, when a
  read is accepted at word 0x400, from a decode of ahb_haddr[11:2] (seven
  gates).

That is 33 x 52 + 7 = 1,723 gates. They are placed at the mean of their
neighbours' places and legalized with every start cell locked.

First trial: two faults of the edit, found by the sign-off
----------------------------------------------------------

The first trial added 733 gates, with two faults:

- The ID decode took ahb_haddr[8] as the bit that selects word 0x400, which
  is ahb_haddr[10], so ID still read 0x48580001.
- Gray bits 0 to 14 kept their old next state. At a full count that is the
  Gray code of 0, which equals holding only while the Gray copy is the code
  of the count, as it always is in operation. The sign-off compares next
  states from any matching start, where the two registers can disagree.

Hold repair added one buffer on ahb_haddr[8], whose new path to
ahb_hrdata[0] stood at +0.1 ps. The route renewed 1,803 nets, all with
guides, and the router ended with 0 markers and every net routed:

.. code-block:: text

   pin access 8.7 min
   first iteration   20.1 min, 1,146 markers
   second iteration  20.4 min, 88 markers
   third iteration    0.9 min, 55 markers
   fourth iteration   0.5 min, 0 markers, peak 28.9 GB
   every net routed, 891,874 vias
   tree rules lifted from 141 routed clock nets, 0 of them rerouted

``make signoff`` on it ended SIGNOFF FAIL with 26 checks passed. frozen
passed (734 cells added, 0 removed, 0 resized, 0 moved, 1,844 nets
rerouted), as did slack (setup +53.2 ps at SS, hold +3.6 ps at FF, 83,614
cells of 12,284.2 um2 at a utilization of 53.3%), drc,
lvs, routing and the bench. equiv and rtl failed on 497 and 496 registers
(ahb_hrdata[0] and [1] and the Gray bits), gatesim failed on the final
netlist in the errors run ("ID reads 48580001, expected 48580002"), and
record had no row for the new configuration. The project's clock, cells,
scan and reset checks passed on that database.

Second trial
------------

With both faults fixed, the edit added 1,723 gates, and ``signoff run
--only equiv`` on the edited database alone, before any repair or routing,
passed 6 of 6 items in 81 s. Hold repair added no cell in either mode:

.. code-block:: text

   shift mode, after the edit   setup SS +377.2   hold FF +3.5
   func mode, after the edit    setup SS +53.1    hold FF +3.5

The route renewed the 3,781 nets on the new cells (2,058 of them had
wires), every one with a guide, and lifted the tree rules from 141 routed
clock nets, of which the router changed none:

.. code-block:: text

   pin access and track assignment   11.5 min
   first iteration    20.6 min, 2,038 markers
   second iteration   18.8 min, 176 markers
   third iteration     1.7 min, 133 markers
   fourth iteration    1.3 min, 4 markers
   fifth iteration     0.1 min, 0 markers, peak 29.6 GB
   every net routed, 900,142 vias

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction of the start database
     - 1.8 min
     - SPEF of run07's routed database before fill
   * - edit and placement of the new cells
     - 0.3 min
     - 1,723 gates, none of the start cells moved
   * - hold and setup repair, shift then func
     - 6.5 min
     - no cell
   * - global and detailed routing, 9 threads
     - 55 min
     - 0 markers, every net routed
   * - fill, final database, GDS, reports
     - 5 min
     - the flow's final report: setup +53.3 ps at SS and hold +3.7 ps at FF
       in func mode (shift +377.2 and +3.6 ps, where the sign-off reads
       +3.7), 84,603 cells, 12,370.7 um2, utilization 53.6%

The eco took about 69 minutes from run07's routed database to its GDS,
against 3 h 27 min for ``make final`` of run07 from a clean checkout.

Sign-off of the second trial
----------------------------

``make signoff SIGNOFF_ARGS=--record`` in the project's checkout at
ee9d8d9, with build/ holding the trial, ended SIGNOFF PASS with 29 checks
passed, and antenna, rebuilt, levels, faults and record with nothing to
judge (record because that run wrote the rows of halmstad_xc_eco into
``runs/signoff.csv``). The sign-off command took 44 minutes on 8 threads
beside run08.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 480 s
   PASS  frozen       6 of 6 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 1787 s
   PASS  rtl          6 of 6 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2190 s
   SIGNOFF PASS halmstad_xc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2
     - run07 (release 1.1)
   * - cells added, removed, resized, moved (frozen)
     - 1,723, 0, 0, 0
     - 
   * - nets rerouted (frozen)
     - 3,878
     - 
   * - setup at SS, func and shift
     - +53.3 ps, +377.2 ps
     - +53.1 ps, +377.2 ps
   * - hold at FF, func and shift
     - +3.7 ps, +3.7 ps
     - +3.5 ps, +3.5 ps
   * - placed cells, cell area
     - 84,603, 12,370.7 um2
     - 82,880, 12,218.5 um2
   * - utilization
     - 53.6%
     - 53.0%
   * - power on the workload run, at TT
     - 62.8 mW
     - 62.8 mW
   * - static IR drop, worst rail
     - 1.27% (8.9 mV)
     - 1.27% (8.9 mV)
   * - router markers, DRC
     - 0, pass
     - 0, pass
   * - synthesis of the RTL alone (for information)
     - 65,027 cells, 9,567.3 um2
     - 68,204 cells, 9,882.7 um2

Synthesized alone, the changed RTL maps to 3,177 fewer cells than release
1.1's. The difference is spread over the whole netlist (OAI21, NAND2 and
AOI21 gates for the most part), as the mapper answers a small change in
the netlist, and the layout keeps release 1.1's placement. The sign-off
compares the final netlist with this synthesized netlist (equiv) and with
the changed RTL (rtl).

The project's checks in that ``make signoff`` gave 6 passed, 0 open and 0
failed, and it ended "make signoff: signed off":

.. code-block:: text

   pass insertion   clk_core 311.8 ps at most, 247.0 ps at least, limit 350 ps
   pass skew        clk_core 32.2 ps, clk_rad 40.9 ps, hclk 21.6 ps, limit 80 ps
   pass budget      clk_core balanced latency 290.3 ps, budget 310 ps
   pass schedule    20 of 20 SRAM clock pins and every loop flop within 15 ps
   pass vt_mix      SLVT 1.4% of 84603 cells
   pass hold_buffers 5216 buffers, 380.2 of 12370.7 um2 (3.07%)
   pass utilization 53.6%, planned 52% within 3 points
   verdict: PASS, all 16 chains flush
   verdict: PASS, no control output unknown after reset
   verdict: PASS, 6 of 6 checks (survivors 16, 21, 26, 93 and 99)
   pass drop/VDD    0.88% (6.1 mV), drop/VSS 1.27% (8.9 mV), limit 2.0%

The eco added no clock cell. clk_core's insertion and balanced latency
(311.8 and 290.3 ps) lie within a picosecond of run07's (311.0 and 289.6
ps), and the latest bank rclk pin stays at +14.7 ps from intended.
``tests/open_views.sh``, run with the flow's settings, read the views of
the first trial back (abstract, both Liberty views and the netlist in
Yosys, 0 failed). It had passed without those settings while skipping its
OpenROAD steps, so it now fails when they are missing. It was not run on
the second trial's views.

run08
=====

run08 started at 21:32 from a clean clone of ee9d8d9 with build/ empty, on
8 threads and 14 for detailed routing, with ``make final`` (release 1.2,
which makes release 1.1's stages up to its eco stage first), then
``make RELEASE=1.1 final`` and ``make views``. Its ``make signoff`` is to
run in the project's own checkout on the same build folder, so that the
lock check compares the limits with the specification's.

Through release 1.1's eco stage run08 repeats run07 byte for byte:
``cmp`` finds its 1_synth.v (68,204 cells) and every database from
2_floorplan.odb to 6_route.odb and 6_eco.odb equal to run07's. The router's
markers fell 28,512, 4,307, 3,394, 172, 9 and none as in run07, in 1 h 35
min, and the eco stage again removed the two delay buffers, added no cell
and routed with no marker, in 25 min. The eco of release 1.2 therefore
starts from run07's routed database itself, and release 1.1's eco stage,
which this commit leaves as it was, does what it did in run07. The
synthesized netlist of the changed RTL has 65,027 cells, as in the trials.

.. list-table::
   :header-rows: 1

   * - Stage
     - run08
     - run07
   * - synthesis, floorplan, grid, placement
     - 21:32 to 21:53, 21 min, with the synthesis of the changed RTL
     - 15 min
   * - clock trees, hold repair in both modes
     - 21:53 to 22:15, 22 min
     - 17 min
   * - global route, schedule steps, repair
     - 22:15 to 22:49, 34 min
     - 29 min
   * - detailed route, 14 threads
     - 22:49 to 00:25, 1 h 36 min
     - 1 h 40 min
   * - release 1.1's eco stage
     - 00:26 to 00:51, 25 min
     - 33 min

Its first stages ran beside the second trial's routing and sign-off and two
CI dry runs, so their times are longer than run07's.

The eco of release 1.2 then ran on 8 threads and 14 for its router:

.. code-block:: text

   extraction of the start database      00:51 to 00:52
   edit, 1,723 gates                     0.2 min
   repair, shift then func               4.4 min, no cell
   route, 3,781 nets renewed             33 min, peak 31.5 GB
     markers 2,038, 176, 133, 4, 0; every net routed;
     tree rules lifted from 141 clock nets, none rerouted
   fill, final database, GDS, reports    01:30 to 01:35

The router gave the same markers as in the second trial, and ``cmp``
finds run08's 6_eco.odb and 6_final.odb equal to the second trial's, so
that trial's sign-off was made on the database that run08 rebuilds. The
eco took 39 minutes from run07's routed database to the routed eco, and 44
to its GDS, against 3 h 27 min for run07's ``make final``. ``make final``
of release 1.2 from a clean clone took 4 h 2 min in all (21:32 to 01:35),
with its first stages beside other runs.

The flow's final report on run08's eco: setup +53.3 ps at SS and hold +3.7
ps at FF in func mode, +377.2 and +3.7 ps in shift mode, 84,603 cells of
12,370.7 um2, utilization 53.6%, hold buffers 3.07%, SLVT 1.4%, no router
marker.

``make RELEASE=1.1 final`` then gave release 1.1's own final database,
which ``cmp`` finds equal to run07's 6_final.odb, with setup +53.1 ps at SS
and hold +3.5 ps at FF in both modes (+377.2 ps setup in shift mode), as in
run07.

``make signoff`` in the project's checkout at 7b210d5, with build/ linked
to run08's build folder, started at 01:37 and found everything up to the
final database of release 1.2 built. After the views, the sign-off command
took 40 minutes on 8 threads and ended SIGNOFF PASS with 30 checks passed,
record among them (every figure within its margin of the second trial's
rows), and antenna, rebuilt, levels and faults with nothing to judge:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       6 of 6 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 1695 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS halmstad_xc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

frozen gave 1,723 cells added, 0 removed, 0 resized, 0 moved and 3,878 nets
rerouted, and slack +53.3 ps of setup at SS and +3.7 ps of hold at FF in
both modes (+377.2 ps setup in shift mode). Power on the workload run is
62.8 mW and the worst static IR drop 1.27%, utilization 53.6%.

The project's checks of that ``make signoff`` gave 6 passed, 0 open and 0
failed: clock (insertion 311.8 ps, balanced latency 290.3 ps, all 20 SRAM
clock pins within 15 ps of the schedule), cells (SLVT 1.4%, hold buffers
3.07%, utilization 53.6%), scan (all 16 chains flush), reset_x, the
mutant proofs (6 of 6) and IR, and it ended "make signoff: signed off".
The ``--release`` run and the views read back are still to run.

CI
==

Dry runs of ``.ci/run`` from clean clones with an empty HOME, on 4 flow and
3 bench threads, passed 5 of 5 steps at ee9d8d9 in 25.9 minutes and at
81ee143 in 24.4 minutes, beside the trials and run08's routing on 14
threads. Their bench step runs release 1.2's bench, coverage and mutants on
the patched sources after ``make check-frozen``. Neither was measured alone.

Not run, and weaknesses
=======================

- The full route of the 15 ps trial with the new route step was stopped in
  its first iteration and not run again (section Eco routing).
- At the top level only the conflict counters are driven past 0xFFFF (the
  errors run). The other kinds are instances of the same module, which the
  counter's own bench takes through 0xFFFF with four event spacings and an
  asynchronous reset at 0xFFFF and in mid-count.
- The views of the second trial were not read back; those of run08 are to
  be.
- Release 1.1's eco stage keeps the reconnecting route step that gives new
  cells' nets no guide. It added no cell in run07, and an eco that adds
  cells uses eco/route.tcl.
- Both trials ran their router on 9 threads beside other work, so their
  times are not those of run08, which uses 14.
