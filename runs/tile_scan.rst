Tile scan chains
================

``tests/scan/run_scan.sh kpm_tile 3_place`` traces the chains of the
placed tile from its netlist and flushes a pattern through each in shift
mode. On the first placement with stitched chains every chain failed::

    Scan shift: chain 0, 874 flops,     true, marker after -1 shifts, 37 wrong bits
    Scan shift: chain 1, 875 flops, inverted, marker after -1 shifts, 36 wrong bits
    SCAN FAIL 4 of 4 chains

The tie cells that drove ``scan_out`` before stitching were still in the
database, on nets that kept the ports' names, so the written netlist
drove each ``scan_out`` bit from a tie and from its chain at once.
``flow/scripts/scan_stitch.tcl`` now removes such a tie and its net when
it moves the port to the chain. After placement again from global
placement::

    Scan shift: chain 0, 874 flops,     true, marker after 874 shifts, 0 wrong bits
    Scan shift: chain 1, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    Scan shift: chain 2, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    Scan shift: chain 3, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    SCAN PASS 4 chains

``tests/scan/cut_chain.sh kpm_tile 3_place 1`` cut chain 1 in a copy of
the netlist, and the simulation then failed on that chain alone (73 wrong
bits). The placement figures moved little:

=======================  ==========  ==========
Figure                   before      after
=======================  ==========  ==========
setup WNS, slow          -3.5 ps     -2.8 ps
setup TNS, slow          -17.3 ps    -22.7 ps
accumulate loop, worst   +192.4 ps   +193.5 ps
SLVT share               18.6%       18.6%
=======================  ==========  ==========

``KPM_VARIANT=eco tests/scan/run_scan.sh kpm_tile 6_final`` flushed the
chains of the routed and ECO'd tile, whose shift paths now carry hold
buffers (488 buffers and inverters on chain 3)::

    Scan shift: chain 0, 874 flops,     true, marker after 874 shifts, 0 wrong bits
    Scan shift: chain 1, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    Scan shift: chain 2, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    Scan shift: chain 3, 875 flops, inverted, marker after 875 shifts, 0 wrong bits
    SCAN PASS kpm_tile 6_final

The top's chains are recorded in ``runs/top_route.rst``.
