===============================
Halmstad-XC ports and registers
===============================

The block takes eight streams of slot words on clk_rad, switches them slot by
slot under a table held in the block, and sends eight streams out on clk_rad.
Software loads tables and output capacities through an AHB-Lite slave on hclk
and reads status, offsets and counters there. This document states what is
seen at the ports and registers. The reasons and the derivations of the
timing figures are in the plan (Halmstad-XC plan).

Ports
=====

Buses are packed port-major. Port p of ig_data is bits 64p+63 to 64p, port p
of ig_cap is bits 7p+6 to 7p and port p of ig_crc is bits 32p+31 to 32p, and
the eg\_ buses follow the same rule.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 40 19

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Value in reset
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.0 GHz
     -
   * - clk_rad
     - in
     - 1
     -
     - port clock, 500 MHz
     -
   * - hclk
     - in
     - 1
     -
     - AHB clock, 250 MHz
     -
   * - rst_core_n, rst_rad_n, rst_ahb_n
     - in
     - 1 each
     - async
     - active-low resets of the three domains
     -
   * - ig_data
     - in
     - 512
     - clk_rad
     - slot word of each port
     - ignored
   * - ig_valid
     - in
     - 8
     - clk_rad
     - the word is valid
     - ignored
   * - ig_start
     - in
     - 8
     - clk_rad
     - the word is slot 0 of a grid
     - ignored
   * - ig_cap
     - in
     - 56
     - clk_rad
     - capacity of the grid, sampled with ig_start
     - ignored
   * - ig_crc
     - in
     - 256
     - clk_rad
     - CRC-32 of the previous grid's valid words, sampled with ig_start
     - ignored
   * - eg_data
     - out
     - 512
     - clk_rad
     - slot word, zero when idle
     - 0
   * - eg_valid
     - out
     - 8
     - clk_rad
     - the word is valid
     - 0
   * - eg_start
     - out
     - 8
     - clk_rad
     - the word is slot 0 of an output grid
     - 0
   * - eg_cap
     - out
     - 56
     - clk_rad
     - capacity of the output grid, loaded with eg_start and held
     - 0
   * - eg_crc
     - out
     - 256
     - clk_rad
     - CRC-32 of the previous output grid's valid words, loaded with eg_start
       and held
     - 0
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0],
       ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs (hburst and hprot are ignored)
     - ignored
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - transfer done
     - 1
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
     - 0
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
     - 0
   * - ahb_irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
     - 0
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - shift enable and test mode, 0 in functional use
     -
   * - scan_in
     - in
     - 16
     - shift clock
     - chain inputs
     -
   * - scan_out
     - out
     - 16
     - shift clock
     - chain outputs
     -

Every ig\_ and ahb\_ input is registered next to its pin, and every eg\_ and
ahb\_ output comes from a register. "Value in reset" applies while the domain
of the port is in reset.

Ingress
=======

A port delivers one word per clk_rad cycle. The cycle in which ig_start is high
is slot 0 of a grid, and the slot number counts every cycle after it, whether
ig_valid is high or not. ig_cap and ig_crc are sampled only with ig_start.
A word at slot s is a valid word when ig_valid is high and s is below the
grid's capacity (ig_cap, with values above 64 taken as 64), the port is locked
and the port is not quarantined. Only valid words can leave the block as valid
traffic.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - ig_start
     - Slot 0 of a new grid. The port becomes locked, and its offset is the
       timer slot at which the start word was registered.
   * - ig_start exactly 64 slots after the previous one
     - Normal. If the previous grid was complete and locked, the sampled
       ig_crc is compared with the CRC of that grid's words that had ig_valid
       high below the capacity, and a mismatch increments CRC_ERR_COUNT[p].
   * - ig_start earlier than 64 slots, port locked
     - ALIGN_ERR_COUNT[p] increments and a new grid starts.
   * - no ig_start after slot 63
     - ALIGN_ERR_COUNT[p] increments and the port becomes unlocked. It keeps
       counting slots in virtual grids of 64, and every word is written as not
       valid until the next start word.
   * - first start word after a rad reset, a start word at an offset that
       differs from the previous grid's, or locking again at an offset other
       than the last locked one
     - The port becomes quarantined and QUARANTINE is set, also when the
       port was quarantined already.
   * - swap completed
     - The quarantine is released if the port's offset equals the
       STANDBY_OFFSET[p] carried by the swap, and stays set otherwise. A port
       that has not locked since a rad reset reads offset 0, is released by a
       swap that carries 0, and is quarantined again by its first start word.
   * - offset change and release in the same clk_rad cycle
     - The port stays quarantined.
   * - valid start word that moves the offset
     - Judged by the state that the word itself produces: it is quarantined,
       so it is not a valid word (Halmstad-XC design review, E3).

