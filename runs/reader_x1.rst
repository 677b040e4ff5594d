==========================================================
Run reader_x1: x1 throughput with destination-chosen ports
==========================================================

This run was the third attempt at the x1 workload with subports chosen by
destination (bench test=workload_x1), which reaches 124.2 bytes per cycle
against 128 on the landed RTL. It measured where the time goes, estimated
what an ideal reader would reach with the same traffic, and tried reader
policies on a scratch copy of the RTL. The instrumented bench and the
queueing estimate were scratch files and are not in the repository. No RTL
change came out of it.

1 Cause
=======

A stream with six or more grants queued reads 28.2 to 29.7 of its 32 bytes
per cycle. It wins 77 to 84% of its bank-pair offers and loses the rest to a
stream whose buffer slot is nearer its output, or at ties. Bank pairs are
busy 7.28 of 8 per cycle, but 0.29 of those reads land on a lane that is
already taken and are dropped, which leaves about 6.99 useful segments per
cycle against the 7.2 that the traffic needs.

In-order release then turns the slow reads into credit stalls. At a stall
the blocking request had been granted 42 to 79 cycles earlier, and most of
the ring (73 to 144 of 256 segments) held data already read but waiting
behind it. The mean time from grant to last read was 31.4 cycles, against
14.4 with load-balanced subports.

2 Estimate of an ideal reader
=============================

A queueing estimate with the bench's traffic (uniform destinations, four or
five segments a request, 20-slot flits), a 256-segment ring, in-order
release and the measured pop and credit delays gave the throughput below
over 40 seeds, as a function of the rate that one backlogged stream
sustains.

.. code-block:: text

   drain per stream (bytes per cycle)   32      31      30      29      28
   mean throughput (bytes per cycle)    128.00  128.00  127.84  126.83  123.58
   seeds at 128 (of 40)                 40      38      29      11      0

The traffic allows 128, but only when a stream sustains about 31 bytes per
cycle. The reader sustains about 29.

3 Attempts
==========

The three attempts, and the best figure of each, are listed below. Figures
are means over bench seeds 1 to 12 (1 to 20 where marked). The landed bench
runs seed 1, where the landed RTL reaches 124.2.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - workload_x1 (bytes per cycle)
   * - 1
     - per-port grant queues in each stream, reads per bank pair
     - 124.2 at seed 1 (landed)
   * - 2
     - registered offer to the bank arbiter
     - about 104, dropped
   * - 3
     - ties to the stream with the most grants queued, port choice counting
       the stream's own load, faster ageing
     - 126.9 over seeds 1 to 20, 125.7 at seed 1
   * - 3, variant
     - as above, with a second landing channel per lane
     - 127.5 over seeds 1 to 20, 125.9 at seed 1

Wider buffers, longer backlogs, other age limits and first-in first-out
order gave no gain or lost throughput. Selects in front of every buffer slot
reached 127.7 over 20 seeds, on a longer path than the bank arbitration
path, which already holds the worst clk_core slack.

4 What follows
==============

Within one-cycle port choice and one landing per lane per cycle the policies
level off near 127. Reaching 128 at every seed needs more read candidates per
stream or a matching of streams to ports across streams, and both lengthen
the arbitration path. The target stays open at 124.2 bytes per cycle, listed
in the sign-off pending list.
