Floorplan check on a faulty tile
================================

``scripts/check_floorplan.tcl`` holds a placed database and the level's
flow settings to the floorplan and scan targets. To see it fail, the test
input ``tests/cases/bad_tile_floorplan.tcl`` wrote a copy of the placed
tile with ``lane_data[0]`` moved to the west edge on M4 and the scan input
of one flop disconnected. The check was run on the copy and on the placed
tile itself::

    KPM_LEVEL=tile KPM_CHECK_ODB=build/flow/bad/3_place.odb \
      openroad -exit scripts/check_floorplan.tcl

On the faulty copy it exited with 1::

    FAIL  1 signal pins off the north edge on M5
    FAIL  1 lane pins outside the column of their lane
    FAIL  chain 1: 24 flops, 0 tiles, broken from scan_in, clocks core_clk
    FAIL  2648 of 3499 scan flops on a chain, 0 on two
    Floorplan check: 4 failures

On the placed tile every item passed, among them::

    ok    die ratio 2.003, target 2.0 within 1%
    ok    starting utilization 62.39%, target 62 within 0.5
    ok    supply rails and straps on M1 M2 M5 M6, target M1 M2 M5 M6
    ok    0 lane pins outside the column of their lane
    ok    3499 of 3499 scan flops on a chain, 0 on two
    Floorplan check: passed

The first version of the lane-column test truncated toward zero, so a pin
just west of the core still counted as lane 0. It missed the moved pin,
and now rounds down.
