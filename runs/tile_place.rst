Tile placement
==============

Three placements of ``kpm_tile`` at 16 lanes: the first on the one-slot
RTL, the second on the two-slot RTL that the 16-lane contract brought, and
the last after the flow constraints gave ``scan_en`` and ``test_mode`` the
shift mode's budget and the chains were run toward their ``scan_out``
ports. All ran ``make -C flow tile-place`` from synthesis on 8 threads,
with timing at the slow (SS, 0.63 V, 100 C) and fast corners, the flow
constraints (``constraints/kpm_tile.flow.sdc``), setup repair after
global placement and ideal clocks. The figures are from
``kpm_place.rpt``, which ``flow/scripts/report_place.tcl`` writes at the
end of placement.

Results
-------

==========================  ================  ================  ================
Figure                      one slot          two slots         final
==========================  ================  ================  ================
outline (um)                130.896 x 65.340  135.216 x 67.500  135.216 x 67.500
starting utilization        61.7%             62.4%             62.4%
cells after placement       43,563            45,277            45,199
utilization after repair    63.0%             63.1%             63.0%
setup WNS, slow             -3.2 ps           -5.3 ps           -3.5 ps
setup TNS, slow             -29.0 ps          -19.7 ps          -17.3 ps
accumulate loop, worst      +230.6 ps         +191.0 ps         +192.4 ps
worst hold, fast (no fix)   -0.5 ps           -0.5 ps           -0.5 ps
SLVT share                  20.1%             18.6%             18.6%
run time, synthesis to DP   9 min 43 s        8 min 44 s        9 min 36 s
==========================  ================  ================  ================

The accumulate loop meets setup in every lane by at least 192 ps, with no
exception. The slack by lane of the final run is::

    accumulate loop slack by lane: 329.1 225.7 280.4 244.1 298.3 192.4 236.2
    195.8 219.7 276.3 263.7 201.1 250.7 246.9 209.1 292.8

Worst path
----------

The few failing endpoints are ``term`` registers of a lane, and the path
is the exponent lookup, not the accumulate loop (second run)::

    Startpoint: rmax_s2[17]$_DFF_P_
    Endpoint: g_lane[12].u_lane/term[3]$_SDFF_PP0_
      ... MAJx2 chain of the 17-bit subtract (reference - subtrahend)
      ... OR4x1, OR5x1, OR4x1 of the clamp to 0..255
      ... u_exp table (XOR2, AND5, OR4, AND3)
      ... term select (AND2, AO21, OA211, AO21, AND2)
                 -5.27   slack (VIOLATED)

In ``kpm_lane`` the difference to the maximum, its clamp, the 256-entry
exponent table and the five-way ``term_next`` select stand in one cycle
between the group registers and ``term``. Placement lost 5 ps there, which
is within what clock tree repair usually recovers, so no RTL change is
asked for. Should it grow, a register after the clamp (``index``) would
cut the path, at one more cycle of ``TILE_TREE_LAT``.

Not checked
-----------

Clock tree, routing and hold repair were not run. The slack rests on
placement parasitics and ideal clocks.
