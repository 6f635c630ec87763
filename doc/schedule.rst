Memory map and pass schedule
============================

The sequencer (``kpm_seq``) runs a frame as a fixed list of passes, held in
a small table (``kpm_seq_rom``) and walked by one engine (``kpm_seq_pass``).
Each pass is a copy, a projection, an attention pass, the final score matrix
or the normalisation. The engine issues one step a cycle, and the feeder
(``kpm_feeder``) turns each step into memory accesses, tile controls and
post-processing requests at fixed delays. Nothing in the schedule depends on
the data, so every figure below holds for every frame of the same keypoint
counts.

Each tile has 16 lanes, and each lane serves two slots of a lane memory
word: slot 0 takes bytes 0 to 15 and slot 1 bytes 16 to 31. The feeder
presents one half of each word a step. The accumulator and the drain
register have no slots, so every matrix row is computed as two half rows,
slot 0 first. Per-slot results of the tree operations (maxima, exponent sums
and message sums) are paired by ``kpm_reduce``: you issue the slot 0
operation, then the slot 1 operation with ``pair`` set, and the combined
result follows the slot 1 operation.

Step timing
-----------

A step issued in cycle E reaches each unit at the delay given below. The
feeder registers every memory output before it is used, and drives every
memory input from a register.

.. list-table::
   :header-rows: 1
   :widths: 45 11

   * - Event of a step issued in cycle E
     - Cycle
   * - state, query and weight memory access
     - E + 2
   * - lane memory access
     - E + 3
   * - state, query or weight word in its register
     - E + 4
   * - operation, half lane row and broadcast byte
       at the tile pins
     - E + 5
   * - tile results at the reduction inputs
     - E + 10
   * - drained word at the post-processing input
     - E + 9
   * - reduction result, after the slot 1 operation
     - E + 12
   * - post-processing result written into a word
       register (E + 18 for a message)
     - E + 15

Whole lane rows are registered in the spine every cycle, and each tile
takes the half of its word that the step names after that register. A lane
memory read must be issued in exactly the step whose operation uses it, and
a word used by both slots is read twice. A word that serves several steps
(a weight word serves 32 broadcast bytes) is held in its own register.

A COLSUM step's lane memory read is sampled at the edge that ends cycle
E + 3, and its term is loaded into ``acc`` at the edge that ends E + 8, 5
cycles later. The edges between load the spine's lane-row register, the
tile input register, the lane's operand register and its addend register.
The specification allows 7, and an assertion in ``kpm_top`` holds the
figure (``tests/equiv/score_latency.sh``).

Every result word is assembled in the write register of a lane memory,
whichever memory it is written to. Tile ``t``'s word goes to the register
of lane memory ``t``, and a state or query memory ``m`` is written from the
register of tile ``m`` or ``m + 4``.

Memory map
----------

A lane memory row ``r`` is address ``r`` in all eight lane memories, and
word ``t`` of it holds the 32 bytes of tile ``t``. The lane memories hold:

=========  ==============  ===============  ==============  ===================
Rows       Projections     Attention        Feed-forward    Final
=========  ==============  ===============  ==============  ===================
0-63       X^T (copy)      X^T (copy)       X^T (copy)      X^T (copy), then
                                                            score rows 0-63
64-127     K^T             K^T              M^T (copy)      score rows 64-127
128-191    V^T             V^T              H^T             score rows 128-191
192-223    free            P of the block   H^T             F_B^T, then score
                                                            rows 192-255
224-255    free            free             H^T             F_B^T, then score
                                                            rows 224-255
=========  ==============  ===============  ==============  ===================