The CRC comparison uses the words that the sender counted, whatever the lock
and quarantine state. A grid with a CRC error has already been forwarded when
the error is found, so the error is only counted. Before the first start word
after a rad reset nothing is written to the bank.

Egress
======

All eight egress ports start each output grid in the same clk_rad cycle, with
eg_start high on every port, and send its 64 words in consecutive cycles.
eg_cap and eg_crc change only with eg_start. Between grids, and while a port
is idle for any reason, eg_valid, eg_start and eg_data are 0 and eg_cap and
eg_crc hold.

Output grid N leaves with eg_start after the timer starts grid N, with the
latency of row L14 in the plan (Halmstad-XC plan, section Pipeline latencies).
The timer restarts at slot 0 of grid 0 at each rad reset (section Resets at the
ports).

Output slot j of output grid N on output o carries the word that the active
table names for (o, j). The entry's source is read from the port grid that
started during timer grid N-1 (PHASE = 1) or N-2 (PHASE = 0). The slot is sent
as an idle word (eg_valid and eg_data 0) in any of these cases:

* the entry is disabled (EN = 0),
* j is at or beyond the output's active capacity (above 64 taken as 64),
* the source word was not a valid word,
* the output lost a bank conflict,
* the output's FIFO was empty (underrun).

eg_cap carries the output's active capacity for the grid, clamped to 64.
eg_crc carries the CRC of the words sent with eg_valid high in the previous
output grid. The first eg_crc after a rad reset or a FIFO flush is 0x00000000.

An underrun inside a grid sends an idle word, increments UNDERRUN_COUNT[o] once
for that grid, and the port sends idle words for the rest of the grid. It does
not occur in normal operation.

CRC-32
------

The CRC uses the polynomial 0x04C11DB7 with initial value 0xFFFFFFFF, no
reflection and a final XOR with 0xFFFFFFFF. Each 64-bit word is processed most
significant bit first, and the words in slot order. This is the CRC-32/BZIP2
definition with each word taken as eight bytes, most significant byte first.
The CRC of a grid with no valid word is 0x00000000.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Valid words of the grid
     - CRC
   * - none
     - 0x00000000
   * - 0x0000000000000000
     - 0x96FB44A6
   * - 0x0123456789ABCDEF
     - 0xF61121F9

Slot table
==========

Entry format
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - EN
     - 1 makes the entry a request for its output slot
   * - 14:10
     -
     - reserved, ignored
   * - 9
     - PHASE
     - 1 reads the source grid one grid back, 0 two grids back
   * - 8:6
     - SRC_PORT
     - source port
   * - 5:0
     - SRC_SLOT
     - source slot

Table word w (0 to 127) is 2j + g for output slot j, where group g = 0 holds
outputs 0 to 3 and g = 1 outputs 4 to 7. Output o sits at bits 16(o mod 4)+15
to 16(o mod 4) of its word. In the TABLE window the entry of output o in slot j
therefore has byte address 16j + 2o, and a halfword write there changes that
entry alone. For example, output 5 in slot 63 is at 0x3FA.

PHASE is chosen per source port and source slot from the port's offset k, with
t = k + s, and must be the same in every entry and every table that reads that
source. Some pairs of source slot and output slot must not be used. Both rules
are given in the plan, section Read phase and windows. A forbidden pair is not
detected, and its word may leave corrupt with a valid CRC.

Each bank serves two reads per slot time. Software must keep the number of
requests for one bank in one output slot at two or fewer. A table computed for
one set of offsets is valid only for those offsets, and STANDBY_OFFSET must
hold them when the table is swapped in.

AHB-Lite slave
==============

An address phase is accepted when ahb_hsel, ahb_hready and ahb_htrans[1] are
high, so NONSEQ and SEQ transfers are served alike and IDLE and BUSY have no
effect. ahb_hburst and ahb_hprot are ignored. An OKAY transfer has no wait
state. ERROR is the two-cycle AHB-Lite response: ahb_hreadyout low with
ahb_hresp high, then both high. A transfer that ends in ERROR changes nothing.

