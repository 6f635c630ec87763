Top placement
=============

``make -C flow top-place`` placed the top (92,456 cells after synthesis,
of which 26 are macros) on 4 threads in 24 minutes, with timing at the slow
and fast corners, ideal clocks, the tile's placed views and the memories'
typical view at 10% derate. Setup repair after global placement repaired
the worst 5% of failing endpoints (``TNS_END_PERCENT = 5``).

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
14,400 scan enables. ``constraints/kpm_top.flow.sdc`` and the tile's now
give ``scan_en`` and ``test_mode`` the shift mode's 5 ns by an input delay
of -4,000 ps, and after ``repair_design`` only 11 endpoints failed.

After placement
---------------

======================  ============
Figure                  value
======================  ============
outline (um)            584.064 x 449.280
spine (um)              107.4
cells after placement   104,151
utilization of rows     23.0%
setup WNS, slow         -28.0 ps
setup TNS, slow         -39.9 ps
worst hold, fast        +0.9 ps (no hold repair)
SLVT share              12.9%
======================  ============

The worst path runs from a north lane memory to its lane-row register::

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
stitch now runs every chain toward its ``scan_out`` port.

Not checked
-----------

Clock trees, routing and hold repair were not run; the memories have a
typical view only, so their figures are estimates.
