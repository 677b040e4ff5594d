==================================
Kimzeyite-ING design specification
==================================

1 Design
========

Kimzeyite-ING is the ingress of one x4 UALink switch station, run as one x4
port, two x2 ports or four x1 ports. It takes four 32-byte receive slots per
clk_core cycle, stores every transaction-layer request in a 16 KB credit pool
of sixteen banks, offers one descriptor per request to the central scheduler
through four queues, and sends each granted request on one of four 512-bit
crossbar subports at half rate. The block is one flat level, kimzeyite_ing,
implemented in ASAP7 at 1.0 GHz with about 50,000 cells and twenty macros.
Its ports and registers are specified in the interface specification.

There is no hardened partition. Every clock crossing is synchronous and is
bounded by 80 ps of skew at its registers, and a partition boundary would put
crossing registers behind an abstract whose clock latency the top cannot
balance at both corners.

1.1 Units
---------

The units are listed below in data-flow order, with their clocks and a first
cell estimate at 8 aligner positions.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
     - Cells
   * - Intake
     - ing_intake
     - core
     - Receive registers, slot classification, steering, tag check, framing
     - 5,000
   * - Trackers
     - ing_tracker (4)
     - core
     - Header positions, lengths and request ends of each port
     - 1,500
   * - Aligner
     - ing_aligner
     - core
     - Compaction and rotation of each port's segments, bank write address and
       enable per bank
     - 9,000
   * - Banks
     - ing_bank (16)
     - core
     - Wrapper of fakeregfile_128x64 with write and read clock gates
     - 300
   * - Descriptor builder and queues
     - ing_descq
     - core, half
     - Descriptor assembly, queue choice, four ing_queue wrappers of
       fakeregfile_64x64, scheduler port
     - 4,500
   * - Reader
     - ing_reader
     - core, half
     - Grant intake, four read streams, read arbitration per bank, prefetch
       buffers
     - 10,000
   * - Gearbox
     - ing_gearbox
     - core, half
     - Read data registers, packing into 512-bit beats, 2,048 beat registers
     - 12,000
   * - Release and credits
     - ing_release, ing_credit
     - core, qtr
     - Done bits, release in arrival order, credit accumulation and return
     - 4,500
   * - Configuration
     - ing_csr
     - half, core
     - AXI4-Lite slave (half), registers and counters (core)
     - 3,500
   * - Clocks and resets
     - ing_clocks
     - core
     - Dividers, scan clock multiplexers, reset synchronizers
     - 100

The total before scan insertion and repair is about 50,400 cells, of which
about 15,000 are registers. Scan hold repair adds about 3,000 buffers. Clock
gates are instantiated only through ing_clkgate, synchronizers only through
ing_sync, and memories only through ing_bank and ing_queue.

1.2 Memories
------------

The block contains exactly twenty macros of the ASAP7 platform, listed below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Write clock
     - Read clock
     - Use
   * - fakeregfile_128x64
     - 16
     - 8.36 x 33.60
     - clk_core, gated per bank
     - clk_core, gated per bank
     - Payload banks, 16 KB
   * - fakeregfile_64x64
     - 4
     - 8.36 x 28.00
     - clk_core
     - clk_half
     - Descriptor queues, 64 entries each

The macros have a typical Liberty view only. They are timed with a 10% derate,
and every figure that rests on them is an estimate. The platform's behavioural
models do not match the macro ports, so the project keeps its own models with
a defined result for a read and a write of one address in one cycle.

2 Receive stream and boundary tracking
======================================

2.1 Intake
----------

The receive bus is registered at the west pins. The intake classifies
each valid slot by its mark, steers it to its port by position and the
bifurcation setting, and compares its tag with that port (the interface
specification, section 2.2). A mismatch raises tag_error for the slot and does
not move it, so the port's framing is kept. Flit header, CRC and idle slots are
dropped, and so is every slot while CTRL.enable is 0.

After rst_core_n and after each restart each port is unframed. An unframed port
drops its slots up to and including its next valid flit header slot, and the
first TL segment after it is taken as a request header.

core_rst falls at the third clk_core edge after rst_core_n rises (two
synchronizer stages and the domain reset register), and the receive
registers are cleared until then. The link partner holds no credits in those
three cycles, so their slots carry no request, but the block must still act
on their flit headers and tag checks. The flit marks and tag checks are
therefore also kept in registers without reset: the flit headers of the last
three cycles are applied at the edge at which core_rst falls, and the tag
check runs three cycles behind the slots, so it counts the slots of exactly
the cycles in which rst_core_n is high. The intake drives one
set of per-segment flags per cycle to the aligner (section 9.2).

2.2 Request stream
------------------

A port's TL segments in slot order and then cycle order form its request
stream, and a request may start on any segment and straddle slots, cycles and
flits. A request with no payload is followed by one padding segment and ends
at that padding segment. Every request therefore spans at least two segments,
so request starts are at least two segments apart and so are request ends. At
most one request starts and at most one request ends in each slot, so no more
requests complete in one cycle than the port's queues can take (section 4).

A header's length field is used as follows. A length above 256 is taken as
256, and bits 3:0 are ignored below that. The stored segment count is one for
the header plus the used length divided by 16. The descriptor's info field
keeps the raw header bits.

