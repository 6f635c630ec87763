Arithmetic and formats
======================

The Python model in ``model/`` computes every output bit from these rules,
and the RTL must produce the same bits. Integer sums are exact, so the
order in which the hardware adds never changes a result.

Sizes
-----

=================  =========================================================
Name               Value
=================  =========================================================
N                  256 keypoints per image (image A and image B)
D                  64 descriptor bytes per keypoint
nA, nB             keypoint counts from the configuration packet, 0 to 256
Lanes              256 (8 tiles of LANES = 32)
=================  =========================================================

A keypoint ``j`` of image I is valid when ``j < nI``. Every reduction over
keys (row maximum, exponent sums, message sums) uses valid keys only, and
the normalisation reads use valid rows and columns only. Values computed
for invalid keypoints never reach an output.

Saturation and rounding
-----------------------

``sat8(x)`` clamps to -128..127, ``sat16(x)`` to -32768..32767, and
``sat32(x)`` to the INT32 range.

``rhe(v, s)`` divides the signed integer ``v`` by ``2**s`` and rounds half
to even. With ``q = floor(v / 2**s)`` and ``r = v - q * 2**s``, the result
is ``q + 1`` when ``r > 2**(s-1)``, or when ``r == 2**(s-1)`` and ``q`` is
odd, and ``q`` otherwise. ``rhe(v, 0) = v``.

Requantization of an accumulator ``acc`` with bias ``b``, multiplier ``m``
(unsigned 16 bits) and shift ``s`` (0 to 47)::

    requant(acc, b, m, s) = sat8(rhe(sat32(acc + b) * m, s))

Accumulators are 32-bit and saturate at every step. With the sizes above
no sum comes near the limit, so the saturation never acts on legal data.

Exponent table
--------------

``T[d] = round(32768 * exp(-d / 16))`` for ``d`` in 0..255, with Python's
``round`` (half to even). ``T[0] = 32768`` (1.0 in unsigned 1.15), and the
table is monotonic. The index is always ``min(max(ref - value, 0), 255)``,
where ``ref`` is a maximum over the same set, so the clamp below 0 never
acts on legal data.

Attention probability bytes are ``p = min((e + 128) >> 8, 127)``. The row
maximum gives ``e = 32768`` and ``p = 128``, which the clamp limits to 127
so that ``p`` stays a signed INT8 operand.

Reciprocal
----------

``recip(x) = floor((2**31 - 1) / x)`` for ``x`` from 32,768 to 2**24 - 1.
Every sum that is inverted contains ``T[0]`` at least once, so
``x >= 32768`` and ``recip(x) <= 65535`` fits 16 bits unsigned.

GELU table
----------

``G[x] = round(16 * gelu(x / 16))`` for INT8 ``x``, where
``gelu(y) = 0.5 * y * (1 + erf(y / sqrt(2)))``, computed in double
precision and rounded half to even. All entries lie in -3..127.
``model/tables.py`` generates both tables, and the RTL's table files are
generated from it.

Layer computation
-----------------

X_A and X_B are the layer states (N x D, INT8). The descriptors are the
initial states. Each layer ``L`` (0 to 3) is a self layer when ``L`` is
even and a cross layer when ``L`` is odd. For image I, the source image
S(I) is I in a self layer and the other image in a cross layer.

For every image I, with the weight records that the stream supplies for
that use (see *Weight records*)::

    Q_I[j][o] = requant(sum_d Wq[o][d] * X_I[j][d],        bq[o], mq, sq)
    K_I[j][o] = requant(sum_d Wk[o][d] * X_S(I)[j][d],     bk[o], mk, sk)
    V_I[j][o] = requant(sum_d Wv[o][d] * X_S(I)[j][d],     bv[o], mv, sv)

Scores, probabilities and messages of query ``i`` against valid keys
``j < n_S(I)``::

    s[i][j]  = sat16(floor(sum_d Q_I[i][d] * K_I[j][d] / 2**shift_L))
    rmax[i]  = max_j s[i][j]
    e[i][j]  = T[min(rmax[i] - s[i][j], 255)]
    p[i][j]  = min((e[i][j] + 128) >> 8, 127)
    rsum[i]  = sum_j e[i][j]                      (24 bits unsigned)
    msum[i][d] = sum_j p[i][j] * V_I[j][d]        (signed)
    M_I[i][d]  = sat8(rhe(msum[i][d] * recip(rsum[i]), 23))

``shift_L`` is the attention shift of layer L from the configuration.

Feed-forward, with ``XM[j]`` the 128 bytes ``X_I[j][0..63], M_I[j][0..63]``::

    H[j][o]  = G[requant(sum_c W1[o][c] * XM[j][c], b1[o], m1, s1)]   (o < 128)
    Y[j][o]  = requant(sum_c W2[o][c] * H[j][c],  b2[o], m2, s2)     (o < 64)
    X_I[j][o] = sat8(X_I[j][o] + Y[j][o])

Within a layer, every projection reads the states as they were at the
start of that layer. The feed-forward of image A changes X_A only after
all of the layer's projections and attention of both images are done.

