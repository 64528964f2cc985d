=================
Halmstad-XC plan
=================

Design
======

Halmstad-XC is the eight-port time-slot cross-connect of the microwave hub SoC.
It switches radio-frame slots among six radio directions and two drop ports.
Every port carries one 64-bit slot word per clk_rad cycle, and the words are
framed in grids of 64 slots. The first word of a grid is marked as a grid start
and carries the grid's capacity (the number of valid slots, set by the modem's
adaptive modulation) and the CRC-32 of the previous grid.

Each ingress port aligns its grids, checks their CRC and writes them alternately
into the two halves of its own slot bank. A core on clk_core, running at twice
the word rate, reads the banks under the control of a slot table. For every
output and output slot the table names a source port, a source slot and a read
phase. Each bank serves two reads per slot time, one in each core cycle, and
the words pass through an 8x8 crossbar of 64 bits into eight egress FIFOs. The
egress ports return the words to clk_rad, send an idle word in every slot at or
beyond the output's capacity and regenerate the CRC-32.

The tables are computed off line by software so that no bank is read more than
twice in one slot time. This is the pre-scheduled slot table of *μSpider:
Environnement de Conception de Réseaux sur Puce* (section "Garantir le temps
réel par un TDMA"), where a table fixed in advance guarantees freedom from
conflict together with bandwidth and latency. The block still counts and
flags any third read of a bank. Software writes a standby table and standby
capacities over AHB-Lite and names the output grid at which both take effect
together, so a remap loses or repeats no slot.

The sustained rate is one slot word per port per clk_rad cycle (32 Gb/s per
port), which is a full grid on all eight ports every 128 core cycles. The
workload run of the testbench reports it as ``FIGURE throughput_pct``.

The block is one flat level, ``halmstad_xc``, in ASAP7 at 1.0 GHz, with ten
fakeregfile_128x64 macros. Its first placement (run01) holds 78,367 instances
(section Size). One level was chosen because the two one-cycle macro paths, the
stall loop and the skew schedule all span the whole block, and a partition
boundary would cut each of them.

Port and register behaviour is specified in the interface document
(Halmstad-XC ports and registers). The macros have only a typical Liberty
view, so every timing figure below that includes a macro is an estimate.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - Unit
     - Count
     - Clock
     - Function
   * - grid timer
     - 1
     - clk_rad
     - free-running 64-slot counter with a 16-bit grid number
   * - ingress
     - 8
     - clk_rad
     - port registers, grid alignment against the timer, offset measurement,
       CRC-32 check, quarantine, bank write with one valid bit per word
   * - slot bank
     - 8 macros
     - write clk_rad, read clk_core
     - two grids of 64 words at address {half, slot}, with 128 valid flops
   * - slot table
     - 2 macros
     - write hclk, read clk_core
     - active and standby tables of 128 words of 64 bits
   * - scheduler
     - 1
     - clk_core
     - grid anchoring, slot counter, table read, arbitration, bank read
       addresses, credits, conflict and slip counts, swap
   * - crossbar
     - 1
     - clk_core
     - 8x8 selection of 64 bits, written straight into the FIFO rows
   * - egress
     - 8
     - clk_core to clk_rad
     - Gray-pointer FIFO of 8 entries, shared grid start, idle fill,
       CRC-32 regeneration, output registers
   * - control
     - 1
     - hclk, with agents on clk_core
     - AHB-Lite slave, masked table writes, capacities, standby offsets,
       swap, reload and quarantine release handshakes, counters, interrupt

Pipeline
========

Core pipeline
-------------

A table entry of 16 bits describes one output in one slot, so a table word of
64 bits holds four outputs and a slot uses two words, read in two consecutive
core cycles. Edges are counted from the table read of word 0 of slot j.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Action
   * - c0
     - Word 0 (outputs 0 to 3) is read from both table macros. The slot issues
       here, so a credit is taken on all eight outputs.
   * - c1
     - Word 0 is registered and word 1 (outputs 4 to 7) is read. Arbitration
       runs in the following cycle on the word 0 register and the word 1
       macro output.
   * - c2
     - First bank reads. The bank read-address pins sample the arbitration
       result. The second-read addresses are registered.
   * - c3
     - Second bank reads. The first-read data and valid bits are written
       through the crossbar into the FIFO rows of the outputs served first,
       and idle entries are written for outputs without a read.
   * - c4
     - The second-read data are written into the FIFO rows of the outputs
       served second.

An output requests a bank when its entry is enabled and the output slot j is
below the output's active capacity. For each bank the lowest-numbered
requesting output is served at c2 and the next one at c3. Any further request
is a conflict, so its output gets an idle entry, the bank's conflict counter
increments once for the slot, and the CONFLICT interrupt bit is set while the
counter is below 0xFFFF (section Event counters). Two outputs that read the
same source word use both reads of the bank.

A FIFO entry holds 73 bits: the 64 data bits, an idle bit, a start bit (set
for slot 0) and the output's 7-bit capacity for the grid, clamped to 64. The
idle bit is set when the entry is not a request, lost a conflict or read a word
whose valid bit is 0. The clk_rad side turns an idle entry into the idle word
and computes the output CRC as each word leaves, so neither step sits on a core
path.

A slot issues only when all eight room flags are high, and word 1 always
follows in the next cycle. A slot may issue on any core cycle. A slot reaches
its FIFO at most four cycles after its table read, within the limit of six.

Pipeline latencies
------------------

Every derivation in this plan takes its latencies from the table below. Rows
marked *fixed* are set by the architecture, rows marked *RTL* are those of the
RTL as built, and rows marked *derived* follow from the others. If a row
changes, the credit loop, the read-phase windows and the swap timing below are
derived again. Edge s is the core edge at which the second synchronizer flop
first shows grid N.

.. list-table::
   :header-rows: 1
   :widths: 6 46 34 14

   * - Row
     - Step
     - Latency
     - Status
   * - L1
     - ingress port register edge e to the bank write (word and valid bit)
     - clk_rad edge e + 2
     - fixed
   * - L2
     - timer edge that starts grid N to grid_gray showing N
     - same edge
     - RTL
   * - L3
     - grid_gray into the core through two synchronizer flops
     - first core edge after the change, then 1 more (edge s)
     - fixed
   * - L4
     - edge s to the table read of slot 0, core waiting
     - grid_begin registered at s + 1, table read at s + 2
     - RTL
   * - L5
     - edge s to the table read of slot 0, grid N-1 still running
     - grid_begin at the word 1 read of slot 63 of grid N-1, table read by
       s + 6 (lag of 0 to 4 core cycles, LAG_MAX). A grid N-1 that has not
       ended by s + 5 is a slip, counted at s + 5.
     - RTL
   * - L6
     - table read c0 to the first and second bank reads
     - 2 and 3 core edges
     - fixed
   * - L7
     - table read c0 to the FIFO row write
     - 3 (served first or idle) or 4 (served second) core edges
     - fixed
   * - L8
     - FIFO row write to the Gray write pointer changing
     - same edge
     - RTL
   * - L9
     - write pointer through two clk_rad synchronizer flops, then the read
       decision, the commit of the entry and the load of its word into the
       output register
     - first clk_rad edge after the change, 1 more, commit at the next,
       output register at the one after
     - RTL
   * - L10
     - start cushion before a grid is read
     - one word (entry 1 visible in all eight FIFOs)
     - fixed
   * - L11
     - commit of an entry to the published Gray read pointer
     - same edge, one clk_rad cycle before the word is loaded
     - RTL
   * - L12
     - read pointer through two core synchronizer flops to the room flag
     - first core edge after the change, 1 more, room flag at the next
     - RTL
   * - L13
     - room flag to the table read
     - 1 core edge
     - fixed
   * - L14
     - timer edge that starts grid N to the edge that loads eg_start of
       output grid N
     - 8 clk_rad edges, or 9 when a first synchronizer flop resolves late,
       and up to 2 more for the lag; 7 when clk_rad runs below half of
       clk_core and the first core edge follows the timer edge by less than
       4 × (clk_rad period − 2 clk_core periods), at most 40 ps at 5,000 ppm,
       on a grid after an idle egress whose slot 1 has no output served
       second
     - derived
   * - L15
     - swap applied to the QUARANTINED flag of a released port clearing
     - quarantine_release rises at the first table read of the grid, and the
       flag clears 3 to 4 clk_rad cycles later
     - RTL

Fixed paths
-----------

Three paths are fixed at one core cycle by the architecture: the table read to
the bank read-address pins, the bank read through the crossbar into the FIFO
row, and the stall loop from the room flags to the table read address. Their
budgets at 1.0 GHz and SS are derived below. The macro access of 218 ps and
setup of 50 ps carry the 10% derate of a typical-only view. The scan flop
figures are the kit's LVT values at SS with a small load (about 80 ps clock to
output, 30 ps setup) with the 5% late derate. Clock OCV is charged on the part
of the tree below the centre of the macro area, about 150 ps at 5% on each
side, and the common trunk is credited back. These figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (ps)
     - Table to bank address
     - Bank to FIFO row
     - Room flag to table address
   * - period
     - 1000
     - 1000
     - 1000
   * - setup uncertainty
     - -30
     - -30
     - -30
   * - clock OCV below the trunk
     - -15
     - -15
     - -15
   * - launch (macro access 218 x 1.1, or flop 80 x 1.05)
     - -240
     - -240
     - -84
   * - capture setup (macro 50 x 1.1, or flop 30 x 1.05)
     - -55
     - -32
     - -55
   * - left for logic and wire, derated
     - 660
     - 683
     - 816
   * - the same before the 5% late derate
     - 629
     - 650
     - 777