2.3 Boundary tracker
--------------------

Each port has one tracker, which carries the offset of the next header from
the start of the port's next TL slot. The offset is 0 after framing. For each
TL slot of the port, in order, the tracker takes one step:

* If the offset is 0 or 1, the header lies in this slot at that segment. Its
  span (the stored segment count, or 2 for a request with no payload) is added
  to the offset and 2 is subtracted.
* Otherwise 2 is subtracted from the offset.

A step is a length decode, a 6-bit add and a two-way select between "header
in this slot" and "no header". The span of every segment, decoded as if it were
a header, depends only on that segment, so it is registered one stage ahead
of the loop. Slots that are not TL data pass the offset on unchanged.

The end of a request is the segment before the next header. A request ends at
segment 0 of a slot when the next header is at segment 1 of the same slot, and
at segment 1 when the offset after the step is 0, so seg_end comes from the
same step. The first header after framing ends no request.

The loop closes in one clk_core cycle. In x4 it is four chained steps from the
carried register back to itself, in x2 two and in x1 one.

3 Aligner and payload pool
==========================

3.1 Pool layout
---------------

The pool is sixteen banks of 128 rows of 8 bytes. Bank b holds bytes 8b to
8b+7 of each 128-byte row, and quarter q is banks 4q to 4q+3. A segment takes
two adjacent banks, even bank first. Each port's partition is a ring of
segment positions written in arrival order (the interface specification,
section 4). The partition sizes follow from the bifurcation as shown below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Banks per port
     - Segments per row
     - Ring size (segments)
     - Quarters of port p
   * - x4
     - 16
     - 8
     - 1,024
     - 0 to 3
   * - x2
     - 8
     - 4
     - 512
     - 2p and 2p+1
   * - x1
     - 4
     - 2
     - 256
     - p

Headers are stored with their payload, because the subport sends the whole
request. Padding is not stored.

3.2 Aligner
-----------

For each port, the aligner compacts the cycle's stored segments past dropped
slots and padding, and rotates them to the port's write pointer. Each bank has
its own write row, so one cycle can finish one row and start the next, and a
bank that no segment covers is not enabled. bank_wr_en, bank_wr_row and
bank_wr_data are registers, and the request fields go out on the lane of the
request's ending slot in the same cycle as its last bank write (section 9.3).

The parameter ALIGN_POSITIONS is the number of rotation positions in a
128-byte row, and the allocation unit is 128 bytes divided by it. The
settings are compared below for 80-byte requests (a header and 64 bytes of
payload), which arrive at up to 115.2 / 80 = 1.44 per cycle.

.. list-table::
   :header-rows: 1

   * - ALIGN_POSITIONS
     - Unit (bytes)
     - Stored size of an 80-byte request
     - Bank writes per cycle
     - Use
   * - 4
     - 32
     - 96
     - 138 bytes, above the 128 available
     - Not used
   * - 8
     - 16
     - 80
     - 115.2 bytes
     - Planned
   * - 16
     - 8
     - 80
     - 115.2 bytes
     - Allowed

At 8 and 16 positions the pool takes 128 bytes per cycle. The stored layout is
the same at both, because every segment starts on an even bank, so 16
positions only gives a finer rotator at a higher cell count. It is kept as a
value for trial synthesis.

3.3 Banks
---------

ing_bank wraps one fakeregfile_128x64 with a write clock gate and a read clock
gate. Both ports run on clk_core. The read row and enable come from registers
of the reader, and the read data is registered in the cycle after the read
(section 9.8). A row is never written and read in one cycle, because credits
keep the writer out of every unreleased row and a row is read only after its
descriptor is offered.

4 Descriptor builder and queues
===============================

The builder takes up to four completed requests per cycle from the aligner, in
lane order, which is arrival order. For each it forms the descriptor whose
fields are given in the interface specification, section 2.4. The builder
keeps, per port, the next queue of the port's round-robin and the sequence
number, and per queue, the next entry. All three restart after rst_core_n and
at each restart. Round-robin over the port's queues means that four requests
completing in one cycle in x4 go to four different queues, two in x2 go to the
port's two queues, and one in x1 goes to the port's only queue, so each queue
is written at most once per cycle.

The epoch is a clk_core register of the builder. It advances at the first
clk_core edge at which half_pin_rst is seen, which is the edge at which the
release unit marks the old requests done, so every descriptor written from the
next cycle on carries the new epoch. It also advances when rst_core_n alone
resets the clk_half domain, and it is cleared when rst_core_n and rst_half_n
are asserted together.

Each queue is an ing_queue wrapper of fakeregfile_64x64, written on clk_core
and read on clk_half. The write pointer reaches the clk_half side through a
register, so an entry is offered no earlier than one clk_core cycle after its
write edge. The scheduler side (sch_desc_valid, sch_desc_data) is driven from
clk_half registers. Header credits bound the outstanding requests of a queue
to 64, so a queue never overflows. When the clk_half domain is reset the read
side skips every descriptor of the old epoch.

5 Reader and gearbox
====================

5.1 Grants
----------

