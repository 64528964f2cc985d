====
Runs
====

Figures are setup at SS and hold at FF in func mode, in ps. Runs before the
clock tree use ideal clocks, so their hold column is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS clk_core
     - Setup TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - run01
     - 9a50f34
     - placement
     - +92.9
     - 0
     - not timed
     - not routed
     - not routed
     - 9,634 (synthesis)
     - run01: first placement of the full RTL
   * - run02
     - working copy before 9a50f34
     - global route (detailed route running)
     - +34.2
     - 0
     - +6.9
     - none reported
     - not routed
     - not measured
     - run02: clock trees, skew schedule, hold repair, global route
   * - run03
     - f9d228c (frozen)
     - global route; detailed route stopped in its first iteration
     - +10.0
     - 0
     - +7.6
     - 0
     - not routed
     - 11,731.7 (global route)
     - run03: SLVT clock buffers, global route and the outline
   * - run04
     - f9d228c (frozen), flow 3688dec
     - final database, GDS, full sign-off
     - +57.3
     - 0
     - +2.6 (shift -2.2)
     - 0
     - 0 router markers, drc pass
     - 11,721.4
     - run04: the frozen RTL on its outline, to GDS
   * - run05
     - f9d228c (frozen), flow a308de8
     - final database, GDS, full sign-off (release 1.0)
     - +64.1
     - 0
     - +5.8 (shift +5.8)
     - 0
     - 0 router markers
     - 11,811.0
     - run05: closure of the run04 sign-off misses
   * - run05 tree-stage fix
     - f9d228c (frozen), run05's placed database
     - clock tree only, not routed
     - +93.0 (placement parasitics)
     - 0
     - not repaired
     - not routed
     - not routed
     - not measured
     - run05: closure of the run04 sign-off misses, section Tree-stage fix
       for the hclk taps
   * - run06
     - 66c4574, flow 09d91f3 (cf6f021, then 34ee321, from the eco stage)
     - detailed route, eco routing stopped at 755 markers, final stage not
       completed before the machine was replaced, so no final database or
       sign-off
     - +53.1 (extracted, before the eco)
     - 0
     - +3.5 (shift +3.5, extracted, before the eco)
     - 0
     - 0 router markers
     - 11,522 (placement)
     - run06: the changed RTL and the schedule steps
   * - run07
     - 66c4574, flow 2e63a84 (a3cb67f from the eco stage)
     - final database, eco stage routed with 0 markers, sign-off
     - +53.1 (extracted)
     - 0
     - +3.5 (shift +3.5, extracted)
     - 0
     - 0 router markers
     - 12,218.5 (routed)
     - run07: the eco stage routed, release 1.1
   * - eco routing trial
     - f9d228c (frozen), a copy of run05's routed database, stage of 66c4574
     - eco routing, stopped by DRT-1231 in the third iteration
     - +64.1 (run05 extraction, before the eco)
     - 0
     - +15.0 (repair estimate on run05's wires)
     - not routed
     - 963 markers after the second iteration
     - not measured
     - run06: the changed RTL and the schedule steps, section Routing branch
       of the eco stage
   * - 15 ps eco trial on run07
     - 66c4574, a copy of run07's routed database, eco stage of a3cb67f
     - eco routing, 0 markers after the DRT-1231 branch, 17 nets without
       wires, so the stage failed
     - +53.1 (run07 extraction, before the eco)
     - 0
     - +15.0 (repair estimate on run07's wires)
     - not routed
     - 0 markers, 17 nets unrouted
     - not measured
     - run07: the eco stage routed, release 1.1, section Eco routing trial,
       and run08: release 1.2, section Eco routing
   * - release 1.2 trial 1
     - 66c4574 with a working copy of eco/ that preceded ee9d8d9 (ID decode
       and Gray bits not yet fixed), a copy of run07's build folder
     - eco on run07's routed database (733 gates), final database,
       sign-off
     - +53.2 (extracted)
     - 0
     - +3.6 (shift +3.6, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,284.2 (routed)
     - run08: release 1.2, section First trial
   * - release 1.2 trial 2
     - 66c4574 with eco/ of ee9d8d9, a copy of run07's build folder
     - eco on run07's routed database (1,723 gates), final database,
       sign-off (SIGNOFF PASS)
     - +53.3 (extracted)
     - 0
     - +3.7 (shift +3.7, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,370.7 (routed)
     - run08: release 1.2, section Second trial
   * - run08
     - 66c4574 with eco/ of ee9d8d9, clean clone of ee9d8d9
     - release 1.1 repeated byte for byte through its eco stage, then the
       eco of release 1.2 (equal to trial 2's), final database,
       ``make signoff`` (SIGNOFF PASS), not released
     - +53.3 (flow's final report)
     - 0
     - +3.7 (shift +3.7, flow's final report)
     - 0
     - 0 router markers
     - 12,370.7 (routed)
     - run08: release 1.2, section run08
   * - run09
     - da9927c (release 1.2), clean clone of 99716e8
     - a new run of release 1.2, final database, ``make signoff``
       (SIGNOFF FAIL: electrical, clocks, goals)
     - +45.5 (extracted)
     - 0
     - +6.2 (shift +6.2, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,860.5 (routed)
     - run09: release 1.2, a new run
   * - run10
     - da9927c (release 1.2), clean clone of 943e3a4 to placement, 85bd391
       from the clock stage
     - final database with leaf-ordered scan chains, ``make signoff``
       (equiv, gatesim and the bench on the final netlist failed from a
       reorder fault), not released
     - +50.2 (extracted)
     - 0
     - +7.8 (shift +6.1, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,551.3 (routed)
     - run10: release 1.2 with leaf-ordered scan
   * - run11
     - da9927c (release 1.2), run10's placed database, 3ec977a from the
       clock stage
     - final database, ``make signoff`` (SIGNOFF PASS, project checks 5
       passed and 1 open: the skew schedule of 20 arbiter flops), declared
       as release 1.2 at tag v1.2, replaced by run12
     - +62.5 (extracted)
     - 0
     - +8.3 (shift +7.2, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,551.6 (routed)
     - run11: release 1.2, released
   * - run12
     - da9927c (release 1.2), run11's routed database, e91ff66 from the
       eco stage
     - final database, ``make signoff`` (SIGNOFF PASS, project checks 6 of
       6), release 1.2 at tag v1.2.1
     - +64.3 (extracted)
     - 0
     - +8.3 (shift +7.2, extracted)
     - 0
     - 0 router markers, drc pass
     - 12,555.9 (routed)
     - run12: release 1.2, signed off