The table-to-bank path carries the active-table multiplexer, the enable and a
registered below-capacity flag, the port decode, the priority choice among
eight requests for each bank and the address multiplexers. Its wire runs from
the table macros at the east end of the macro rows to the farthest bank, about
180 um in the run01 outline. The bank-to-FIFO path carries the 8:1 crossbar and
the valid gating, with its one-hot selects registered beside the bank
addresses. Its 512 wires run from the banks in mid-block to the FIFO rows on
the east edge and fan out to eight rows each, and their congestion, not the
logic, is the risk. The stall loop is short in logic but spans the east edge,
along which the eight room flags are spread, and returns to the two table
macros. The skew schedule (section Clock structure) moves margin between these
paths.

A fourth path leaves the table macros in one cycle. The FIFO write enable of
each output is registered at c2 from the arbitration result, so it carries the
arbitration of the table-to-bank path and then the merge of the served-second
flags of all eight banks. Run01 timed the
placed design with ideal clocks at SS. The table-to-bank path met with 119 ps
and the bank-to-FIFO path with 390 ps. The worst clk_core path, at 92.9 ps, ran
from the EN bit of the table macro (239.8 ps access with the derate) through
about 18 gates to the FIFO write enable of an egress port. These figures rest
on the typical macro view and are estimates.

Credit loop
-----------

Each output holds one credit per FIFO entry. A credit is taken when a slot
issues and is returned when the synchronized read pointer shows its entry
read, so a stall never overruns a FIFO. At full rate a slot issues every 2
core cycles, so 8 entries cover 16 core cycles, and every credit must come back
within that time.

The read side commits an entry one clk_rad cycle before its word is loaded
into the output register, and publishes its read pointer at the commit. This
is safe because a committed entry is always read at the next edge. A running
grid commits one entry per clk_rad cycle, the same rate at which the core
issues, so every entry of a grid returns its credit as long after its issue
as the first one does, and the loop is set by the start of the grid. The
start decision needs two entries in every FIFO, so it waits for slot 1.

Let φ be the time from the row write of slot 1 to the next clk_rad edge, with
0 < φ ≤ 2 ns. With rows L7 to L13 the round trip of the credit of slot 0, in
core cycles, is

* 2 from the table read of slot 0 to that of slot 1, and 4 more to the row
  write of slot 1 (L7, second-served output),
* φ to the first clk_rad synchronizer flop and 2 to the second (L9),
* 2 to the commit of slot 0, which publishes the read pointer (L9, L11),
* the wait ψ from the commit to the next core edge, 1 for the second core
  synchronizer flop, 1 for the room flag and 1 for the table read (L12, L13).

That is 13 + φ + ψ. The write and the return both land on core edges, so
φ + ψ is a whole number of nanoseconds and the loop takes only three values.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Phase of clk_rad against the row write
     - Loop (core cycles)
     - Depth 7 covers
     - Depth 8 covers
   * - 0 < φ < 1 ns
     - 14
     - 14
     - 16
   * - 1 ≤ φ < 2 ns
     - 15
     - 14
     - 16
   * - φ = 2 ns, edges aligned, both first flops resolving late
     - 16
     - 14
     - 16

The worst case is 16 cycles, so 8 entries close the loop at every phase with
no margin. At a depth of 7 a slot waits one or two cycles at half the phases.
Six entries cover 12 cycles, below the best case, so at a depth of 6 slots
wait at every phase. The core has no spare rate at exactly twice clk_rad, so a
wait is never made up and adds to the lag (section Grid anchoring). The depth
is held at 8 (EGRESS_FIFO_DEPTH), and no stage may be added to any step of the
loop.

The read decision is registered, so an entry is committed one clk_rad cycle
before its word is loaded into the output register. Publishing the read
pointer at the commit makes up for that cycle and no more. The Gray read
pointer moves at most one step per clk_rad cycle, so it cannot lead the read by
more than one entry. The slot time of margin that the early pointer was
expected to gain is therefore not there, and the loop has no margin at the
worst phase (Halmstad-XC design review, D2). A row released at the commit is
read 2 ns later, while the earliest write into it comes 6 core cycles after
the release (one synchronizer flop, one more, the room flag, the table read and
3 cycles to the write), so the read keeps at least 4 ns in hand.