Grants are taken by clk_half registers. A grant whose epoch is not the current
one is dropped, pulses stale_grant and reads nothing. Every other grant is
passed to the read stream of its subport at the next clk_core edge. A stream
keeps its grants in one queue per receive port, so that requests of one port
leave in grant order while requests of different ports can pass each other
(the interface specification, section 2.5). sch_gnt_ready stays high while the
stream has room for another grant.

5.2 Read arbitration and prefetch
---------------------------------

The reader makes reads per bank, each bank with its own read row. In each
cycle a bank serves at most one stream, chosen round-robin among the streams
that request it, so no stream is starved. A stream may read up to eight banks
(four segments, 64 bytes) per cycle into its prefetch buffer, which is twice
its drain rate of 32 bytes per clk_core cycle. It serves any receive port whose
next banks are free, and it reads across the end of one request into the next
one. In x4, where port 0 is the only port, this is the next grant in the same
grant queue. A stream that loses arbitration catches up at the doubled rate.

The sixteen banks read at most 128 bytes per cycle, and the four subports
drain at most 4 x 64 bytes per clk_half cycle, also 128 bytes per clk_core
cycle. The fill is at most 128 x 18 / 20 = 115.2 bytes per cycle, because 2
of the 20 slots of a flit are flit header and CRC. The drain can keep ahead of
the fill only when reads are not limited to one request or to one aligned
quarter at a time, and only when one port's held-up request does not stall
another port's reads. done_valid pulses when a stream has read the last
segment of a request (section 9.5).

5.3 Gearbox
-----------

The gearbox registers the bank read data on clk_core and packs each stream's
segments back to back into 64-byte beats of four lanes, with a start bit
(xbN_sop) and a valid bit (xbN_segv) per lane. A beat may hold the end of one
request and the start of the next, for another destination. Without packing,
an 80-byte request would take two beats of which three lanes are empty, and the
drain would fall to 80 bytes per cycle. The 2,048 beat registers are clocked
by clk_half and are the subport output registers. xbN_ready is captured only
by clk_half logic and enables the 512 data registers of its subport. The beat
rules at the port are given in the interface specification, section 2.5.

5.4 Grant-to-data latency
-------------------------

The latency from the clk_half edge that registers a grant to the clk_half edge
that presents the first beat, without contention, is budgeted below in
clk_core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core cycles
   * - Grant register to the stream start in the core domain
     - 1
   * - Read address and arbitration register
     - 1
   * - Bank read
     - 1
   * - Read data register
     - 1
   * - Second quarter of the first beat
     - 1
   * - Packing stage
     - 1
   * - Wait for the next clk_half edge
     - 0 to 2
   * - Total
     - at most 8

Eight clk_core cycles are 4 clk_half cycles, against the bound of 6 in the
interface specification, section 5. One more register stage in the gearbox
keeps the total within 5 clk_half cycles, but no synchronizer fits on either
crossing.

6 Release and credit return
===========================

6.1 Release in arrival order
----------------------------

Grants complete out of order, so the release unit keeps one done bit per queue
entry and a release pointer per port. The pointer walks the port's entries in
the order the builder wrote them, which is the round-robin order over the
port's queues, and releases each entry whose done bit is set, up to four per
port per cycle. The segment count of each entry is recorded from q_write_segs
when the entry is written. A release returns the request's ring space, its
queue entry and its credits (rel_hdr and rel_data, section 9.6).

A done bit is set by done_valid from the reader, or by the clk_half reset.
At the first clk_core edge at which half_pin_rst is seen, every entry that is
written and not done is marked done. Because release keeps arrival order, a
popped descriptor that the scheduler does not grant holds back every later
request of its port (the interface specification, section 2.4).

6.2 Credit cost
---------------

A request costs one header credit and one data credit for each stored 16-byte
segment, the header segment included. Padding costs nothing, because it is not
stored. The data pool of a port equals its ring size in section 3.1, so the
cost rule keeps the writer out of unreleased rows. Counting the payload alone
would not. In x1, sixteen requests of 256 bytes would need 256 payload credits
but store 272 segments in a ring of 256. The header pool of a port is 64
entries times the port's queues, so header credits keep every queue from
overflowing.

6.3 Credit return
-----------------

Released credits accumulate per port in clk_core counters of 9 bits (header)
and 11 bits (data), wide enough for the full x4 pools of 256 and 1,024. The
clk_qtr side forms a message at most every second clk_qtr cycle, 8 ns apart,
which is longer than the 6.4 ns flit interval of the egress data link. A
message takes all four accumulated counts, and credits released in the cycle
that it is formed go into the next message.

The full pools of the current setting are loaded into the counters after
rst_core_n and at each restart, so they go out as the first message. During
rst_qtr_n the counters keep accumulating. STATUS.empty is 1 when both the
release unit and the credit unit are idle (section 9.6).

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below. Their names are used unchanged in the RTL, the
constraints and the limits.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - clk_core
     - Pin clk_core, south edge, middle
     - 1.0 ns
     - Intake, trackers, aligner, banks, builder, queue write side, reader,
       read data registers, release, credit counters, configuration registers
       and counters
   * - clk_half
     - Divide-by-2 of clk_core
     - 2.0 ns
     - Beat registers, scheduler port, queue read side, grant registers,
       AXI4-Lite slave
   * - clk_qtr
     - Divide-by-4 of clk_core
     - 4.0 ns
     - Credit return registers
   * - scan_clk
     - Pin scan_clk
     - 10 ns
     - Every register, in scan only

