Top testbench run time
======================

``signoff run signoff/kpm_top.toml --only lock,design,bench`` passed with
twelve runs of ``tb/kpm_top_tb.sv``, but they simulated 24.6 million
``core_clk`` cycles, 575 s at about 43,000 cycles a second::

    PASS  bench        16 of 16 items passed, 206 s
            note: the runs took 575 s in all; over 40 s makes gatesim and mutants slow

Nearly all of that time is frame computation. The projections and the
feed-forward passes use all 256 lanes whatever the keypoint counts, so a
frame that computes takes about 695,000 cycles at 32 keypoints or fewer in
each image, 730,000 with 33 in one image and 1,218,580 at 256 and 256. The
descriptor load and the weight stream take 50,000 cycles of a frame and
run alongside the passes. The twelve runs computed 31 frames, ten of them
good frames that followed a fault, a reset or an empty frame and served
nothing else. Every error frame also streamed the rest of its 20,000
beats to be dropped, 50,000 cycles at full rate and 130,000 at 62% input
gaps.

The runs now share their frames. Each good frame after a fault is one of
the frames that another purpose needs (equal scores at 32 and 33 keys,
equal confidences, keypoint counts of 1, 31, 32 and 33, the column
maximum), and an error frame ends one packet after the failing one. The
three reset runs each cut three frames on the output stream, one of them
an empty frame cut at its status beat, which carries the output
packet-open bit exactly as the last beat of a longer packet does. The
weights run that ends frames early also plays the empty-image frames and
the column maximum frame, and the other weights run applies the input
gaps and output backpressure. Seven runs remain:

==========================================  ==================================  ===========  ========
Run                                         Frames that compute                 Cycles       Wall (s)
==========================================  ==================================  ===========  ========
``test=workload``                           256+256                             1,223,658    20.5
``test=back_to_back``                       256+256, 33+31                      1,953,335    33.2
``test=resets,reset=core,seed=1``           33+1 and 31+32 cut, 1+33            2,244,860    36.9
``test=resets,reset=fabric,seed=2``         1+33 and 31+32 cut, 33+1            2,247,125    38.6
``test=resets,reset=both,seed=3``           1+33 and 31+32 cut, 32+31           2,178,413    38.4
``test=weights,group=1,seed=4``             33+32, 31+33, 96+204                2,611,900    49.3
``test=weights,group=2``                    33+31                               970,551      17.2
all runs, before                            31 frames                           24,624,539   575
all runs, after                             16 frames                           13,429,842   234
==========================================  ==================================  ===========  ========

The wall times are from ``--only lock,design,bench -j 4`` on a machine
with a load of about 10, and those before from an earlier run, so compare
the cycles::

    PASS  bench        11 of 11 items passed, 107 s
            note: the runs took 234 s in all; over 40 s makes gatesim and mutants slow

The bench still takes about six times the 40 s that ``signoff`` asks
for. The two frames at 256 and 256 alone take 2.4 million cycles, and
every cut or good frame costs at least 695,000, so a shorter bench needs a
shorter frame from the RTL's pass list, not fewer beats.

Stimulus was added for what the previous mutant draw and coverage left
open:

* Each reset run ends with a reset while both streams are idle between
  packets, and the good frame's configuration is offered in the first
  cycle after it. A compute reset must then accept that packet, which an
  input packet-open bit set by every beat would drop.
* Columns 101 and 194 of the first back-to-back frame hold exact copies of
  two unmatched keypoints of image A, so that the column maximum and its
  row of tile 3 lane 5 and tile 6 lane 2 (slot 0) reach the output.
  ``gen_cases.py`` checks that both columns are among the 64 matches.
* ``tests/cases/packets`` has one frame for each header and length rule of
  the parser that no run reached: a configuration of the wrong length, too
  short or one beat long with bad counts, a descriptor block out of order
  or with its header alone, empty and oversized weight packets, and an
  unknown packet type followed by packets with no frame open.
* The column maximum frame gets its weights 2,000 fabric cycles after its
  descriptors, so that the first projection waits on an empty ring, and its
  output is held with nine match beats left, so that the status beat waits
  for room in the output FIFO.

Coverage went from 98.3% of lines and 97.9% of branches to 99.6% and
99.4%. The seven points left cannot be reached from the top's ports: the
accumulator's saturation (a lane adds at most 256 terms of at most
32,768), the byte drain (``kpm_seq_pass`` issues only word drains), a
weight header of length 0 without ``s_axis_tlast`` (the long-packet branch
takes it first), a staging copy from the query memories and the default
arms of two ``case`` statements over codes that the table never holds.