All eight read sides start each grid together, from one decision taken when
every FIFO head is a start entry and every FIFO holds two entries, as seen
through the synchronized write pointers. The decision waits for the slowest
FIFO, which is the one written at c4, so the loop above already covers it. The
bench sweeps the clk_core to clk_rad phase over at least eight steps of a
clk_rad period and expects ``throughput_pct`` of 100 at each.

Grid anchoring
--------------

The grid timer counts slots 0 to 63 on clk_rad and increments the grid number
when the slot count wraps. The core synchronizes the Gray copy of the grid
number. A change to exactly the previous number plus one is a tick. Any other
change is a timer restart and is handled as a flush request (section Resets).

The core begins output grid N at tick N, or at the end of grid N-1 if tick N
has already been seen, whichever is later. This fixes the relation between
every output grid and the bank halves. The lag is the number of core cycles
from seeing tick N to beginning grid N. A grid takes exactly 128 core cycles,
so with clk_core at or above twice clk_rad the core waits at each tick and the
lag is 0.

With no lag, the table read of slot 0 comes 3 core cycles after the first core
edge that follows the timer edge (L3, L4). The rows of slot 1 are written 5 or
6 cycles later (L7), and the shared start decision, the commit and the output
register take the wait for a clk_rad edge and 6 core cycles more (L9, L10).
eg_start of output grid N is therefore loaded at the eighth clk_rad edge after
the timer edge that starts grid N, or at the ninth when a first synchronizer
flop resolves late, or at the seventh when clk_rad runs below half of clk_core
and the first core edge follows the timer edge by less than four times the
amount by which a clk_rad period exceeds two clk_core periods, which is at most
40 ps at 5,000 ppm (L14). The rows of slot 1, written 8 core cycles after that
core edge when no output of slot 1 is served second, then come before the
fourth clk_rad edge instead of after it. A grid read back to back keeps the
start of the one before it, so the seventh edge is seen only on a grid that
follows an idle egress, such as the first after a reset. A lag of up to 4 core
cycles delays eg_start by up to two clk_rad edges.

When clk_core is slower, the lag grows. At 100 ppm below twice clk_rad a grid
takes 12.8 ps longer than a timer grid. If grid N-1 has not ended when the lag
would exceed LAG_MAX (4 core cycles), the core finishes grid N-1, issues
nothing more, counts a slip and raises the SLIP interrupt bit. It waits for
tick N+1 and begins grid N+1 there with no lag. Grid N is never sent, and the
read sides send idle words until the next start entry. One slip therefore costs
exactly one grid. At 100 ppm the lag reaches 5 cycles after 313 to 391 grids
(40 to 50 us, depending on the starting phase), so one grid in about 350 is
lost. A swap that fell due at a skipped grid applies at the next grid begun.

The read-phase windows below allow for a lag of up to LAG_MAX, and that is
what sets its value.

Read phase and windows
----------------------

Ingress port p registers the start word of a grid while the timer is in grid M
at slot k. The port's offset is k, and the grid is written to half M mod 2.
Source slot s is registered at timer time 64M + t, with t = k + s (0 to 126),
and reaches the macro at 64M + t + 2 (L1). Time is counted in slot times
(clk_rad cycles) from the timer edge that starts grid 0. The same address is
written again by the grid that starts in timer grid M + 2, at
64M + t + 130.

Output grid N reads half (N mod 2) XOR PHASE of the source bank. With PHASE = 1
it reads the grid that started during timer grid N-1, and with PHASE = 0 the
grid that started during N-2. The phase is a property of the source port and
source slot. Software derives it from the port's offset and writes the same
phase for that source in every entry of every table. A remap can then move a
source slot to any output slot without changing its delay, and a swap loses
or repeats no word.

The Gray grid number changes at the timer edge that starts grid N (L2). The
two synchronizer flops and the two core edges of L4 bring the table read of
slot 0 to between 1.5 and 2 slot times after that edge, and the lag adds up to
2 more. A running grid never stalls, because the credit loop closes, so slot j
is read from the table j slot times later. The bank reads follow 1 or 1.5 slot
times after the table read (L6). Output slot j of grid N is therefore read
between 64N + j + 2.5 and 64N + j + 5.5. The valid bit is not held by the
macro. It is selected from the valid flops by an address registered at the bank
read and is captured with the FIFO row one core cycle later, at up to
64N + j + 6.

A read is taken as safe when it lies at least 2 slot times after the write of
its word and at least 2 slot times before the next write of the same address.
The margin covers the asynchronous phase of the macro's two clocks, the valid
flops that are read on clk_core without a synchronizer, and one cycle of error
in any row of the latency table. The two conditions give:

* PHASE = 1 is safe for output slot j when j ≥ t - 62 and j ≤ t + 58.
* PHASE = 0 is safe when j ≤ t - 6.

For t from 5 to 62 every output slot is safe with PHASE = 1, and for t from 69
to 126 every output slot is safe with PHASE = 0. In the bands between, one
phase is still safe for most output slots, and software uses the phase that
forbids fewer of them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 30 20

   * - t = k + s
     - PHASE
     - Delay
     - Output slots that must not be used
     - Count
   * - 0 to 4
     - 1
     - one grid
     - t + 59 to 63
     - 5 - t
   * - 5 to 62
     - 1
     - one grid
     - none
     - 0
   * - 63 to 65
     - 1
     - one grid
     - 0 to t - 63
     - t - 62
   * - 66 to 68
     - 0
     - two grids
     - t - 5 to 63
     - 69 - t
   * - 69 to 126
     - 0
     - two grids
     - none
     - 0

In every permitted pair the data read keeps at least 2.5 slot times and the
valid bit at least 2 slot times from either write. A port
at offset 2 or more has 12 forbidden pairs, in the six source slots with t
from 63 to 68 or from 0 to 4. A port at offset 1 has 13 and a port at offset 0
has 16. The block does not detect a forbidden pair, and its word may leave
corrupt with a valid CRC.

The conservative rule used by the bench is a subset of this table. It sets
PHASE = 1 for t from 6 to 58 and PHASE = 0 for t from 70 to 126, and uses no
source slot with t of 5 or less or from 59 to 69. With the latencies as built
and LAG_MAX = 4 it remains safe.

Source validity
---------------

A source word that was not valid at its ingress must never leave as valid
traffic. Each bank therefore keeps one valid bit per word in flops beside the
macro, written at the same edge as the word. The bit is set when ig_valid is
high, the slot is below the grid's capacity, the port is locked and the port
is not quarantined. Its read address is registered at the bank read edge, the
bit is captured into the FIFO row with the data, and a word whose bit is 0
leaves as an idle word. A per-half capacity is
not used, because a half is refilled while words of its previous grid are still
being read under a fixed phase.

