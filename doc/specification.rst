==================================
Kimzeyite-ING design specification
==================================

.. The sections before "Unit boundaries" are to be written.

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
