Top clock tree and routing
==========================

The top was placed on the RTL of commit 89d351a with the placed tile's
views (``runs/top_place.rst``), then taken through the clock tree with
the routed and ECO'd tile's views (``runs/tile_route.rst``), and through
global and detailed routing, fill and GDS. The stages after placement ran
as the flow's ``do-`` targets on 8 threads, so that the views' new dates
did not send the top back to synthesis. A run from the committed files
(``make top``) places the top on the routed tile's views instead.

Placed views are not fit for the top's clock tree
-------------------------------------------------

A first clock tree on the placed tile's views failed setup by 1,350 ps at
``u_tile5/lane_data[2]``. A placed tile has no clock tree, so its view
times every arc from an ideal clock, while ``max_clock_tree_path`` carries
608 ps, the delay of the unbuffered clock net into 1,700 clock pins (the
clock pin shows 814 fF). The tree builder then clocks each tile 608 ps
early, and nothing inside the view accounts for it. The routed tile's view
gives 168 ps (slow) and a clock pin of 7.9 fF, and the top's tree was
built on that view.

Clock tree
----------

The memories' clock pins were taken off the tree before it was built and
joined afterwards to the nearest register-tree buffer
(``flow/scripts/cts_pre.tcl``, ``cts_post.tcl``), so that the macro tree
held the eight tiles and the 17 clock gates of the feeder::

    Detached 18 memory clock pins
    [INFO CTS-0011]  Clock net "core_clk" for macros has 25 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 7939 sinks.
    Joined 18 memory clock pins to the register tree

The tree builder balances the tiles by their insertion delay and the clock
gates as if they had none, so each gated group of 256 feeder registers is
clocked one subtree later than the tiles::

    609.32 source latency u_feeder/lane_row[713]$_DFF_P_/CLK ^
   -300.64 target latency u_tile2/core_clk ^
    335.78 setup skew

Hold repair then needed 16,165 buffers for 5,912 endpoints (worst -83.5
ps, on scan inputs and memory write data), and setup ended at -6.0 ps.
The option ``-balance_levels`` is obsolete in this OpenROAD and built the
same tree. A tree that starts the gated branches earlier, or gates per
tile, is open work.

Global routing
--------------

The first global route overflowed on every vertical edge over both tile
rows and was stopped at its sixth extra iteration::

    total overflow 31736, Vertical 31340, Horizontal 396
    by y: 100 to 170 um (south tile row) and 270 to 345 um (north tile row)

4,707 nets cross each tile row (2,304 of them memory read data), and the
plan routes them on M7 over the tiles. The congestion report showed a
vertical capacity of 0 over the tiles. Tests on the clock-tree database
found the cause: the global router closes the layer above a block's
highest obstruction, and the tile's view obstructed all of M6. The
router's M7 resources were

==========================================  ==============
Database                                    M7 resources
==========================================  ==============
as built                                    5,205,052
tile view without its M6 obstruction        7,105,766
tiles removed                               7,105,766
==========================================  ==============

Removing the tile's M6 supply pins, or lowering M7's derating to 10%,
changed nothing. The tile's view now leaves M6 out of its obstructions
(``flow/scripts/write_views.tcl``), and the top places an M6 obstruction
of its own over each tile that supply wires may enter
(``flow/kpm_top/macros.tcl``). The clock-tree database was rebuilt from
its DEF with that view and those obstructions, and global routing then
ended with no overflow::

    M6             3471453        608459           17.53%             0 /  0 /  0
    M7             6300847       1488213           23.62%             0 /  0 /  0
    Total         27183024       5635727           20.73%             0 /  0 /  0

Memory clocks behind a clock gate
---------------------------------

Before global routing, a trace of each memory's clock pin back to the
clock port found the four query memories on leaf nets of the feeder's
read gates (``clknet_leaf_6_u_feeder/g_read[0].read_clk`` and the like):
the rejoin after the tree had taken the nearest clock buffer, gated or
not, so those memories would have been clocked only while their read
gate was open. The rejoin now takes the nearest of the 539 buffers whose
path to the port has only buffers and inverters, and the clock-tree
database was mended the same way. The same trace then gave every memory
a free-running clock.

Global routing with repair
--------------------------

With the tile views' fix and the mended memory clocks, global routing
took 69 minutes on 8 threads, 57 of them in hold repair::

    [INFO RSZ-0094] Found 200 endpoints with setup violations.
        final |      49 |      97 |        0 |      0 |     2 |    -0.0% |    0.595 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0046] Found 1876 endpoints with hold violations.
        final |       0 |    2730 |            0 |    +0.1% |  10.001 |   0.000 | u_reduce/saved_value[10]$_DFFE_PP_/SI
    [INFO ANT-0002] Found 0 net violations.
    Total         27183024       5640539           20.75%             0 /  0 /  0

Setup ended at +0.6 ps and hold at the 10 ps margin with 2,730 more hold
buffers, most of them on memory write data and scan inputs.

Detailed routing on 8 threads took about an hour for its first iteration
and used 23 GB::

    [INFO DRT-0199]   Number of violations = 45431.

It was stopped in its second iteration, since it could not end within the
time left for this run, so the top has no routed database, GDS, whole
sign-off run or flat timing yet. It restarts from ``5_1_grt.odb``.

Own checks on the global-route database
---------------------------------------

``tests/sta/run_flat.sh`` was tried on a netlist written from the
global-route database, with the tile's routed netlist and SPEF for each
copy but no SPEF for the top, so its slacks mean nothing. It ran through
and reported the clock arrival groups (fast corner, top wires without
delay)::

    flat timing: memories      18 sinks, insertion 82.1 to 212.3 ps, spread 130.2 ps
    flat timing: top        13448 sinks, insertion 57.3 to 251.5 ps, spread 194.2 ps
    flat timing: u_tile0     3499 sinks, insertion 184.4 to 215.1 ps, spread 30.7 ps

Given a missing SPEF it fails as it must::

    flat timing: FAIL, missing (a SPEF path that does not exist)
    FLAT FAIL func slow

``tests/scan/run_scan.sh kpm_top 5_1_grt`` traced the top's chains
through the tiles' routed netlists::

    chain 2: 10072 flops, 8 block segments, 1742 buffers and inverters, output true
    chain 3: 10073 flops, 8 block segments, 1668 buffers and inverters, output inverted
    chain 4: 1155 flops, 36 buffers and inverters, output inverted

Its shift simulation in Icarus takes about 10,145 shifts of the whole top
and had not finished when this record was written.