A port whose grids stop keeps counting slots from its last grid start in
virtual grids of 64 and writes every slot position with a valid bit of 0.
Both halves are overwritten within two grids, so the outputs fed by the port
turn idle once its last real words have been read, and no stale word is sent
again.

Words that came in before a port's quarantine may still leave under a table
whose grid started before the quarantine, but never under the table of a swap whose grid starts
at or after the quarantine, and never twice (Halmstad-XC design review, E2,
E4, F1 and F2). The port therefore works as follows:

* Only valid words are written into the macro. A quarantined port writes
  the valid bits of its grids at the new offset (all 0) but no data, since
  those writes are out of step with the old table's reads and would
  otherwise change a word while it is read. A read that meets such a write
  takes a stable word, either intact or as idle.
* When a start word quarantines a port that was counting grids, a shadow
  count takes over the old cadence for two grids (128 slot times) and clears
  each valid bit at the edge at which the old grids would have written it.
  A word then leaves at most once, within its old window, and the words
  beyond the cut of the cut grid, which are two grids old, are cleared
  before any read of them. A further restart while the shadow count runs
  leaves it running, since the port has written no word in between.
* A swap blocks every source port that the core sees quarantined when it
  applies. The core receives each port's quarantine flag through a
  synchronizer and, at the apply, marks the port blocked. A blocked port's
  table entries make no bank request, so they send idle words and count no
  conflict. The flag crosses from the timer edge in step with the grid
  number, and the apply comes two core edges after the grid number has been
  seen, so every port quarantined at or before the timer edge that starts
  grid G is blocked from the new table's first read.
* When a swap releases the port, every valid bit of its bank is cleared and
  the shadow count stops, at the edge that writes the first word after the
  release, which keeps its own bit. Any bit still set then belongs to a word
  from before the quarantine, which the new table was not made for. The
  port's flag towards the core falls at the edge of that clear and not
  before, and the core lifts the block once it sees the flag low, so the new
  table reads only words written after the release.
* A port that the swap does not release stays blocked until a later swap
  releases it. A core reset blocks every port that is still quarantined when
  the core leaves its reset.
* A withdrawn release (section Quarantine) clears every bit while the core
  flushes and reads nothing.

The shadow count's clears fall exactly where the old writes would have, so
the read-phase windows keep every read of the old table at least 2 slot times
from them. At a release, the old table's last reads of grid G - 1 end by
64G + 5.5 slot times plus the core's lag, and the release reaches the ports
at least one slot time later, since both follow the same table read. The
block changes at the same core edge as the active index, so every request of
the old table is made without it and every request of the new table with it.
A word from before a port's quarantine therefore leaves at most once, under
a table whose grid started before the quarantine, whether or not a
later swap releases the port.

A port that is not quarantined when the swap applies is read by the new
table as by any table, so the table must be made for its offset at that
moment. A port quarantined in the few slot times between the timer edge and
the apply may or may not be blocked. If it is not, the new table reads its
older words as the old table would have, and its release follows its offset
at the release.

Swap and table writes
---------------------

Software writes the standby table, the standby capacities and the standby
offsets, then writes the output grid G at which they take effect to the SWAP
register. STANDBY_OFFSET holds, for each port, the offset for which the table
was computed. The hclk side holds G, the capacities and the offsets stable and
raises a request. The pending swap is owned by the core, which captures the
request and decides on it one core cycle later:

* The swap is refused if the core is flushing or reloading, if the timer
  restarted in that cycle, or if (G - n) mod 65536 is 0 or at least 32768,
  where n is the synchronized timer grid number. Nothing changes and
  SWAP_REFUSED is set. A grid that has passed is never left waiting for the
  number to wrap.
* Otherwise the swap applies at the first grid begun with number N such that
  (N - G) mod 65536 is below 32768. At the first table read of that grid the
  active index flips and the active capacities load the standby ones together.
  The table multiplexer follows the index without a register, so word 0 of
  slot 0 already comes from the new table. The core starts the quarantine
  release (section Quarantine) and answers done 8 core cycles later. The hclk
  side then flips its own copy of the index, copies the standby capacities to
  its active ones and sets SWAP_DONE. Once the core sees the request fall, it
  commits the release on the rad side.

The 8 cycles place the core's answer after the window in which a core reset
still undoes the swap, so that a reset up to about 11 ns after the timer edge
that starts grid G always leaves hclk with the old table (Halmstad-XC design
review, D3).

The timing of the decision and of SWAP_DONE is given in the interface document
(Halmstad-XC ports and registers, section Swap).

Writes to the standby table, STANDBY_CAP, STANDBY_OFFSET and SWAP end with an
ERROR response and change nothing while a swap is pending, while the hclk side
reloads its copies and while the core is in reset, flushing or reloading
(CORE_BUSY). Wait states are not used, because the named grid can be thousands
of grids away. A SWAP write accepted before CORE_BUSY reaches hclk is refused
by the core. The table macro is written at the hclk edge after the data phase
of a table write ends. A SWAP write that follows at once raises its request at
that same edge, several core cycles before the core can act on it. Table writes
always go to the macro that the hclk copy marks as standby, and writes are
refused for as long as the two copies may differ, so a table write never
reaches the macro that the core reads as active.