Both dividers are registers clocked after the clk_core root multiplexer, next
to the clk_core pin. clk_half and clk_qtr rise together on one clk_core rising
edge, and the generated clocks are defined on a cell after each divider
register rather than on its output pin. While rst_core_n is asserted the
dividers load their phase from div_sync. div_sync is first registered by a
flip-flop on the clk_core tree, and the dividers take the phase that it gives
one cycle later, so that the port is timed to a leaf register like every
other clk_core input, not to the dividers at the root. Outside that reset they run freely
and never stop. A later disagreement with div_sync sets STATUS.phase_error and
is not corrected, because a correction would cut a clock pulse. The divided
clocks therefore always match the top's own clk_half and clk_qtr, including
after a reset of clk_core alone.

7.2 Crossings
-------------

Every path among clk_core, clk_half and clk_qtr is timed. There are no false
paths, clock groups or multicycle paths among them. A path from clk_core to a
divided clock, or back, gets one clk_core period, from the nearest launching
edge to the capturing edge. Inputs of a clk_half or clk_qtr interface are
captured only by registers of that clock, and outputs of those interfaces are
launched only by registers of that clock, because a clk_core register would
see only the 1 ns left between adjacent edges. The rules for the clk_core side
of a crossing are given in section 9.1.

7.3 Modes
---------

There are two constraint modes. In func, scan_mode and scan_en are 0 by case
analysis, and the three functional clocks are defined. In shift, only
scan_mode is set to 1 by case analysis and scan_clk of 10 ns is defined at
every root. scan_en is left free in shift, so the capture paths among the three
domains also get setup and hold checks on scan_clk.

The clock multiplexer at each of the three roots is selected by scan_mode
alone, which is static for a whole test, so shift and capture both run on
scan_clk and no clock is switched inside a test. At-speed capture is not
provided.

7.4 Resets
----------

Each reset input is synchronized by ing_sync, two registers on its own clock,
for assertion as well as release. Every clock keeps running during every
reset, so an unsynchronized assertion would reach synchronous-reset registers
at an arbitrary point of their cycle. With both edges synchronized, both sides
of each crossing act on the same registered reset. All other registers use a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Wide
data registers that are never read before they are written have no reset.

The effect of each reset asserted alone is shown below. The behaviour at the
ports is given in the interface specification, section 6.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers reset
     - Kept running
     - Effect on the other domains
   * - rst_core_n
     - The whole block, through core_rst, half_rst and qtr_rst
     - The dividers, which load their phase from div_sync
     - It is asserted with the reset of the link partner's credit state.
       After release, CTRL and the counters hold their reset values, the ports
       drop slots up to their first flit header and the full pools are
       advertised. The epoch advances as stated in section 4.
   * - rst_half_n
     - The clk_half domain (half_rst): scheduler port, grant registers, queue
       read side, beat registers, AXI4-Lite slave
     - Intake, aligner, builder, release and credit return
     - At the first clk_core edge that sees half_pin_rst, every written
       request that is not done is marked done and the epoch advances.
       Requests stored during the reset carry the new epoch and are offered
       after its release.
   * - rst_qtr_n
     - The credit return registers (qtr_rst)
     - Everything else
     - Credits accumulate in the clk_core counters and are sent after the
       release, so none is lost or sent twice.

7.5 Configuration and bifurcation change
----------------------------------------

ing_csr holds the AXI4-Lite slave on clk_half and the registers and counters
on clk_core (the interface specification, section 3). cfg_enable and
cfg_bifurcation are clk_core registers, and cfg_restart pulses when
CTRL.enable goes from 0 to 1. The bifurcation setting changes in the following
order:

1. Software clears CTRL.enable. Every slot is then dropped.
2. The scheduler grants every popped descriptor, and software waits for
   STATUS.empty.
3. Software resets the link partner's credit count.
4. Software writes the new setting together with CTRL.enable set.

The write in step 4 is made while CTRL.enable is 0 and STATUS.empty is 1, so
the field takes the new value. The restart then clears the write pointers,
the queue order, the entries and the sequence numbers, unframes every port and
advertises the full pools of the new setting. A write of the field at any
other time leaves the field unchanged.

8 Timing budget and clock tree
==============================

8.1 Margins
-----------

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF. The margins
of each clock are listed below. Setup uncertainty is 3% of the period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - clk_core
     - 1.0
     - 30
     - 10
   * - clk_half
     - 2.0
     - 60
     - 10
   * - clk_qtr
     - 4.0
     - 120
     - 10
   * - scan_clk
     - 10.0
     - 300
     - 10

Derates are 5% early and late on cells and nets, and 10% on the macros. LVT is
the main flavour, since it gives the flops and clock buffers. SLVT is limited
to 25% of the cells and is counted by a project script.

8.2 Port budgets
----------------

