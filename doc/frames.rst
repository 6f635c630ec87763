Frames, errors and resets
=========================

Frame sequence
--------------

A frame is a configuration packet, then the descriptor blocks of image A
in block order, then those of image B, then weight packets until the
frame's 317,248 weight bytes have arrived. Weight packets may follow the
descriptors at once, and the frame's computation starts when the last
descriptor block has arrived. The sequencer stalls whenever the weight
ring (16 KB) holds no word that the next pass needs.

The output of a frame is one packet: a match beat for each selected match,
highest confidence first, then the status beat with ``m_axis_tlast``.

Once a frame has received its last weight byte, a configuration waits at
the head of the input FIFO until that frame's status beat has entered the
output FIFO, and any other packet is dropped up to ``s_axis_tlast``.
Before the last weight byte, every packet is taken at once and judged
against the open frame.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 26 45

   * - Case
     - Outcome
   * - header length > beats
       before ``s_axis_tlast``
     - short packet (flag 0)
   * - no ``s_axis_tlast`` at the
       header's length
     - long packet (flag 1); beats up to
       ``s_axis_tlast`` are dropped
   * - packet type, block index
       or order that the frame
       does not expect, or a
       weight packet longer than
       the bytes still owed
     - unexpected packet (flag 2); the packet is
       dropped up to ``s_axis_tlast``
   * - configuration with a count
       over 256, a weight count
       other than 317,248, or a
       length other than 1
     - bad configuration (flag 3)
   * - configuration packet while
       the open frame still owes
       descriptors or weights
     - unexpected packet (flag 2) for the open
       frame, which ends; the configuration then
       opens the next frame

Any error ends the open frame: its computation stops, its status beat
goes out with zero matches and the error flags, and the block returns to
waiting for a configuration. With no frame open, every packet other than
a configuration is dropped up to its ``s_axis_tlast``, with no status beat
and no flag kept.

A configuration with ``nA = 0`` or ``nB = 0`` opens a frame that takes its
descriptors (none for the empty image) and all its weights, computes
nothing and sends only its status beat with zero matches.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each
is asserted asynchronously into a reset synchronizer and released through
it. The minimum reset length is derived in *Minimum reset length*.

=====================  ==================================================
Reset                  Effect
=====================  ==================================================
``fabric_rst_n``       everything: compute domain, both FIFOs, packet-
                       open bits, frame number. Both streams start at a
                       packet boundary.
``core_rst_n`` alone   compute domain and both FIFOs. The frame in
                       flight is abandoned. The stream interfaces keep
                       their fabric-side state.
=====================  ==================================================

While the logic behind a port is in reset, the port accepts nothing:
``s_axis_tready`` is low from before the compute reset takes effect until
the compute domain is out of reset again. ``core_rst_n`` reaches the input
port through the fabric domain's synchronizer, so ``s_axis_tready`` falls
within four fabric clock cycles of ``core_rst_n`` being asserted, and the
internal compute reset starts after that. A fabric reset lowers
``s_axis_tready`` at once. The internal compute reset
starts only after the fabric side has lowered ``s_axis_tready``.

After a compute reset alone, the input side accepts and drops the rest of
an interrupted packet up to its ``s_axis_tlast``, then resumes at a packet
boundary, and every packet is dropped until the next configuration. On the
output side, a beat that is being offered stays offered with its data
until it is accepted, since the output register is on the fabric reset.
If the output packet was open, the output then closes it with a status
beat whose flags say aborted (flag 4) and ``m_axis_tlast``.
