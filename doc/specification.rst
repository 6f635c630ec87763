=====================================
Ebinor-KPM keypoint matcher
=====================================

Ebinor-KPM pairs keypoints between two camera frames, or between a frame
and the map, for the tracking pipeline of an AR headset vision SoC. Each
image brings up to 256 keypoints as 64-byte INT8 descriptors, with position
already encoded upstream. The descriptors pass four attention layers (self,
cross, self, cross), each followed by a feed-forward stage, and a final
projection. A dual softmax over the 256 x 256 score matrix and a
mutual-maximum check then give up to 64 matches, which leave for the pose
solver in confidence order.

The block is implemented on ASAP7. Compute runs at 1 GHz on ``core_clk``
and both streams run at 400 MHz on ``fabric_clk``. The top level
``kpm_top`` contains eight copies of one hardened tile (``kpm_tile``), 18
single-port memories (``fakeram7_256x256``, 256 words of 256 bits), the
feeders between memories and tiles, the reduction across tiles,
post-processing, the sequencer, the match selector and both stream
interfaces. The Python model in ``model/`` gives every output bit, and the
RTL must match it exactly.

This document is the specification of the block, with its floorplan and
clocking. What is seen at the ports is specified in the Interface document,
and the chip-level view is in the Integration notes.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 37 37

   * - Target
     - Value
   * - Compute clock (``core_clk``)
     - 1 GHz at SS, 0.63 V, 100 C
   * - Fabric clock (``fabric_clk``)
     - 400 MHz, asynchronous to ``core_clk``
   * - Clock uncertainty, setup
     - 40 ps ``core_clk``, 75 ps
       ``fabric_clk``
   * - Clock uncertainty, hold
     - 8 ps, met at SS and FF
   * - Modes
     - functional (``func``), scan shift at
       100 MHz (``shift``)
   * - Frame pair
     - at most 720,000 ``core_clk`` cycles
       at LANES = 32, 1,440,000 at 16
   * - Score-buffer read to column-sum
       register
     - at most 7 cycles
   * - Tile outline
     - 2:1 rectangle, 62% starting
       utilization, pins on one long edge,
       routing on M1 to M6
   * - Top outline
     - 1.3:1 rectangle, both streams on the
       west edge, signals on M1 to M7, power
       on M8 and M9, channels between tiles
       at most 10 um
   * - Threshold voltage mix
     - SLVT at most 35% of cells, LVT
       unrestricted
   * - Static IR drop
     - 3% per rail in total, 1% in the tile
       and 2% at the top
   * - Planned size
     - tile 26,000 cells, top about 90,000
       cells after its first synthesis;
       twice that is the bar
   * - Outline at RTL freeze
     - tile 135.216 x 67.500 um (at most
       9,128 um2), top 584.064 x 449.280 um
       (at most 262,409 um2)

The accumulate loop must meet setup in every lane without a timing
exception. Every run of the flow reports the worst slack of that loop over
all lanes and the SLVT share.

Data flow
=========

N is 256 keypoints per image and D is 64 features. The layer state X of
an image is N x D bytes, and the descriptors are its first value.

==============  ===============================================  ============
Step            Operation                                        Weights
==============  ===============================================  ============
Projections     Q = X Wq, K = X' Wk, V = X' Wv, where X' is the  64 x 64
                same image in a self layer and the other image
                in a cross layer
Scores          S = Q K^T, scaled by the layer's right shift
Softmax         row maximum, exponent table, row sum in 24
                bits, probability bytes P
Message         M = requant(P V) with the reciprocal of the row
                sum as multiplier
Feed-forward    H = GELU(requant(W1 [X; M])), then               128 x 128,
                X = sat(X + requant(W2 H))                       64 x 128
Final           F = Wf X for both images, score matrix           64 x 64
                requant(F_A F_B^T)
Dual softmax    row and column maxima and exponent sums,
                mutual maximum, confidence
Selection       64 best matches by confidence, ties in arrival
                order