The state memories (``u_ds0`` to ``u_ds3``) and the query memories
(``u_qm0`` to ``u_qm3``) hold matrices feature-major. Word ``w`` (tile
``w``'s keypoints) of feature ``d`` of image ``I`` (A = 0, B = 1) is at
address ``128 I + 2 d + floor(w / 4)`` of memory ``w mod 4``, so one access
of all four memories moves half a lane row.

==============  =========================  ===================================
Memories        Frame phase                Contents
==============  =========================  ===================================
state           layers                     X^T of both images
state           final score matrix         score rows 192-255, row ``i`` word
                                           ``w`` at ``2 (i - 192) + floor(w /
                                           4)`` of memory ``w mod 4``
state           normalisation              column table in ``u_ds0`` 0-31,
                                           row table in ``u_ds1`` 0-15
query           layers                     Q^T of both images, overwritten
                                           block by block with M^T
query           final projections          F_A^T in the image A half
weight          whole frame                weight ring
==============  =========================  ===================================

Word ``k`` of the column table holds column ``k + 32 t`` in bits
``[32 t + 31 : 32 t]`` as ``{carg, csum}``, with the column exponent sum in
the low 24 bits. Words 0 to 15 come from slot 0 and words 16 to 31 from slot
1. Word ``a`` of the row table holds row ``16 a + s`` in bits
``[16 s + 15 : 16 s]`` as ``{rarg, rmax}``.

Weight ring
-----------

The weight memories (``u_wm0``, ``u_wm1``) form a ring of 512 words of 32
bytes. Ring word ``n`` is at address ``floor(n / 2) mod 256`` of ``u_wm0``
when ``n`` is even and of ``u_wm1`` when it is odd. Each pair of input beats
is written as one word, the first beat in bytes 0-15. The ring is reset at
the start of the frame's passes and consumed strictly in stream order.

A projection reads its scale word and first bias word before its first half
row. Both half rows of an output row read the row's weight words, and a
word's slot is free for the input once the slot 1 half has read it. The next
group's bias word is read after the last weight word of the slot 1 half of
the group's eighth row. A half row starts only when the ring holds all of
its row's words, so the passes stall, at a half row boundary, only while the
ring runs empty. Ring reads take the weight memory port before input writes,
which wait.

Pass list
---------

Each layer runs the passes below. Each image's attention uses the queries
of that image and the keys and values that the passes before it projected.
A self layer runs the first list once for image A and once for image B, and
a cross layer runs the second list.

.. list-table::
   :header-rows: 1
   :widths: 39 37

   * - Self layer, for each image I
     - Cross layer
   * - copy X_I^T to rows 0-63
     - copy X_B^T to rows 0-63
   * - Q_I^T to the query memories
     - K^T, V^T from X_B to rows 64-191
   * - K^T, V^T from X_I to rows 64-191
     - Q_B^T to the query memories
   * - attention of I
     - copy X_A^T to rows 0-63, Q_A^T
   * - copy M_I^T to rows 64-127
     - attention of A
   * - W1 to rows 128-255, with GELU
     - K^T, V^T from X_A to rows 64-191
   * - W2 with residual into X_I^T
     - attention of B
   * -
     - copy M_A^T, W1, W2 of image A
   * -
     - copy X_B^T and M_B^T, W1, W2 of
       image B

After layer 3 the passes are: copy X_A^T, F_A^T to the query memories, copy
X_B^T, F_B^T to lane rows 192-255, the score matrix, the copy of staged score
rows 192 and up into the lane memories, and the normalisation.

The measured cycle counts at 256 and 256 keypoints, including the 25 steps
that separate phases, are:

================================  ========  =====================================
Pass                              Cycles    Form
================================  ========  =====================================
copy of 64 rows                   156       two half rows a step
projection, 64 x 64               8,413     128 half rows of 65 steps
attention of one image            68,649    8 blocks of 64 query half rows of 65
                                            steps, then 64 x 66 message steps
W1, 128 x 128                     33,117    256 half rows of 129 steps
W2, 64 x 128                      16,605    128 half rows of 129 steps
score matrix                      33,371    512 half rows of 65 steps
normalisation reads               1,087     column and row maxima, column sums
                                            of each slot, the column table
mutual maxima and confidences     9,744     8 steps a row, 46 for a mutual
                                            maximum
descriptor load                   about     limited by the input stream
                                  5,200
================================  ========  =====================================

The frame pair takes 1,218,580 cycles from the first descriptor beat
accepted to the status beat sent. With fewer keypoints the attention passes,
the score matrix and the normalisation shrink, and the projections stay the
same.

Row schedules
-------------

A half row of contraction length C takes C + 1 steps: C MACs on one half
of each lane row, and one gap at step 62 without a lane memory read. The
gap takes the lane memory write of an earlier row. Offsets below count from
the half row's first step, with P = C + 1.

=======================  =================================================
Offset                   Event
=======================  =================================================
0 to C                   MAC, skipping the gap, with clear on the first and
                         a drain capture on the last
4                        bias of the row from the group's bias word
P + 2 to P + 33          32 word drains, tiles 0-3 first, four values a
                         step to post-processing
P + 7, P + 23            old state words of tiles 0-3, then 4-7, for the
                         residual of W2
P + 58, P + 60           after the slot 1 half, query or state memory
                         writes of the words of tiles 0-3, then 4-7
P + 62                   after the slot 1 half, lane memory write of all
                         eight words (in a gap)
=======================  =================================================

A drain shifts a tile's drain registers at the edge that ends the cycle two
after the drain stands at the tile pins, and a capture loads them at the
edge four after its own, so the first drain of a half row comes three steps
after its capture.

An attention row is two half rows of 65 steps, the keys of slot 0 and then
of slot 1, each ending in a score capture into that slot. Offsets below
count from the first step of the slot 1 half.

=======================  =================================================
Offset                   Event
=======================  =================================================
67, 68                   score maximum of slot 0, then slot 1 paired; the
                         result returns as the row maximum
76                       softmax of slot 0
78 to 109                32 probability drains of slot 0 through
                         post-processing, which passes them unchanged
110                      softmax of slot 1, paired for the row sum
112 to 143               32 probability drains of slot 1
122                      row sum to the reciprocal unit
192                      P row written into lane row 192 + row, in a gap
=======================  =================================================

After 32 rows the message phase takes 66 steps a feature ``d``: both slots
of the values in two steps, then the 32 P rows, slot 0 and slot 1 paired.
Each message byte goes through post-processing with the row's reciprocal,
and each 32 bytes are written over the block's queries of that feature 82
steps after the feature's first step.

The normalisation reads present each score row in slot 0 and then slot 1
for the maxima (both slots of row 0 with the clear, so that neither slot
keeps a maximum of the frame before) and for the row sums. The column sums
take all rows in slot 0, the column words of slot 0, then all rows in slot
1 and its column words.

Frames and errors
-----------------

The passes start when the last descriptor word is written, and the weights
arrive while they run. An error that ends the frame stops the passes. The
engine then issues nothing for 400 cycles, which is longer than any row's
work in flight, and the next configuration waits until then. A frame with no
keypoints in one image takes its weights without writing the ring.
