===========================================
Run trial1: first placement of the full RTL
===========================================

The first placement of the whole block ran on the RTL as it stood when every
unit first compiled, with the first version of the reader. The outline was
still the one derived from an early synthesis, and the flow had no repair of
its own rebuffer chains.

1 Result
========

The placed report at SS, with ideal clocks, read as follows.

.. code-block:: text

   Setup (ps)
     group             worst          TNS    failing
     clk_core         -727.4   -3713885.2       8957
     clk_half          229.3          0.0          0
     clk_qtr            23.0          0.0          0

   Cells
     cells                    168131 (taps and end caps aside)
     scan flip-flops           24489

Synthesis gave 158,469 cells and 24,489 flip-flops against the plan's 50,000
cells and 15,000 registers.

2 Cause
=======

Every one of the five worst paths started at u_csr.cfg_bifurcation[1] and
ended at u_reader.g_stream[3].u_stream.port_load. The reader summed, in one
cycle, the number of waiting segments of each port over all sixteen slots and
both current requests, then compared the sums to choose a port. The path held
about 40 cells, among them a chain of XNOR, AO21 and MAJ cells from the adders.

3 Fix
=====

The reader registers each stream's per-port load and uses the registered
value one cycle later for the port choice. The outline was derived again from
the synthesis of the finished RTL (180.9 x 271.35 um). The cell count is
recorded as an open item in the README.

4 Not checked
=============

Nothing beyond the placed report was run.
