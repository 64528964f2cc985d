=========================
Halmstad-XC design review
=========================

The plan was reviewed before design work against the requirements and the plan
alone, independently of the work that wrote it. Each finding below comes with
a concrete failing case. R1 to R9 come from the first review and S1 to S6 from
a second review of the revised plan, and the plan was changed for them before
the RTL was written. D1 to D3 were found later, by working cases through the
RTL as built. E1 to E10 come from a review of the specification after the
architecture changed (one valid bit per word, slip restart at the next tick,
port quarantine released by STANDBY_OFFSET, the four-phase flush with the core
as master, a pending swap cancelled by a rad reset), against the requirements,
the specification and the interface document alone, with each case worked step
by step. The tests named are runs of the top-level testbench and the project's
own flow checks.

The bench cases for D1, D3, E1 to E5 and E8 were written from the findings and
run on the RTL frozen for run05 (release 1.0), where those for D3, E2 and E4
failed. The RTL was then changed for D3, E2, E4, F1 and F2 and frozen again at
66c4574 for release 1.1, and on it the quarantine run passes with its cases
unchanged. Cases for E6 and E7 were added to the reset_rad run. The changed
modules were reviewed against the requirements, the specification and the
interface alone, independently of the work that changed them, with each case
worked step by step and one short simulation of the ingress port and bank. F1
to F5 and M1 to M5 come from that review. The serious findings F1 and F2
changed the E2 fix before it was released.