The registers (0x400 and above) take only word transfers at word-aligned
addresses. Any other size or alignment ends in ERROR. The TABLE window takes
byte, halfword and word transfers aligned to their size, and ends any other
transfer in ERROR. An unmapped address
ends in ERROR, and so does a write to a read-only register. Reserved bits read
as 0 and ignore writes.

A read in the transfer right after a write sees the effect of that write. This
includes STATUS.SWAP_PENDING after a SWAP write and IRQ_STATUS after a write
of 1 that clears a bit.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000-0x3FF
     - TABLE
     - W
     -
     - standby table, see section Table writes
   * - 0x400
     - ID
     - R
     - 0x48580002
     - [31:16] block code 0x4858, [15:0] revision (2 in release 1.2, 1 in
       release 1.1)
   * - 0x404
     - STATUS
     - R
     - see fields
     - state of the swap, the reloads and the resets
   * - 0x408
     - TABLE_MASK
     - RW
     - 0xFFFFFFFF
     - bit mask for TABLE writes, applied to either half of a table word
   * - 0x40C
     - SWAP
     - RW
     - 0
     - [15:0] output grid G at which the standby table and capacities take
       effect. Reads return the last G written with OKAY, whatever the
       outcome of that swap.
   * - 0x410
     - GRID
     - R
     -
     - [15:0] timer grid number, synchronized into hclk, at most 5 hclk
       cycles behind the timer at the edge that ends the read's address
       phase. 0 while RAD_RESET is set.
   * - 0x414
     - IRQ_STATUS
     - RW1C
     - 0
     - interrupt causes, written 1 to clear
   * - 0x418
     - IRQ_ENABLE
     - RW
     - 0
     - the same bits, 1 enables the cause onto ahb_irq
   * - 0x420 + 4o
     - STANDBY_CAP[o]
     - RW
     - 0
     - [6:0] standby capacity of output o
   * - 0x440 + 4o
     - ACTIVE_CAP[o]
     - R
     - 0
     - [6:0] active capacity of output o
   * - 0x460 + 4p
     - PORT_STATUS[p]
     - R
     -
     - [5:0] OFFSET, [8] LOCKED, [9] QUARANTINED of ingress port p, as
       sampled on clk_rad at most 9 hclk cycles (36 ns at 250 MHz) before
       the edge that ends the read's address phase
   * - 0x480 + 4p
     - CRC_ERR_COUNT[p]
     - R
     - 0
     - [15:0] CRC errors of ingress port p
   * - 0x4A0 + 4p
     - ALIGN_ERR_COUNT[p]
     - R
     - 0
     - [15:0] alignment errors of ingress port p
   * - 0x4C0 + 4b
     - CONFLICT_COUNT[b]
     - R
     - 0
     - [15:0] slots in which bank b had a third request
   * - 0x4E0 + 4o
     - UNDERRUN_COUNT[o]
     - R
     - 0
     - [15:0] grids in which output o ran empty
   * - 0x500
     - SLIP_COUNT
     - R
     - 0
     - [15:0] output grids skipped by a slip
   * - 0x520 + 4p
     - STANDBY_OFFSET[p]
     - RW
     - 0
     - [5:0] offset of ingress port p for which the standby table was
       computed

Every other address in the 4 KB window, 0x41C among them, is unmapped.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Meaning
   * - 0
     - ACTIVE_IDX
     - table macro that is active, as held in hclk. After an AHB reset it
       reads 0 until the reloaded value arrives, which can be up to 3 hclk
       cycles before RELOAD_BUSY clears.
   * - 1
     - SWAP_PENDING
     - a SWAP write has been accepted and its outcome has not arrived
   * - 2
     - RELOAD_BUSY
     - the hclk side is reloading its copies after an AHB reset
   * - 3
     - CORE_BUSY
     - the core is in reset, flushing or reloading, as seen in hclk through a
       synchronizer
   * - 4
     - RAD_RESET
     - the rad domain is in reset, as seen in hclk through a synchronizer. It
       clears at most 8 hclk cycles after rst_rad_n rises.

