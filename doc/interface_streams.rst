Stream interfaces and match selector
====================================

Both streams run on ``fabric_clk``. ``kpm_axis_in`` takes input beats into
an asynchronous FIFO and presents them to the sequencer in the compute
domain, and ``kpm_axis_out`` carries output beats the other way.
``kpm_axis_in`` also sequences the resets of both domains. ``kpm_match``
keeps the 64 best matches of a frame and sends them highest first.

FIFOs
-----

Both FIFOs hold their data in flip-flops and cross the clocks with
Gray-coded pointers through two-stage synchronizers (``kpm_sync``). Only
the pointers are synchronized. A word is read at least two read-clock
edges after its write pointer has been registered, so the data path needs
no synchronizer.

=======  =====================  =====  =====  ============  ============
FIFO     Contents               Width  Depth  Write clock   Read clock
=======  =====================  =====  =====  ============  ============
input    ``s_axis_tlast``,      129    8      fabric_clk    core_clk
         ``s_axis_tdata``
output   ``out_last``,          65     8      core_clk      fabric_clk
         ``out_data``
=======  =====================  =====  =====  ============  ============

The depth follows from the round trip of a pointer. After a write, the
reader sees the new pointer within 3 cycles of its clock and takes the
word 2 cycles later. The freed entry then returns to the writer within 3
cycles of the writer's clock plus 1 for its ready register. That is at
most 15 ns for the input FIFO (5 ``core_clk`` and 4 ``fabric_clk``
cycles) and 16.5 ns for the output FIFO (5 ``fabric_clk`` and 4
``core_clk`` cycles), under 7 fabric cycles in both. Eight entries
therefore sustain one beat every fabric cycle in both directions.

Every path between the clocks starts at a pointer, storage or handshake
flip-flop and ends at the first stage of a ``kpm_sync`` or at a FIFO read
register. These paths are bound to 1.0 ns, the shorter period, without
clock latency and with no hold check. A false path would not do, because
the bits of a Gray pointer must arrive within one period of each other.

Input stream
------------

``s_axis_tready`` comes from a register and does not depend on
``s_axis_tvalid``. It is high only while the compute domain runs and the
input FIFO has room for one more beat, or while the tail of an interrupted
packet is being dropped. The register is gated with the synchronized
fabric reset, so ``s_axis_tready`` falls as soon as ``fabric_rst_n`` is
asserted.

On the core side the head of the FIFO is loaded into a register that
drives ``in_data``, ``in_last`` and ``in_valid``. The sequencer takes a
beat in each cycle in which ``in_valid`` and ``in_ready`` are both 1. A
beat accepted on ``s_axis`` reaches ``in_valid`` within 5 ``core_clk``
cycles when the register is free.

Output stream
-------------

``out_ready`` is registered and is 1 while the output FIFO has room. The
core side writes a beat in each cycle in which ``out_valid`` and
``out_ready`` are both 1. On the fabric side the beat is loaded into the
output register (``m_axis_tdata``, ``m_axis_tlast`` and the valid bit),
which is reset only by the fabric reset. The register is reloaded when it
is empty or when its beat transfers, so the port sends one beat every
``fabric_clk`` cycle while ``m_axis_tready`` stays high. ``m_axis_tvalid``
is the valid bit gated with the synchronized fabric reset.

A beat written with ``out_last`` is a status beat. As it is loaded,
bits [62:48] are replaced by the frame number, which counts status beats
modulo 2**15 from 0 after a fabric reset. The aborted status beat below
counts as well.

Reset sequencing
----------------

``kpm_axis_in`` asserts each external reset asynchronously into its own
reset synchronizer (``kpm_sync`` with ``RESET_SYNC``) and releases it
through both stages. The synchronized ``fabric_rst_n`` is the fabric
reset. The synchronized ``core_rst_n`` is only a request, which a
handshake in the fabric domain turns into the compute reset once the input
has been closed.

======================  ====  ==============================================
Signal                  Dir   Meaning
======================  ====  ==============================================
core_reset_n            out   compute-domain reset for every other unit and
                              the tiles, from a register, active low
fabric_reset_n          out   fabric reset, synchronized, active low. Resets
                              the output register, both packet-open bits
                              and the frame number.