Final projection and score matrix::

    F_I[j][o] = requant(sum_d Wf[o][d] * X_I[j][d], bf[o], mf, sf)
    S[i][j]   = sat8(rhe(sat32(sum_d F_A[i][d] * F_B[j][d]) * m_score, s_score))

for ``i < nA`` and ``j < nB``. ``m_score`` and ``s_score`` come from the
configuration.

Dual softmax and matches
------------------------

Over valid rows and columns::

    rmax[i] = max_j S[i][j]    rarg[i] = smallest j with S[i][j] = rmax[i]
    cmax[j] = max_i S[i][j]    carg[j] = smallest i with S[i][j] = cmax[j]
    rsum[i] = sum_j T[rmax[i] - S[i][j]]
    csum[j] = sum_i T[cmax[j] - S[i][j]]

Row ``i`` and column ``j = rarg[i]`` match when ``carg[j] = i``. The
confidence is ``conf = (recip(rsum[i]) * recip(csum[j])) >> 16``
(16 bits unsigned).

Candidates arrive in order of ``i``. The selector keeps the 64 with the
highest confidence. A candidate displaces an entry only when its
confidence is strictly greater, so among equal confidences the earlier
candidate stays ahead, and when the list is full a candidate equal to the
last entry is dropped. Matches leave in descending confidence, equal
confidences in arrival order.

A frame with ``nA = 0`` or ``nB = 0`` computes nothing and sends only its
status beat, with zero matches.

Input packets
-------------

Every packet is a header beat followed by its payload. Byte ``k`` of a beat
is ``s_axis_tdata[8k+7:8k]``, and multi-byte fields are little-endian.

Header beat:

=======  ==============================================================
Bytes    Field
=======  ==============================================================
0        type: 1 configuration, 2 descriptors A, 3 descriptors B,
         4 weights
1        block index (descriptor packets), otherwise 0 and ignored
2..3     payload length in beats
4..15    reserved, 0
=======  ==============================================================

Configuration payload (1 beat):

=======  ==============================================================
Bytes    Field
=======  ==============================================================
0..1     nA, 0 to 256
2..3     nB, 0 to 256
4..7     weight byte count, must equal 317,248
8..11    attention shift of layers 0 to 3 (0 to 15 each)
12..13   score multiplier ``m_score``
14       score shift ``s_score`` (0 to 47)
15       reserved
=======  ==============================================================

Descriptor packet: block ``b`` holds keypoints ``32b`` to ``32b + 31`` of
one image, 128 payload beats. Beat ``2d`` carries byte ``d`` of keypoints
``32b`` to ``32b + 15`` (keypoint order, lowest in byte 0), and beat
``2d + 1`` carries byte ``d`` of keypoints ``32b + 16`` to ``32b + 31``.
A pair of beats is thus one 32-byte word of X^T. Image I sends blocks 0 to
``ceil(nI / 32) - 1`` in order. Bytes of keypoints at or beyond ``nI`` in
the last block are ignored.

Weight packets carry the weight stream in order of use, any whole number
of beats each. The frame's total is 317,248 bytes.

Weight records
--------------

The weight stream is a sequence of records, one for each use of a matrix.
A record for a matrix of R output rows and C inputs is::

    word 0:           bytes 0..1 multiplier m, byte 2 shift s (bits 5:0
                      used), rest 0 and ignored
    for each group g of 8 rows (g = 0 .. R/8 - 1):
        one word:     bias of rows 8g .. 8g+7, INT32 each
        8 * C bytes:  rows 8g .. 8g+7, each W[o][0..C-1]

A word is 32 bytes, so a record is ``32 + 4R + R*C`` bytes.

==========  ====  ====  ======  ================
Matrix      R     C     Bytes   Used for
==========  ====  ====  ======  ================
Wq, Wk, Wv  64    64    4,384   projections
W1          128   128   16,928  feed-forward in
W2          64    128   8,480   feed-forward out
Wf          64    64    4,384   final projection
==========  ====  ====  ======  ================

Order of use. In a self layer, for image A and then image B: Wq, Wk, Wv,
W1, W2. In a cross layer: Wk, Wv, Wq (image B), Wq (image A), Wk, Wv
(image A), W1, W2 (image A), W1, W2 (image B). After layer 3: Wf (image A),
Wf (image B). Each record is named by the image whose state its pass reads,
so the first Wk and Wv of a cross layer project X_B into the keys and
values that image A's queries attend to. That is 42 records and 317,248
bytes. The model reads the
records in this order, so a host that sends different values for the two
uses of a layer's matrix gets what it sent.

Output beats
------------

=============  ==========================================================
Beat           Bits
=============  ==========================================================
match          [15:0] conf, [23:16] i (index in A), [31:24] j (index in
               B), [62:32] 0, [63] 0
status         [7:0] number of matches, [15:8] error flags,
               [24:16] nA, [33:25] nB, [47:34] 0, [62:48] frame number,
               [63] 1. Always the last beat of the packet (tlast).
=============  ==========================================================

Error flags: bit 0 short packet, bit 1 long packet, bit 2 unexpected
packet, bit 3 bad configuration, bit 4 aborted by a compute reset. The
frame number counts status beats modulo 2**15 from 0 after a fabric reset.
