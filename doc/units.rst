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
kpm_post       four requantization units, reciprocal, four GELU tables,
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

Reduction
---------

Tile ``t`` stands in column ``t mod 4`` (west to east), tiles 0 to 3 in
the south row and 4 to 7 in the north row, so tiles ``t`` and ``t + 4``
share a column. ``kpm_reduce`` registers after the first level (the two
tiles of each column) and at the root, so its results come two cycles
after its inputs:

=================  ====  =========  ====================================
Port               Dir   Width      Meaning
=================  ====  =========  ====================================
tile_max           in    8 x 16     ``red_max`` of each tile
tile_idx           in    8 x 5      ``red_idx`` of each tile
tile_sum           in    8 x 22     ``red_sum`` of each tile
tile_valid         in    8          tile has a valid lane this pass
max_value          out   16         maximum over valid tiles
max_index          out   8          ``32 t + red_idx``, lowest wins
sum_value          out   25         sum over all tiles, signed
=================  ====  =========  ====================================

With LANES = 16 every tile result belongs to one slot, and ``kpm_reduce``
also combines the two slots of a word. It has three more inputs, ``slot``
(the slot of this cycle's tile results), ``in_valid`` and ``pair`` (combine this slot-1
result with the slot-0 result of the previous valid cycle). With ``pair``
at 1 in a slot-1 cycle, the outputs two cycles later are the maximum over
both slots (the index is ``32 t + 16 slot + red_idx``, slot 0 winning a
tie) and the sum over both. Otherwise each result stands alone, with the
index ``32 t + 16 slot + red_idx``. An added output ``result_valid`` marks
the cycles with a result that the sequencer should take.

Post-processing
---------------

``kpm_post`` holds four requantization lanes, a GELU table for each, the
residual add and one reciprocal unit. Its requantization pipeline has a
fixed latency ``POST_LAT`` (``kpm_pkg``), and every input is registered
inside it:

=================  ====  =========  ====================================
Port               Dir   Width      Meaning
=================  ====  =========  ====================================
req_valid          in    1          four values this cycle
req_acc            in    4 x 32     accumulators, signed
req_bias           in    32         bias of the row, signed
req_mult           in    16         multiplier, unsigned
req_shift          in    6          shift, 0..47
req_gelu           in    1          apply G to each result
req_resid          in    1          add ``req_x`` with INT8 saturation
req_x              in    4 x 8      old state bytes for the residual
res_valid          out   1
res_byte           out   4 x 8      results, value k in bits [8k+7:8k]
recip_start        in    1          start a reciprocal
recip_x            in    24         32,768 .. 2**24 - 1
recip_done         out   1          one cycle, ``RECIP_LAT`` after start
recip_q            out   16         ``floor((2**31 - 1) / x)``, held
=================  ====  =========  ====================================

A value of the message pass goes through lane 0 with bias 0, the row's
reciprocal as multiplier and shift 23.
