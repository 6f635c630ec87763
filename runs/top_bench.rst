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

==========================================  ================================================
Survivor                                    Why no input reaches it
==========================================  ================================================
9, ``kpm_icg`` test enable stuck at 0       only seen with ``test_mode`` at 1, which the
                                            functional bench holds at 0. ``signoff``
                                            sets it aside only for an input that
                                            ``[[inserted]]`` holds, which is ``scan_en``
                                            alone.
91, reciprocal start without its phase,     an extra start in a projection or
mode and history terms                      feed-forward row loads nothing into the
                                            ring, and at the start of an attention pass
                                            ``half_one`` still holds the last half row of
                                            the pass before, an even number
94 and 100, ``drain_bias`` load enable      ``capture_bias`` changes at the next half row's
inverted or stuck at 1                      capture, which comes after the last of the row's
                                            32 drains (rows of 64 or 128 steps), so
                                            ``drain_bias`` always equals it
109, ``cand_ib`` load enable inverted       ``cand_rarg`` changes only at step 4, so the
                                            value loaded at step 44 equals that of step 45
==========================================  ================================================

Each survivor repeats all seven runs, 13.4 million cycles at about 18,000
cycles a second with the mutants compiled in, which is most of the 50
minutes.