PORT_STATUS returns ERROR while RAD_RESET is set. Writes to TABLE,
STANDBY_CAP, STANDBY_OFFSET and SWAP return ERROR while SWAP_PENDING,
RELOAD_BUSY or CORE_BUSY is set. The behaviour after an AHB reset is given in
section Resets at the ports.

IRQ_STATUS and IRQ_ENABLE
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Field
     - Set when
   * - 0
     - CONFLICT
     - a CONFLICT_COUNT changes
   * - 1
     - SLIP
     - SLIP_COUNT changes
   * - 2
     - CRC_ERR
     - a CRC_ERR_COUNT changes
   * - 3
     - ALIGN_ERR
     - an ALIGN_ERR_COUNT changes
   * - 4
     - UNDERRUN
     - an UNDERRUN_COUNT changes
   * - 5
     - SWAP_DONE
     - a swap has taken effect
   * - 6
     - SWAP_REFUSED
     - a swap was refused or cancelled
   * - 7
     - QUARANTINE
     - a quarantine cause of section Ingress, on a port that was quarantined
       already too, a withdrawn release (section Swap), or a rad reset

ahb_irq is the OR of IRQ_STATUS AND IRQ_ENABLE, registered, so it follows a
change of either register by one hclk cycle. A read of IRQ_STATUS also returns
a bit that is being set at the edge that ends the read's address phase. A bit
written 1 in the cycle in which its cause sets it stays set.

QUARANTINE is set at the third hclk edge after the clk_rad edge at which the
cause quarantines the port, which is the edge after the start word is
registered, so a read of IRQ_STATUS shows it at most 14 ns after that
registration (one hclk cycle more when a synchronizer flop resolves late).
Each cause sets the bit, including one on a port that is quarantined already.
A rad reset sets it once RAD_RESET is seen.

A counter bit is set when the value of a counter of its kind changes in hclk.
The change is detected from the count modulo 4 and from a change of the count
from nonzero to zero, so a counter cleared by its own domain's reset sets the
bit if it was nonzero. A counter held at 0xFFFF does not change, so the events
that it no longer counts set no bit. An AHB reset clears IRQ_STATUS and sets
no bit for counts that were already nonzero, nor for events that reach hclk
before the AHB side has left its reset.

Counters
--------

Each counter is 16 bits wide, is kept in the domain of its event and is
cleared only by that domain's reset. It is published in Gray code and
synchronized into hclk. A read returns a value that includes every event that
its domain counted 5 hclk cycles or more before the edge that ends the read's
address phase, and may or may not include newer ones. While hclk sees the
counter's domain in reset, a read returns 0. For the CRC, alignment and
underrun counters that is while RAD_RESET is set. For the conflict and slip
counters it is from at most 3 hclk cycles after rst_core_n falls to at most
8 hclk cycles after it rises.

A counter stops at 0xFFFF and holds that value, whatever further events
arrive, until its domain's reset clears it. A read of 0xFFFF therefore means
at least 65,535 events. In release 1.1 the counters wrapped from 0xFFFF to 0,
and software tells the two releases apart by the revision in ID.

Table writes
------------

A TABLE write at byte address a writes table word w = a[9:3] of the standby
macro (the macro that ACTIVE_IDX does not name). a[2] selects the half (0 for
bits 31:0, 1 for bits 63:32). The bits written are those of the byte lanes
named by a[1:0] and ahb_hsize that are also 1 in TABLE_MASK. Data take the
AHB-Lite little-endian lanes, so ahb_hwdata[7:0] is the byte at a[1:0] = 0.
Reads of the window return 0 with OKAY, since the table cannot be read back.
The macro is written at the hclk edge after the data phase ends.

After a swap the standby macro holds the table that was active before it, not
a copy of the new one. A table that differs from the new active one only in a
few entries must still be written wherever it differs from the old one.

Swap
----

Software writes STANDBY_CAP, STANDBY_OFFSET and the standby table, then writes
G to SWAP. The write ends OKAY and SWAP_PENDING is set. The outcome arrives
later as one of:

* SWAP_DONE. The standby table and all eight standby capacities are active
  from output grid G, or from the next grid sent if G was skipped by a slip.
  ACTIVE_IDX flips and ACTIVE_CAP takes the standby values. Each quarantined
  port whose offset equals its STANDBY_OFFSET is released. Every figure below
  that counts from grid G counts from the grid at which the swap applies,
  G + 1 or later after a slip.