A reset of any domain cancels a pending swap (section Resets). The hclk side
cancels as soon as it sees the reload request that follows a core reset, even
when the core's done answer is already on its way. The core then reloads the
index and capacities that hclk still holds, so a swap that applied shortly
before a core reset is undone and reported as SWAP_REFUSED, and the core's
flush withdraws its release (section Quarantine). A swap whose done answer
hclk has taken stands after a core reset. A core that sees the request fall
(software's AHB reset drops it) after it has answered done commits as well,
because the hclk copies then reload from the core. At power-on both copies
hold index 0 and capacities of 0, so every output sends idle grids until the
first swap.

A rad reset after a swap has applied does not undo it, because the core's
table no longer depends on the rad side. The core answers done, but the rad
reset has quarantined every port and the core drops the release, so SWAP_DONE
is reported while every port stays quarantined until the next swap
(Halmstad-XC design review, E6). A swap that was armed and not yet applied is
refused. The grid timer and its Gray count clear synchronously, one clk_rad
edge after the rad reset is seen, while flush_req_rad rises with the reset
itself, so the core sees the restart no later than the changed grid number and
never applies an armed swap on it (Halmstad-XC design review, E7).

Quarantine
----------

A table is valid only for the port offsets it was computed for, and a table
used at other offsets can read inside the forbidden bands. Offsets change
after a rad reset, which restarts the timer, and when a port's sender restarts
its grids. A port is therefore quarantined by a rad reset, when a start word
arrives while it is locked at an offset that differs from the previous grid's,
and when it locks again at an offset other than its last locked one. The first
lock after a rad reset always counts as a change. Each case sets the
QUARANTINE interrupt bit, also on a port that is quarantined already. Each
port counts its causes, including a withdrawn release, modulo 4 in a Gray
code, and hclk sets the bit on any change of a synchronized count. At most
three causes fit between two hclk samples, so causes in consecutive clk_rad
cycles still set it. A rad reset sets it when hclk sees the
rad reset level rise. A quarantined port writes valid bits of 0 and no
data, and its old words are cleared as section Source validity describes.

A completed swap releases port p only if the port's offset at that moment
equals STANDBY_OFFSET[p] as carried by the swap. A port whose offset differs
stays quarantined, so a table is not applied to a port whose offset moved after
software read it (Halmstad-XC design review, D1). A port that has not locked
since a rad reset reads offset 0 and is released by a swap that carries 0, and
its first lock quarantines it again. When a change of offset and a release
reach a port in the same clk_rad cycle, the port stays quarantined.

The release crosses from clk_core to clk_rad as a four-phase handshake. The
core raises quarantine_release at the table read where the swap applies, and
holds the offsets in a register without reset until the acknowledge. The rad
side acts only on a rising edge of the synchronized level. At the next edge it
loads the offsets and raises a one-cycle release pulse, and a port whose offset
matches clears its flag at the edge after that (L15). The synchronized level
is echoed back as quarantine_release_ack, and the core raises a new request
only after it has seen the acknowledge low. After a rad reset the rad side's
edge detector starts from high, so a request that is already up is not taken
as a new one. After a core reset the core counts the acknowledge as high until
it has seen it low. A swap that completes while the previous release is still
in its handshake waits in one slot, and the core takes no new swap request
until that release has started. A rad reset drops the waiting release.

The rad side takes a release as provisional. The core commits it with a
second four-phase handshake (release_commit), which it starts once hclk has
taken SWAP_DONE and the release's own handshake has ended, so that the rad
side always sees the release first. The core takes no new swap request until
the commit has ended. A commit pulse on the rad side makes the release final.
While the rad side sees flush_core high, which a core reset raises at once,
a port whose release is still provisional is quarantined again and every valid
bit of its bank is cleared, since the core reloads the table from before the
swap (Halmstad-XC design review, D3). A release that arrives during the flush
is not taken.

A core reset therefore ends in one of three states, all consistent:

* before SWAP_DONE is raised, 8 core cycles after the apply: the swap is
  undone, SWAP_REFUSED is set and the released ports are quarantined again;
* after hclk has taken SWAP_DONE and before the commit reaches clk_rad: the
  swap stands and SWAP_DONE is set, but the ports are quarantined again and
  need another swap;
* after the commit: the swap and the release stand.

Between the first two, hclk takes whichever of the done answer and the reload
request it sees first. A rad reset drops a commit that is owed at that
moment. One owed later, for a swap that applied before the reset, is still
sent and has no effect, since the reset left no release provisional.

Event counters
==============

The block keeps 33 event counters of 16 bits. The CRC and alignment error
counters of each ingress port and the underrun counter of each output count
on clk_rad, and the conflict counter of each bank and the slip counter count
on clk_core. Each is an xc_event_counter in the domain of its events, is
cleared only by that domain's reset and publishes its count in Gray code, which
hclk synchronizes for the registers and the interrupt bits.

A domain's reset clears a Gray count in one step, so several bits can change
at once, and a synchronizer sampling that clear can hold a mix of the old
count and 0, a value the counter never had. Each domain therefore also sends
hclk an alive level, which its reset clears at the same moment as the counts
and which rises again only at the eighth clk_rad edge (rad domain) or the
sixteenth clk_core edge (core domain) after the reset has ended, so hclk sees
every reset for more than two of its cycles. The counts pass three hclk stages and the levels two,
so a count sampled at an edge is used one edge later than the level sampled
at it. If the count sample caught any part of a clear, the level sampled a
cycle later shows the reset, provided the reset reaches the counter and the
level flops within one hclk cycle of each other, and hclk then reads the count
as 0. The timer's Gray grid number, which a rad reset clears one clk_rad edge
later, reaches GRID the same way.

The counters saturate at 0xFFFF. A count that wraps cannot tell N events from
N + 65,536. At one event per grid a count would wrap after 65,536 grids of
128 ns, which is 8.4 ms, and a conflict count, at one event per slot time of
2 ns, after 131 us. A read of 0xFFFF therefore means at least 65,535 events.
The binary count and its Gray copy both hold at 0xFFFF, so the value seen in
hclk stops, and the interrupt bit, which is set by a change of that value, is
not set again until a reset clears the count.

Release 1.1 wrapped its counters and its ID reads 0x48580001. Release 1.2
saturates them and reads 0x48580002. The errors run of the testbench drives two conflict counters past
0xFFFF and checks the held count, the interrupt bit and the clear by a core
reset. A testbench of xc_event_counter alone takes four counters through
0xFFFF with different event spacings and checks the Gray output in every
cycle.

Memories
========

All ten macros are the kit's fakeregfile_128x64, each behind a wrapper with the
project's own simulation model, because the kit's model has the wrong ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Value
   * - size
     - 8.36 by 33.6 um, 281 um2
   * - ports
     - one write port, one read port, all pins on the left edge on M4
   * - read access
     - 218 ps from the read clock, 240 ps with the 10% derate
   * - setup and hold, every input
     - 50 ps, 55 ps with the derate
   * - minimum clock period
     - 157 ps
   * - Liberty views
     - typical only, so every figure that rests on them is an estimate
   * - power taken for IR drop
     - the kit view's own power on the workload run, about 4.2 mW per slot
       bank and 3.5 mW per table, above the 1.5 mW per macro that the
       specification takes

The eight slot banks are written on clk_rad with the write mask tied to all
ones and read on clk_core at address {half, slot}, half in bit 6. Each bank's
128 valid flops are reset by the rad reset. The two table macros are written
on hclk with a bit mask made from the AHB byte lanes and TABLE_MASK, and read
on clk_core. Both are read at the same address every cycle, and a multiplexer
after them selects the active one, so the standby macro's read data are
discarded.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 18 36

   * - Clock
     - Period
     - Source pin
     - Setup / hold uncertainty
     - Contents
   * - clk_core
     - 1.0 ns
     - northwest corner
     - 30 / 8 ps
     - table read, scheduler, bank read, crossbar, FIFO rows and write side
   * - clk_rad
     - 2.0 ns
     - west edge, middle
     - 60 / 8 ps
     - timer, ingress, bank write, valid flops, FIFO read side, egress
   * - hclk
     - 4.0 ns
     - north edge, middle
     - 120 / 8 ps
     - AHB-Lite, registers, table write

The three clocks are asynchronous. clk_core must be at or above twice clk_rad
for slip-free operation, because a grid takes exactly 128 core cycles. Two
modes are timed. In func the clocks run at the periods above with scan_mode
and scan_en at 0. In shift both are 1 and every clock pin carries a 100 MHz
shift clock under its own name. Both modes are timed at SS (0.63 V, 100 C) with
maximum RC for setup and at FF with minimum RC for hold, with 5% OCV and the
10% macro derate.

Every crossing goes through a synchronizer, a Gray pointer or a handshake
behind a wrapper. The synchronized crossings are the Gray grid number (to the
core and to hclk), the FIFO pointers, the flush levels, the swap, reload,
snapshot and quarantine release handshakes, the Gray event counters and the
status levels. Data that cross without a synchronizer are kept safe by
protocol:

* the bank word and valid bit, by the read-phase windows,
* the FIFO rows, by the write pointer,
* the table macros, by the swap rule,
* the data of each handshake (swap grid, standby capacities and offsets, the
  reload copies, the release offsets and the port status snapshot), held while
  its request or acknowledge is up.

A domain's reset must not break a held value that another domain is taking.
The release offsets and the snapshot have no reset, and hclk keeps its
snapshot request up while it sees the rad reset, so the first snapshot after
that reset is a new one. A rad reset still moves the snapshot's answer level
as if it answered, and a snapshot load that meets the reset can hold a mix,
so hclk keeps each snapshot only if the rad reset level, sampled a cycle
after the answer, shows no reset. The reload copies and the swap data are cleared by
their own domain's reset together with the level that qualifies them, so the
receiver samples the data and uses them only while the level, sampled a cycle
after the data, still shows the request or the answer. The Gray counts and
the grid number to hclk follow section Event counters.

Paths into a first synchronizer flop and held-data paths are bounded with
set_max_delay -ignore_clock_latency at one clk_core period (1.0 ns), whatever
their two clocks are. The FIFO rows, which the read side uses two clk_rad edges
after their write pointer, are bounded at one clk_rad period (2.0 ns). Each
bound has set_false_path -hold, and no clock groups are declared. In shift the
scan multiplexers hold the functional inputs of all reset flops, so only the
FIFO rows and the valid flops still cross, with the same bounds.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers, and
every port is registered next to its pin. Port registers get no skew offset.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 24 18 20

   * - Group
     - Edge
     - Clock
     - External delay
     - Left inside the block
     - Driver and load
   * - ig\_
     - west
     - clk_rad
     - input 0.8 ns max, 0.1 ns min
     - 1.14 ns to the port register
     - BUFx4_ASAP7_75t_L
   * - eg\_
     - east
     - clk_rad
     - output 0.9 ns max, 0 min
     - 1.04 ns from the output register
     - 10 fF
   * - ahb\_
     - north
     - hclk
     - input and output 2.0 ns max, 0 min
     - 1.88 ns
     - BUFx4_ASAP7_75t_L, 10 fF
   * - scan\_
     - south
     - clock of the flop at the pin's end of the chain
     - input and output 0.2 ns in func, 2.0 ns in shift
     - about 7.9 ns in shift
     - BUFx4_ASAP7_75t_L, 10 fF
   * - clocks
     - as above
     -
     -
     -
     - BUFx4_ASAP7_75t_L
   * - resets
     - beside their clocks
     - own clock, 0 ns
     - max delay 1.0 ns in func, 5.0 ns in shift, no hold check
     -
     - BUFx4_ASAP7_75t_L

In func the scan pins only have to be steady, so they get a small budget. A
scan pin that reaches no flop, as before the chains are stitched, is timed
against clk_core. In func a reset pin reaches only the two flops of its
synchronizer and is bounded at one clk_core period. In shift the synchronizers
are bypassed and a reset pin reaches every flop of its domain, so it is
bounded at half a shift period.

Resets
======

Each domain has its own reset pin, asserted asynchronously and released through
a two-flop synchronizer wrapper that scan_mode bypasses: rst_core_n, rst_rad_n
and rst_ahb_n. A reset of one domain alone leaves the other two running and
consistent, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - rst_core_n
     - Core registers, including the conflict and slip counters, are reset and
       the core runs the flush. Its copies of the active index and capacities
       reload from hclk, and any pending swap is cancelled on both sides
       (SWAP_REFUSED). Ingress keeps writing the banks. The read sides send
       the entries they still hold until the flush reaches them, then idle
       words. The core then waits for the next tick.
   * - rst_rad_n
     - The timer restarts at slot 0 of grid 0, the valid flops and the CRC,
       alignment and underrun counters clear, every port is unlocked and
       quarantined, ingress words are dropped while the reset lasts, and the
       egress outputs go idle. The rad side requests a flush. The core
       cancels any pending swap on both sides (SWAP_REFUSED) and ignores grid
       numbers from the cycle it sees the request until its flush has ended,
       then waits for the next tick.
   * - rst_ahb_n
     - AHB registers, interrupt status and enables are reset. The hclk copies
       of the active index and capacities reload from the core, and a pending
       swap is dropped with its request line. The core cancels a swap it has
       captured but not applied as soon as it sees the request level fall, so
       a swap never applies to a standby table that software is rewriting
       after the reset (Halmstad-XC design review, E5). Traffic is untouched
       and the
       counters, kept in their own domains, keep their values.

Flush
-----

The FIFO pointers have no asynchronous reset. They are cleared only inside the
flush, each while the other side is known to be in it, so a pointer seen across
the crossing never jumps while the other side uses it. The core is master of a
four-phase handshake on three levels, each received through a synchronizer:
flush_core from the core, and flush_req_rad and flush_ack_rad from the rad side.

#. A rad reset sets flush_req_rad asynchronously. The rad side clears it when
   it sees flush_core high.
#. The core enters the flush on its own reset, with flush_core resetting to 1
   because its pipeline is empty, or when it sees flush_req_rad. It stops
   issuing, waits out its pipeline (at least 5 cycles) and raises flush_core.
#. The rad side, seeing flush_core high, stops reading, sends idle words,
   clears its read pointers and CRC state and raises flush_ack_rad.
#. The core, seeing flush_ack_rad high, clears its write pointers and credits
   and drops flush_core one cycle later, so the rad side never sees flush_core
   low before the cleared pointers (Halmstad-XC design review, E1).
#. The rad side, seeing flush_core low, drops flush_ack_rad and waits for a
   start entry.
#. The core, seeing flush_ack_rad low, leaves the flush and waits for the next
   tick.

Each side leaves only after seeing the other side's level change, and every
level is held until it has been acknowledged, so neither side can miss a short
flag. A reset of either side during the sequence restarts it from that side's
reset state. Once both domains are out of reset the flush takes about 30 ns,
and the core then waits up to one grid (128 ns) for its tick.

After a rad reset the timer restarts no earlier than the second clk_rad edge,
at least one clk_rad cycle after flush_req_rad rose. An ordinary tick can
still occur at the first edge. The core therefore sees the request no later
than the restarted number and never takes the restart for a tick. Every FIFO
entry carries a start bit and a read side starts a grid only on a start entry,
so a word left from before the flush never opens a grid. The first eg_crc after
a flush is 0x00000000. The ports' offsets after a rad reset are new, and every
port stays quarantined until a swap made for its new offset completes (section
Quarantine).

Floorplan
=========

Outline
-------

The outline is a rectangle 1.3 times as wide (east to west) as it is tall at 52%
utilization. Utilization counts standard cells (taps, scan flops, clock, repair
and hold buffers included, fill and decap excluded) and macros over the core
area.

The plan's first estimate of 6,400 um2 of synthesized cells and 2,810 um2 of
macros gave a core of 152 by 117 um. Scan adds 11 to 13% to the cells and the
clock tree and repairs another 8 to 24%, so an outline sized from synthesized
area alone would land 7 to 14 points over its target (Halmstad-XC design
review, R9).

The first outline was sized from the synthesized area of run01 (RTL commit
9a50f34) with an allowance of 1.299, the product of 12% for scan and 16% for
the tree and repair. It gave a core of 196.992 x 151.200 um, which the cells
filled to 47.3% after placement and to 49.3% after hold repair and global
routing (run03).

The outline is fixed at RTL freeze from run03, which took the frozen RTL
through scan, placement, clock trees, hold repair and global routing with its
repair, the last stage that adds cells. Both sides are rounded up, the height
to a step of 2.16 um (eight rows and 45 M4 tracks, so that the macros flush
with the north edge keep their pins on track) and the width to a step of
0.432 um. ``scripts/derive_outline.tcl`` computes it from a database, and the
flow takes the result as FLOORPLAN_CORE_WIDTH and FLOORPLAN_CORE_HEIGHT.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run03)
     - Value
   * - standard cells, without fill, taps and end caps
     - 11,731.7 um2
   * - taps and end caps
     - 139.0 um2
   * - macros, 10 x 280.9 um2
     - 2,809.0 um2
   * - core area for 52%
     - 28,230.1 um2
   * - exact sides at 1.3:1
     - 191.570 x 147.362 um
   * - core, both sides rounded up
     - 191.808 x 149.040 um (28,587 um2, 1.287:1)
   * - die, with 2.16 um on each side
     - 196.128 x 153.360 um (30,078.2 um2)

