Top floorplan
=============

``make -C flow top-floorplan`` builds the top from the tile's abstract
(``kpm_tile.lef`` and its Liberty views) and the 18 ``fakeram7_256x256``
macros. Four runs failed before the floorplan held. This record keeps
their causes and what the scripts do now.

Outline
-------

``flow/kpm_top/outline.tcl`` sizes the die from the tile master. With the
tile at 135.216 x 67.500 um, 8.64 um channels and 8.64 um margins the
width is 2 x 8.64 + 4 x 135.216 + 3 x 8.64 = 584.064 um, already on the
0.432 um grid, and the height at 1.3:1 is 449.280 um on the row grid. The
two memory bands (84 um each), two band gaps of 10.8 um and two tile rows
leave a spine of 107.4 um, from 170.9 to 278.3 um.

Macros
------

``flow/kpm_top/macros.tcl`` finds the tiles by ``u_tile<T>`` and the
memories by ``u_(kv|ds|qm|wm)<n>/``, and places them. Tiles 0 to 3 stand
west to east below the spine in R0, tiles 4 to 7 above it in MX, each
pin edge facing the spine. The memories take nine columns of 63.0 um in
each band, R0 in the south and MX in the north, pins to the west with
29.7 um of clearance. Lane memory ``u_kvT`` takes an odd column, which
lies over tile T (the script checks it), and ``u_ds``, ``u_qm`` and
``u_wm`` the even ones, with ``u_wm0`` and ``u_wm1`` in the middle column
because their words are broadcast to every tile.

The first run stopped in the macro placer after the script had placed
everything::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The script had covered everything outside the spine with placement
blockages, over the macros too, and the macro placer counted the overlap
twice. The script now removes the rows outside the spine instead (1,260
rows), which keeps cells, rails and taps out of the channels, the band
gaps and the memory pin sides, and the macro placer reports
``MPL-0017 No unfixed macros`` and skips.

Power grid
----------

The first grid ran M8 straps over the whole die::

    [WARNING PDN-0178] Remaining channel (0.8640, 177.1110) - (583.2000, 184.6890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 runs in the same direction as the M2 rails, so over the spine it
crossed none of them. ``flow/kpm_top/pdn.tcl`` now takes the rails
straight to the M9 straps (1.6 um every 21.6 um) by stacks two cuts wide,
and puts M8 in the macro grids only: over each tile M7 straps every
43.2 um land on the tile's M6 pins (cut pitch 0.078 um) and reach M8 and
M9, and over each memory M5 straps every 5.4 um take the M4 rails up to
M8 and M9 (cut pitch 0.114 um on V8). ``check_power_grid`` finds all
shapes of both nets connected.

Constraints after the scan swap
-------------------------------

The next run stopped reading the floorplan's constraints::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {core_clk}] 1000.0000
    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The scan swap rebuilds each flop as a new instance, and an exception that
named the FIFO storage flops lost them, so ``write_sdc`` wrote an empty
list. ``flow/scripts/scan_swap.tcl`` now clears the timer and reads the
synthesis copy of the constraints again; the flops keep their names, so
every exception is restored.

Not checked
-----------

IR drop was not analysed; the grid was only traced for connectivity.