* SWAP_REFUSED. Nothing changes. The swap is refused when, as the core decides
  on it, (G - n) mod 65536 is 0 or at least 32768, with n the timer grid
  number, or when the core is flushing or reloading. A swap that was accepted
  is cancelled by a rad reset before it applies and by a core reset before
  the core answers done, and this is also reported as SWAP_REFUSED.

A rad reset that falls more than one clk_core period before the timer edge
that starts grid G refuses a swap armed for G. One that falls after the
core's first table read of grid G, at most 4 ns after that edge plus the
core's lag, finds the swap applied, so SWAP_DONE is set while every port is
quarantined. In between either outcome may occur.

The core decides within 4 core cycles of the end of the SWAP write's data
phase, on a grid number that trails the timer by up to 3 core cycles. The swap
is therefore refused if the timer edge that starts grid G comes 1 ns or more
before the end of the data phase, and accepted if it comes 2 ns or more after
it. In between, either outcome may occur. A SWAP write accepted while the core
flushes or reloads, before CORE_BUSY reaches hclk, or as a core or rad reset
begins, is decided only once the core's flush has ended, and is then refused.
The flush takes about 30 ns once both domains are out of reset, and the
refusal reaches hclk within 3 hclk cycles more, so SWAP_PENDING clears at
most about 45 ns after the reset pin rises. After a swap that took effect,
the core takes the next request only once the release commit has ended, up
to about 15 ns after hclk took SWAP_DONE, which cannot change an outcome
because the next grid is 128 ns away.

A swap applies at the first table read of output grid G, and the core answers
done 8 core cycles later. SWAP_DONE can be read in IRQ_STATUS from the third
hclk edge after that answer, 19 to 24 ns after the timer edge that starts
grid G when the core has no lag. At the same edge SWAP_PENDING
clears and, for a swap that took effect, the hclk copies of ACTIVE_IDX and
ACTIVE_CAP change, so STATUS and ACTIVE_CAP show the outcome one hclk cycle
after IRQ_STATUS does, as ahb_irq rises. SWAP_REFUSED takes the same path from
the core's decision. Once SWAP_PENDING reads 0, the outcome can be read. The
order between SWAP_DONE and eg_start of output grid G is free.

The new table takes no word from a port that the core sees quarantined when
the swap applies, which includes every port quarantined at or before the
timer edge that starts grid G. Its entries for such a port send idle words
and count no conflict until the release has cleared the port's bank, or, for
a port that the swap does not release, until a later swap releases it. So no
word from before a port's quarantine leaves under the table of a swap whose
grid starts at or after the quarantine, whether or not that swap releases the
port. A port that is not quarantined when the swap applies is read by the new
table as by any table, which must therefore be made for its offset at that
edge.

The release of a quarantined port takes effect at most 10 clk_rad cycles after
the timer edge that starts grid G, and the port's words are valid words from
then on. Every valid word of a released port is therefore carried from output
grid G + 2. In output grid G + 1, words that it sent in the first 10 slot times
of timer grid G can still leave as idle words.

The release is provisional until the core has committed it on the rad side,
which it does once hclk has taken SWAP_DONE. A core reset that falls 8 ns or
more after hclk has taken SWAP_DONE finds the release committed, and one that
falls earlier than 3 ns after it withdraws the release and quarantines the
released ports again. In between, either outcome may occur. With SWAP_DONE
taken 19 to 24 ns after the timer edge, the release is committed against a
core reset from 32 ns after that edge, and withdrawn by one before 22 ns,
plus the core's lag. These figures are derived from the synchronizer
latencies and were not measured. A core reset before hclk has taken SWAP_DONE
undoes the swap (section Where requests meet), so the commit always follows
hclk's SWAP_DONE, and a swap that software sees done either keeps its release
or shows the released ports quarantined again.

Reload
------

After its own reset each side reloads the active index and capacities from
the other, through a handshake with the data held stable. Each side samples
the answer and keeps it only if the answer is still up a cycle after the
sample, since a reset of the answering side clears the data and the answer
together. The hclk side shows RELOAD_BUSY and the core side CORE_BUSY while
this lasts. The hclk side answers a core request as soon as it is out of its
own reset, even while it is reloading itself, and then answers with its reset
values. While rst_ahb_n is low it cannot answer, so after a core reset
CORE_BUSY stays set until the AHB side has left its reset and answered. After
a power-on reset both sides hold index 0 and capacities of 0, so every output
sends idle grids until the first swap.