Placement
---------

The data flow runs west to east. The ingress band lies along the west edge with
ports 0 to 3 in the north half. The banks stand in two rows flush with the
north and south core edges in the middle of the width, banks 0 to 3 in the
north row and 4 to 7 in the south row. Macros are placed R0 or MY only, in
facing pairs that share one pin channel, and every pin channel opens onto the
middle band. Tables 0 and 1 close the east end of the north and south rows,
next to the scheduler and the stall loop. The band between the rows, 84 um
tall in the run01 outline, holds the scheduler and crossbar. The egress band
lines the east edge with the FIFO rows and room flags. Control logic lies under
the north edge near hclk.

Pins
----

Pins are placed by side in port order, port 0 at the north end of the west and
east edges. Each clock pin has its reset pin beside it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Edge
     - Pins
     - Count
     - Edge length
   * - west
     - clk_core and rst_core_n at the north end, ig_data, ig_valid,
       ig_start, ig_cap, ig_crc, clk_rad at the middle, rst_rad_n
     - 844
     - 155.5 um
   * - east
     - eg_data, eg_valid, eg_start, eg_cap, eg_crc
     - 840
     - 155.5 um
   * - north
     - AHB-Lite (94 pins), hclk at the middle, rst_ahb_n
     - 96
     - 201.3 um
   * - south
     - scan_en, scan_mode, scan_in, scan_out
     - 34
     - 201.3 um