fabric_fifo_reset_n     out   fabric-domain reset of the output FIFO read
                              end, low while the hold is up (states STOP
                              and HOLD), active low
======================  ====  ==============================================

The handshake has four states. Each step changes one bit of the state
register, and bit 1 is the hold that goes to the compute domain. The
compute domain answers with an acknowledge, which is ``core_reset_n``
delayed by one register, so it falls at the edge that resets the
compute-side FIFO ends.

=========  ====  ===================  =============================  ===================================
State      Hold  ``s_axis_tready``    FIFO ends held in reset        Next state
=========  ====  ===================  =============================  ===================================
RUN        0     room or dropping,    none                           STOP on a compute reset request
                 and no request
STOP       1     0                    output read end                HOLD once the compute domain
                                                                     acknowledges the reset
HOLD       1     0                    output read end, input write   RELEASE once the request is gone
                                      end
RELEASE    0     0                    none                           RUN once the compute domain is out
                                                                     of reset
=========  ====  ===================  =============================  ===================================

The fabric reset forces STOP. Both resets together therefore act as the
fabric reset alone, and the block leaves reset after the later release,
in either order.

The order of the steps protects both FIFOs. The input FIFO's reader is in
reset before its writer is, and the output FIFO's reader is in reset
before its writer is, so no running reader ever sees a write pointer jump
back to 0. Every pointer synchronizer is reset with its own end, and an
end leaves reset only after the other end's zero pointer has passed
through, so this holds for any reset length.

The cycle counts of a compute reset alone are given below in worst case,
where a two-stage synchronizer takes up to 3 cycles of its destination
clock. ``F`` is a ``fabric_clk`` cycle and ``C`` a ``core_clk`` cycle.

==================================================  =======================
Step                                                Latest, after the edge
                                                    of ``core_rst_n``
==================================================  =======================
request reaches the fabric domain                   3 F
STOP: ``s_axis_tready`` falls, hold rises           4 F
``core_reset_n`` falls                              4 F + 4 C (14 ns)
acknowledge leaves the compute domain               4 F + 5 C
HOLD: input FIFO write end reset                    8 F + 5 C (25 ns)
*after the release of* ``core_rst_n``
RELEASE: hold falls                                 4 F + 2 C (12 ns)
``core_reset_n`` rises                              4 F + 6 C (16 ns)
RUN: ``s_axis_tready`` may rise                     8 F + 7 C (27 ns)
==================================================  =======================

``core_reset_n`` falls at least 2 C after ``s_axis_tready``, and
``s_axis_tready`` rises at least 2 F + 1 C after ``core_reset_n``, so no
beat is accepted while the compute side is in reset. A fabric reset forces STOP at
the next ``fabric_clk`` edge, so ``core_reset_n`` falls within 1 F + 4 C.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Either reset must be held for at least 16 ``fabric_clk`` cycles (40 ns)
with both clocks running. The handshake itself completes for a pulse of
any length that the request synchronizer can see, so the minimum is set
by the following needs, each of which 16 cycles covers:

* The request synchronizer must see the request. This takes more than
  1 F, and the reset synchronizer stretches the request by 1 to 2 C.
* A fabric reset can arrive while the handshake is half done. STOP is
  then held for the whole reset and ends only on an acknowledge that was
  sent after the hold rose. The round trip is 3 C through the hold
  synchronizer, 2 C of registers and 3 F back, which is 12.5 ns or 5 F.
* The compute domain must stay in reset long enough to clear its
  pipelines. The compute reset starts at most 14 ns after the edge of
  ``core_rst_n`` and ends at least 2 F + 3 C (8 ns) after its release, so
  a 40 ns reset gives at least 34 ``core_clk`` cycles of ``core_reset_n``
  from a running state. A compute reset that arrives while an earlier one
  is still being released waits for RUN first and gives at least
  26 cycles. RUN offers ``s_axis_tready`` only while no request stands,
  so it stays low during the short RUN between the two resets. As for
  any compute reset, a beat may still transfer on the first four
  ``fabric_clk`` edges after the second assertion, before the request
  has reached the fabric domain, and none transfers after them until
  the second reset has been released. Every unit must be cleared within 26 cycles of reset. The
  deepest fixed latency in ``kpm_pkg`` is ``RECIP_LAT`` (17).