The external delays are listed below. They count from the mean clock arrival
at the port registers. Every input is driven by BUFx4_ASAP7_75t_R, and every
output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - rx\_
     - clk_core
     - 400 ps
     -
   * - crd\_
     - clk_qtr
     -
     - 1,600 ps
   * - xbN_valid, xbN_data, xbN_sop, xbN_segv
     - clk_half
     -
     - 1,000 ps
   * - xbN_ready
     - clk_half
     - 1,000 ps
     -
   * - sch\_
     - clk_half
     - 900 ps
     - 900 ps
   * - axi\_
     - clk_half
     - 700 ps
     - 700 ps
   * - div_sync
     - clk_core
     - 500 ps
     -
   * - scan\_ (shift mode)
     - scan_clk
     - 4,000 ps
     - 4,000 ps

8.3 Critical paths
------------------

The paths expected to limit the clock are the tracker loop in x4, the aligner
from the west registers to the bank write registers in channels B and C, the
gearbox selection into the beat registers at the east edge, and xbN_ready,
which fans out to 512 enables in the 1 ns that its budget leaves. The aligner
may take one more register stage, and so may the gearbox within the latency
budget of section 5.4. Placed timing at SS, with scan flops, clock
gates, derates and uncertainty, must be within about 5% of the period before
the floorplan is frozen.

8.4 Clock tree
--------------

The clk_core pin feeds a root group at the middle of the south edge, which
contains the two dividers, the three scan clock multiplexers and the
divided-clock definition cells. The targets are listed below. They hold at SS
and at FF.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
   * - Insertion delay of clk_core, from the clk_core pin
     - at most 350 ps
   * - Insertion delay of clk_half and clk_qtr, from the clk_core pin
     - at most 420 ps
   * - Skew within each domain
     - at most 80 ps
   * - Skew between clk_core and each divided clock at crossing registers
     - at most 80 ps

The trees are built by the stages listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and placement
     - Purpose
   * - Tree stage
     - One register tree per domain of SLVT BUFx16f buffers, with clusters of
       up to 30 registers within 80 um and a buffer every 60 um, driven by a
       BUFx16f beside its multiplexer. On the way from that driver to the
       H-tree roots, of two buffers within 20 um, the first driving only the
       second, the second is taken out. A divided register more than 60 um
       from its leaf buffer gets a BUFx4f leaf of its own, driven from the
       nearest inner buffer of its tree. A trunk of LVT and RVT buffers ahead
       of a tree delays it.
     - The core trunk sets the mean arrival of the clk_core registers (the
       slot registers aside) late enough that the latest divided register
       comes within 70 ps of the earliest clk_core register at SS, and no
       later than the latest divided clock's mean. The divided means are set
       to clk_core's where they are earlier, measured at SS and FF. The
       clk_core tree alone arrives at SS later than the 350 ps limit, which
       therefore sets no trunk.
   * - Early divided branches
     - A divided leaf whose registers' mean arrival lies more than 20 ps under
       its domain's mean at SS gets a trunk of LVT BUFx4 and BUFx2 buffers of
       its own.
     - Its registers meet the domain's mean at SS and FF, which keeps the
       divided domains' skew and the crossing skew within their limits.
   * - Gearbox slot clocks
     - Each gated slot clock subtree of the gearbox gets a trunk of LVT BUFx4
       and BUFx2 buffers of its own ahead of its clock gate.
     - The mean arrival of each gate's slot registers, on the clk_core side
       of the gearbox crossing, meets the mean arrival of the clk_half
       subport registers that capture them at SS and FF, and comes no later
       than 6 ps under it at SS, so that hold needs few buffers on those
       crossings and the slot registers, clk_core's latest, set no more of
       its insertion and skew than that.
   * - Macro trees
     - The bank and queue clock gates (LVT ICGx4) of each domain are taken off
       the register tree and get a tree of their own, hung on the domain's
       multiplexer, with a trunk from the same buffer set.
     - The clk_core macro clock pins arrive 45 ps at FF, about 85 ps at SS,
       ahead of the mean of their interface registers on the domain's
       average, which meets the macros' 50 ps hold without hold buffers.
       The clk_half queue read clock pins' tree is as long as the register
       tree it leads, and no trunk makes it earlier: they lead by 12 to 19
       ps at FF, and their inputs are left to hold repair.
   * - Clock leaf twins, after routing
     - A leaf net whose far clock pins come within 90% of the 60 ps slew limit
       at TT gets a second leaf buffer for the half of its loads that lies
       farther from the first.
     - Clock pin slew at TT within 60 ps.
   * - Skew stage, after routing
     - Tree buffers and clock gates on the clk_core side take their LVT or RVT
       twin, which keeps footprint and wires. The divided branches and the
       root group stay SLVT.
     - Later clocks for the capture registers of near-failing setup paths,
       and for the clk_core registers more than 76 ps under the latest where
       at most 500 lie there at that corner; a wider spread is left as the
       tree stage made it. A swap that breaks hold in func mode at FF or in
       shift mode at FF or SS is given back.
   * - Slot clock trim, after routing
     - The gearbox slot gates' trunk buffers take their SLVT twin, which
       keeps footprint and wires. A gate whose latest slot register still
       arrives later than 403.5 ps at SS (midway between early and late)
       loses the trunk buffer that drives it, unless its registers would
       then launch a path under -10 ps of hold slack at FF in either mode.
       Each data pin under 3 ps of hold slack at FF in either mode then gets
       LVT BUFx2 delay buffers of its own, and the block is routed again.
     - The slot registers, clk_core's latest, within 403.5 ps at SS on the
       routed block, which routing makes some 13 ps later than the tree
       stage's estimate, with hold met at FF on the scan hops and crossings
       that the earlier slot clocks shorten.