Edge lengths are those of the run01 die. The west and east edges are the
dense ones, at one pin per 0.18 um. M4 has a track every 0.048 um, so the pins
use about one track in four.

Clock structure
===============

clk_core enters at the northwest corner. A buffered trunk on M6 and M7, with
double width and spacing, carries it to the centre of the macro area, where a
balanced tree starts. The macros' clock pins are taken off the net for tree
synthesis and hung on the register tree afterwards. clk_rad and hclk are built
from their own pins in the same way.

Latency budget
--------------

The insertion delay of clk_core must stay within 350 ps from the corner pin to
every sink, offsets included. Latencies here are those of the project's clock
check, at SS with the 5% late derate and extracted parasitics, so the derate
is already inside every figure and is not applied again.

The latest sink on clk_core is either a scheduled sink or an unscheduled flop.
A scheduled sink with offset L arrives at most 15 ps after its intended
latency B + L. In the schedule as built the largest offset on clk_core is 0
(the loop flops), and the macro rclk offsets are early, so no scheduled sink
arrives later than B + 15 ps. The unscheduled flops are balanced about their
mean, and the 80 ps skew limit allows the latest of them to lie up to half of
it, 40 ps, above the mean. The latest sink is therefore at most B + 40 ps, and

  B + 40 ps ≤ 350 ps, that is B ≤ 310 ps.

The balanced latency of clk_core is held to 310 ps, and the project's clock
check reports it against that budget. The earlier budget of 250 ps made room
for late offsets of up to 60 ps, which the schedule as built does not use. A
late offset added later must satisfy B + L + 15 ps ≤ 350 ps as well, so at
B = 310 ps it may reach 25 ps. Corrections beyond that are made as early
offsets on the launching sink, by moving it to an earlier tap.

Skew schedule
-------------

Every SRAM clock pin (ten rclk on clk_core, eight bank wclk on clk_rad, two
table wclk on hclk) and every loop flop (room flags, slot counter and table
address registers) has an entry in the skew schedule. An entry gives the
offset, within 60 ps either side of the balanced latency, the path that set
it, and the intended and achieved latency at SS. The achieved latency must lie
within 15 ps of the intended one. Late offsets are built by buffers on single
leaf nets, early ones by moving a sink to an earlier tap. In the RTL as built
the loop flops are room_q in each egress port, slot_q, word1_q and ready_q in
the scheduler, and second_raddr_q in each bank arbiter, which launches the
second bank read address. The expected directions are these.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Sinks
     - Offset
     - Reason
   * - table rclk
     - early
     - gives the table-to-bank path the time that its wire needs
   * - bank rclk
     - near balanced
     - captures the table-to-bank path and launches the crossbar path, so
       either direction takes from the other
   * - bank wclk, table wclk
     - early
     - meets the 50 ps macro hold at FF without hold buffers
   * - room flags, slot counter, table address registers
     - near balanced
     - the stall loop and the room update loop start and end on them