* The fabric-domain logic needs one edge in reset. ``fabric_reset_n``
  stays low for at least 17 F.

These reset figures hold at the rated clocks, 1 GHz and 400 MHz.

Packet-open bits
----------------

The input packet-open bit is set by an accepted beat without
``s_axis_tlast`` and cleared by one with it. When the handshake reaches
HOLD with the bit set, the input enters its drop state. Once it is back in
RUN it accepts beats without writing them into the FIFO, up to and
including the next ``s_axis_tlast``, and then resumes at a packet boundary.
In the drop state ``s_axis_tready`` does not wait for FIFO room.

The output packet-open bit is set when a beat without ``m_axis_tlast`` is
loaded into the output register and cleared when a beat with it is loaded.
A beat in the register always transfers before the next one is loaded, so
the bit tells whether the packet will be open once the offered beat, if
any, has transferred. While ``fabric_fifo_reset_n`` is low, the read end
can still load one beat in the first cycle, and an abort is then pending
if the bit is set after that load. The pending abort loads the aborted
status beat as soon as the register is free, ahead of any beat from the
FIFO, and clears the bit:

=========  ==========================================================
Bits       Value
=========  ==========================================================
[7:0]      0, no matches
[15:8]     0x10, flag 4 (aborted by a compute reset)
[24:16]    0, nA
[33:25]    0, nB
[47:34]    0
[62:48]    frame number
[63]       1, with ``m_axis_tlast``
=========  ==========================================================

Beats that were still in the output FIFO when the hold rose are lost.
If the frame's packet had not yet started at the register, nothing is
sent for it and the frame number does not advance.

Match selector
--------------

``kpm_match`` is the sorted insertion list of *Sort Faster With FPGAs*
(section "Behold–a Sorting Cell") with 64 cells (``kpm_match_cell``),
sorted by descending confidence with cell 0 at the head. Each cell
compares the candidate with its own entry in the same cycle. A cell gives
up its entry when it is empty or the candidate is strictly greater. It
then takes the entry of the cell above if that cell gives up its entry
too, and the candidate if not. Otherwise it holds. The entry of the last
cell falls off the end. Equal confidences are never reordered, which gives
the arrival order that *A Fast Tagged Sorter Used in 100/10 Mbps Routers*
(section 2.1) keeps with a tag bit. The list therefore holds the first
64 candidates of a stable sort by descending confidence, and a candidate
equal to the last entry of a full list is dropped.

The candidate is registered once at the input, and that register drives
all 64 cells. A 16-bit compare and the choice of entry then fit one cycle,
so candidates may arrive in consecutive cycles. To drain, the head moves
into a two-entry output buffer and every cell takes the entry below. The
second buffer entry lets the list shift on registered state alone, so
``out_ready`` drives only the output buffer.

``kpm_match`` runs on ``core_clk`` and is reset by ``rst_n``
(``core_reset_n``). Cycle ``t`` is the cycle in which a signal stands at
the ports:

=============================================  ============================
Event                                          Cycle
=============================================  ============================
``clear`` in cycle t                           ``count`` is 0 in t + 1,
                                               ``out_valid`` and ``done``
                                               are 0 from t + 1, the list
                                               is empty from t + 2
candidate in cycle t                           counted in ``count`` in
                                               t + 1, in the list from
                                               t + 2
``drain`` in cycle t                           first ``out_valid`` in t + 3
                                               if the list holds an entry
last beat taken in cycle t                     ``done`` is 1 from t + 2
``drain`` in cycle t with an empty list        ``done`` is 1 from t + 3
=============================================  ============================

A candidate in the same cycle as ``clear`` is dropped. ``drain`` may come
in the same cycle as the last candidate or later, and candidates after the
cycle of ``drain`` are ignored until the next ``clear``. ``count`` gives
the number of matches that the list will send, the number of candidates
taken up to 64. It is final in the cycle after the last candidate and
holds through the drain until ``clear``. ``done`` stays 1 until ``clear``.
The list sends one beat a cycle while ``out_ready`` is 1.