The register clock gates are SLVT ICGx4, since each drives 128 to 512
flip-flops. The divided clocks carry the divider's clock-to-output delay, so
the trunks are chosen at both corners, and the skew at crossing register pairs
is checked at SS and at FF against 80 ps. Project scripts measure insertion
delay and skew at each corner and write the table of skew at every crossing
register pair at SS and FF.

9 Unit boundaries
=================

The signals between the units are listed below with their timing. Every
signal that crosses between clk_core and a divided clock goes from a register
to a register, through logic if needed, within one clk_core period. No
multicycle path is used.

9.1 Clocks and resets (ing_clocks)
----------------------------------

The clock unit drives the signals below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - core_clk, half_clk, qtr_clk
     - clock
     - Root clocks after the scan multiplexers.
   * - core_rst
     - core register
     - Synchronous reset of the clk_core domain, active high, from rst_core_n.
   * - half_rst
     - half register
     - Synchronous reset of the clk_half domain: rst_half_n or core_rst.
   * - half_pin_rst
     - half register
     - rst_half_n alone, synchronized.
   * - qtr_rst
     - qtr register
     - Synchronous reset of the clk_qtr domain: rst_qtr_n or core_rst.
   * - core_phase[1:0]
     - core register
     - 0 in the first clk_core cycle after clk_half and clk_qtr rise together,
       then 1, 2 and 3. clk_half rises at the edges that end phases 1 and 3,
       clk_qtr at the edge that ends phase 3. div_sync is high in phase 3.
   * - phase_error
     - core pulse
     - div_sync was high outside reset in a phase other than 3.

A register of a divided clock launched at edge E is seen by clk_core logic in
the two cycles after E. Logic that must act once per clk_half cycle acts in the
cycle with core_phase[0] equal to 0, and once per clk_qtr cycle in phase 0. A
clk_core register that a divided-clock register captures at edge E must hold
its value through the clk_core cycle that ends at E. The clk_core side sees
half_rst and qtr_rst one clk_core cycle before the divided domain acts on
them, so both sides of each crossing act on the same registered reset.

9.2 Intake to aligner
---------------------

ing_intake drives registered per-segment signals, segment i being segment
i mod 2 of slot i/2. The port of a segment follows from its slot and the
bifurcation setting.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - seg_keep[7:0]
     - The segment is stored: a TL segment of a framed port that is not padding.
   * - seg_head[7:0]
     - The segment is a request header. seg_keep is also 1.
   * - seg_end[7:0]
     - The request ends here: at its last payload segment, or at its padding
       segment when it has no payload (seg_keep is then 0). At most one per
       slot.
   * - seg_data[7:0][127:0]
     - Segment data.
   * - tag_error[3:0]
     - One-cycle pulse per slot with a tag mismatch.
   * - length_error[3:0]
     - One-cycle pulse per slot whose header has a bad length.

9.3 Aligner to banks and builder
--------------------------------

bank_wr_en, bank_wr_row and bank_wr_data are registers. The macro writes them
at the next clk_core edge. req_valid[l] and its fields are registers, valid in
the same cycle as the bank write registers that carry the request's last
segment. Lane l is the slot of the request's ending segment, so lanes in
increasing order are in arrival order. req_addr is the pool address of the
header segment, req_segs the stored segment count, req_port the receive port,
and req_info bits 27:0 of the header.

9.4 Builder to release
----------------------

q_write[q] is a one-cycle pulse for each descriptor written into queue q, with
its stored segment count in q_write_segs[q]. Entries are written in order from
entry 0 after rst_core_n and after each restart, so the release unit counts
them itself.

9.5 Reader to release and registers
-----------------------------------

done_valid[n] is a one-cycle pulse when stream n has read the last segment of
the request in queue done_queue[n], entry done_entry[n], from the banks. Its
space may then be written again. stale_grant[n] is a one-cycle pulse for each
grant dropped for a stale epoch. epoch is a clk_core register of the builder.

9.6 Release to credit return
----------------------------

rel_hdr[p] (0 to 4) and rel_data[p] (0 to 68) are the header and data credits
that port p released in the cycle. ing_release.idle is 1 when no written
request is waiting for release, and ing_credit.idle is 1 when no credit is
waiting to be sent.

9.7 Configuration
-----------------

cfg_enable and cfg_bifurcation are clk_core registers. cfg_restart is a
one-cycle clk_core pulse when CTRL.enable goes from 0 to 1. It is not raised
by rst_core_n, after which every unit starts as after a restart.

9.8 Banks
---------

ing_bank takes rd_en and rd_row from registers. The macro reads at the next
clk_core edge, and rd_data is valid in the following cycle and holds until the
next read.

10 Floorplan and power grid
===========================

10.1 Outline
------------

