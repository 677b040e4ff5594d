===========================
Kimzeyite-ING design review
===========================

The plan of Kimzeyite-ING was reviewed twice against its requirements. Each
finding is a failing case that was worked through the plan, and the plan was
fixed or the case was kept with a stated reason. The design specification and the interface
specification describe the fixed plan. The runs named below are the testbench
runs of the design specification, section 12.1, the model self-check of
section 12.2, and the flow checks of section 12.4.

1 Plan review
=============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each read stream took one aligned 32-byte quarter per cycle from one
       request at a time. An 80-byte request covers three quarters wherever it
       starts, so four streams drained 4/3 x 80 = 106.7 bytes per cycle
       against a fill of 115.2, and credits then held the link partner to
       about 118.5 bytes per cycle.
     - Serious
     - Reads are made per bank. A stream reads up to eight banks per cycle
       into a prefetch buffer, across the end of one request into the next,
       with round-robin arbitration at each bank.
     - test=workload (FIGURE rx_bytes_per_cycle of at least 128), x2 and x1
       workloads with requests of 64 to 272 bytes
   * - R2
     - With 4 aligner positions the allocation unit is 32 bytes. An 80-byte
       request then takes 96 bytes, and 1.44 such requests per cycle need 138
       bytes of bank writes against 128. Some single cycles also need one bank
       twice.
     - Serious
     - ALIGN_POSITIONS is 8, or 16 after trial synthesis. The value 4 is not
       used, and the reason is recorded in the specification.
     - test=workload with 80-byte requests, test=directed (x4 set with four
       request ends in one cycle)
   * - R3
     - A reset of clk_core alone in mid-traffic restarted the tracker inside a
       request, so payload was decoded as a header. The full 16 KB was then
       advertised again while the partner still held 6 KB of credit, and the
       ring was overwritten.
     - Serious
     - rst_core_n is the block reset and is asserted together with the reset
       of the partner's credit state. After release every port drops slots up
       to its first flit header, and the full pools are advertised.
     - rst_core_n run with a request in the first cycle after release
   * - R4
     - After a reset of clk_core alone the dividers restarted at the release
       edge, so clk_half could rise on the odd clk_core edges while the top's
       rises on the even ones. Every sch\_, xbN and axi\_ path then kept only 0
       to 300 ps.
     - Serious
     - The dividers load their phase from div_sync while rst_core_n is
       asserted, run freely otherwise and never stop. A later mismatch sets
       STATUS.phase_error.
     - Divider phase run (Icarus), with rst_core_n released at each of the
       four phases of div_sync
   * - R5
     - A descriptor that was popped but not granted when rst_half_n was
       asserted was never granted, so release in arrival order stopped for
       good. After rst_core_n a stale grant for a reused queue entry could
       release a new request before it was read.
     - Serious
     - rst_half_n marks every written request that is not done as done. Each
       descriptor carries a 2-bit epoch, and a grant of another epoch is
       dropped and counted in STALE_GRANTS.
     - rst_half_n run with a popped, ungranted descriptor and a stale grant,
       rst_core_n run with a stale grant, model self-check
   * - R6
     - The descriptor carried no destination, so the scheduler could not tell
       two requests of equal length to different stations apart.
     - Serious
     - The descriptor's info field carries header bits 27:0, with length,
       traffic class, destination and opcode.
     - x1 workload with subports chosen by destination, test=directed
   * - R7
     - With capture on the functional clocks, the root multiplexers switched
       between scan_clk and a free-running clk_core in every pattern, which
       gave a runt edge while scan_en spread.
     - Moderate
     - The multiplexers are selected by scan_mode alone, so shift and capture
       both run on scan_clk. At-speed capture is not provided.
     - Scan shift simulation through all sixteen chains on the routed netlist
   * - R8
     - A packed beat can hold the end of one request and the start of the
       next, for two destinations, under one ready.
     - Moderate
     - None. Without packing, 80-byte requests drain at 80 bytes per cycle.
       The interface states that the crossbar takes a beat whole and routes
       each segment by its own request.
     - Ready stall run on packed beats
   * - R9
     - One popped descriptor that the scheduler holds back stops the release
       of every later request of its port, and in x1 the port's credits stop
       after 142 cycles.
     - Moderate
     - None. Release in arrival order is kept, and the interface requires the
       scheduler to grant every popped descriptor within that time.
     - Held descriptor run
   * - R10
     - The east edge needs about 2,090 pins, more than the 2,062 slots that M4
       offers at two tracks per pin along 198 um.
     - Moderate
     - West and east pins use M4 and M6, north and south pins M5 and M7.
     - Floorplan check in CI (pin sides and layers), placed run
   * - R11
     - Five hold buffers on each of the 2,912 macro inputs would add about
       14,500 cells, and scan hold repair about 3,000 more, so the estimate of
       46,000 cells was low.
     - Moderate
     - The bank and queue clock pins get a tree of their own per domain.
       On clk_core they are 45 ps ahead of their interface registers at FF
       (about 85 ps at SS), which meets the 50 ps macro hold without
       buffers; the clk_half queue read pins lead by 12 to 19 ps at FF, and
       their inputs are left to hold repair. The estimate now includes scan
       hold repair and the prefetch buffers.
     - Cell counts after synthesis and routing in the run table, hold at FF
       in the sign-off run
   * - R12
     - The 3% IR-drop limit was not shared with the top, whose grid drop adds
       to the block's.
     - Moderate
     - None. The block is one level, and 3% is its own limit, measured from
       its M7 supply pins. The integration notes state that the top's drop
       adds to it.
     - Static IR drop in the sign-off run of the routed block

