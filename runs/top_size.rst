Top size trial
==============

The top synthesizes to 93,170 cells against a size bar of 54,000 (the
plan's 36,000 and half again). A trial on a branch of the RTL of commit
89d351a looked for cells that the function does not need, kept the
ports' behaviour and cycle timing, and synthesized each module with the
flow's settings (``make -C flow top-synth`` in a build folder of its
own). It was not merged.

=========================  ==============  ==============
Module                     before          trial
=========================  ==============  ==============
``kpm_feeder``             36,413          30,934
``kpm_match_cell`` x 64    20,352 (318)    16,896 (264)
``kpm_async_fifo`` in/out  5,601 / 2,888   3,299 / 1,728
``kpm_post`` (own logic)   1,931           1,513
``kpm_axis_in``            598             308
top                        93,170          80,309
=========================  ==============  ==============

The trial's changes were clock gates through ``kpm_icg`` in place of
load-enable multiplexers (each match cell, each FIFO entry, the post
request register and the input data register), one shared low and high
word select for the state and query memory writes, and one byte select
shared by the broadcast byte and the residual's old state. The top
testbench passed on the trial's RTL (``--only lock,design,bench``), and
``signoff --only size`` read 75,368 cells against the 86,330 of the
committed RTL. Tried and dropped: a radix-4 multiplier in
``kpm_requant`` (110 cells more), gates on the feeder's bias and scale
registers (54 cells fewer), halved comparators in ``kpm_reduce`` (126
more).

It was not merged for three reasons. It leaves the top 22,000 cells over
its bar, so the size check fails either way. It made the Verilator bench
about 35% slower, when the top's mutants already take 50 minutes. And it
would have sent the top back to synthesis after its placement and clock
tree had been built. The feeder's 7,227 flip-flops (lane row, write and
read words, reciprocal ring, weight, bias and input pair words) are all
read, and cost two cells each in this flow (the flip-flop and an
inverter), so the bar needs a change of the feeder's architecture, not
local savings. The top's size stays an open item in ``signoff/pending``.
