Top-level units
===============

=============  ===========================================================
Module         Function
=============  ===========================================================
kpm_top        ports, memories, tiles and the units below
kpm_axis_in    input stream, input FIFO (fabric to core), packet-open
               bit, reset sequencing of both domains
kpm_axis_out   output stream, output FIFO (core to fabric), output
               register on the fabric reset, aborted status beat, frame
               number
kpm_seq        packet parser, configuration, frame control, pass and
               block loops, weight ring control, status beat
kpm_feeder     memory addresses, lane-row registers, broadcast select,
               write assembly, copies between memories
kpm_reduce     8-way maximum and sum over the tiles, row maximum return
kpm_post       four requantization units, reciprocal, two GELU tables,
               residual add
kpm_match      mutual maximum, 64-entry sorted insertion list, output
kpm_sram       ``fakeram7_256x256`` wrapper
kpm_icg        clock gate wrapper (``ICGx1_ASAP7_75t_L``)
kpm_sync       two-stage synchronizer wrapper
=============  ===========================================================

Core-side stream ports
----------------------

``kpm_axis_in`` presents the input stream in the core domain as whole
packets, after dropping the tail of any packet that a compute reset
interrupted:

=================  ====  =====  ========================================
Port               Dir   Width  Meaning
=================  ====  =====  ========================================
in_data            out   128    beat
in_last            out   1      last beat of a packet
in_valid           out   1
in_ready           in    1      the sequencer takes the beat
=================  ====  =====  ========================================

``kpm_axis_out`` takes output beats in the core domain:

=================  ====  =====  ========================================
Port               Dir   Width  Meaning
=================  ====  =====  ========================================
out_data           in    64     beat (status beats with frame number 0)
out_last           in    1      status beat
out_valid          in    1
out_ready          out   1
=================  ====  =====  ========================================

``kpm_axis_out`` writes the frame number into bits [62:48] of each status
beat as it leaves.

Resets
------

``kpm_axis_in`` owns the reset sequencing and gives:

=================  ====  ===============================================
Signal             Dir   Meaning
=================  ====  ===============================================
core_reset_n       out   synchronous compute-domain reset for every
                         other unit and the tiles, active low
fabric_reset_n     out   synchronous fabric-domain reset, active low
=================  ====  ===============================================

Match selector
--------------

``kpm_match`` takes candidates in arrival order and gives the list back
highest first:

=================  ====  =====  ========================================
Port               Dir   Width  Meaning
=================  ====  =====  ========================================
clear              in    1      empty the list (start of a frame)
cand_valid         in    1      candidate this cycle
cand_conf          in    16
cand_ia            in    8
cand_ib            in    8
drain              in    1      start sending the list
out_valid          out   1
out_data           out   32     ``{ib, ia, conf}``
out_ready          in    1
count              out   7      entries held, 0..64
done               out   1      the list has been sent
=================  ====  =====  ========================================

Candidates may arrive in consecutive cycles. ``drain`` comes after the
last candidate.