The outline is a rectangle 1.5 times taller than wide. Its first size is
derived below from the estimates at 48% starting utilization. Utilization is
standard-cell plus macro area over core area, taken on the synthesized netlist
before scan, taps, clock trees and repair.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells, about 50,000
     - 7,000
   * - 16 x fakeregfile_128x64, 8.36 x 33.60 um
     - 4,494
   * - 4 x fakeregfile_64x64, 8.36 x 28.00 um
     - 936
   * - Total
     - 12,430
   * - Core at 48%
     - 25,900

A core of width W and height 1.5 W with 25,900 um2 has W = 131.4 um, so the
core is about 132 um wide and 198 um tall. The exact outline is set from the
first synthesis and is fixed at RTL freeze.

The synthesis of the finished RTL gave 17,627 um2 of standard cells, so the
outline in use is derived again from that figure as follows. The core must
hold (17,627 + 5,431) / 0.48 = 48,037 um2. A die of 180.900 x 271.350 um,
exactly 1.5 times taller than wide and on the site and row grid, with a
1.08 um core margin gives a core of 178.74 x 269.19 um = 48,115 um2, which is
47.9% utilization. Because the standard-cell area is 2.5 times the estimate,
the clock trees and the east edge are longer than the figures above assume.
The outline of 180.900 x 271.350 um is fixed at RTL freeze, which is declared
in the project's README.

10.2 Placement
--------------

The data flows from west to east. The regions are listed below in that order.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Receive registers, intake, trackers and aligner
   * - Channel A
     - Bank write and read data registers of column 0
   * - Column 0
     - Banks of quarter 0 to 3, orientation N
   * - Column 1
     - Banks of quarter 0 to 3, orientation FN
   * - Channel B
     - Bank write and read data registers of columns 1 and 2
   * - Column 2
     - Banks of quarter 0 to 3, orientation N
   * - Column 3
     - Banks of quarter 0 to 3, orientation FN
   * - Channel C
     - Bank write and read data registers of column 3
   * - East strip
     - Gearbox, beat registers and subport ports

Quarter q occupies bank row q from the south, which matches slot q on the west
edge and the port order in x1, and column c holds bank 4q+c of that row. Each
macro has its pins on its left edge on M4. The right-hand column of each pair
is mirrored (FN), so its pins face the channel east of it and channel B serves
two columns. The channels also leave room for hold buffers at
the macro inputs in case the early macro clock of section 8.4 falls short.

The four queues stand in a row along the north edge, east of the keep-out and
below the scheduler pins.

10.3 Pins
---------

The pins are placed by edge as shown below. Pins on the west and east edges
use M4 and M6, and pins on the north and south edges use M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces, in order
     - Pins
   * - West
     - crd\_ at the south end, then rx\_ in slot order from the south up to
       the keep-out
     - 1,125
   * - East
     - Subport n in band n, counted from the south
     - 2,088
   * - North
     - axi\_ next to the keep-out, then sch\_ to the east
     - 522
   * - South
     - Clocks, resets, div_sync and scan, with clk_core in the middle
     - 40

M4 has a pitch of 48 nm, so the 198 um east edge has 4,125 tracks and, at two
tracks per pin, 2,062 pin slots, which is fewer than the east edge needs. M6
(64 nm pitch) adds 1,546 slots. The west edge below the keep-out (168 um, 1,750
slots on M4) and the north edge east of it (102 um, 1,062 slots on M5) have
room for their pins on the first layer alone.

10.4 Keep-out and power grid
----------------------------

The north-west corner holds a 30 x 30 um keep-out that the top reserves for
the station's process and thermal monitor. It has a hard placement blockage
and no wire or power strap of the block on M1 to M7, and the LEF abstract
leaves it clear.

Signal routing uses M1 to M7, and M8 and M9 belong to the top's grid. The
power grid uses M1 rails, M5 straps over the macro columns to reach the M4
supply pins of the macros, and an M6 and M7 mesh. The M7 straps are the block's
supply pins, on which the top's M8 and M9 grid lands. The static IR drop must
stay within 3% of each rail, measured from the M7 supply pins with the
workload's power and 2 mW per bank and 1 mW per queue added. The drop of the
top's grid above those pins adds to it.

11 Scan
=======

The registers form sixteen scan chains, each inside one clock domain, so no
chain needs a lockup latch. The chains are stitched into the netlist after
placement, which is why the RTL ties scan_out to 0. The root multiplexers
select scan_clk while scan_mode is 1, so shift and capture both run on
scan_clk at 100 MHz. At-speed capture is not provided. A project script
simulates a shift through all sixteen chains on the routed netlist.

12 Verification
===============

12.1 Testbench runs
-------------------

