Tile stage gate
===============

``make -C flow tile-ci`` runs the tile through global placement, holds the
placed database to its constraints with ``flow/scripts/check_stage.tcl``,
runs ``scripts/check_floorplan.tcl`` and then
``signoff run signoff/kpm_tile.toml --early`` on
``build/flow/results/asap7/kpm_tile/base/3_3_place_gp.odb``. Three of its
first runs decided how the gate works.

Shift mode and clock gates
--------------------------

The first gate in shift mode failed::

    FAIL kpm_tile.shift.sdc: check_setup
    Warning: There are 1432 unconstrained endpoints.

All 1,432 endpoints are registers behind the ``kpm_icg`` clock gates.
With ``test_mode`` at 1 the gate's ``SE`` is constant, and OpenSTA then
passes no clock edge through the ICG cell. The gate therefore checks the
shift mode for names that match nothing only, and checks endpoints in the
functional mode and with the flow constraints, which leave ``test_mode``
free and so time the same scan paths at the functional period.

A stale netlist
---------------

One run stitched 3,106 of 3,490 flops and stopped::

    Error: global_place.tcl, 78 Scan stitch: 384 scan flops are on no clock with chains

The 384 flops were the second slot's ``held`` and ``score`` registers,
whose clock pins were tied low: the netlist had been synthesized while the
RTL moved to two slots, from a ``kpm_tile`` with one slot and a
``kpm_lane`` with two. Synthesis from the settled RTL cleared it. The
stitch keeps this check, since a flop with no clock must not pass.

A name that matches nothing
---------------------------

A copy of the functional constraints with an input delay on a port that
does not exist was given to the gate, which failed as it should::

    FAIL bad_func.sdc: [WARNING STA-0366] port 'no_such_port' not found.
    Stage gate: 1 failures

Final gate
----------

On the two-slot RTL every step passed::

    kpm_tile.func.sdc: every endpoint is constrained
    kpm_tile.shift.sdc: endpoints not checked in this mode
    kpm_tile.flow.sdc: every endpoint is constrained
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 44 s
    PASS  constrained  19 of 19 items passed, 44 s
    PASS  sdc          20 of 20 items passed, 45 s
    SIGNOFF PARTIAL kpm_tile (not signed off): 5 passed

From a clean start the whole target took 7 minutes 59 seconds on 8
threads: synthesis 120 s, floorplan 59 s, global placement 178 s, and
the three gates, the floorplan check and the early run the rest.