hclk may stop while rst_ahb_n is high or low. Traffic continues with the
active table, and a pending swap applies at its grid and is reported once hclk
runs again. A core reset completes its reload only with hclk running, and the
core sends idle grids until then. While hclk is stopped, a counter or a port's
count of quarantine causes that moves by a multiple of four sets no IRQ_STATUS
bit, and a rad reset that ends within the stop shows neither in RAD_RESET nor
in QUARANTINE, nor need the first start words after it. After a stop, software
reads PORT_STATUS and the counters once hclk has run 10 cycles.

Resets at the ports
===================

Edges are counted from the first rising edge of the domain's clock that meets
the synchronizer's recovery time after the reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - rst_ahb_n
     - ahb_hreadyout is 1 and ahb_hresp OKAY. Transfers have no effect and
       reads return 0. ahb_irq is 0. Traffic continues.
     - Address phases on edges 1 and 2 end OKAY without effect and read 0,
       so a STATUS read there shows RELOAD_BUSY, CORE_BUSY and RAD_RESET
       clear and is not a sign that the reloads have ended. The first
       address phase on the third rising hclk edge is served, except that
       GRID and the counters end in ERROR at edges 3, 4 and 5 while their
       synchronizers refill. PORT_STATUS ends in ERROR until the second port
       snapshot has arrived, with the first OKAY on an edge from 9 to 12
       (derived from the synchronizer latencies). The first snapshot is
       discarded because it can date from before the reset.
       STATUS shows CORE_BUSY and RAD_RESET at edges 3 and 4 whatever the
       state of those domains, and RELOAD_BUSY until the reload ends. Writes
       to TABLE, STANDBY_CAP, STANDBY_OFFSET and SWAP end in ERROR until
       RELOAD_BUSY and CORE_BUSY clear.
   * - rst_rad_n
     - Ingress words are dropped. The egress ports are idle with eg_cap and
       eg_crc at 0. PORT_STATUS reads end in ERROR once RAD_RESET is set, at
       most 3 hclk cycles after rst_rad_n falls, and from then GRID and the
       CRC, alignment and underrun counters read 0. A pending swap that has
       not applied is cancelled.
     - The timer holds slot 0 of grid 0 until the third rising clk_rad edge
       and counts from there, so grid M starts at edge 3 + 64M. ig\_ words
       are taken from edge 3, and a start word on that edge gets offset 0.
       Every port is unlocked and quarantined. RAD_RESET clears at most 8
       hclk cycles after rst_rad_n rises. The egress ports stay idle until
       the flush has ended and a grid has been issued, and they carry idle
       words from a quarantined port until a swap releases it.
   * - rst_core_n
     - CORE_BUSY is set. The egress ports send the words already in their
       FIFOs until the flush reaches them, then idle words. A pending swap is
       cancelled unless the core has answered done.
     - The core reloads the active index and capacities from hclk, completes
       the flush and starts at the next tick with the same table. The ports
       keep their state, so traffic resumes without software action, except
       a port whose release the core had not yet committed, which is
       quarantined again with its bank's valid bits cleared. A port that is
       quarantined when the core leaves its reset stays blocked from the
       table until a swap releases it. The next eg_start follows the eg_start
       of the grid that the flush cut by 61 to 65 clk_rad cycles, or by 62
       to 66 when clk_rad runs below half of clk_core, and by one grid more
       when the flush ends after the next tick. Both grids take the latency
       of row L14, the next one with no lag (Halmstad-XC plan,
       section Pipeline latencies).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two outputs request one bank in one slot
     - Both are served, the lower-numbered output first. Nothing is counted.
   * - a third or further request for one bank in one slot
     - The two lowest-numbered outputs are served and the others send idle
       words. CONFLICT_COUNT[b] increments once for the slot and CONFLICT is
       set. A CONFLICT_COUNT[b] that holds 0xFFFF stays there and does not
       set CONFLICT.
   * - two outputs name the same source word
     - Both are served and they use both reads of the bank.
   * - a disabled entry, or an output slot at or beyond the capacity
     - Not a request, so it takes no read of the bank.
   * - ingress write and core read of one bank address
     - Every permitted pair of source slot and output slot keeps them apart
       by the margin derived in the plan (section Read phase and windows).
       For a forbidden pair the word and its valid bit are undefined.
   * - table write and core read of one macro
     - They use different macros (standby and active). At the swap boundary
       the core flips first while the hclk side still shows SWAP_PENDING, so
       writes end in ERROR until both copies agree. The core also reads the
       standby macro every cycle and discards its data, so a write may meet
       that read at one address without effect.
   * - TABLE write followed at once by a SWAP write
     - The macro is written at the hclk edge at which the swap request is
       raised, several core cycles before the core can act on it, so the swap
       takes the written table.
   * - TABLE, STANDBY_CAP or STANDBY_OFFSET write while a swap is pending
     - ERROR, nothing changes.
   * - SWAP write while a swap is pending
     - ERROR. The pending swap and the value read from SWAP are unchanged.
   * - SWAP naming the current grid, a past grid or a grid 32768 or more
       ahead
     - The write ends OKAY and the swap is refused (SWAP_REFUSED).
   * - SWAP write ending as the timer starts grid G
     - Refused or accepted as given in section Swap. Within the window stated
       there the outcome is free.
   * - SWAP write accepted as the core enters a flush or reload, before
       CORE_BUSY reaches hclk
     - The write ends OKAY and the swap is refused (SWAP_REFUSED).
   * - swap due at a grid that a slip skipped
     - It takes effect at the next grid sent.
   * - core or rad reset while a swap is pending and has not applied
     - Cancelled on both sides, SWAP_REFUSED.
   * - AHB reset while a swap is pending
     - Cancelled if rst_ahb_n falls one clk_core period or more before the
       timer edge that starts grid G, found applied if it falls after the
       core's first table read of grid G, at most 4 ns after that edge plus
       the core's lag. In between, either outcome may occur. The hclk copies
       reload from the core either way, and IRQ_STATUS is cleared by the same
       reset, so nothing is reported.
   * - core reset after a swap has applied and before the core answers done,
       8 core cycles later
     - The swap is undone. SWAP_REFUSED is set, the old table and capacities
       are active after the reload, and the two copies of the index and
       capacities agree. A port that the swap released is quarantined again
       during the core's flush, with its bank's valid bits cleared.
   * - core reset after the core has answered done and before the release
       is committed
     - Either as above, or the swap stands with SWAP_DONE set while the ports
       that it released are quarantined again, whichever of the two hclk sees
       first. Software reads QUARANTINED, writes the active table into the standby
       macro again (it now holds the old table) and requests a swap again.
   * - rad reset after a swap has applied
     - SWAP_DONE is set and the swap stands. The reset quarantines every port
       and no release is taken, so every port stays quarantined until the
       next swap.
   * - port quarantined as a swap applies at grid G
     - A port quarantined at or before the timer edge that starts grid G is
       blocked from the new table until its release has cleared its bank. One
       quarantined after that edge and before the core applies the swap, at
       most 4 ns after it plus the core's lag, is blocked or not. One
       quarantined later is not blocked: the new table was active at its
       quarantine and may send its older words, once, as any table may. The
       release follows the port's offset at the release either way.
   * - port offset changes after software read it and before the swap
     - The change sets QUARANTINE, and the port stays quarantined after the
       swap because its offset differs from STANDBY_OFFSET.
   * - swap applying while the previous quarantine release is still in its
       handshake
     - Its release follows once that handshake has ended, and the core takes
       no new swap request until then.
   * - counter read as it increments
     - The old or the new value. The order is free.
   * - IRQ_STATUS bit written 1 in the cycle that its cause sets it
     - The bit stays set.
   * - PORT_STATUS read as the port changes offset or lock
     - The old or the new value, never a mix of the two.
   * - PORT_STATUS read before RAD_RESET is set, after rst_rad_n falls
     - The value from before the reset, or the reset value (QUARANTINED 1,
       LOCKED 0, OFFSET 0), never a mix of the two. Which of the two is free.
   * - counter or GRID read as its domain's reset falls
     - The value from before the reset or 0, never a mix of the two.
   * - ACTIVE_CAP or STATUS.ACTIVE_IDX read during RELOAD_BUSY
     - The reset value 0 until the reloaded value arrives, which can be up to
       3 hclk cycles before RELOAD_BUSY clears.
