Tile
====

``kpm_tile`` holds LANES lanes (parameter, 16 or 32, default 16). Each
tile serves the 32 keypoints, keys or columns ``32 t`` to ``32 t + 31``,
one 32-byte word of a lane memory. With 16 lanes, each lane holds two
slots: lane ``k`` serves ``32 t + k`` in slot 0 and ``32 t + 16 + k`` in
slot 1, and the top presents each word in two halves, low half (slot 0)
first. With 32 lanes there is one slot and ``ctrl_slot`` is ignored. The
top drives each tile's control separately, so the tiles may do different
things in one cycle. Every input is registered at the tile edge and every
output comes from a register.

Ports
-----

=================  ====  ============  ==================================
Port               Dir   Width         Meaning
=================  ====  ============  ==================================
core_clk           in    1
rst_n              in    1             synchronous, active low
lane_data          in    8 * LANES     lane byte k in bits [8k+7:8k]
bcast_data         in    8             broadcast byte
ctrl_op            in    3             accumulator path operation
ctrl_sop           in    2             score path operation
ctrl_clear         in    1             start a new sum
ctrl_capture       in    2             load the score or drain registers
ctrl_shift         in    4             score shift
ctrl_count         in    6             valid lanes in this slot, 0..LANES
ctrl_slot          in    1             slot of this operation
ctrl_drain         in    2             drain operation
rmax_data          in    16            row maximum, signed
red_max            out   16            tree maximum, signed
red_idx            out   5             lane of the maximum, lowest wins;
                                       the top adds ``16 * slot``
red_sum            out   22            tree sum, two's complement
res_data           out   32            drained word
res_valid          out   1
scan_en            in    1
test_mode          in    1
scan_in            in    4
scan_out           out   4
=================  ====  ============  ==================================

A lane ``k`` is valid in an operation when ``k < ctrl_count``.
``ctrl_count`` limits only the tree results and SOFTMAX's ``e``. MAC,
LOAD, COLMAX, COLSUM, the captures and the drains act on every lane. The
top gives each slot its own count, so with 16 lanes and 20 valid keypoints
in a tile's word, slot 0 has count 16 and slot 1 count 4. Invalid lanes
add 0 to every tree sum and never win a tree maximum. With no valid lane,
``red_max`` is -32768 and ``red_idx`` is 0, and the top ignores that tile.

Lane state
----------

=========  ======  =======================================================
Register   Bits    Use
=========  ======  =======================================================
acc        32      saturating accumulator
held       8       held lane byte (a value of V), one a slot
score      16      score of the current attention row, one a slot
cmax       8       column maximum (signed), one a slot
carg       8       row index of ``cmax``, one a slot
drain      32      drain shift register
=========  ======  =======================================================

Operations
----------

``ctrl_op`` (accumulator path):

====  ============  ======================================================
Code  Name          Action of lane k, with byte ``a`` = lane_data byte k
====  ============  ======================================================
0     NOP           nothing
1     MAC           ``acc = sat32(base + a * bcast)``
2     TREE          tree sum of ``a * held`` over valid lanes
3     LOAD          ``held = a``
4     COLMAX        if clear or ``a > cmax``: ``cmax = a``, ``carg = row``.
                    Tree maximum of ``a`` over valid lanes.
5     COLSUM        ``acc = sat32(base + T[clamp(cmax - a)])``
6     ROWSUM        tree sum of ``T[clamp(rmax_data - a)]`` over valid lanes
====  ============  ======================================================

``held``, ``score``, ``cmax`` and ``carg`` always mean the register of
slot ``ctrl_slot``, for every operation and capture. ``acc`` and
``drain`` have no slots. ``base`` is 0 when ``ctrl_clear`` is 1, else
``acc``. Bytes ``a``,
``bcast``, ``held`` and ``cmax`` are signed. ``row`` is a counter in the
tile: COLMAX with ``ctrl_clear`` in slot 0 uses row 0, and the counter
steps after each COLMAX in the last slot, so the top presents row ``i``
in slot 0 and then slot 1 before row ``i + 1``. ``clamp(x) = min(max(x, 0), 255)``.

``ctrl_sop`` (score path):

====  ============  ======================================================
Code  Name          Action of lane k
====  ============  ======================================================
0     NOP           nothing
1     SCOREMAX      tree maximum of ``score`` over valid lanes
2     SOFTMAX       ``e = T[clamp(rmax_data - score)]``, 0 if invalid; tree
                    sum of ``e``; ``drain = min((e + 128) >> 8, 127)``
====  ============  ======================================================

A tree operation of the accumulator path and one of the score path must
not fall in the same cycle, and COLSUM, ROWSUM and SOFTMAX share the
lane's exponent table, so only one of them may run in a cycle. The top
keeps to this.

``ctrl_capture``: 0 none; 1 SCORE, ``score = sat16(acc >>> ctrl_shift)``;
2 DRAIN, ``drain = acc``; 3 COLUMN, ``drain = {carg, acc[23:0]}``. The
capture is presented together with the last operation of the sum and takes
the accumulator's value after that operation, so the next sum can start
with ``ctrl_clear`` in the following cycle.

``ctrl_drain``: 0 none; 1 WORD, ``res_data = drain`` of lane 0, then every
lane's drain moves down by one lane; 2 BYTES, ``res_data`` = low bytes of
lanes 3, 2, 1, 0 (lane 0 in bits 7:0), then every lane's drain moves down
by four lanes. ``res_valid`` is 1 for each drained word. A drain must not
stand at the pins two cycles after a DRAIN or COLUMN capture or one cycle
after a SOFTMAX, because its shift would then fall at the edge at which
that load writes ``drain``.

Latency
-------

Cycle ``t`` is the cycle in which an operation stands at the tile's pins.

====================================================  ==============================
Event                                                 Cycle
====================================================  ==============================
tile input registers                                  edge ending cycle t
``held``, ``score``, ``cmax`` read by an operation    cycle t + 2
``held``, ``cmax``, ``carg`` updated                  edge ending cycle t + 2
``drain`` shifted by WORD or BYTES                    edge ending cycle t + 2
``res_data``, ``res_valid``                           at the pins in cycle t + 3
``acc`` updated (MAC, COLSUM)                         edge ending cycle t + 3
``drain`` loaded by SOFTMAX                           edge ending cycle t + 3
``acc`` and ``carg`` read by a capture                edge ending cycle t + 4
``score`` or ``drain`` loaded by a capture            edge ending cycle t + 4
``red_max``, ``red_idx``, ``red_sum``                 at the pins in cycle t + 5
====================================================  ==============================

``rmax_data`` and ``ctrl_slot`` are sampled with the operation in cycle
t. The broadcast byte
is registered at the tile edge and again for each group of eight lanes,
and the lane bytes are delayed to match, so no net fans out to all lanes
in one cycle.

Accumulate loop
---------------

The loop from ``acc`` back to ``acc`` holds one 32-bit adder and one
saturation select, which comes from the adder's carry and the operands'
signs. Clear is an AND gate on the feedback, and hold is a clock gate
(``kpm_icg``) on the accumulator of each group of eight lanes, enabled by
MAC and COLSUM. The product register sits before the adder, so the
multiplier is outside the loop.