==============  ===============================================  ============

The value projection carries the attention output projection folded into
Wv. Every table, scale and rounding point is given in the chapter
*Arithmetic and formats* below.

Lane engine
-----------

Every pass has the same form. Lane ``j`` holds one keypoint, one key or
one score column. In each cycle it multiplies its own byte of a 2,048-bit
lane row by a second operand, which is either a broadcast byte shared by
all 256 lanes or a byte held in the lane, and adds the product into its
32-bit saturating accumulator. A matrix pass thus gives one output row
over all 256 lanes every K cycles (K is the contraction length). Results
come out feature-major, which is the layout that the next pass reads as
lane rows, so no transpose is needed.

.. list-table::
   :header-rows: 1
   :widths: 22 24 16 24

   * - Pass
     - Lane row
     - Second operand
     - Result
   * - Projection,
       feed-forward
     - one feature of all 256
       keypoints (X^T,
       [X; M]^T, H^T)
     - weight byte,
       broadcast
     - one output feature of
       all keypoints every K
       cycles
   * - Scores
     - one feature of all 256
       keys (K^T)
     - query byte
       q_i[d],
       broadcast
     - score row i every 64
       cycles
   * - Softmax of row i
     - held score of each key
     - none
     - tile and top maximum,
       then exponents and
       their sum
   * - Message
     - P row i of a block of 32
       queries
     - v_j[d], held in
       lane j
     - m_i[d], one value a
       cycle, summed over lanes
   * - Normalisation, read 1
     - score row i
     - none
     - column maximum and its
       row in each lane, row
       maximum and its column
       by reduction
   * - Normalisation, read 2
     - score row i
     - none
     - column exponent sums,
       one score per column
       per cycle
   * - Normalisation, read 3
     - score row i
     - ``rmax_data`` of
       row i
     - row exponent sums by
       reduction

A running sum cannot be rescaled when its maximum rises, because the
accumulate loop has no multiplier. Every softmax therefore finds its
maximum before it takes any exponent, and the final normalisation reads
the stored score matrix three times. The mutual-maximum check and the
confidence use the maxima and sums that these three reads leave.

Attention runs in blocks of 32 queries. For a block, the scores and the
softmax of 32 rows are computed (32 x 64 cycles) and their P rows are
written into the lane memories. Then, for each feature ``d``, the lanes load
``v_j[d]`` once and take the 32 P rows in turn, so ``m_i[d]`` comes out for
every ``i`` of the block, one value a cycle (64 x 33 cycles). Every 32
values form one 256-bit word of M^T.

.. include:: formats.rst

.. include:: tile.rst

.. include:: units.rst

Lanes and match selector
========================

Besides the units above, ``kpm_tile`` contains one ``kpm_lane`` per lane
(multiply, accumulate, score register, exponent table, running maximum).