``signoff run signoff/kpm_top.toml --only mutants -j 4`` then took 50.6
minutes, against 79 before::

    all      pass 96.667 % (at least 85), 29 of 30 caught
    control  pass 80 % (at least 70), 16 of 20 caught
    pending/* fail nothing fails under the pending row kpm_top:mutants: remove the row

The column maximum faults of tile 6 lane 2 and tile 3 lane 5 now fail
``back_to_back``, and the input packet-open bit stuck at 1 fails
``resets,reset=core``. The five survivors change no output:

.. list-table::
   :header-rows: 1
   :widths: 42 48

   * - Survivor
     - Why no input reaches it
   * - 9, ``kpm_icg`` test enable stuck at 0
     - only seen with ``test_mode`` at 1, which the
       functional bench holds at 0. ``signoff``
       sets it aside only for an input that
       ``[[inserted]]`` holds, which is ``scan_en``
       alone.
   * - 91, reciprocal start without its phase,
       mode and history terms
     - an extra start in a projection or
       feed-forward row loads nothing into the
       ring, and at the start of an attention pass
       ``half_one`` still holds the last half row of
       the pass before, an even number
   * - 94 and 100, ``drain_bias`` load enable
       inverted or stuck at 1
     - ``capture_bias`` changes at the next half row's
       capture, which comes after the last of the row's
       32 drains (rows of 64 or 128 steps), so
       ``drain_bias`` always equals it
   * - 109 (108 from commit d3e662d), ``cand_ib``
       load enable inverted
     - ``cand_rarg`` changes only at step 4, so the
       value loaded at step 44 equals that of step 45

Each survivor repeats all seven runs, 13.4 million cycles at about 18,000
cycles a second with the mutants compiled in, which is most of the 50
minutes.

Survivors and run time
======================

The four survivors of the control draw change no output, and the proofs
follow. Mutant 9 is now set aside by ``signoff`` itself, because
``[[inserted]]`` holds ``test_mode`` at 0 as well as ``scan_en``::

    note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutant 9, ``kpm_icg`` test enable stuck at 0
--------------------------------------------

The mutant ties the test enable of ``u_feeder.u_recip_gate`` to 0. It is
seen only with ``test_mode`` at 1, and no bench run can judge that from the
specification. The specification defines ``test_mode`` at 1 only in shift
mode, with ``scan_en`` at 1 and the data on the scan chains, which are
stitched after placement. The RTL has no chains (``scan_out`` is tied to 0),
so with ``test_mode`` at 1 the open gates only let the gated registers load
off their schedule. The reciprocal ring, for example, shifts in every cycle
instead of at each load or message sum, and the frame's result is then one
that the specification does not give. The mutant is not proved equivalent,
and it stays unmet at the ports of the RTL.

The ICG test enable is checked where the specification defines it. The
scan shift simulation of the final netlist (``make scan``) shifts patterns
through all five chains with ``test_mode`` and ``scan_en`` at 1, and a gate
whose test enable stayed low would stop every flip-flop behind it while its
functional enable is low.

Mutant 91, reciprocal start without its phase, mode and history terms
---------------------------------------------------------------------

The mutant starts ``kpm_recip`` whenever ``half_one[0]`` is 1 and
``period_phase`` is ``RECIP_PHASE`` (57), in any phase and pass. The
reciprocal has two readers: the feeder's ring, which takes ``recip_q`` at
``recip_done`` while ``set_recip_ring`` is 1 (attention passes), and the
candidate loop, which takes ``recip_q`` at steps 25 and 42 of a row, 17
cycles after its own starts at steps 8 and 25. A start while the unit is
busy restarts it, and 16 busy steps replace every bit of ``quotient``, so a
result depends only on its own start.

An extra start, one that the mutant adds, falls in one of these cycles:

* Outside ``ROWS``, ``period_phase`` is loaded with ``period_last`` (64 or
  128 after the first ``BEGIN``). Only the first cycle after ``ROWS`` holds
  the last count plus one. ``ROWS`` ends by ``phase_done`` at phase 63 in
  every row mode (the tail ends 128, 192 or 193 cycles after the last row
  start, which is phase 63 of a period of 65 or 129 cycles), or at the first
  cycle when there are no rows, where the count wraps to 0. An extra start
  outside ``ROWS`` therefore needs an abort (first cycle of ``FLUSH``), a
  compute reset, or the time between power-up and the first ``BEGIN``, when
  ``period_last`` is not yet set. During a reset the unit's reset wins over
  the start, so ``busy`` and ``done`` stay 0 and ``quotient`` holds.
* In ``ROWS`` of a projection, feed-forward, copy or score pass. Here
  ``set_recip_ring`` is 0. The latest such start is at phase 57 of the last
  period, and its ``done`` comes 17 cycles later, 11 cycles after ``ROWS``
  ends, inside the 25 cycles of ``SETTLE`` that come before the next
  ``BEGIN`` can set ``set_recip_ring``. Such a start loads nothing.
* In ``ROWS`` of an attention block with ``hist_active[1]`` at 0. An
  attention block starts a half row at each of its first 64 period
  boundaries, so ``hist_active[1]`` is 0 only in the first period (P0) and
  in period 65, where ``half_one`` is 64. In P0, ``half_one`` holds the last
  count of the previous ``ROWS`` phase. That is the phase's row count,
  which is odd only in the staging pass of an image A with an odd count
  from 193 to 255, or any count after an abort, a reset or power-up.

No legal start is in flight at any of these cycles, because every legal
reciprocal finishes inside its own phase (the last attention start at phase
57 of P64 is done at phase 9 of P65, and the candidate loop ends after step
45 of its last row). The extra starts therefore never change a legal
result, and the candidate loop, which runs only in ``CAND`` where no extra
start falls, reads the same values. The one exception is an abort inside an
attention block, where an extra start in the first cycle of ``FLUSH`` can
restart a reciprocal that the abort cut short. Its result is pushed in
``FLUSH`` by both designs, for a frame that is abandoned, and it is treated
with the extra entries below.

What remains is an extra entry pushed into the ring, in P1 of an attention
block, in ``FLUSH`` after an abort, or after the first ``BEGIN``. The ring
is read only at ``sum_request``, 12 cycles after a ``MESSAGE`` command, and
every attention block pushes its 32 legal reciprocals (half rows 1, 3, ...,
63, from P3 on) before its ``MESSAGE`` phase with no read in between. After
32 pushes the ring holds exactly those 32 values whatever it held before,
so the extra entry is gone before any read. No output changes.

Mutants 94 and 100, ``drain_bias`` load enable inverted or stuck at 1
---------------------------------------------------------------------

``drain_bias`` reaches an output only as ``req_bias`` of a drain that is not
the first of its row, that is, in a cycle with ``word_request`` high and
``post_first_s[WORD_STAGE]`` and ``sum_request`` low (``kpm_post`` takes
``req_bias`` only with ``req_valid``, and a message sum sends 0). The
original loads ``capture_bias`` at the row's first drain, cycle f. Mutant
100 loads it in every cycle, so it reads ``capture_bias`` of cycle t - 1 at
a later drain t. Mutant 94 loads in every cycle but f, so it reads that of
t - 1, or of f - 1 when t is f + 1. Both equal the original if
``capture_bias`` is constant from f - 1 to the row's last drain.

A command issued by ``kpm_seq_pass`` in cycle s sets
``bias_capture_s[3]`` in cycle s + 4, so the new ``capture_bias`` is seen
from s + 5, and a drain reaches ``WORD_STAGE`` in cycle s + 9. Counted in
``period_phase`` of the row engine:

.. list-table::
   :header-rows: 1
   :widths: 18 32 27

   * - Rows
     - Drains at ``WORD_STAGE``
     - ``capture_bias`` constant
   * - projection, score
       matrix (row k)
     - phases 11 to 42 of P(k+1)
     - phase 4 of P(k+1) to phase
       3 of P(k+2)
   * - attention
       (odd row k)
     - phases 22 to 53, 56 to 64 of
       P(k+1), 0 to 22 of P(k+2)
     - from phase 4 of P1, at 0
       for the whole pass

A capture comes at the last phase of each period with an active row, so
row k's capture is seen from phase 4 of P(k+1) and the next one not before
phase 4 of P(k+2). In an attention pass ``set_scale`` is ``SCALE_UNIT`` and
every capture loads 0. The first drain is at phase 11 or later, so f - 1 is
inside the constant span in both cases. A row's drains are issued in
consecutive cycles, and a reset or an abort stops the sequencer before any
later drain of the row, so no later drain reaches ``WORD_STAGE`` without its
first one. ``drain_bias`` then always equals ``capture_bias`` where it is
read, and neither mutant changes an output.

Mutant 109, ``cand_ib`` load enable inverted
--------------------------------------------

The same mutant is drawn as number 108 from commit d3e662d on, whose
change to ``kpm_feeder`` renumbered the draw; CI at commit 7d08a9e left
survivors 91, 94, 100 and 108, the same four mutants as before.

``cand_ib`` reaches the outputs only through ``candidate`` in
``kpm_match``, which a cell stores only when ``insert`` is high. ``insert``
is ``cand_take`` registered, and ``cand_valid`` is high only in the cycle
after a cycle s with ``phase == CAND`` and ``cand_step == 45``. So only
``cand_ib`` in cycle s + 1 counts. The original gives ``cand_rarg`` of s.
``cand_step`` reaches 45 only by counting up from 44 in ``CAND`` (outside
``CAND`` it is cleared), so in cycle s - 1 the mutant's enable is 1 and
its hold in s gives ``cand_rarg`` of s - 1. ``cand_rarg`` loads only after
step 4, so it is the same in s - 1 and s, and the mutant changes no output.

Bench time
----------

Three things set the time of the top's functional checks in CI. Each
survivor replays all seven runs one after the other, which is 13.4 million
cycles at about 22,000 cycles a second with the mutants compiled in, or
about 10 minutes, whatever ``-j`` is. Each caught mutant replays the runs
shorter than the one that fails it, and then the failing run. And the whole
``bench-top`` target ran after ``bench-tile`` and before the flow targets,
although it needs nothing of theirs::

    PASS  mutants      2 of 2 items passed, 1725 s

The bench now stops at its first error and prints ``BENCH FAIL``
(``+errors=N`` lets a run go on to N errors while debugging). A passing run
plays exactly the frames it did before, and a failing run fails on the same
first error, so no run is weaker. A caught mutant no longer plays the frames
after its first wrong beat. Most mutants that ``weights,group=2`` catches
show it only at the stalled frame's output, near its end, but those caught
in the parser frames (mutants 0, 7, 13, 16, 17 and 92) now stop within
74,000 cycles, where they ran to the end of the run or to the watchdog
before. A case with one expected status
bit flipped (``missing_weights``, frame 0) shows the stop::

    ERROR at 73941000 ns, core cycle 73941: output case missing_weights frame 0 beat 0: expected 1 800000003e210401 got 1 800000003e210400
    top bench: stopped at error 1, simulated 73941000 ns
    BENCH FAIL

``.ci/run`` now starts ``make bench-top`` in the background and runs the
rest of ``make test`` beside it (``make -o bench-top test``). It waits for
both, prints the background log and fails if either failed.

==========================================  ===============  ===============
Measurement                                 Before           After
==========================================  ===============  ===============
``--only bench -j 4``, check                149 s            120 s
``--only bench -j 4``, runs in all          291 s            230 s
``--only mutants -j 4``                     50.6 min         43.7 min
failing runs of the 46 caught mutants       43.0 M cycles    37.0 M cycles
CI, ``bench-top`` against the rest          in series        in parallel
==========================================  ===============  ===============

The bench runs are the same before and after, so their times differ only by
the machine's load. The mutant time before is the
one recorded above, and the cycles before are from the mutant logs of the
last CI run. Of the 43.7 minutes, 2 went to the build, 5 to the runs without
a mutant (each twice, so twice the 2.6 million cycles of
``weights,group=1``), 35 to the mutant runs and 2 to the proofs. The
survivor chains alone took 8 to 10 minutes each, and mutant 9 also replays
all seven runs before it is set aside.

CI itself was not rerun. From the last CI run (the top's checks 29 minutes, the tile's 2
and the flow targets 16), the top's checks now overlap the other 18
minutes, so CI should take about 30 minutes rather than 46. The 20 minute
aim is not met. The floor is a survivor chain of about 10 minutes after the
build and the runs without a mutant, and it falls only with fewer cycles.

No frame was cut. Every compute frame that is left serves a check, each
computes for at least 695,000 cycles, and the workload frame stays whole.
``signoff`` builds the bench with Verilator and no ``--threads`` and takes
no simulator option from the bench, so threads are not available either.