The testbench is self-checking against the reference model and is written from
the interface specification and this specification by a different author from
the RTL. Its link partner sends real 640-byte flits and honours credits, and
its scheduler routes by descriptor fields alone. The runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - test=workload
     - x4 at full rate with requests of 64 to 272 bytes in 16-byte steps and
       subports chosen by least load. Prints FIGURE rx_bytes_per_cycle over
       12,000 cycles after 3,000 of warm-up, and gives the activity for power.
   * - test=workload_x2
     - The same traffic on both x2 ports, with subports chosen by least load.
   * - test=workload_x1
     - The same traffic on all four x1 ports, with subports chosen by
       destination (dest[1:0]).
   * - test=latency
     - Grants without contention. Prints FIGURE grant_latency_cycles.
   * - rst_core_n
     - Reset in mid-traffic, with a request in the first cycle after the
       release and a stale grant after it.
   * - Release framing
     - A flit header in the first, second and third clk_core cycle after
       rst_core_n rises, each in a flit that invalid slots hold open past the
       first credit message. Each case also sends an idle slot with a wrong
       tag in the last cycle before the release and in each of the first
       three after it, and TAG_ERRORS must count only the latter three. The
       three cases end the rst_core_n run and also run alone as
       test=reset_release.
   * - rst_half_n
     - Reset in mid-traffic with a popped descriptor that is not granted, a
       request that arrives during the reset, a stale grant, and an access in
       the first cycle after the release.
   * - rst_qtr_n
     - Reset in mid-traffic with credits pending. No credit is lost or sent
       twice.
   * - Ready stalls
     - Random xbN_ready stalls on packed beats.
   * - Held descriptor
     - One popped descriptor is held back. Credits of its port stop, and
       traffic recovers after the grant.
   * - Bifurcation change
     - The sequence of section 7.5, with traffic before and after.
   * - test=directed
     - The directed cases of section 12.3.
   * - Registers
     - Every register, the access rules and the error counters.

The two figures that the limits bind are defined below.

.. list-table::
   :header-rows: 1

   * - Figure line
     - Meaning
     - Goal
   * - FIGURE rx_bytes_per_cycle
     - Bytes of receive slots marked TL, flit header or CRC per clk_core cycle
       over the measurement window, where the link partner sends an idle slot
       only when credits stop it
     - at least 128
   * - FIGURE grant_latency_cycles
     - Largest number of clk_half cycles from the edge that registers a grant
       to the edge that presents its first beat, in the run without contention
     - at most 6

12.2 Reference model
--------------------

model/ing_model.py is a transaction-level model of the block, written from the
interface specification and this specification. It covers the link partner's
flit and slot formatting, the intake's classification, steering and framing,
the trackers with the length rule, ring allocation per port in each setting,
the descriptor builder, the epoch, release in arrival order and the credit
cost. It does not model cycle timing, the clocks, the AXI4-Lite protocol or
the subport handshake. Its commands are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - python3 model/test_model.py
     - Self-check on known cases, including random traffic that wraps every
       ring several times. It takes about a second.
   * - python3 model/make_cases.py
     - Writes the directed case files into tests/cases.
   * - python3 model/make_cases.py --check
     - Fails when a directed case file differs from what the model writes.

12.3 Directed cases
-------------------

The directed case files are written by the model and are listed below. Each
file starts with a comment line that names the command, and ends with a line of
all F's. The x1 set has the plain names, and the x2 and x4 sets carry the
setting after "directed\_".

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Content
   * - directed_cfg.hex
     - file
     - CTRL value written while CTRL.enable is 0 and STATUS.empty is 1
       (8 hex digits)
   * - directed_rx.hex
     - clk_core cycle
     - {rx_valid[3:0], rx_tag[7:0], rx_mark[7:0], rx_data[1023:0]}
       (261 hex digits), from the first cycle after the enable
   * - directed_desc.hex
     - descriptor
     - {queue[1:0], descriptor[63:0]} (17 hex digits), queue by queue, each in
       its offer order, epoch 0
   * - directed_regs.hex
     - register
     - {address[11:0], value[31:0]} (11 hex digits) of REQUESTS, TAG_ERRORS,
       STALE_GRANTS and LENGTH_ERRORS after the last cycle

The bench resets the block, clears CTRL.enable, waits for STATUS.empty,
writes the CTRL value, drives the receive lines and then drives no valid
slot. It pops every queue and
compares the descriptors, and after the last request it reads the registers.
The x1 set contains the following cases:

* An 80-byte request in segments 0 to 4 of port 0, followed by a request with
  no payload in segment 5 and its padding in segment 6.
* Requests that straddle slots and flits, a header right after a flit header,
  a header in the second half of a flit's first TL slot, and a padding segment
  right after a flit header.
* Lengths of 0, 16, 240 and 256, lengths above 256 (264, 272 and 511) and
  lengths that are not a multiple of 16 (8 and 24).
* Idle slots and invalid slots (including one marked flit header) inside
  flits, TL and CRC slots before a port's first flit header, and tag
  mismatches on TL and idle slots.

The x4 set adds cycles in which four requests end, one in each slot.

12.4 Flow checks
----------------

A project script in CI holds the placed design and the flow settings to the
floorplan and scan targets: pin sides and layers, the keep-out, macro
orientation, utilization, scan chains and routing layers. Placed and routed
timing runs cover both modes, the shift mode with the constraints of section
7.3. Project scripts also cover the scan shift simulation, a four-state Icarus
run in which no control output is unknown after reset, the divider phase run
with rst_core_n released at each of the four phases of div_sync, insertion
delay and skew, the crossing-pair skew table, the SLVT share and utilization.
The remaining checks are made by the sign-off command, configured in
signoff/.
