Second compute reset during a reset release
===========================================

A compute reset may be asserted in any cycle, including while an earlier
reset is still being released. ``make reset-release`` checks the input
handshake of ``kpm_top`` for that case. It runs
``tests/reset_release/run_reset_release.sh``, which builds
``tests/reset_release/reset_release_tb.sv`` around the whole top with
Verilator and sweeps the time between the two resets. The same target then
runs the check with ``--bad`` on the input handshake from before the mend,
and that run must fail.

Each sweep point applies a first reset for 16 ``fabric_clk`` cycles, by
``core_rst_n``, by ``fabric_rst_n`` or by both, and releases it. After a
spacing of 0 to 30 ns in steps of 0.1 ns, ``core_rst_n`` is asserted again
for 16 cycles, and from that assertion on the source offers one
configuration header of length 0 with ``s_axis_tlast``. Every spacing is
played at five phases of the reset against the clocks, and the fabric
period is 2.501 ns, so the phase between the two clocks also moves through
every value. Each reset edge is kept at least 5 ps clear of both clocks'
edges, so that the count of edges after it does not depend on the
simulator's order. A point fails when ``s_axis_tready`` is 1 at any
``fabric_clk`` edge after the fourth edge of the second reset while
``core_rst_n`` is low, or when the header gives no status beat with flag 3,
counts 0 and the next frame number. A header that transfers on the first
four edges counts as accepted and discarded. Such a point is counted
apart as an early transfer, and the source offers the header again after
the release and expects its status beat. The log of each run gives one line
for each point with the edge at which the header transferred and the status
beat that answered it.

Results
-------

Both runs used the RTL of commit 838ca6d, the second with
``rtl/kpm_axis_in.sv`` of commit d07b7c4, which is kept as
``tests/cases/reset_release/kpm_axis_in.sv``. Each first reset gives
1,505 points over 301 spacings.

=======  ================  =================  =====  ======  =======================  =====================
RTL      First reset       After the release  Early  Failed  Spacings with a failure  Failing spacings (ns)
=======  ================  =================  =====  ======  =======================  =====================
838ca6d  ``core_rst_n``    629                876    0       0 of 301                 none
838ca6d  ``fabric_rst_n``  686                819    0       0 of 301                 none
838ca6d  both              686                819    0       0 of 301                 none
d07b7c4  ``core_rst_n``    127                1,002  376     97 of 301                1.4 to 10.9, 11.1
d07b7c4  ``fabric_rst_n``  190                937    378     95 of 301                2.8 to 12.1, 12.4
d07b7c4  both              190                937    378     95 of 301                2.8 to 12.1, 12.4
=======  ================  =================  =====  ======  =======================  =====================

On the current handshake no header transferred after the fourth edge of
the second reset. Where the header waited for the release, it transferred
24 or 25 edges after the second assertion, and every one of the 4,515
points ended with one status beat with flag 3. The early transfers
start at a spacing of 11.6 ns after a compute reset and 12.8 ns after a
fabric reset. From there the second reset finds the input in RUN, or
reaches it in the short RUN between the two resets before its request has
reached the fabric domain. The header then transferred on the first,
second or third edge, was discarded with the input FIFO and was answered
once after it was offered again.

On the handshake of commit d07b7c4, 1,132 points failed. In each of them
``s_axis_tready`` rose on the fifth, sixth or seventh edge of the second
reset, the header transferred, and HOLD's write reset discarded it, so no
status beat came. A first reset by ``fabric_rst_n`` alone and by both
resets gave the same points, as both act as the fabric reset.

``make reset-release`` took 59 s of wall time for both runs, each with its
Verilator build and three sweeps of 1,505 points run side by side.

What was not run
----------------

The sweep starts with no packet open and offers only the one header. A
second reset in mid-packet, and the output side during the second reset,
are not part of this check.
