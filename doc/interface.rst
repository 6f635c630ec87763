=========
Interface
=========

From the SoC, ``kpm_top`` is two AXI4-Stream ports on ``fabric_clk``, two
clocks, two resets and the scan ports. It has no register map. You
configure it in band, with a configuration packet at the start of every
frame, and it reports each frame in a status beat that closes the frame's
output packet. ``kpm_tile`` is seen only by ``kpm_top``, through the ports
given in the specification's *Tile* chapter.

Bit layouts of packets and beats are given once, in the specification's
*Arithmetic and formats* chapter (Input packets, Output beats). The frame
sequence and the error flags are given in *Frames, errors and resets*.
This document adds what you need at the ports to verify the block, above
all the outcome wherever two requests meet.

Top-level ports
===============

=================  ====  =======  ============  ================================
Port               Dir   Width    Clock         Meaning
=================  ====  =======  ============  ================================
core_clk           in    1                      compute clock, 1 GHz
fabric_clk         in    1                      stream clock, 400 MHz,
                                                asynchronous to ``core_clk``
core_rst_n         in    1        none          compute reset, active low
fabric_rst_n       in    1        none          fabric reset, active low
s_axis_tdata       in    128      fabric_clk    input beat, byte k in bits
                                                [8k+7:8k]
s_axis_tvalid      in    1        fabric_clk
s_axis_tlast       in    1        fabric_clk    last beat of a packet
s_axis_tready      out   1        fabric_clk    from a register
m_axis_tdata       out   64       fabric_clk    match or status beat, from a
                                                register
m_axis_tvalid      out   1        fabric_clk    from a register
m_axis_tlast       out   1        fabric_clk    status beat, from a register
m_axis_tready      in    1        fabric_clk
scan_en            in    1        static        0 in ``func``, 1 in ``shift``
test_mode          in    1        static        0 in ``func``, 1 in ``shift``
scan_in            in    chains   per chain     scan data, ``shift`` only
scan_out           out   chains   per chain     scan data, ``shift`` only
=================  ====  =======  ============  ================================

The streams have no ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser``.
Every byte of every beat is valid.

Stream transfers
================

A beat transfers on a rising edge of ``fabric_clk`` at which ``tvalid`` and
``tready`` are both 1. Both ports follow the AXI4-Stream rules:

* A source that raises ``tvalid`` keeps it high, with ``tdata`` and
  ``tlast`` unchanged, until the beat transfers. The only exception is the
  source's own reset.
* ``tvalid`` never waits for ``tready``.
* ``tready`` may rise and fall at any time, with or without ``tvalid``.

The block applies the same rules to its output. ``m_axis_tvalid`` does not
depend on ``m_axis_tready`` in the same cycle, and ``s_axis_tready`` does
not depend on ``s_axis_tvalid``. On the input you may leave gaps between
any two beats, and on the output you may hold ``m_axis_tready`` low for
any number of cycles at any beat. No beat is lost or repeated because of
a gap or of backpressure.

The input carries packets of a header beat and a payload, framed by
``s_axis_tlast``. The output carries one packet a frame: a match beat for
each selected match, highest confidence first and equal confidences in
arrival order, then the status beat with ``m_axis_tlast``.

Configuration and status
========================

The configuration packet is the block's only write access, and the status
beat is its only read access.

.. list-table::
   :header-rows: 1
   :widths: 21 34 22

   * - Field
     - Rule
     - Checked
   * - nA, nB
     - 0 to 256, hold for the frame
       that the packet opens
     - yes, bad configuration
       over 256
   * - weight byte count
     - must be 317,248
     - yes, bad configuration
       otherwise
   * - attention shift of
       layers 0 to 3
     - 0 to 15, used for that layer's
       scores
     - no, bits 3:0 are used
   * - ``m_score``,
       ``s_score``
     - score scale of the final score
       matrix, ``s_score`` 0 to 47
     - no, bits 5:0 of
       ``s_score`` are used
   * - reserved bytes
     - sent as 0, ignored
     - no
   * - header length
     - 1 for a configuration packet
     - yes, bad configuration
       otherwise

Every status beat carries the frame number, which counts status beats
modulo 2**15 from 0 after a fabric reset. The other fields depend on how
the frame ended:

.. list-table::
   :header-rows: 1
   :widths: 29 7 16 24

   * - Frame ended by
     - Matches
     - Flags
     - nA, nB
   * - completion
     - 0 to 64
     - 0
     - from the configuration
   * - error in an open frame
     - 0
     - one bit
     - from the configuration
   * - bad configuration
     - 0
     - bit 3
     - low 9 bits of the counts
       received, or 0 and 0
       when the header length
       is not 1
   * - short configuration packet
     - 0
     - bit 0
     - 0 and 0
   * - long configuration packet
     - 0
     - bit 1, with bit
       3 when the
       counts are bad
     - low 9 bits of the counts
       received
   * - compute reset with the output
       packet open
     - 0
     - bit 4
     - 0 and 0

