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

Step timing
-----------

A step issued in cycle E reaches each unit at the delay given below. The
feeder registers every memory output before it is used, and drives every
memory input from a register.

=============================================  ===========
Event of a step issued in cycle E              Cycle
=============================================  ===========
state, query and weight memory access          E + 2
lane memory access                             E + 3
state, query or weight word in its register    E + 4
operation, lane row and broadcast byte at      E + 5
the tile pins
drained word at the post-processing input      E + 9
tile reduction result at the sequencer         E + 12
post-processing result written into a word     E + 15
register (E + 18 for a message)
=============================================  ===========

The lane rows are registered in the spine every cycle, so a lane memory read
must be issued in exactly the step whose operation uses it. A word that
serves several steps (a weight word serves 32 broadcast bytes) is held in its
own register.

The stored score row reaches a column-sum accumulator in six cycles: memory
read, spine register, tile input register, lane operand register, exponent
and addend register, accumulator. The specification allows seven.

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
the low 24 bits. Word ``a`` of the row table holds row ``16 a + s`` in bits
``[16 s + 15 : 16 s]`` as ``{rarg, rmax}``.

Weight ring
-----------

The weight memories (``u_wm0``, ``u_wm1``) form a ring of 512 words of 32
bytes. Ring word ``n`` is at address ``floor(n / 2) mod 256`` of ``u_wm0``
when ``n`` is even and of ``u_wm1`` when it is odd. Each pair of input beats
is written as one word, the first beat in bytes 0-15. The ring is reset at
the start of the frame's passes and read strictly in stream order, and a
word's slot is free for the input once it has been read.

A projection reads its scale word and first bias word before its first row,
each row's weight words in the steps that first use them, and the next
group's bias word after the last weight word of the eighth row. A row starts
only when the ring holds all of its words, so the passes stall, at a row
boundary, only while the ring runs empty. Ring reads take the weight memory
port before input writes, which wait.

Pass list
---------

Each layer runs the passes below. Each image's attention uses the
queries of that image and the keys and values that the pass before it
projected. A self layer runs the list once for image A and once for
image B. A cross layer runs the second list.

=======================================  =====================================
Self layer, for each image I             Cross layer
=======================================  =====================================
copy X_I^T to rows 0-63                  copy X_B^T to rows 0-63
Q_I^T to the query memories              K^T, V^T from X_B to rows 64-191
K^T, V^T from X_I to rows 64-191         Q_B^T to the query memories
attention of I                           copy X_A^T to rows 0-63, Q_A^T
copy M_I^T to rows 64-127                attention of A
W1 to rows 128-255, with GELU            K^T, V^T from X_A to rows 64-191
W2 with residual into X_I^T              attention of B
                                         copy M_A^T, W1, W2 of image A
                                         copy X_B^T and M_B^T, W1, W2 of
                                         image B
=======================================  =====================================

After layer 3 the passes are: copy X_A^T, F_A^T to the query memories, copy
X_B^T, F_B^T to lane rows 192-255, the score matrix, the copy of staged score
rows 192 and up into the lane memories, and the normalisation.

The measured cycle counts at 256 and 256 keypoints, including the 25 steps
that separate phases, are:

================================  ========  =====================================
Pass                              Cycles    Form
================================  ========  =====================================
copy of 64 rows                   156       two half rows a step
projection, 64 x 64               4,270     64 rows of 65 steps
attention of one image            34,609    8 blocks of 32 query rows of 65
                                            steps, then 64 x 33 message steps
W1, 128 x 128                     16,622    128 rows of 129 steps
W2, 64 x 128                      8,366     64 rows of 129 steps
score matrix                      16,748    256 rows of 65 steps
normalisation reads               565       column maxima, column sums and the
                                            column table
mutual maxima and confidences     9,744     8 steps a row, 46 for a mutual
                                            maximum
descriptor load                   about     limited by the input stream
                                  5,200
================================  ========  =====================================

The frame pair takes 623,525 cycles from the first descriptor beat accepted
to the status beat sent, against the 720,000 allowed. With fewer keypoints
the attention passes, the score matrix and the normalisation shrink, and the
projections stay the same.

Row schedules
-------------

A projection row or score matrix row of contraction length C takes C + 1
steps, of which one is a gap with no lane memory read. The gap falls at
step 78 mod (C + 1) of the row (13 for C = 64, 78 for C = 128), because
there the lane memories take the results of an earlier row. Offsets below
count from the row's first step.

=======================  =================================================
Offset                   Event
=======================  =================================================
0 to C                   MAC, skipping the gap, with clear on the first and
                         a drain capture on the last
4                        bias of the row from the group's bias word
C + 3 to C + 66          64 word drains, tiles 0-3 first, four values a
                         step to post-processing
C + 48                   query or state memory write of words 0-3
C + 79                   lane memory write of all eight words (in a gap)
C + 80                   query or state memory write of words 4-7
=======================  =================================================

A drain of tile ``t`` shifts its drain registers at the edge that ends the
cycle two after the drain stands at the tile pins, so the 32 drains of a
tile fit between one capture and the next at a row of 65 steps. For the
residual of W2, the old state words of a row are read at offsets C + 8 and
C + 40 and held while their bytes pass to post-processing.

An attention row takes 65 steps with the gap at step 64.

=======================  =================================================
Offset                   Event
=======================  =================================================
0 to 63                  MAC of the keys with the query byte, score capture
                         on the last
66                       score maximum, returned as the row maximum
74                       softmax
76 to 83                 P bytes drained into the lane memory write words
86                       row sum to the reciprocal unit
129                      P row written into lane row 192 + row, in the next
                         row's gap
=======================  =================================================

After 32 rows the message phase loads feature ``d`` of the values in one
step and streams the 32 P rows in the next 32 steps. Each message byte goes
through post-processing with the row's reciprocal, and each 32 bytes are
written over the block's queries of that feature 49 steps after the
feature's first step.

Frames and errors
-----------------

The passes start when the last descriptor word is written, and the weights
arrive while they run. An error that ends the frame stops the passes. The
engine then issues nothing for 400 cycles, which is longer than any row's
work in flight, and the next configuration waits until then. A frame with no
keypoints in one image takes its weights without writing the ring.
