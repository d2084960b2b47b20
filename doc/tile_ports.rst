.. ==============================================================
.. tile_ports.rst: ports and timing of the hardened tile
.. ==============================================================

=========================
tvm_tile port definition
=========================

1 Ports
=======

All ports of ``tvm_tile`` lie on its south edge. Each input is captured
by a flop with no logic before it, and each output leaves a flop. The
ports are listed below.

=================  =====  ===  ===============================================
Port               Width  Dir  Function
=================  =====  ===  ===============================================
clk                1      in   Core clock, ungated, at the root gate
rst_n              1      in   Synchronous reset from the spine, active low
scan_en            1      in   Scan shift enable and clock-gate test enable
scan_in            12     in   Scan chain inputs, unread in the RTL
scan_out           12     out  Scan chain outputs, tied low in the RTL
in_wake            1      in   High in the cycle before each cycle in which
                               in_valid is high (it may be high more often)
in_valid           1      in   Slot valid
in_kind            2      in   0 quad, 1 open, 2 close
in_data            132    in   Slot payload, below
drain_grant        1      in   Request for one record of the draining bank
drain_job_valid    1      out  One-cycle pulse after each bank swap
drain_job_words    6      out  Records in that job, 1 to 31
drain_valid        1      out  Record valid, one cycle per grant
drain_record       60     out  Record bits 59:0 (the top adds the tile number)
stat_drop          5      out  Blocks dropped by the slot in the lane stage
=================  =====  ===  ===============================================

A close has an all-zero payload. The payloads of a quad and of an open
are laid out as below.

=======  ======  =============================================
Bits     Quad    Open
=======  ======  =============================================
3:0      cov     obj[3:0]
15:4     u0..    obj[15:4]
23:16    ..      ox
31:24    ..      oy
35:32    ..      lw
39:36    ..      lh
47:40    ..      bias, signed 4.4
131:48   ..      zero
=======  ======  =============================================

For a quad, bits 3:0 hold the coverage, and bits 131:4 hold
u0, v0, u1, v1, u2, v2, u3 and v3 at sixteen bits each, with u0 in
bits 19:4.

2 Timing
========

Edges are counted on the tile's clk pin.

* A slot whose in_valid is captured on edge e sets its blocks on edge e+8.
  A close captured on edge e swaps the banks on edge e+8. The pipeline
  does not stall, and no bubble enters it.
* in_wake is captured on edge e-1 for a slot captured on edge e, by a flop
  on the ungated clock, and the root gate is therefore open for edge e.
* The root gate closes when no window is bound, the pipeline is empty, no
  drain work is left and no output valid is set. It is held open while the
  tile's reset is asserted.
* drain_job_valid pulses once for each close, after its swap, with the
  number of non-empty words of the closed bank, or 1 when there is none.
* A grant captured on edge g is answered on edge g+1. drain_valid is high,
  and drain_record holds the record, for the cycle after that edge. The
  record is the lowest non-empty word of the draining bank, which is cleared
  on the same edge, and it carries the last flag when it is the last record
  of the job. Grants arrive only while records of the job remain, at most
  one per cycle.
* stat_drop is registered and gives the number of blocks (0 to 16)
  dropped by the slot in the lane register.
