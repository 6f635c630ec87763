Top placement
=============

``make -C flow top-place`` placed the top twice: first with 92,456 cells
after synthesis (26 of them macros) on 4 threads, then, after an RTL
update of the top's units (13,444 scan flops against 12,419) and with the
chains run toward their ports, with 93,170 cells on 8 threads. Both took 24 minutes, with
timing at the slow and fast corners, ideal clocks, the tile's placed views
and the memories' typical view at 10% derate. Setup repair after global
placement repaired the worst 5% of failing endpoints
(``TNS_END_PERCENT = 5``).

Before repair
-------------

At global placement, before buffering, the worst slack was -2,946 ps and
the total -3.26 us over 20,026 endpoints, with every worst path in the
feeder, for example::

    u_feeder/read_qm_s2 ... place45989/Y (BUFx5)  28 loads 198 fF  501.6 ps
    u_feeder/_49750_/Y (AO21x1)                    75 fF            1900.0 ps
    u_feeder/read_word[414]                                    -2945.8 slack

These were unbuffered long nets. The flow constraints also timed
``scan_en`` at the core period, which gave -3,211 ps through a tree to
some 14,000 scan enables. ``constraints/kpm_top.flow.sdc`` and the tile's now
give ``scan_en`` and ``test_mode`` the shift mode's 5 ns by an input delay
of -4,000 ps, and after ``repair_design`` only 11 endpoints failed.

After placement
---------------

======================  =================  =================
Figure                  first              final
======================  =================  =================
outline (um)            584.064 x 449.280  584.064 x 449.280
spine (um)              107.4              107.4
cells after placement   104,151            104,378
utilization of rows     23.0%              23.3%
setup worst slack       -28.0 ps           +4.6 ps
setup TNS, slow         -39.9 ps           0
worst hold, fast        +0.9 ps            +15.1 ps (no hold repair)
SLVT share              12.9%              11.4%
======================  =================  =================

In the first run the worst path ran from a north lane memory to its
lane-row register::

    u_kv7/u_macro/rd_out[91] (fakeram7_256x256)   239.8
    four BUFx6f along the route                    188.2 49.0 50.5 56.9
    u_feeder/_44111_/Y (AND2x4)                     84.6
    three BUFx6f                                    60.3 74.1 73.8
    u_feeder/_44112_/Y (AO21x2)                     84.4
    u_feeder/lane_data[987]$_DFF_P_/D             -28.0 slack

In ``kpm_feeder`` the lane-row register takes the memory's read data
through the two-level half select in the same cycle as the read, and the
wire from the north band to the spine is about 180 um. A register at the
spine edge ahead of the select would cut it. The second failing endpoint
was ``scan_out[3]`` (-11.9 ps): the chain ended far from its port. The
stitch now runs every chain toward its ``scan_out`` port. In the final run
that port is still the worst endpoint (+4.6 ps): chain 3 holds the east
quarter of the spine, so its end lies some 440 um from the west edge
behind a row of wire buffers. The feeder's memory paths met timing there
(``u_post/u_recip/divisor_held`` follows at +12.8 ps).

Early sign-off
--------------

``signoff run signoff/kpm_top.toml --early`` on the placed database
first reported::

    fail paths: 8 of 24 exceptions match no path in any mode:
      set_max_delay at constraints/kpm_top.func.sdc:72 ...

The synchronizer bounds had named their first stages by ``-through`` with
both clocks. They now list each synchronizer under the clock that samples
it and bound ``-from`` the other clock ``-to`` its first stage, and the
exceptions item passes (24 exceptions, 936 endpoints). The final
placement was made with the earlier form; the bounds cover the same
crossing paths. The ``sdc`` item
still fails because ``signoff/kpm_top.toml`` gives no ``[[timing.port]]``
for the scan ports, the clocks and resets, or the stream ports in the
shift mode::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more:
      no [[timing.port]] gives input_ns
    fail driver/func: core_clk, core_rst_n, fabric_clk and 6 more: driven by
      BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail input_delay/shift: m_axis_tready, s_axis_tdata[0] ... no [[timing.port]]

Not checked
-----------

Clock trees, routing and hold repair were not run; the memories have a
typical view only, so their figures are estimates.