Release 1.2 makes the event counters hold at 0xFFFF and changes the revision
in ID. That change alone touches no clock, crossing, memory, data path or
interface timing. G1 to G5 were found in release 1.1's RTL by simulation at
the ports (G1, G2) and by reading the RTL (G3 to G5), and release 1.2 mends
them. Those mends add crossings and change the swap, so the changed modules
were reviewed again against the requirements, the specification and the
interface alone, with each case worked step by step, and the findings of
that review follow from G6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 3 slot 0 goes to output 5 slot 0, read one grid late. A remap
       moves it to output slot 63, where only the current grid can be read, so
       its phase changes and one input grid is lost (or repeated on the way
       back).
     - serious
     - The read phase belongs to the source port and slot, is derived from the
       port's offset and is written alike in every table, so a remap never
       changes a word's delay. The plan lists the pairs of source slot and
       output slot that keep under two slot times of margin, and software must
       not use them.
     - remap (source slot moved between output slots 0 and 63 both ways), the
       margin table of the plan
   * - R2
     - With the FIFO written six cycles after the table read and a registered
       empty flag, one entry takes 16 or 17 core cycles to return its credit,
       against 16 covered by eight entries. At some phases the core stalls a
       slot time per grid and falls behind.
     - serious
     - The crossbar writes straight into the FIFO rows, idle fill and CRC move
       to the clk_rad side, credits are taken at issue, a slot may issue on any
       cycle, and the loop is derived over every phase. The depth stays at 8.
       The read sides start each grid together and never read past the write
       pointer.
     - workload (throughput_pct of 100), phase (sweep of at least eight steps
       of a clk_rad period), drift (clk_core 100 ppm fast)
   * - R3
     - clk_core 100 ppm below twice clk_rad. A core that only follows the
       room flags falls a slot behind the timer every 20 us and reads
       overwritten halves after about 2.6 ms.
     - serious
     - Each output grid starts at its synchronized tick or at the end of the
       previous grid, whichever is later. A lag beyond LAG_MAX costs one
       grid, counted as a slip. Slip-free operation needs clk_core at or above
       twice clk_rad.
     - drift (clk_core slightly slow, slips counted, no word from a wrong
       grid)
   * - R4
     - rst_core_n alone with write pointer 13 and read pointer 5 clears only
       one side, and the Gray code jumps by three bits. A one-cycle rst_rad_n
       lets slots still in the core pipeline land after the reset, so every
       later eg_start is early.
     - serious
     - One flush sequence for either reset clears each pointer only while the
       other side is known to be in the flush. Every FIFO entry carries a
       start bit, and a grid starts only on a marked entry.
     - resets (rst_core_n at every read-pointer value, one-cycle rst_rad_n,
       rst_ahb_n, each in mid-traffic, and an access in the first cycle after
       each reset)
   * - R5
     - A standby capacity written while a swap is pending can be sampled
       half-changed at the boundary, and a table write can land in the table
       that has just become active. A core reset during a pending swap leaves
       the two sides disagreeing.
     - serious
     - The core owns the pending swap. Both domains hold the active index and
       capacities and reload them after a reset. Standby writes end in ERROR
       while a swap is pending or a reload runs, a reset cancels the swap on
       both sides, and a swap for a past grid is refused.
     - swap (standby write during a pending swap, past grid, next boundary),
       resets (core reset with a swap pending)
   * - R6
     - Port 1 steps down from capacity 64 to 48 under an unchanged table that
       sends its slot 55 to output 7. The bank keeps no validity, so the word
       leaves as valid with a correct CRC.
     - moderate
     - The bank keeps one valid bit per word, and a word that was not valid
       leaves as an idle word.
     - capacity (step-down under an unchanged table, capacities 0, 64 and
       above 64)
   * - R7
     - A balanced latency of 280 ps with a 60 ps late offset gives 357 ps
       after the 5% derate, over the 350 ps insertion limit before the 15 ps
       tolerance.
     - serious
     - The balanced latency at SS is held to 310 ps, re-derived from the
       schedule as built (Halmstad-XC plan, section Latency budget). A late
       offset L must keep B + L + 15 ps within 350 ps, and larger corrections
       are made early on the launching sink.
     - insertion-delay and skew-schedule checks on the routed database at SS.
       The first budget of 250 ps was missed in run02 to run04 (292.2 ps at
       best, routed run04), so no late offset is scheduled on clk_core.
       run05 measured 292.7 ps balanced and 308.0 ps insertion delay, and
       run07 289.6 ps and 311.0 ps.
   * - R8
     - About 72 unbalanced clock gates, each adding 68 to 118 ps at SS, push
       the skew among unscheduled flops to 84 ps.
     - moderate
     - Every gate output net is listed for tree synthesis and balanced
       against the ungated branches. Skew is measured before offsets are
       added and on the routed database.
     - skew check after tree synthesis and after routing
   * - R9
     - A core sized from 6,400 um2 of synthesized cells and 2,810 um2 of
       macros at 52% lands at 59 to 66% once scan, tree and repair are added.
     - moderate
     - The first outline is sized from synthesized area with an allowance
       of 1.299 for scan, tree and repair, and run01 placed it at 47.3%.
       The final outline is fixed at RTL freeze from run03 after global
       routing and its repair, both sides rounded up (191.808 x 149.040 um).
     - utilization check of the project's scripts, 53.0% on the routed
       run07 database (51.6% in run05)
   * - S1
     - A port at offset 32 drops its capacity from 64 to 36. With one
       capacity per bank half, the new grid's capacity is applied to words of
       the previous grid that output slot 50 still reads, so a valid word is
       lost (or, on a rise, an invalid one leaves as valid).
     - serious
     - Validity is one bit per word, written with the word at its own slot
       time. The per-half capacity is not used.
     - capacity (step-down and step-up at a nonzero offset)
   * - S2
     - clk_core slightly slow. After one slip the next grid still starts at
       the end of the idle one, so it is just as late, and every later grid is
       sent idle.
     - serious
     - A slip issues nothing until the next tick and restarts there with that
       tick's grid number, so one slip costs exactly one grid.
     - drift (traffic resumes in the grid after each slip)
   * - S3
     - rst_rad_n restarts the timer while the modems run on, so a port's
       offset moves from 0 to 50. The old table now reads source slot 20 just
       as it is written, and a corrupt word can leave as valid.
     - serious
     - After a rad reset, or when a port's offset changes, the port is
       quarantined and its words are written as not valid. The QUARANTINE
       interrupt bit is set. A completed swap releases the port only if its
       offset equals the STANDBY_OFFSET carried by the swap (D1).
     - resets (rad reset with new offsets, then a swap)
   * - S4
     - Port 3's link fails and ig_start and ig_valid stop. Nothing updates the
       validity of its two bank halves, so the last two grids are sent again
       and again as valid traffic.
     - serious
     - The port keeps counting slots in virtual grids and writes every slot
       position as not valid.
     - errors (a port stops sending grids)
   * - S5
     - After a short rst_rad_n the core sees the rad side in the flush,
       clears its pointers and leaves one cycle after raising its own flag.
       clk_rad can miss the 1 ns flag, and the egress stays idle until the
       next reset.
     - serious
     - The flush is a four-phase handshake with the core as master. Every
       level is held until it is acknowledged.
     - resets (one-cycle rst_rad_n, clock phase varied)
   * - S6
     - At grid 60,000 a swap is pending for grid 60,010 when rst_rad_n
       restarts the grid number. The swap then takes effect at a grid that
       software did not choose, and every standby write is refused until it
       does.
     - serious
     - A rad reset cancels a pending swap on both sides and reports it as
       SWAP_REFUSED.
     - swap, resets (rad reset with a swap pending)
   * - D1
     - Software reads offset 10 for port 2 and builds a table that sends its
       slot 20 (t = 30, PHASE 1) to output 4 slot 3. Before the swap applies,
       port 2's sender restarts at offset 50 and the port is quarantined. A
       swap that clears all quarantines then reads slot 20, now at t = 70,
       before it is written, and output 4 sends the word of two grids
       earlier as valid traffic.
     - serious
     - The STANDBY_OFFSET registers carry, with the swap, the offsets for
       which the table was computed. A swap releases a port only if its
       offset still matches, through a four-phase handshake into clk_rad
       with the offsets held.
     - swap (offset_race: the port moves before and after the SWAP write,
       stays quarantined and is released by a later table made for its new
       offset), passes
   * - D2
     - The plan expected the read pointer published one entry ahead to gain
       a slot time of margin in the credit loop. As built, an entry written at
       c4 with coinciding clock edges needs 16 core cycles to return its
       credit, all that eight entries cover at full rate. The Gray read
       pointer moves one step per clk_rad cycle, so it leads the read by one
       entry at most, which only makes up for the registered read decision.
     - moderate
     - None in the RTL, because the loop still closes. The plan states that
       the loop has no margin at the worst phase, keeps the depth at 8 and
       allows no added stage anywhere in the loop.
     - phase (sweep that includes coinciding edges), workload
   * - D3
     - A swap applies at grid G and releases port 2, which was quarantined
       after a change of offset. A core reset follows within about 12 ns,
       before SWAP_DONE reaches hclk. hclk cancels the swap and the core
       reloads the old table, but the release taken by the rad side stands,
       so port 2 is read under a table made for its previous offset.
     - moderate
     - Fixed. The release is provisional on the rad side until the core
       commits it, after hclk has taken SWAP_DONE. The core's flush after a
       reset quarantines a provisionally released port again and clears its
       valid bits. The core answers done 8 core cycles after the apply, so a
       reset up to about 11 ns after the timer edge undoes the swap. A reset
       between hclk taking SWAP_DONE and the commit leaves the swap standing
       with the port quarantined, which is safe and shown by QUARANTINED.
     - quarantine (undone_release: core reset 4.5, 6.5 and 8.5 ns after the
       grid of the swap begins), passes on the RTL of release 1.1. It failed
       on the RTL of release 1.0: where the reset undid the swap, the
       released port sent words of two grids earlier as valid, and where hclk
       took SWAP_DONE first (from about the first hclk edge after the apply,
       earlier than the 11 to 16 ns the interface then gave), the swap stood
       and SWAP_REFUSED was not reported. The interface now gives 19 to 24 ns
       for SWAP_DONE.
   * - E1
     - At a core edge the core clears the Gray write pointers and drops
       flush_core. If the rad side resolves flush_core before the pointer
       bits, it leaves the flush with its synchronized write pointer still at
       the old value, commits a stale start entry from row 0 and sends it with
       eg_start and eg_valid, and the credit count goes wrong.
     - serious
     - None needed as built: the write pointers clear one core cycle before
       flush_core falls, and the read side resumes only after its registered
       flush acknowledge falls one clk_rad cycle later. The plan's flush steps
       state the order.
     - reset_core (core reset at eight phases of clk_core 0.25 ns apart, no
       grid may start before the first one issued after the flush), passes.
       The late resolution of single synchronizer bits cannot be produced in
       this simulation.
   * - E2
     - Port 3 runs at offset 60 and restarts early, 14 slots into its grid, at
       offset 10. The half of the cut grid keeps the words of two grids
       earlier with valid bits of 1, and the old table reads one of them (port
       3 slot 20 for output 5 slot 10) before the new grid writes it, so the
       word is sent as valid a second time. A late restart does the same.
     - serious
     - Fixed. A shadow count keeps the old cadence for two grids after the
       restart, clearing each valid bit when the old grids would have
       written it. The words
       beyond the cut are cleared before any read of them, and the cut
       grid's own words stay valid within their old windows, as the model
       expects.
     - quarantine (early and late restart of port 3), passes
   * - E3
     - A valid start word that moves a port's offset is written with the
       lock and quarantine state from before it or after it. Judged before,
       it overwrites slot 0 with valid 1 and is sent in the next grid as a
       word from the wrong grid.
     - serious
     - None in the RTL, which judges the start word by the state that the
       word itself produces. The interface states it.
     - quarantine (port 1 restarts at timer slot 40 and relocks 10 slots
       late, output 4 slot 20 of the next grid is idle), passes
   * - E4
     - Port 2 moves from offset 10 to 40 and is quarantined, and a swap for
       the next grid carries offset 40. The new table reads port 2 slot 40
       from the half that still holds the offset-10 grid with valid bits, and
       sends that word a second time.
     - serious
     - Fixed. A swap blocks every port that the core sees quarantined when
       it applies, which includes every port quarantined by the timer edge
       that starts its grid, until the release has cleared the port's bank,
       and a port that it does not release stays blocked until a later swap
       releases it.
     - quarantine (port 2 moves and a SWAP for the next grid follows;
       blocked_sources: a swap that does not release the port, a table made
       for the old offset, and a release in the first grid after the
       restart), passes
   * - E5
     - A swap is accepted far ahead and rst_ahb_n is pulsed before it
       applies. The plan does not say whether the core keeps the captured
       swap. If it does, it flips to the standby table that software is
       rewriting after the reset, and table writes reach live traffic.
     - serious
     - None in the RTL, which drops the request with the AHB reset and never
       applies it. The plan states that the core cancels when the request
       level falls.
     - swap (ahb_reset_far_swap and ahb_reset_after_apply), passes
   * - E6
     - A rad reset a few ns after a swap applies gives SWAP_DONE, since the
       swap is no longer pending at the core, while the release is not taken
       on the rad side, so every port stays quarantined.
     - moderate
     - None in the RTL. The plan and the interface state SWAP_DONE with every
       port quarantined for a rad reset after the apply. Traffic stays safe.
     - reset_rad (rad reset after a swap applies)
   * - E7
     - If the grid timer took the rad reset asynchronously, a first
       synchronizer stage could capture a Gray value that reads as the next
       tick, and the core would apply a pending swap and report SWAP_DONE
       instead of SWAP_REFUSED.
     - moderate
     - None needed. The RTL's timer and Gray count clear synchronously one
       clk_rad edge after the rad reset is seen, and flush_req_rad rises with
       the reset, so the core sees the restart first. The plan states it.
     - reset_rad (rad reset at phases around the tick, swap armed for the
       next grid). A first synchronizer stage that captures a mix of old and
       new Gray bits cannot be produced in this simulation.
   * - E8
     - A port is released at slot 8 of grid G and quarantined again by its
       first start at slot 12. The port status snapshot on hclk may never see
       the flag fall and rise, so no QUARANTINE interrupt is set.
     - moderate
     - None needed as built.
     - quarantine (port 6 after a rad reset, QUARANTINE set and
       PORT_STATUS shows offset 12), passes
   * - E9
     - If the registered below-capacity flag for slot 0 of grid G is taken
       from the capacities before the swap loads them, slot 0 is idle after a
       swap from 0 to 64, or sent beyond a new capacity of 0.
     - minor
     - None needed as built.
     - capacity (swaps from 0 to 64 and from 64 to 0, slot 0 of the swap's
       grid), passes
   * - E10
     - When a slip skips grid G, a swap applies at G+1, so the release and
       the first valid words come one grid later than the interface states.
     - minor
     - None in the RTL. The interface counts every figure of a swap from the
       grid at which it applies.
     - not written. No run lets a swap fall on a slipped grid, so the case
       rests on the text and on the swap run's refusal rules.
   * - F1
     - A port at offset 10 restarts at offset 40 in grid M. Its first
       quarantined grid writes word and valid 0 at {0, 26} at 64M + 68, while
       the old table reads that address for output slot 0 of grid M + 1
       between 64M + 66.5 and 69.5. The macro read meets the write, and the
       valid bit can be taken as 1 over corrupt data with a correct CRC.
     - serious
     - Fixed. Only valid words are written into the macro, so a quarantined
       port writes valid bits of 0 but no data, and a read that meets such a
       write takes a stable word, intact or as idle.
     - quarantine (early and late restarts), passes. The macro's simulation
       model does not mark a read that meets a write, so no run showed the
       corruption before the fix.
   * - F2
     - Same restart. Grid M - 1's slot 50 sits at {1, 50} and leaves in
       output grid M. The next write there comes at the new offset at
       64M + 156, but the old table reads {1, 50} again for output grid
       M + 2 at 64M + 130.5, and the word leaves a second time as valid.
     - serious
     - Fixed. The shadow count clears {1, 50} at 64M + 124, where the old
       cadence would have written it.
     - quarantine (early and late restarts), passes. No case reads that
       address a grid later with an offset moved upward, so the fix rests
       on the reasoning above and the E2 cases.
   * - F3
     - The first E2 fix cleared the cut grid's half beyond the cut at the
       restart. A word of grid M - 2 read by a PHASE 0 entry (t = 70,
       output slot 37) could then see its valid bit change during the read.
     - moderate
     - Removed with that fix. The shadow count clears each bit at its old
       write time, which the read windows already keep 2 slot times away.
     - as F2
   * - F4
     - The interface said that a rad reset more than 1 ns after the timer
       edge that starts grid G finds the swap applied. The swap applies at
       the core's first table read of G, up to 4 ns after the edge plus the
       core's lag, so a later reset can still refuse it.
     - moderate
     - Interface corrected: refused for a reset more than one clk_core
       period before the edge, applied for one after the first table read,
       either in between.
     - reset_rad (E7 phases, refusal required before the window; E6 delays
       of 5.5, 12.5 and 19.5 ns, SWAP_DONE required)
   * - F5
     - The interface's core reset row said the ports are not quarantined
       after a core reset, while a release that the core had not committed
       is withdrawn.
     - moderate
     - Interface corrected.
     - quarantine (undone_release)
   * - M1
     - The commit time was given as about 30 ns, with no bounds.
     - minor
     - Interface gives the window from hclk taking SWAP_DONE: a core reset
       less than 3 ns after it withdraws the release, one 8 ns or more after
       it finds it committed (22 to 32 ns after the timer edge plus the
       core's lag), derived and not measured.
     - not measured
   * - M2
     - The plan said that a rad reset drops an owed commit. A commit owed
       after the reset is still sent.
     - minor
     - Plan corrected. The late commit has no effect, since the reset left
       no release provisional.
     - not written
   * - M3
     - The interface said the core decides on a SWAP write within 4 core
       cycles. After a swap that took effect, the next request waits for
       the commit, up to about 15 ns.
     - minor
     - Interface qualified. No outcome changes, since the next grid is
       128 ns away.
     - not written
   * - M4
     - The plan placed the release clear at the edge at which the port
       leaves quarantine. The RTL clears at the next edge, with the first
       valid word.
     - minor
     - Plan wording corrected.
     - quarantine, passes
   * - M5
     - After a core reset that leaves the swap standing with its ports
       quarantined again, the standby macro holds the old table, so
       requesting the swap again needs the table written first.
     - minor
     - Interface states the step.
     - not written
   * - G1
     - A quarantined port gets a start word at another offset, relocks at
       another offset, or every port locks after a rad reset. QUARANTINE
       is not set, because it came only from a rise of a QUARANTINED flag
       between two port status snapshots.
     - moderate
     - Each cause toggles a level per port that hclk synchronizes, and a rad
       reset sets the bit when hclk sees its reset level.
     - quarantine (quarantine_causes, four steps), fails on release 1.1,
       passes
   * - G2
     - Port p restarts twice in grid G - 1, or restarts and the swap at G
       uses a table made for its old offset, or the swap at G releases it at
       a new offset. The new table sends a word from before the restart, as
       valid, and in two of the cases a second time.
     - serious
     - A swap blocks every port that the core sees quarantined when it
       applies, until the release has cleared the port's bank.
     - quarantine (blocked_sources, three cases), fails on release 1.1,
       passes
   * - G3
     - rst_rad_n falls while hclk loads a port status snapshot. The snapshot
       register clears asynchronously under the load, so PORT_STATUS can
       take a mix of old and reset bits.
     - minor
     - The snapshot has no reset, and hclk keeps its request up while it
       sees the rad reset, so the first answer after it is new.
     - not shown in simulation, reasoning
   * - G4
     - A domain reset clears a Gray event count, or the timer's Gray grid
       number, in one step while hclk samples it. A read can return a count
       or grid number that never existed.
     - minor
     - Each domain sends an alive level that falls with its reset. The
       counts and the grid number pass one hclk stage more than the level
       and read 0 while it shows the reset.
     - not shown in simulation, reasoning
   * - G5
     - A core reset during the hclk side's reload, or an AHB reset during
       the core's reload, clears the answering side's copy while the other
       side samples it, so the reloaded index and capacities can be a mix.
     - minor
     - Each side samples the answer into a stage and keeps it only if the
       answer level, sampled a cycle after the data, is still up.
     - not shown in simulation, reasoning
   * - G6
     - A port gets start words in two consecutive clk_rad cycles. Each is a
       quarantine cause, so the per-port toggle of the G1 fix flips twice
       between two hclk samples, and at half of the hclk phases QUARANTINE
       is never set.
     - moderate
     - Each port counts its causes modulo 4 in Gray code, and hclk sets the
       bit on any change of the count.
     - probe simulation of the ingress port and the hclk side, hclk phase
       swept in 250 ps steps (8 of 16 phases missed the bit before the fix);
       quarantine (two start words in consecutive cycles)
   * - G7
     - rst_rad_n falls in the setup window of the clk_rad edge that loads the
       snapshot. The snapshot, now without reset, holds a mix, and the reset
       moves the answer level to the value that hclk waits for, so hclk can
       load the mix before it sees RAD_RESET.
     - minor
     - hclk keeps a snapshot only if the rad reset level, sampled a cycle
       after the answer, shows no reset. The rad reset level stays low for
       more than two hclk cycles after any reset.
     - not shown in simulation, reasoning
   * - G8
     - The plan gave the rise of the alive levels in edges counted
       differently for the two domains.
     - minor
     - Plan corrected.
     - probe simulation of xc_status_rad

The review of the G1 to G5 fixes found no fault in the blocking of source
ports (the apply against the synchronized flags, the end of a block, a core
reset that races a withdrawn release, a rad reset), in the reset levels that
qualify the counts and the grid number, or in the reload stages, including
overlapping core and AHB resets. It did not examine operation with hclk
stopped, the waits that the integration notes give, or the netlist.