A frame with ``nA = 0`` or ``nB = 0`` is complete when its descriptors and
weights have arrived, and its status beat carries 0 matches and flags 0.

Requests that meet
==================

Input stream and frames
-----------------------

A frame is open from its configuration packet until its status beat. It
owes descriptor blocks until the last block of image B has arrived, and
weight bytes until 317,248 have arrived. Its computation starts with the
last descriptor block, so a frame can compute while it still owes
weights.

.. list-table::
   :header-rows: 1
   :widths: 43 35

   * - Case
     - Outcome
   * - Configuration packet while the open frame
       still owes descriptors or weights, whether
       or not it computes
     - The open frame ends with flag 2
       and a status beat. The configuration
       is then checked and opens the next
       frame.
   * - Configuration packet after the open frame
       has all its weights, while it computes
     - It waits at the head of the input
       FIFO until the frame's status beat
       has entered the output FIFO.
       ``s_axis_tready`` falls once the
       head register holds the
       configuration's header and the
       FIFO holds the 8 beats after it.
       The open frame's result does not
       change.
   * - Descriptor, weight or unknown packet after
       the open frame has all its weights, while
       it computes
     - Dropped up to ``s_axis_tlast``,
       with no flag and no status beat of
       its own. The frame closes at its
       last weight byte, so the packet
       meets no open frame. The
       computation goes on and its result
       does not change. The model does the
       same.
   * - Bad configuration
     - A status beat goes out at once and
       no frame opens, so every packet up
       to the next configuration is
       dropped. The next configuration
       waits at the head of the input FIFO
       until that status beat has entered
       the output FIFO.
   * - Descriptor block of the wrong image or
       index, a repeated block, a block after the
       last one owed, or a descriptor header whose
       length is not 128
     - Flag 2. The packet is dropped up to
       ``s_axis_tlast`` and the frame ends.
   * - Weight packet before the last descriptor
       block
     - Flag 2. The packet is dropped up to
       ``s_axis_tlast`` and the frame ends.
   * - Weight packet whose header length times 16
       exceeds the bytes still owed
     - Flag 2, decided at the header. The
       whole packet is dropped up to
       ``s_axis_tlast``, so none of its
       bytes enters the weight ring, and
       the frame ends.
   * - ``s_axis_tlast`` before the header's length
     - Flag 0, and the frame ends.
   * - No ``s_axis_tlast`` on the beat at the
       header's length
     - Flag 1 at that beat. The beats up
       to ``s_axis_tlast`` are dropped and
       the frame ends. This holds for the
       packet that carries the frame's
       last weight byte too.
   * - Weight packet of length 0 (``s_axis_tlast``
       on the header)
     - Accepted, no effect.
   * - Packet type other than 1 to 4
     - Flag 2 and the frame ends, or
       dropped when no frame is open.
   * - Any packet other than a configuration with
       no frame open
     - Dropped up to ``s_axis_tlast``. No
       status beat goes out and no flag is
       kept.
   * - Input FIFO full
     - ``s_axis_tready`` is 0 and the
       source holds its beat. The FIFO
       also fills while the weight ring
       is full, because a weight beat
       waits there until the passes have
       read the words ahead of it.

An error always ends the open frame with a status beat of zero matches,
and the block then waits for a configuration. The frame ends at the first
error detected, so its status beat carries one flag. The only status beat
with two flags is that of a long configuration packet with bad counts.

Output stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 43 35

   * - Case
     - Outcome
   * - ``m_axis_tready`` low on a match beat or on
       the status beat
     - The beat stays offered with its
       data. When the output FIFO fills,
       the list drain and the sequencer
       wait. Nothing is dropped and the
       order does not change.
   * - Next frame's configuration while the
       current status beat is held by
       backpressure
     - The next frame may start as soon as
       the status beat has entered the
       output FIFO. Its beats follow the
       status beat in order. The cycle at
       which ``s_axis_tready`` rises is
       not specified, and the testbench
       must not depend on it.

Match selection
---------------

Candidates reach the 64-entry match list in the order of their image-A
index ``i``, one for each row whose maximum column names that row back.
A candidate moves ahead of an entry only when its confidence is strictly
greater.