Offsets are stated at SS. At FF a scan flop launches in about 37 ps against
a macro hold of 55 ps plus 8 ps of uncertainty, so each macro input is about
30 ps short. Fixed by buffers alone, the roughly 900 macro inputs would need
four or five hold buffers each, about 4,000 HB1xp67 cells of 0.058 um2, or
about 240 um2. That is about 2% of the 11,126 um2 of cells placed in run01,
more than a quarter of the hold budget of 8% before any crossing or scan hold
is fixed. An early wclk offset of 50 to 60 ps at SS, about 30 ps at FF, removes
most of it.

Schedule as built
-----------------

The offsets as built are listed in the Halmstad-XC skew schedule, with the
reason for each and its intended and achieved latency at SS. That document is
the reference for them. On the final run12 database, with parasitics
extracted from the wires, the balanced latencies are 295.9 ps on clk_core,
235.8 ps on clk_rad and 173.2 ps on hclk, and the clk_core insertion delay is
321.4 ps. Every SRAM clock pin and every loop flop lies within 15 ps of
intended (14.6 ps at most, bank 2 rclk) and every entry inside the 60 ps
window. The early offsets are -45 ps, which leaves the 15 ps tolerance inside
that window. At -60 ps, on its edge, seven SRAM pins ended outside it
(run04).

Clock gates
-----------

The FIFO rows are clocked through one ICGx1 each (64 gates), behind the clock
gate wrapper with its test enable on scan_en. An ICGx1 adds about 70 ps at SS,
and up to 118 ps in the kit's worst case. Every gate output net is listed for
tree synthesis, and each gated branch is balanced against the ungated
branches at the same level. The skew among flops without an offset must stay
within 80 ps. It is measured after tree synthesis, before any offset is added,
and again on the routed database.

Power
=====

M1 and M2 carry the cell rails. Straps on M5 and M6 form the lower mesh, and M5
straps cross each macro and meet its M4 power pins. Straps on M8 and M9 carry
power across the block and are its supply pins. Signals route on M2 to M7.

Static IR drop must stay under 2% on VDD and on VSS (14 mV at the nominal
0.7 V) at the power of the workload run. The kit's macro view draws about
4.2 mW per slot bank and 3.5 mW per table on the workload from its clock
pins, more than the 1.5 mW per macro that the specification takes, so nothing
is added to it and the figure is conservative. The limit is the block's own
share, from its M9 pins to the cells, and the chip's grid adds its drop on top.

M8 and M9 carry no signal, so their straps are dense (1.6 um wide at a
10.8 um pitch). In run04, at a 21.6 um pitch, the last M8 pair lay 14 um below
the north row, and the clock tap buffers of the north macros, which sit in the
narrow channels between them, drew their current along that length of M7.
They had the worst drop of the block. At the 10.8 um pitch the last pair lies
within 5 um of the north row.

LVT is the main flavour, and the flops, clock gates and logic are LVT. The
clock tree buffers are SLVT, which is 14% faster at SS and shortens the
insertion delay (run03), and repair after the tree is kept off SLVT. SLVT is
used on at most 25% of cells, for the leakage budget of a sealed, fanless
indoor unit.

Scan
====

Scan flops replace plain ones by script after synthesis. ASAP7 has no scan flop
with reset, so a flop with reset gets an AO22 multiplexer in front of it.
Sixteen chains are stitched by placement after global placement, as a
serpentine through bands of rows. Each chain stays within one clock domain,
the chains are split among the domains in proportion to their flops and
balanced in length within a domain, and no chain ends on the first flop of a
synchronizer. In release 1.2, 6,952 plain flops became scan flops and 6,518
flops with reset got a multiplexer, and the chains are 7 of 847 or 848 flops
on clk_core, 6 of 864 or 865 on clk_rad and 3 of 784 on hclk, so a load takes
about 8.7 us at 100 MHz (run10).

Once the clock trees are built, the clock stage orders each chain again leaf
by leaf (``flow/scan_reorder.tcl``). The chain keeps its flops, goes from its
input to the leaf with the nearest flop, takes that leaf's flops nearest
first, and so on. A shift link between two leaves pays the timing derate on
both uncommon branches of the tree at FF, which no pessimism removal gives
back. Of the 13,454 links on run09's clock-stage database, 7,544 joined two
leaves, with a median hold slack of 8.9 ps at FF and 3,093 of them under the
hold stage's margin of 8 ps. The 5,907 links inside one leaf had a median of
26.8 ps and none under it, and 3 ran through a repair buffer. Hold repair put
3,906 buffers on the shift paths there. In run10, leaf order took the links
inside one leaf from 5,924 to 12,356, the flop-to-flop wiring from 36,547 to
34,521 um, and the shift-mode hold buffers of the hold stage to 1,191.

The reset synchronizers pass their pin straight through in scan_mode, and the
clock gates are transparent while scan_en is high. Every chain is flushed in
a simulation of the routed netlist.

The macros are not on any chain.

Size
====

The plan started from about 50,000 instances after placement and 6,400 um2 of
cells at synthesis. Run01 (RTL commit 9a50f34) gave 65,696 cells with 12,476
flops and 9,634.4 um2 of cell area at synthesis, and 78,367 instances after
placement. The planned size is corrected to these figures. No logic was added
or removed to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part (run01)
     - Instances
   * - flops, 6,654 plain and 5,822 with reset
     - 12,476
   * - INVx1 inverters, about 7,900 of them on flop outputs
     - 9,362
   * - XOR and XNOR cells, most of them in the 16 CRC-32 trees of 64 bits
     - 10,364
   * - clock gates (ICGx1)
     - 64
   * - other logic and buffers
     - 33,430
   * - cells at synthesis
     - 65,696
   * - scan multiplexers in front of reset flops
     - 5,822
   * - buffers added at placement, less those removed
     - 2,071
   * - taps and end caps
     - 4,768
   * - macros
     - 10
   * - instances after placement
     - 78,367

The flop count is close to the plan's estimate of about 12,300, and the flops
take 4,147 um2, 43% of the cell area. The estimate of 50,000 instances left out
three things. The flops used (DFFHQNx1, DFFASRHQNx1 and the scan flops that
replace the plain ones) have only an inverted output, so most flop outputs need
an inverter. The kit has no scan flop with reset, so every reset flop gets a
multiplexer. The taps and end caps are instances without logic. The eight
ingress and eight egress CRC-32 trees add about 10,000 XOR and XNOR cells on
top.

The egress FIFO depth moves the count most, by about 1,300 instances per entry
(584 flops, eight gates and the wider read multiplexers), an estimate. Depths
of 6 to 8 were accepted at the outset, but the credit loop needs all eight
entries, so the depth stays at 8 whatever the count.
