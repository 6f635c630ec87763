Tile size at 32 and 16 lanes
============================

The first synthesis of ``kpm_tile`` was run at both lane counts with the
flow's synthesis settings (hierarchical, no adder map, ``-noabc`` ahead of
the ABC speed script, LVT and SLVT libraries at the slow corner). The
16-lane count came from the same flow with ``VERILOG_TOP_PARAMS`` set to
``LANES 16`` in the variant ``lanes16``. Both counts are from Yosys's
``synth_stat.txt`` before scan flops are swapped in.

=======  =======  =============  ================  ======  ======
LANES    Cells    Area (um2)     Sequential (um2)  Flops   SLVT
=======  =======  =============  ================  ======  ======
32       84,405   9,582          1,532             5,255   25.6%
16       42,436   4,830          795               2,727   26.8%
=======  =======  =============  ================  ======  ======

Both counts lie far above the planned 26,000 cells. A lane synthesizes to
about 2,450 cells, of which the exponent table takes about 385, and every
flop brings an inverter because the library's plain flops have only a
``QN`` output. The 16-lane count is the nearer one, so the tile contract
moved to 16 lanes, two slots a lane. The two-slot RTL then gave
44,653 cells (5,187 um2, 3,499 flops).

What was not checked: the counts were not repeated with the stock adder
map, which gives fewer cells at a slower clock.