.. list-table::
   :header-rows: 1
   :widths: 43 35

   * - Case
     - Outcome
   * - Equal confidences
     - The match beats leave in order of
       ``i``, lowest first. The order is
       not free.
   * - More than 64 candidates
     - The 64 highest are sent. A
       candidate whose confidence equals
       that of the 64th entry is dropped,
       so at the cut the lower ``i`` are
       kept. The status beat reports the
       64 sent.
   * - Equal scores in one row of the final score
       matrix
     - The row maximum takes the lowest
       column index ``j``.
   * - Equal scores in one column
     - The column maximum takes the
       lowest row index ``i``, so of two
       rows with the same maximum column
       only the lower can match.

Resets
------

The output packet is open from the transfer of its first beat until the
transfer of its ``m_axis_tlast`` beat. The input packet is open from the
transfer of its header until the transfer of its ``s_axis_tlast`` beat.
Both open bits are kept in the fabric domain and cleared only by
``fabric_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 43 35

   * - Case
     - Outcome
   * - ``core_rst_n`` alone, input in mid-packet
     - ``s_axis_tready`` falls within
       four ``fabric_clk`` edges of the
       assertion, before the compute
       domain enters reset, and stays low
       until it leaves reset.
       Beats accepted before the reset and
       still in the input FIFO are
       discarded, whole packets included.
       The rest of the interrupted packet
       is then accepted and dropped up to
       ``s_axis_tlast``, and every packet
       up to the next configuration is
       dropped.
   * - ``core_rst_n`` alone while an input beat is
       offered
     - The beat may still transfer on the
       first four ``fabric_clk`` edges
       after the assertion. It then counts
       as accepted and is discarded with
       the input FIFO. Otherwise it is not
       accepted during the reset, and
       afterwards it is dropped if it
       belongs to the interrupted packet,
       or else taken as a header.
   * - ``core_rst_n`` alone while an output beat
       is offered
     - The beat stays offered with its
       data until it transfers, because
       the output register is on
       ``fabric_rst_n``. Beats go on
       leaving normally for up to four
       ``fabric_clk`` edges after the
       assertion. Every other beat still
       in the output FIFO is discarded,
       the frame's own status beat
       included.
   * - ``core_rst_n`` alone with the output packet
       open
     - After the held beat, if any, a
       status beat with flag 4 and
       ``m_axis_tlast`` closes the packet
       and takes the next frame number.
   * - ``core_rst_n`` alone with the output packet
       closed
     - Nothing is sent for the abandoned
       frame, and the frame number does
       not advance.
   * - ``core_rst_n`` alone while the next
       frame's configuration waits in the input
       FIFO
     - The configuration is discarded
       with the FIFO. You must send it
       again.
   * - ``fabric_rst_n``, alone or together with
       ``core_rst_n``
     - Everything is reset, the compute
       domain included. ``m_axis_tvalid``
       and ``s_axis_tready`` fall at the
       assertion itself, without a clock
       edge, so an offered output beat is
       withdrawn and no input beat
       transfers. Both streams restart at
       a packet boundary and the frame
       number restarts at 0.
   * - Both resets released, in either order
     - The block leaves reset after the
       later release. The order is free.
   * - A beat offered in the first cycle after a
       reset ends
     - ``s_axis_tready`` is still 0 and
       the source holds the beat. It
       rises within 16 ``fabric_clk``
       cycles of the later release, when
       the input FIFO has room.
   * - Reset shorter than 16 ``fabric_clk``
       cycles, or with a clock stopped
     - Not supported. The minimum length
       holds with both clocks running.
       These reset figures hold at the
       rated clocks, 1 GHz and 400 MHz.

Tile
====

The tile's ports, operations and latencies are given in the
specification's *Tile* chapter. The following rules complete them:

.. list-table::
   :header-rows: 1
   :widths: 43 35

   * - Case
     - Outcome
   * - Every ``ctrl_*`` input and ``rmax_data``
     - Sampled together in cycle t and
       applied to the operation of cycle
       t, ``ctrl_count`` included.
   * - Capture presented with the last operation
       of a sum, ``ctrl_clear`` in the next cycle
     - Defined. The capture takes the
       value after that operation.
   * - A tree operation on both paths in one
       cycle, two of COLSUM, ROWSUM and SOFTMAX
       in one cycle, or a drain that *Operations*
       in the *Tile* chapter does not allow
     - Not allowed. The top never issues
       them, and the result is not
       specified.
   * - ``rst_n`` low
     - The operation registers at the
       tile edge hold NOP from the first
       edge in reset, and the pipeline
       behind them is empty within four
       cycles. From then on ``res_valid``
       is 0 until a new drain. ``acc``,
       ``held``, ``score``, ``cmax``,
       ``carg`` and ``drain`` are not
       reset, so every sum starts with
       ``ctrl_clear``. ``red_max``,
       ``red_idx``, ``red_sum`` and
       ``res_data`` are undefined until
       an operation produces them.