2 Second review
===============

The second review worked cases through the fixed plan and found the faults
listed below, all of which held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Two requests could end in one slot. In x1 on port 0, an 80-byte request
       in segments 0 to 4 followed by a request with no payload in segment 5
       and its padding in segment 6 put both ends in the slot of segments 4
       and 5, so two descriptors were due at the port's only queue in one
       cycle. In x4, ends at segments 0, 1, 3, 5 and 7 needed five writes to
       four queues.
     - Serious
     - A request with no payload ends at its padding segment, so request ends
       are at least two segments apart and at most one falls in each slot.
     - test=directed (x1 set, segments 0 to 6 of port 0), model self-check
   * - S2
     - In-order read streams blocked each other on banks. In x1 with 64-byte
       requests to random destinations the streams touched 2.7 distinct
       quarters per cycle and drained about 87 bytes per cycle, and about 112
       in x4.
     - Serious
     - Each stream keeps one grant queue per receive port and serves any port
       whose banks are free. In x4 it reads ahead into the next request.
     - x1 and x2 workloads with random destinations, test=workload
   * - S3
     - Requests kept through rst_half_n carried the old epoch, so their
       grants were dropped as stale and their space was never released.
     - Serious
     - The epoch advances at the first clk_core edge that sees the reset,
       which is the edge that marks the old requests done.
     - rst_half_n run with a request that arrives during the reset, model
       self-check
   * - S4
     - The credit cost of a header was not defined, and the usual reading
       overflows the pool. In x1, sixteen requests of 256 bytes need 256
       payload credits but store 272 segments in a pool of 256.
     - Serious
     - A request costs one header credit and one data credit for each stored
       16-byte segment, the header included. Padding costs nothing.
     - x1 workload with 256-byte requests, model self-check (the payload-only
       rule overwrites the ring)
   * - S5
     - A reset asserted asynchronously and reaching synchronous-reset
       registers lost credits when rst_qtr_n fell just before a clk_qtr edge,
       because the two sides of the crossing saw the reset in different
       cycles.
     - Serious
     - Assertion is synchronized as well as release, for all three resets, so
       both sides act on the same registered reset.
     - rst_qtr_n run with credits pending, clock-domain crossing check in
       sign-off
   * - S6
     - Scan capture on scan_clk was timed in neither mode, because the shift
       mode held scan_en at 1 and the functional mode has no scan_clk.
     - Moderate
     - The shift mode sets only scan_mode by case analysis and leaves scan_en
       free, so capture paths among the three domains get setup and hold
       checks on scan_clk.
     - Timing of the shift mode in the placed and routed runs and in sign-off

3 Status of the covering runs
=============================

The covering runs were made on the landed RTL. Their status is listed below.
The bench runs were judged by the sign-off command's bench check, the
placement by the placed report of run main2 (runs/main2.rst), and the clock
trees and routing by run main3 (runs/main3.rst).

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Status
   * - R1, S2
     - test=workload, test=workload_x2
     - Pass, 128.0 bytes per cycle with load-balanced subports.
   * - R1, S2
     - test=workload_x1 (destination-chosen subports)
     - Fails at 106.437 bytes per cycle at the testbench's seed, with
       requests of 64 to 272 bytes (105.107 to 108.763 over seeds 1 to 4,
       runs/throughput.rst). Listed in signoff/pending.
   * - R2
     - test=workload, test=directed (x4 set)
     - Pass.
   * - R3
     - test=reset_core
     - Pass.
   * - R4
     - Divider phase run (scripts/divider_phase.sh)
     - Pass in all four release phases. With div_sync moved by one cycle
       (+shift=1) it fails in all four, as it must.
   * - R5, S3
     - test=reset_half, test=reset_core
     - Pass.
   * - R6
     - test=workload_x1 (scheduler routes by descriptor fields)
     - Every delivered request matched its descriptor. The run fails on
       throughput only.
   * - R8
     - test=stalls
     - Pass.
   * - R9
     - test=held
     - Pass. Port 0 stalled 123 cycles after the hold and resumed after the
       grant.
   * - R10
     - scripts/check_floorplan.tcl in CI
     - Pass.
   * - R11
     - Cell count at the first synthesis, hold after the clock tree
     - 133,304 cells at synthesis against the plan's 50,000 (open). The macro
       clock pins lead their interface registers by 26 to 71 ps at FF. Hold
       repair after the tree added 10,356 cells at SS and 16,918 buffers at
       FF, most on the clk_core to clk_half paths into the gearbox rather
       than at the macros (run main3).
   * - S1
     - test=directed (x1 set), model self-check
     - Pass.
   * - S4
     - test=bifurcation (x1, sixteen 256-byte requests on port 1), model
       self-check
     - Pass. Data and credits are checked in every run.
   * - S5
     - test=reset_qtr
     - Pass. The crossing check of sign-off needs the routed netlist and has
       not run.
   * - S6
     - Shift mode timing
     - The shift mode is read without warnings after global placement. Its
       hold was repaired after the tree, to +4.9 ps at SS and +4.6 ps at FF
       with placement parasitics (run main3).
   * - R7, R12
     - Scan shift simulation, IR drop
     - Not run yet.