The match selector (``kpm_match``) is a sorted insertion list of 64 cells,
as described in *Sort Faster With FPGAs* (sections "Signals for Parallel
Sorting" and "Behold–a Sorting Cell"). Each cell compares the candidate
with its own entry in the same cycle, and the list drains from its head.
A cell takes the candidate only when the candidate is strictly greater,
which keeps equal confidences in arrival order. *A Fast Tagged Sorter Used
in 100/10 Mbps Routers* (section 2.1, "Ensured FIFO ordering") obtains the
same order with a tag bit, and the strict comparison gives it here without
one.

Pipeline and latencies
======================

Score-buffer read to column sum
-------------------------------

The second normalisation read must bring each stored score to the column
sum register within 7 cycles. The latency is counted in clock edges after
the edge at which the lane memory samples the read address, up to the edge
that loads the score's term into ``acc``. The RTL gives 5 cycles, 2 under
the limit:

====  ===============================  ======================================
Edge  Register loaded                  Content
====  ===============================  ======================================
0     ``u_kv<t>`` samples the address  the score word on ``rd_out``
1     ``lane_row`` in ``kpm_feeder``   all eight words, in the spine
2     ``lane_s1`` in ``kpm_tile``      the slot's half, at the tile input
3     ``operand`` in ``kpm_lane``      the lane's score byte ``a``
4     ``addend`` in ``kpm_lane``       ``T[clamp(cmax - a)]``
5     ``acc`` in ``kpm_lane``          the column sum
====  ===============================  ======================================

Note that the path holds six registers, the macro's own among them, so a
count of registers rather than of cycles gives six. Edges 2 to 5 are the
tile's ``TILE_ACC_LAT`` of 3 cycles (``kpm_pkg``), and the memory read and
the spine register add 2. If the lane memory bus over the tile and the
spine do not close in one cycle, you can add one spine register, which
gives 6.

An assertion at the end of ``kpm_top`` holds the whole path in every lane
of the eight tiles. Each COLSUM at a tile's pins must load ``acc`` 3 edges
later with the term of the score that its ``u_kv`` read 5 edges before
that, and no COLSUM term may load at another edge. The assertion reaches
the lanes by hierarchical names, so only Verilator reads it: the top's
synthesis takes the tile from its Liberty view. It runs in every top
testbench run, and ``tests/equiv/score_latency.sh`` (``make
score-latency``) runs it on the workload frame and then sees it fire with
a second lane-row register. If you change the path, change
``SCORE_LATENCY`` in ``kpm_top`` with it. Above the limit of 7 the
assertion fails at time 0.

Row softmax
-----------

For an attention row, SCOREMAX stands at the tile pins in cycle t and
``red_max`` reaches the pins at t + 5 (*Tile*, Latency). ``kpm_reduce``
adds 2 cycles, and one spine register returns the maximum on
``rmax_data`` with SOFTMAX at about t + 8. The tile sum then reaches
``kpm_reduce`` at t + 13 and the row sum is ready at about t + 15. The
reciprocal adds ``RECIP_LAT`` cycles (``kpm_pkg``, under 20), so the row's
scale is ready within 35 cycles, hidden behind the 64 cycles of the next
row's scores.

The reduction trees span about 400 um of spine, so ``kpm_reduce`` is
registered after its first level (the two tiles of a column) and at the
root. Three compare-select levels with wire, clock-to-output, setup and
derate do not fit one cycle at the slow corner.

Memories
========

All 18 memories are ``fakeram7_256x256``, single-port, 256 words of 256
bits, behind ``kpm_sram``.

.. list-table::
   :header-rows: 1
   :widths: 16 37 22

   * - Instances
     - Contents
     - Word layout
   * - u_kv0 to u_kv7
       (lane memories,
       one per tile)
     - K^T and V^T of both images during
       attention, lane-row copies for
       projections and feed-forward (X^T,
       M^T, H^T), P blocks, then the score
       matrix (one 32-column slice a tile)
     - the 32 bytes of that
       tile's lanes for one
       row (lane k in byte k)
   * - u_ds0 to u_ds3
       (state)
     - descriptors, then the layer state
       X^T of both images
     - feature-major, 64 rows
       x 8 words per image
   * - u_qm0 to u_qm3
       (query)
     - Q^T of both images, overwritten in
       place by M^T as each block completes,
       then the final descriptors of image A
     - feature-major, 64 rows
       x 8 words per image
   * - u_wm0, u_wm1
       (weights)
     - 16 KB weight ring, weights, biases
       and requantization words in order of
       use
     - 32 weight bytes a word

A feature row of one image is 256 bytes, or 8 words. The state and query
memories hold 2 images x 64 rows x 8 words = 1,024 words each group, and a
row is spread over the four memories of its group, so a row copy moves
1,024 bits a cycle and takes two cycles. Only the lane memories can
deliver a 2,048-bit row in one cycle, so every lane row is copied into
them before its pass.

Note the following rules when you schedule memory traffic:

* The macro's read data is undefined after any cycle without a read.
  ``kpm_feeder`` registers every word that it uses for more than one cycle
  (a weight word serves 32 broadcast bytes).
* A write into a memory that a pass is reading takes one cycle out of that
  pass. A pass writes at most one word in 32 cycles into the memory it
  reads.
* The macro has no write mask, so every write is a whole word, assembled
  in ``kpm_feeder``.
* A word from the input stream is written from the input pair registers,
  which load at the edge that ends the pair's second beat. The memory
  samples it three edges later (sequencer command register, feeder drive
  register, memory), and the parser takes no beat while the write is
  pending nor in the cycle after its acknowledge. The functional
  constraints therefore give the paths from the pair registers to the
  state and weight memories' write data three cycles, with their hold
  check at the launch edge. An assertion in ``kpm_feeder`` holds the
  rule in the top bench (``make pair-hold``, which also sees it fire when
  the parser takes a beat one cycle early). Pair registers feed all six of
  those memories, which stand at the die's corners and its centre, so one
  cycle cannot carry a pair to the farthest of them.

In a cross layer the order is: X_B^T into the lane memories, then K_B, V_B
and Q_B. X_A^T then overwrites X_B^T, Q_A is computed, and attention of A
runs. K_A and V_A overwrite K_B and V_B, attention of B runs, then the
feed-forward of A and of B. Image B needs X_B^T copied into the lane
memories a second time for its feed-forward stage. In this order the lane
memories never hold more than their 256 words per tile. The score matrix
needs all 256 words, so rows 192 to 255 are staged in the query memories
while F_B^T still occupies those words, and are copied afterwards.

Cycle budget
============

The budget below counts ``core_clk`` cycles of one frame pair at 256 and
256 keypoints. Pass counts scale by 32 / LANES. LANES may be 16 or 32,
because the keypoint-to-lane mapping needs a power of two, and at 16 a
tile takes each lane-memory word in two halves.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15

   * - Work
     - LANES = 32
     - LANES = 16
   * - Projections Q, K, V, per image and layer
     - 3 x 64 x 64 =
       12,288
     - 24,576
   * - Attention, 8 blocks, per image and layer
     - 8 x (2,048 +
       2,112) = 33,280
     - 66,560
   * - Feed-forward, per image and layer
     - 128 x 128 + 64
       x 128 = 24,576
     - 49,152
   * - Copies into lane memories, per image and
       layer
     - 256 (320 for
       image B of a
       cross layer)
     - 512 (640)
   * - Four layers, two images
     - 8 x 70,400 + 2
       x 64 = 563,328
     - 1,126,656
   * - Final projection (2 x 4,096), score matrix
       (256 x 64), three normalisation reads (about
       800), copies and list drain (about 1,200)
     - 26,600
     - 53,200
   * - Descriptor load, 2,064 beats at 2.5 ns
     - 5,160
     - 5,160
   * - Write stalls, pipeline fill and drain
       (allowance)
     - 7,000
     - 14,000
   * - Frame pair
     - 602,100
     - 1,199,000
   * - Limit
     - 720,000
     - 1,440,000

The margin is about 16% at either LANES value. Even if every pass lost
one cycle in 32 to writes (18,400 cycles), the frame would stay under
614,000 cycles. The measured figure replaces this table as soon as it
exists. It is ``frame_cycles`` of the workload run, the ``core_clk``
cycles from the first descriptor beat accepted on the input stream to the
status beat accepted on the output stream, with ``m_axis_tready`` held
high.

LANES is chosen after the first synthesis of ``kpm_tile`` at both values,
as whichever gives a cell count nearer 26,000. ``kpm_top`` is built at
LANES = 16. Its feeder, reduction and tiles take no LANES parameter from
it, so its own LANES parameter accepts 16 only, and any other value stops
elaboration with an error.

Weight stream
=============

The weights arrive in the input stream, in order of use, once for each
image. The record sizes follow from *Arithmetic and formats* (Weight
records):

.. list-table::
   :header-rows: 1
   :widths: 45 8 12

   * - Use
     - Records
     - Bytes
   * - One image, one layer: 3 x 4,384 + 16,928 +
       8,480
     - 5
     - 38,560
   * - Four layers, two images
     - 40
     - 308,480
   * - Final projection, two images: 2 x 4,384
     - 2
     - 8,768
   * - Frame pair
     - 42
     - 317,248

That is 19,828 beats of 16 bytes. The input stream carries 16 bytes at
400 MHz, which is 6.4 GB/s or 6.4 bytes per ``core_clk`` cycle. The
weights therefore take 49,570 ``core_clk`` cycles of stream time, 8% of
the frame. The fastest consumer is a 64 x 64 projection, which uses a
4,384-byte record in 4,096 cycles (1.07 bytes a cycle, 17% of the
stream). The 16 KB ring (``u_wm0`` and ``u_wm1``, 2 x 256 x 32 bytes)
refills six times faster than any pass drains it, so the sequencer stalls
only when the source falls behind.

.. include:: frames.rst

Clocks and reset sequencing
===========================

==============  ========  ==================  ===============================
Clock           Period    Uncertainty,        Domain
                          setup / hold
==============  ========  ==================  ===============================
``core_clk``    1.0 ns    40 / 8 ps           tiles, memories, all compute
``fabric_clk``  2.5 ns    75 / 8 ps           stream interfaces, FIFO ends
==============  ========  ==================  ===============================

The clocks are asynchronous. Only the input and output FIFOs cross between
them, with Gray-coded pointers through two-stage synchronizers
(``kpm_sync``) and data held in the FIFO. Clock gates are ICG cells behind
``kpm_icg``. The top's clock tree is balanced against the tile's insertion delay,
which it takes from the tile's timing view.

Each reset is asserted asynchronously into its own synchronizer and is
released through it. The synchronized ``core_rst_n`` is a request to the
fabric side, not yet the compute reset. Every other flip-flop has a
synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset.

Both resets together act as ``fabric_rst_n`` alone. They may be released
in either order, and the block leaves reset after the later release.

Minimum reset length
--------------------

The minimum length of either reset is 16 ``fabric_clk`` cycles (40 ns)
with both clocks running. The longest sequence that the reset must cover
is a compute reset alone, because the fabric side must close the input
before the compute domain enters reset. ``kpm_axis_in`` runs it as a
handshake of one request and one acknowledge:

.. list-table::
   :header-rows: 1
   :widths: 53 22

   * - Step
     - Budget
   * - ``core_rst_n`` request through a two-stage
       synchronizer into the fabric domain, with up to one
       cycle of phase
     - 3 fabric cycles
   * - Handshake leaves the running state and
       ``s_axis_tready`` falls at the same edge
     - 1 fabric cycle
   * - Hold through a two-stage synchronizer into the
       compute domain (3), compute reset register (1) and
       acknowledge register (1)
     - 5 core cycles, within
       2 fabric cycles
   * - Acknowledge through a two-stage synchronizer into the
       fabric domain
     - 3 fabric cycles
   * - Handshake enters its hold state and resets the input
       FIFO write end
     - 1 fabric cycle
   * - Total
     - 10 fabric cycles

The 16 cycles leave 6 fabric cycles of margin. A ``fabric_rst_n`` lowers
``s_axis_tready`` and ``m_axis_tvalid`` as soon as it is asserted and
needs only the last three steps. The release runs the same stages in the
opposite direction, so ``s_axis_tready`` rises about 11 fabric cycles
after the later release, within the 16 that the Interface document
allows. These reset figures hold at the rated clocks, 1 GHz and 400 MHz.

Floorplan
=========

Tile outline
------------

The tile outline is derived from its cell area at 62% utilization:

.. code-block:: text

   core area  = cells x average cell area / 0.62
   width      = sqrt(2 x core area), height = width / 2,
                height rounded up to whole rows of 0.27 um

The plan's estimate is 26,000 cells at about 0.15 um2 each. A lane has
about 150 flip-flops, which makes scan flip-flops about half of the tile's
area, so the average cell is nearer 0.15 um2 than 0.13 um2. That gives
3,900 um2 of cells, 6,290 um2 of core and an outline of about 112 x 56 um
(208 rows). These figures are the plan's estimate. The outline is set
from the cell area of the first synthesis with scan flip-flops, and the
measured figure replaces this one in the run record. If the lanes
synthesize to 45,000 cells, the same formula gives about 148 x 74 um.

The 32 lanes stand as columns in pin order, so that byte k of
``lane_data`` enters above lane k. The trees, control decode and drain run
in a strip along the pin edge, with the broadcast and control pins at its
middle. The tile has 388 signal pins, all on the long edge that faces the
spine, on M5. Its supply straps run on M5 and M6, and it is pinned on M6.

Top outline
-----------

The top's width follows from four tile widths, three channels and two
edge margins, and its height from the 1.3:1 ratio:

.. code-block:: text

   width  = 4 x 112 + 3 x 10 + 2 x 6 = 490 um
   height = 490 / 1.3              = 377 um

Four tiles stand in a row on each side of a horizontal buffer spine that
runs from the west edge to the east edge. Each row faces the spine with
its pin edge, and the north row is mirrored. Tile ``t`` stands in column
``t mod 4`` from the west, tiles 0 to 3 in the south row and 4 to 7 in the
north row. The channels between tiles are plain and at most 10 um wide.

Two memory bands of nine memories each run along the north and south die
edges, outside the tile rows. The macro is 33.25 x 84 um, with all of its
signal pins on M4 along one 84 um edge, so each memory stands upright with
its pin edge facing west, except ``u_kv1`` and ``u_kv5``, which are
mirrored so that their pin edges face east. The nine columns are spaced
evenly over the width inside the margins, at (584.064 - 2 x 8.64) / 9 =
62.98 um, which leaves 29.7 um between neighbours, so every pin side has
at least its 15 um clearance. Each lane memory stands directly outside its
own tile, and the state, query and weight memories fill the slots between
them.

A lane memory's bus crosses its tile's pin edge beside the memory's pin
side. Over most of its edge the tile's pins stand in groups of eight at
0.144 um, one group every 8 um, but from tile x 56 to 80 um, where the
control, broadcast and reduction pins stand, 152 pins fill the 24 um at
that pitch, and each is reached from M7.
Facing west, ``u_kv1`` and ``u_kv5`` would have their pin sides at tile x
74.8 um, and their buses would cross the pin edge over that cluster; run k
of the rebuild left 69 of its 81 routing markers there. Mirrored, their pin
sides stand at tile x 108.2 um. The other lane memories' pin sides stand
at tile x 92.6 um (``u_kv0``, ``u_kv4``), 56.9 um (``u_kv2``, ``u_kv6``)
and 39.1 um (``u_kv3``, ``u_kv7``), with their buses to the west of them.

In height, the two bands (2 x 84 um), the two tile rows (2 x 67.5 um), the
edge margins (2 x 8.64 um) and a 10.8 um band gap between each band and
its tile row leave 107.4 um for the spine. The lane memory buses (256 bits
read and 256 bits write) run north and south on M7 over their own tile,
which routes only up to M6, to the lane-row and write-assembly registers in
the spine under that tile's pin span. The 523 signal pins of a lane memory
take about 30% of the 1,750 M7 tracks over a tile, and all 18 memories
together send 4,707 nets across each tile row. The streams, the FIFOs and
the packet parser sit at the spine's west end, next to the stream pins,
and the match selector sits at its east end. All top ports are on the west
edge.

The measured outline is 584.064 x 449.280 um, from the tile's measured
outline of 135.216 x 67.500 um, channels of 8.64 um and margins of
8.64 um.

Standard-cell rows
------------------

Cells stand in three places: the spine, each memory's pin side and the
two band gaps. The rows on a memory's pin side cover the memory's full
height, 1 um clear of the memory, and the band-gap rows run the width of
the die. They hold each memory's clock buffer and its hold buffers, and the
placer may move a memory's address and data registers there, within a few
um of the pins. The tile rows, with their channels and edge margins, have
no rows, so the channels stay plain. The floorplan check holds these rows
and fails a floorplan that lacks them.

A register placed at a memory does not change a latency, because every
register is the RTL's own. The score-buffer read to column-sum latency
stays at 5 cycles against the 7 allowed (Pipeline and latencies). The
tile testbench's latency probe checks the tile's 3, and the assertion in
``kpm_top`` checks the whole path, the memory read and the spine register
included.

The broadcast register ``u_feeder/bcast_data`` is the one register with a
fixed place. It ORs one byte from each of the five broadcast sources,
which lie in the memory bands and the spine, and it feeds all eight
tiles, so its best place is the middle of the spine. Left to the placer,
its bits lay up to 300 um from there and setup missed by 125 ps after the
tree. Before global placement the eight bits are therefore fixed on legal
sites in the two rows nearest the middle of the spine, four in each
(``flow/kpm_top/place_pre.tcl``), and the placer builds the OR tree
towards them.

The tile's view obstructs M1 to M6 with only its pins open. The global
router closes the top routing layer over a block that obstructs the layer
below it, which would close M7 over every tile. The top's router therefore
takes M8 into its layer range at no capacity, so that M7 is not its top
layer, and no route can use M8. The global router also halves M7 over a
block whose view obstructs M6, although the detailed router sees every
M7 track there. The top's flow therefore reads a copy of the tile's view
without its M6 obstruction (``kpm_tile.route.lef``), and the top's
floorplan puts the same 25 rectangles over each tile as routing
obstructions; the hand-off view keeps them. Once the global route is
written, the rectangles return to the tile's own view in the database and
the floorplan's copies are removed, so that the routed layout holds the
hand-off view (``flow/kpm_top/tile_view.tcl``). M7 is not derated, since no
cell pin needs room on it, and M2 to M6 keep 15% for pin access
(``flow/kpm_top/grt.tcl``).

Clock tree
----------

The top's tree is built by the tree builder from the sinks below, with
hooks before and after it:

==========================  ===============================================
Sink                        How it is balanced
==========================  ===============================================
Tile clock pins             macro sinks, each with the tile's own insertion
                            delay (213 ps at SS) taken from its timing view
Memory clock pins           each driven by a buffer of its own in the
                            memory's pin-side rows, whose input is a sink
                            of the tree
Free-running registers      register sinks of the tree
Gated registers             below their clock gate; a gate whose registers
                            span more than 30 um, or lie on both sides of
                            a tile row, is cloned, each clone at the
                            center of a group of at most 30 um (165
                            gated groups in trial n21,
                            ``runs/top_rebuild.rst``)
==========================  ===============================================

The tree builder places the tile pins, the memory buffers and the clock
gates on one tree, which it delays to match the register tree. A tile's
registers then arrive with the top's registers, and a memory arrives one
buffer after them.

The tree builder can leave a register on a branch net, beside the leaf
buffers that the net drives, where it arrives about 40 ps early with a
slow edge (66.9 ps at TT in trial n22). Each such register is moved to a
leaf below its own branch within 30 um of the leaf's buffer, or else gets
a buffer of its own (``flow/kpm_top/clock_branch_sinks.tcl``), and the
flow stops if one remains.

Two steps follow the tree, ahead of the flow's repair. The memories are
clocked ahead of the registers that write them. A memory input needs
50 ps of hold at every corner, and the feeder's word registers drive the
write data from their outputs (25 ps at FF), so with the 8 ps hold
uncertainty a memory clocked with its writers misses hold by about 35 ps
less its wire. The read side can take the opposite skew, since data
leaves a memory 218 ps after its clock. Delay buffers are therefore
taken out of each memory's branch until the memory leads by its input
hold slack plus 15 ps, as far as its setup slack at the inputs and its
hold slack at the outputs allow with 30 ps to spare. The scan chains are
then threaded again clock leaf by clock leaf, so that a shift path joins
two registers of one leaf wherever it can. Hold repair may use the delay
cells HB1xp67 to HB4xp67.

Hold sets the skew target. At FF a scan flip-flop's clock-to-output is
25 ps and its hold time 2 ps, so with the 8 ps hold uncertainty a direct
path from one register to the next meets hold with up to 15 ps of skew,
and a path through two gates or more (each at least about 8 ps at FF) with
up to about 30 ps. Sign-off applies 5% variation to the clock paths that
two registers do not share. At the tile boundary that is the whole
insertion delay, about 2 x 107 ps at FF, which takes another 11 ps. The
target is therefore at most 30 ps at FF between the mean arrivals of the
groups that exchange data (the top's free-running registers, its gated
registers, the memory clock pins and each tile's registers), and at most
15 ps within a leaf cluster. The target bounds the number of hold
buffers, and hold repair closes what it leaves. Clock slew must be at
most 60 ps at TT on every clock pin.

Power
=====

The supply is 0.7 V nominal and 0.63 V at the slow corner. The static IR
drop limit of 3% per rail is split between the levels, because their
drops add. The shares are percent of the supply of the corner analysed,
and the mV figures below are at 0.7 V:

===========  =======  =====================  ==============================
Level        Share    At 0.7 V               Path
===========  =======  =====================  ==============================
kpm_tile     1%       7 mV                   tile M6 supply pins to every
                                             cell
kpm_top      2%       14 mV                  M9 feed points to the tile
                                             pins, memory pins and top cells
===========  =======  =====================  ==============================

The tile's grid is M1 and M2 rails with M5 and M6 straps, pinned on M6.

The top's grid is built as follows:

==========  =============================================================
Layer       Shapes
==========  =============================================================
M1, M2      rails on every row
M5          straps 0.12 um wide every 5.4 um over the rows
M6          strap pairs 0.288 um wide every 5.4 um over the spine
M7          strap pairs 0.544 um wide every 43.2 um over each tile, one
            pair on the tile's center line, to the tile's M6 pins
M8          straps 1.6 um wide every 5.4 um over the whole die outside
            the spine, stopping 2 um short of it
M9          straps 1.6 um wide every 5.4 um over the whole die, the supply
            pins
==========  =============================================================

The rails end on M5, and the spine's M6 straps stack to M9. A stack from
the rails straight to M9 leaves bent M5 pads and V6 cuts closer than
45 nm, which the rule deck rejects. Every V6 array uses a cut pitch of
0.078 um or 0.114 um for the same reason. The memory rows reach M8 through
their M5 straps. Each memory's M4 rails reach M8 through short M5 straps
over the memory, with stacks of at most six rows, because a taller stack
leaves an M6 pad over the deck's 640 nm limit. M8 stops short of the
spine, where the M6 stacks pass through it. The top is fed at points on
its M9 straps every 50 um, which stand in for the SoC grid.

In the top's IR analysis each memory draws 5 mW, as if read every cycle
(90 mW for 18), and each tile's supply pins draw the power measured in
that tile's own workload run. The M7 pairs over a tile take 2 x 0.544 um
of every 43.2 um, about 5% of the lane memory buses' tracks.

Scan and test
=============

==========  ========  ========================================================
Mode        SDC name  Timing
==========  ========  ========================================================
functional  func      both clocks at their periods, ``scan_en`` and
                      ``test_mode`` at 0
shift       shift     both clocks at 10 ns (100 MHz), ``scan_en`` and
                      ``test_mode`` at 1
==========  ========  ========================================================

Scan flip-flops (SDFH) replace the plain ones after synthesis. Chains stay
inside one clock domain. Each tile has four chains and its own scan ports,
and the top concatenates them with its own segments. ``test_mode`` forces
every clock gate open through the ICG test enable, so a capture cycle
clocks the gated registers whatever their enable holds, and a stuck-at
fault on a gate's enable input is not observed by scan.
