Top rebuild: memory rows, grid, clock tree and register names
===============================================================

The top was rebuilt from synthesis with five changes, each aimed at a
class of misses of the first whole sign-off run (``top_signoff.rst``).
Each was first tried on a copy of the old database, and the figures of
those trials are below. The run itself started at commit 904945c
(synthesis to placement) and 3be04cb plus the two follow-ups to
``cts_pre.tcl`` and ``cts_post.tcl`` (clock tree onwards).

Register names
--------------

The rtl check's 171 RTL registers without a partner are flip-flops that
synthesis merged with an equal one: the feeder's per-tile control copies
(``ctrl_op`` had 3 flip-flops in the netlist against 24 in the RTL,
``lane_half`` 1 against 8), the top bits of the FIFO pointers
(``read_binary[3]`` into ``read_gray[3]``), ``u_reduce.column_slot`` with
``column_index[*][4]``, and others. Each of the 211 differing registers
and 1,012 tile inputs reads at least one of them. The synthesized netlist
of the old run was regenerated from the current RTL and came out the
same, so the layout was not older than the RTL, and no flip-flop was
without a name.

``flow/scripts/synth_keep.tcl`` sets ``keep`` on every flip-flop in the
canonicalize step, before any merging:

=====================================  ==========  ==========
Synthesis                              Before      With keep
=====================================  ==========  ==========
Flip-flops                             13,456      13,588
Cells                                  93,170      93,473
RTL registers without a partner        171         none in the rtl check
=====================================  ==========  ==========

The 46 left are bits of unpacked arrays (``slot_s``, ``column_index``,
``rmax_value_s``, ``cmd_rmax_value``) and a few pipeline bits. They
become flip-flops only inside the synthesis script's fine stage, which
has no hook, so the keep attribute cannot reach them. Mapping the arrays
to flip-flops in the hook merged the control copies again and lost 22
names, and was dropped.

``signoff run signoff/kpm_top.toml -D stage=2_floorplan --only rtl`` on
the floorplan of run b (377 s) then found a partner for every RTL
register::

    fail registers: 35 of 13948 registers' next states differ from the RTL:
    u_seq.u_parser.write_hold, u_seq.u_parser.write_pending,
    u_seq.u_pass.cmd_weight_load[0], u_seq.u_pass.cmd_weight_load[1],
    u_seq.u_pass.cmd_wm_addr[0] and 30 more

The 35 are the parser's write handshake and the pass sequencer's ring
pointers and weight-memory commands, and 259 more (the output FIFO's
words among them) are undecided. All 35 read ``u_seq.u_pass.bias_phase``,
which loads 99 or 34 at every pass start and has no reset. Synthesis
(``opt_dff``, which does not honour ``keep``) replaced bits 1 and 5,
which always load 1, and bits 2, 3, 4 and 7, which always load 0, with
constants. The check takes an RTL register bit without a partner as 0, so
only the bits that fold to 1 show. No other register of the top folds to
1. The synthesis hook now maps ``bias_phase`` to flip-flops behind a kept
buffer, and fails if the register cannot be found. A synthesis with it,
in a build folder of its own, passed the check at its floorplan::

    rtl   pass: 13,690 of 13,953 registers proved; 263 undecided, with
          0 differences in 64 random runs of 20,000 cycles

Run b was synthesized before this change, so its database still carries
the 35.

Tile view and M7
----------------

The tile's abstract now obstructs M1 to M6 and leaves each pin open,
widened by the layer's spacing (523 rectangles on M5, 26 on M6). A global
route of the old placement with that view showed the router closing M7
over every tile, because M7 was the top routing layer and the layer below
it was obstructed. With M8 in the router's layer range at no capacity, M7
stays open:

=====================================  =================
Global route resources on M7           Resources
=====================================  =================
Old view (no M6), top M6 blockage      7,105,766
New view, routing M2 to M7             5,296,516
New view, routing M2 to M8, M8 at 0    6,126,080
=====================================  =================

The remaining difference is not explained. After global routing,
``grt_post.tcl`` fails on any guide on M8 and hands the detailed router
M2 to M7.

Floorplan
---------

Each memory now has rows on its pin side over its full height and in the
band gap, and the tile rows have none. The floorplan check holds both,
and fails a copy with u_qm2's pin-side rows removed and a row laid in the
south tile row (2 failures). The rows cover 116,517 um2.

Power grid
----------

The first run's DRC markers came from the grid. The spine's stacks from
the M2 rails straight to M9 left a cross-shaped M5 pad (a 2-cut M4-M5 via
of 82 x 46 nm under an M5-M6 via of 46 x 54 nm, M5.AUX.3) and V6 cuts
34 nm apart (V6.S.1-2-3). The memories' M5-to-M8 stacks ran the full
1.6 um of the M8 strap and left a 1.572 um tall M6 pad (M6.W.2). The new
grid ends the rails on M5 straps, carries the spine on M6 straps up to
M9 at a 0.114 um cut pitch without the wide-cut V6 rule, holds the
memory stacks to six rows at a 0.078 um pitch, and lifts the memory
rows' M5 straps to M8. The sign-off deck was run on windows, not on the
whole die:

=====================================  ================  ==============
Window                                 Old grid, judged  New grid
=====================================  ================  ==============
Spine stack (150-172, 258-284 um)      350               0
Memory crossing (110-125, 70-85 um)    284               0
Tile strap crossing                    0                 0
Pin-side rows, south and north         not built         0
Band gap, south and north              not built         0
=====================================  ================  ==============

On the new floorplan every rail of every row is connected on both nets
(``check_power_grid``), and OpenROAD's analysis with the first run's
sources and currents gives 1.49% on VDD and 1.38% on VSS (22.8% and
22.1% before). Two band-gap rails, at y 93.69 and 355.59 um, lose their
stacks under every memory (60 warnings PDN-0195 on the north one) and
run up to 43.2 um between stacks. A memory halo of 0.5 um above and below
removes this in a trial and is left for the next run.

Clock tree
----------

The memories are no longer detached from the tree and joined afterwards.
Each gets a BUFx4f beside its clock pin, in its own rows, whose input is a
sink of the tree, and each clock gate is placed at the center of the
registers that it gates. A tree built that way on the old placement
(placement parasitics, SS) put the sinks at:

=====================================  =================  ===============
Sinks                                  First run (flat)   Trial
=====================================  =================  ===============
Top registers                          137 to 605 ps      565 to 651 ps
Memory clock pins                      418 to 655 ps      587 to 636 ps
Tile clock pins (+213 ps inside)       287 to 369 ps      360 to 403 ps
=====================================  =================  ===============

The first run's clock slew miss (173 ps at TT on ``u_feeder/lane_row``)
came from the memory joins: ``clknet_leaf_316_core_clk_regs`` drove 12
register pins and the clock pin of a memory 170 um away. The electrical
misses came from a NAND2x1 driving 35 loads in ``u_match`` and a BUFx10
driving 95 in ``u_feeder``, which the flow had repaired to the limit on
placement parasitics; slew is now repaired to 80% of the limit.

A trial that moved each memory buffer up its branch, to clock the
memories 60 ps ahead of their registers for hold, put the buffers on the
macro tree's delay chains, whose wires made the memory pins later (614 to
729 ps), and was dropped.

Run a: placement and clock tree
-------------------------------

Placement (commit 904945c) ended at -35.6 ps setup (TNS -151.1 ps) and
-11.1 ps hold before repair, with 104,401 cells and 12.3% of them SLVT.
The worst endpoints were ``scan_out[3]`` and write data of ``u_ds3`` and
``u_ds2``, whose last gate (an AOI21x1 beside the memory) drives 22 fF::

    u_feeder/_38219_/Y (AOI21x1_ASAP7_75t_SL)   88.6   891.5 ^
    u_ds3/u_macro/wd_in[127]                    43.7   935.2 ^
    slack (VIOLATED)                                   -25.2

The clock tree (commit 3be04cb and the follow-ups) placed 17 clock gates
at their registers and 18 memory buffers, and latency balancing added 130
delay buffers. Repair after the tree left setup at -85.9 ps, all on
``scan_out[3]``, whose chain ended 300 um from the port, with TNS -1,457 ps
on 98 endpoints. Hold needed 11,994 buffers on 4,577 endpoints (16,165 in
the first run) and ended at +10.0 ps. The tree's latency ran from 345 ps
at the tile pins (plus 213 ps inside) to 739 ps at the latest register at
SS, so the top's registers came about 130 ps after the tiles' own: the
first hold endpoint was ``u_feeder/lane_row[1323]/SI`` at -164 ps before
repair.

Global routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile0/bcast_data[0] (kpm_tile).
    [ERROR DRT-0073] No access point for u_tile4/bcast_data[0] (kpm_tile).

The tile's view obstructed M6 up to its north edge, over its pins, where
the tile has no M6 shape above 66.537 um. The view now ends the M6
obstruction at the highest M6 shape plus spacing (66.569 um), so that a
pin can take a via from M6. The database keeps the tile's view from the
floorplan on, so run b starts again from the floorplan, with the scan
chains ending on the free flop nearest their port and the memory grid's
0.5 um halo above and below (commit 972ef95).

Run b: placement and clock tree
-------------------------------

Placement ended at -30.2 ps setup (TNS -138.0 ps) and -11.0 ps hold
before repair, with 104,419 cells (12.4% SLVT) on 12.4% of the rows. The
scan chains now end beside their ports: after the clock tree every
``scan_out`` port of ``core_clk`` has +303 to +316 ps of setup slack
(``4_cts.sdc``, placement parasitics), where run a missed
``scan_out[3]`` by 86 ps.

After the clock tree, repair left setup at -63.7 ps on 113 endpoints, all
write data of the memories at the die's corners (worst
``u_ds3/u_macro/wd_in[34]``), with TNS -347.8 ps. Hold needed 6,926
buffers (11,994 in run a, 16,165 in the first run) and ended at +10.0 ps.
Arrivals at SS on placement parasitics:

=====================================  =================  ===============
Sinks                                  Range              Mean
=====================================  =================  ===============
Top registers (12,413)                 639 to 805 ps      699 ps
Memory clock pins (18)                 672 to 766 ps      719 ps
Tile clock pins (8), +213 ps inside    434 to 486 ps      464 ps (677)
=====================================  =================  ===============

Global routing stopped again in pin access, on ``bcast_data[0]`` of
``u_tile0`` and ``u_tile4``, one instance of each orientation. The
database still held the tile view of the synthesis step: ORFS reads the
block views into ``1_synth.odb``, and run b was started from the
floorplan, after the view had changed. Removing the top's M5 straps next
to the pin on a copy did not change the error. The next run starts from
synthesis, which also brings in the ``bias_phase`` fix.

A floorplan built from a new synthesis step with the current view (in a
build folder of its own) completed pin access on all 2,345 pins of its
placed instances, the 8 tiles among them, without DRT-0073. Its standard
cells were not placed, so their pins were not tried.

Run c
-----

Run c starts from synthesis (commit b1c8d87), with the tile view read at
the synthesis step and ``bias_phase`` kept. Its placement ended at
-13.0 ps setup (TNS -81.2 ps) and -12.8 ps hold before repair, with
104,254 cells (12.0% SLVT) on 12.3% of the rows. Its clock tree was
running when this record was written.
The build folder did not survive to the next session, so run c ended
there, and both levels were built again from the committed files.

Tile, built again
-----------------

``make tile NUM_CORES=8`` stopped at the tile's clock tree, because
``cts_pre.tcl`` read the memory buffer's cell name before finding any
memory, and the tile has none (commit 89a04ba fixes this). From there the
tile took about 50 minutes to its GDS, 28 of them in detailed routing.
The threshold-voltage ECO then stalled at -1.6 ps on
``g_lane[8].u_lane/term[6]``, whose path was SLVT already except for its
capturing register. The ECO now swaps such a register as well and fails
if hold then misses (commit 9b65800): 8 cells, 4 of them registers, and
+1.6 ps setup and +4.8 ps hold in the flow. ``signoff run
signoff/kpm_tile.toml -j 4`` then gave::

    SIGNOFF PASS kpm_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    setup_slack_ns=0.001621 hold_slack_ns=0.006857

The tile's views now declare VDD and VSS as supply pins, and its timing
model is written for the edge that the top gives its clock pin: a BUFx4f
beside the pin, 34.4 ps at slow, 23.0 typical and 17.1 fast
(``scripts/clock_pin_slew.py`` on the cell's tables, 40 ps in, 10 fF
out). The top places that buffer after its tree
(``flow/kpm_top/tile_clock.tcl``).

Run d
-----

Run d is the top from synthesis on these tile views (commit cf78b1c). It
placed at -13.8 ps setup (TNS -41.0 ps) and -14.6 ps hold before repair,
with 104,202 cells, 12.0% of them SLVT. The worst writes were still those
of the state memories (placement parasitics, ideal clocks, SS)::

    u_ds3  write -13.8 ps   read +512.0 ps
    u_ds2  write  +0.1 ps   read +488.0 ps
    u_ds0  write +47.8 ps   read +523.8 ps
    u_ds1  write +62.0 ps   read +463.8 ps

Of the 400 worst write-data endpoints of the four state memories, 378
start at one register, ``u_feeder/ds_source[0]``, the select of the
256 multiplexers in front of each state memory. It reaches the four
corners through a tree of 1,024 loads: on the way to ``u_ds3`` it crosses
the die unbuffered for stretches of 86 to 120 ps each. The read paths of
the same memories have more than 460 ps, so skewing their clocks would
only trade hold buffers for setup. The feeder now keeps one copy of the
select for each state memory, loaded in the same cycle (commit f545a74),
and the top's lock, design, bench and coverage checks pass on it.

Run d's clock tree missed setup by 66.2 ps (TNS -395.9 ps) and needed
10,750 hold buffers. The worst path ended on the enable of the clock gate
``u_feeder/g_word[3].u_word_gate``, with 910 ps of slew there: the clock
gates are moved to the centre of their registers after placement's
repair, and the enable net reached the moved gate unbuffered. The clock
tree step now runs ``repair_design`` before ``repair_timing`` (commit
ddda448). Arrivals at SS on placement parasitics:

=====================================  =================  ===============
Sinks                                  Range              Mean
=====================================  =================  ===============
Registers, both clocks (13,578)        161 to 850 ps      691 ps
Memory clock pins (18)                 674 to 785 ps      744 ps
Tile clock pins (8)                    467 to 517 ps      493 ps
=====================================  =================  ===============

The tile clock pins had 29.3 to 31.4 ps of slew at SS behind their
buffers, against the 34.4 ps that the tile's model is written for. Run d
was stopped in global routing once run e had its tree.

Run e
-----

Run e is the top from synthesis with the select copies (commit f545a74)
and, from the clock tree on, the design repair (commit ddda448). It
placed at -15.4 ps setup (TNS -20.4 ps) and -14.8 ps hold before repair,
with 100,088 cells, 15.6% of them SLVT. The state memories' writes now
have +33.7 ps (``u_ds2``) to +121.4 ps at placement. After its clock
tree, on placement parasitics, setup is met (WNS 0, TNS 0; worst
core_clk path +3.8 ps, ``ds_source`` to ``u_ds1``), hold is met after
10,110 buffers, and the tree step took under 5 minutes. Arrivals at SS:

=====================================  =================  ===============
Sinks                                  Range              Mean
=====================================  =================  ===============
Registers, both clocks (13,578)        150 to 746 ps      614 ps
Memory clock pins (18)                 625 to 713 ps      675 ps
Tile clock pins (8)                    381 to 468 ps      438 ps
=====================================  =================  ===============

The tiles' registers sit about 200 ps behind their clock pins, so the
tiles are clocked about with the top's registers; the memories are about
60 ps behind them, which is what the hold buffers on their write pins
pay for.

Run e: global routing
---------------------

Run e's first global route (commit ddda448, M7 derated by 10%) overflowed
over the tile rows and did not converge: 14,840 units of overflow at the
5th extra iteration, 10,858 at the 10th and 10,933 at the 15th. It was
stopped at the 18th. Of the overflow at the 10th iteration, 9,753 units
are vertical edges over the tiles, where M7 is the only free layer, with x
between 150 and 360 um and y over both tile rows; the rest is small. In
the placement, 2,658 nets cross the south tile row and 2,197 the north
one, and the x ranges of their pins crowd between 125 and 400 um, at the
pins of the middle memories (``u_kv1``, ``u_wm0``, ``u_kv2`` and their
northern twins): up to 826 nets overlap in one 25 um column, where M7 has
about 390 tracks. At about 118 gcell edges over a tile's height, the
overflow amounts to some 80 nets too many.

A placement spread over the whole spine (``PLACE_DENSITY_LB_ADDON=0.05``,
run f, from run e's floorplan) ended at -1,870 ps setup with 159,384
cells and was stopped.

M7 over the tiles
-----------------

Over a tile only M7 is free for the top, and the global router gave it
half its tracks there: the overflowing edges over the tiles showed a
capacity of 3 (M7 derated 10%) or 4 (underated) where a gcell holds 8 to 9
M7 tracks, while the channels showed 28 to 30 over M3, M5 and M7. A
resource count on run e's clock-tree database, read back from DEF with the
same LEFs but for the tile's view, decided the cause::

    tile view as written                 M7  6,153,627   M6  4,963,578
    tile view without its M6 obstruction M7  7,109,831   M6  5,656,958

Removing the top's M7 straps over the tiles added only 22,075. So the
router halves M7 over a block whose view obstructs M6, although the
detailed router sees every M7 track there. The top's flow now reads a copy
of the tile's view without its M6 obstruction (``kpm_tile.route.lef``),
and the top's floorplan puts the same 25 rectangles over each tile as
routing obstructions (200 in all), so that the routers keep off the tile's
M6 as before. The power grid came out the same, shape for shape (326,384
vias, M1 to M9 alike). M7 is no longer derated either, since no cell pin
needs room on it (commit 3cc8495).

A global route of run e's tree with M7 underated and M2 to M6 derated by
15% instead of 25%, with the old tile view, still had 462 units of
overflow at its 15th extra iteration, and was stopped.

Run h
-----

Run h takes run e's synthesis (commit 3cc8495; the netlist does not
depend on the view's obstructions) and builds the database again from
it with the new view. Its placement ended with setup met (WNS 0.0 ps,
TNS 0.0 ps) and -11.3 ps hold before repair, with 100,149 cells, 15.7%
of them SLVT. After the clock tree, on placement parasitics, setup was
-0.96 ps and hold +10.0 ps after 10,796 hold buffers. Its global route
counted 7,109,831 M7 resources, none derated, and its overflow fell from
1,154 at the 5th extra iteration to 399 at the 10th, 146 at the 15th and
104 at the 20th. What remains lies along the east edge of ``u_tile1``
and of ``u_tile5`` (x 285.6 to 286.7 um), where the nets of the weight
memories turn from M7 over the tile into the channel beside it.
Run h's global route stopped after its 30th extra iteration with 62 units
left (GRT-0116).

Run i
-----

Run i is run h's clock-tree database routed globally with M2 to M6
derated by 15% instead of 25% (commit 9dc2d01). Its overflow fell from
511 at the 5th extra iteration to 245 at the 10th, 36 at the 15th and 1
at the 20th, and it ended without overflow after 21 extra iterations
(28.7 minutes on 4 threads, 3,132,207 um of wire on 117,850 nets)::

    Layer   Resource   Demand    Usage
    M2      4465546    950269    21.28%
    M3      5352079   1148601    21.46%
    M4      4179619    688067    16.46%
    M5      4701269    619834    13.18%
    M6      3841707    666683    17.35%
    M7      7109831    924154    13.00%
    M8            0         0     0.00%

Its repair on global-route parasitics (the flow's own, in the same
session) was stopped by the end of the session, before detailed routing,
and its global-route database was not written. What its log shows:

=====================================  ================================
Step                                   Result
=====================================  ================================
Design repair (slew margin 20%)        1,484 slew violations; 2,063
                                       buffers in 1,474 nets, 56 minutes
Setup repair                           -199.0 ps before (481 endpoints,
                                       worst ``u_ds3`` write data),
                                       -50.7 ps after (TNS -2,300 ps,
                                       75 endpoints, worst
                                       ``u_post/u_recip/divisor_held[8]``)
Hold repair                            -99.6 ps before (TNS -16,335 ps,
                                       2,008 endpoints); after 200
                                       iterations and 595 buffers still
                                       -104.4 ps (TNS -10,324 ps) at
                                       ``u_feeder/g_word[5].word[223]``
                                       (scan input), stopped
=====================================  ================================

Run j: the cause of the hold misses
-----------------------------------

Run j routes run h's tree globally again, as run i did, but writes the
database before any repair (``SKIP_INCREMENTAL_REPAIR=1``, 32.7 minutes
on 8 threads, overflow 0 after 21 extra iterations), so that its paths
can be read. On global-route parasitics, before repair, setup is
-357.7 ps and hold -114.4 ps. The hold path that run i's repair could
not close, from ``u_feeder/recip_ring[235]`` to the scan input of
``u_feeder/g_word[5].word[223]``, has the same launch clock after the
tree and after global route (369 and 389 ps at FF), but its capture
clock went from 455 to 572 ps: one net of the gated word group's tree,
from ``clkbuf_1_1__f_u_feeder/g_word[5].word_clk`` to 11 cluster buffers,
grew from 51.6 fF to 70.3 fF, and the wire to one of them from 75 ps to
169 ps at FF. The worst setup path before repair
(``u_feeder/bcast_byte_s[0][10]`` to ``u_feeder/bcast_data[6]``) has an
``OA211x2`` driving 31.5 fF over 368 ps, a long net that the design
repair buffers.

Of run h's 1,373 clock nets, 171 span more than 50 um, 47 more than
100 um and one 214 um (half the perimeter of their pins' box, at global
route). The tree builder clustered each gated group into leaves of 50 um
and tied the clusters together with one net, with no buffer between
them. At FF on global-route parasitics the arrivals spread as follows,
against the tree step's own estimate:

=====================================  =================  =================
Sinks (FF, earliest arrival)           After the tree     Global route
=====================================  =================  =================
Free-running registers (7,377)         337 to 453, 370    356 to 503, 394
Gated registers (4,352)                352 to 427, 373    374 to 503, 408
Memory clock pins (18)                 371 to 409, 389    390 to 441, 418
Tile clock pins (8)                    254 to 279, 267    268 to 310, 288
=====================================  =================  =================

(ps: range, then mean; the fabric clock's registers are left out.) The
group means stay within 40 ps of each other, but each group spreads over
up to 150 ps, and the spread grows from the tree's estimate to the
route on the long nets.

``signoff run signoff/kpm_top.toml -D stage=4_cts --only rtl -j 4`` on
run h's clock-tree database (the one run i routes, commit 3e57084) took
369 s. Every item of the check passed; it failed only because nothing
failed under the pending row ``kpm_top:rtl``, which was then removed. Its
notes: the comparison holds ``scan_en`` and ``test_mode`` at 0, leaves
the five ``scan_out`` ports out, and 263 of 47,512 compare points rest on
20,000 random cycles rather than a proof
(``u_axis_out.m_axis_tdata[34]`` and others).

Runs k and l: the tree's long nets buffered
-------------------------------------------

Runs k and l build the tree again from run h's placement (commit
0c6a226). Both buffer every clock net longer than 60 um after the tree
(``repair_clock_nets -max_wire_length 60``, before the tile clock
buffers): 129 buffers in 84 nets in run k, 143 in 92 nets in run l. Run l
also clusters the leaves at 12 sinks and 30 um and asks the tree builder
to balance levels (``-balance_levels``), since the gated groups have one
level more than the free-running registers. The resizer warns that a
limit under 151 um adds wire delay; the limit is meant to make the route
follow the estimate, not to speed the net up. Both then went through the
flow's repair on global-route parasitics, as run i did.

=====================================  ==============  ==============  ==============
Figure                                 Run i (h tree)  Run k           Run l
=====================================  ==============  ==============  ==============
Tree: setup (placement parasitics)     -0.96 ps        -29.3 ps        -16.3 ps
Tree: hold buffers                     10,796          10,289          11,154
Global route: overflow, wire           0, 3,132,207    0, 3,153,792    0, 3,162,357
Design repair at global route          2,063 buffers   2,262 buffers   2,282 buffers
Setup before timing repair             -199.0 ps, 481  -177.1 ps, 256  -184.1 ps, 202
Setup after timing repair              -50.7 ps        -49.2 ps        -59.2 ps
  (TNS, endpoints)                     -2,300, 75      -1,822, 71      -1,843, 57
Hold before its repair                 -99.6 ps        -77.8 ps        -75.7 ps
  (endpoints, TNS)                     2,008, -16,335  1,361, -4,864   1,952, -8,103
=====================================  ==============  ==============  ==============

At the tree, on placement parasitics, the arrivals at FF (earliest) were:

=====================================  =================  =================
Sinks (FF, ps: range, mean)            Run k              Run l
=====================================  =================  =================
Free-running registers (7,377)         346 to 444, 379    338 to 444, 380
Gated registers (4,352)                377 to 449, 401    370 to 441, 398
Memory clock pins (18)                 394 to 439, 416    393 to 441, 416
Tile clock pins (8)                    274 to 320, 293    267 to 320, 291
=====================================  =================  =================

Run k leaves a third of run i's hold TNS to repair at global route and
was taken on; run l, no better, was stopped in its hold repair. The
clock-net limit is now part of the top's configuration
(``KPM_CLOCK_MAX_WIRE = 60``). The worst setup path after repair, in all
three runs, ends in ``u_post/u_recip/divisor_held``.

Run k: repair at global route and detailed routing
--------------------------------------------------

Run k's hold repair at global route stayed at -55.6 ps on the scan input
of ``u_feeder/g_word[1].word[222]`` for about 1,000 iterations while it
kept adding buffers, then closed: hold +10.0 ps (the margin) after 1,759
buffers. The stage took 100 minutes after the route (design repair
57 minutes). Read again in a session of its own on global-route
parasitics, the written database has setup -50.0 ps (TNS -2,155 ps) and
hold -6.8 ps, the latter at ``u_wm0`` write data, whose clock arrives
80 ps after the feeder register that drives it (407 against 487 ps at
FF): the memories still pay for their late clock in hold buffers (R23).

77 ``core_clk`` endpoints miss setup: 24 ``u_post/u_recip/divisor_held``,
15 ``u_post/u_recip/quotient``, 5 ``remainder``, 8 each of
``u_seq/u_pass/cmd_rmax_value`` and ``cmd_kv_addr``, 6
``u_feeder/bcast_data`` and a few more. The worst starts at
``u_seq/u_pass/cand_rarg[5]`` (clocked at 771 ps at SS), goes through a
comparison in ``u_feeder`` and back into ``u_seq``: about 790 ps of
logic, nearly all SLVT already, with 80 ps wires between the two units.
A threshold-voltage ECO cannot close it; the placement of ``u_seq``
against ``u_feeder`` is the next thing to read.

Detailed routing of run k (``do-5_2_route``, 12 threads) started from
this database. Its log (read in full after the session) shows that it was
not stopped: it went on, and its marker count fell with each iteration:

==========  ========================  ==========  ===========
Iteration   Markers                   Time        Memory (GB)
==========  ========================  ==========  ===========
0           41,973                    41 min      34.3 peak
1           7,004                     39 min      35.7 peak
2           4,343                     11 min      33.3
3           406                       6 min       31.9
4 to 8      271, 211, 191, 172, 169   11 min      28.8
9 to 13     168, 132, 117, 110, 81    23 min      28.8
==========  ========================  ==========  ===========

The 14th iteration was the router's first "guides tiles" iteration. Its
memory rose from 28.8 GB to 44.1 GB within its first 10%, and at 20% the
router stopped with ``vector<bool>::_M_fill_insert`` (a C++ length
error) after 2 h 14 min, with a peak of 47.8 GB on a machine of 47 GB.
Nothing was written. The 81 markers after iteration 13 (the report of
iteration 10 lists 132: 54 shorts, 36 end-of-line keep-outs, 19 metal
spacings, 13 cut spacings, 10 end-of-line spacings) lie mostly in two
clusters on M7, at x 223 to 229 um and y 278.2 um and 170.9 um, at the
pin edges of ``u_tile1`` (y 170.94 um) and ``u_tile5`` (y 278.35 um)
that face the spine, 71 to 77 um from the tiles' west sides, among the
nets of the tiles' control and lane pins.

The route was run again from the same database with the end iteration
set to 14 (``DETAILED_ROUTE_END_ITERATION``), on 12 threads. It repeated
the first run's counts exactly (41,973, 7,004, 4,343, 406, 271 and so on
to 81 after index 13), then still started the "guides tiles" iteration
(index 14) and was killed by the kernel for lack of memory after 2 h
16 min, at a peak of 43.8 GB, again writing nothing. The top's
configuration now ends detailed routing at index 13.

A repair stage of its own, from a global route written without repair
(run k's tree routed again with ``SKIP_INCREMENTAL_REPAIR=1``), was
tried so that a stalled hold repair would no longer lose the route: its
design repair took 19 minutes (2,267 buffers; setup -337.6 to
-108.6 ps), but its setup repair stopped with GRT-0228 (an edge usage
of 65,535 in the incremental route of the read-back database). It is
not part of the flow.

Runs m to m3: a root buffer per region of sinks
-----------------------------------------------

Runs m, m2 and m3 build the tree again from run k's placement (flow of
commit 296b132 and its successor). In run k the tree's upper levels
stand in the spine and the tile rows, and each memory band leaf hangs on
a branch that crosses a tile row. ``flow/kpm_top/clock_regions.tcl``
(``KPM_CLOCK_REGIONS=core_clk``) gives the spine, the south band and the
north band a root buffer each (BUFx12f), moves every sink of the clock's
root net to the buffer of its region, and leaves the tiles' clock pins on
the root net: 5,721 sinks in the spine, 1,239 in the south band and
1,142 in the north band. Run m2 also places the tiles' clock buffers
before the tree (``KPM_TILE_CLOCK_BEFORE_TREE=1``), so that the tree
builder balances each tile through its buffer. Run m3 cuts each region
into four columns, one for each tile column (12 region roots). Run m4 is
run m2 with each clock gate cloned (``flow/kpm_top/clock_gates.tcl``,
``KPM_CLOCK_GATE_SPAN=60``) wherever its registers span more than 60 um
or lie on both sides of a tile row: the feeder's 17 gates drove about 258
registers each, over up to 179 x 52 um (a word group in the south band),
and the bias and weight gates' registers ran from the south band across
a tile row into the spine; 21 clones make 38 gated groups.

All figures are at the tree, on placement parasitics with clock wires
estimated on M5 as the tree builder does, read with the same probe for
every run; arrivals are the latest over the two corners loaded, which is
SS.

=====================================  ==============  ==============  ==============  ================  ==============
Figure                                 Run k           Run m           Run m2          Run m3            Run m4
=====================================  ==============  ==============  ==============  ================  ==============
Setup before the tree's repair         -114.2 ps, 121  -111.2 ps, 50   -111.2 ps, 50   -179.4 ps, 1,017  -111.8 ps, 59
  (TNS)                                -6,192.8        -1,032.4        -1,034.9        -28,755.2         -935.9
Setup after the tree's repair          -29.3 ps        0.0 ps          0.0 ps          stopped           0.0 ps
Hold buffers                           10,289          8,563           8,532           stopped           7,520
Clock nets over 60 um buffered         129 in 84       110 in 64       110 in 64       n/a               96 in 63
Leaves, spine (ps: range, mean)        648-714, 680    765-845, 807    765-845, 807                      741-821, 783
Leaves, south band                     683-807, 755    795-892, 838    795-892, 838                      754-851, 797
Leaves, north band                     673-793, 748    778-893, 841    778-893, 841                      744-858, 807
``u_feeder`` registers                 648-818, 742    779-946, 832    779-946, 832                      744-912, 796
``u_match`` registers                  648-715, 677    776-859, 807    776-859, 807                      752-835, 784
``u_seq`` registers                    656-745, 687    766-841, 806    766-841, 806                      743-800, 782
``u_post`` registers                   651-754, 691    780-875, 815    780-875, 815                      756-841, 789
Memory clock pins                      723-811, 772    809-904, 852    809-904, 852                      775-837, 813
Tile clock pins                        501-574, 533    630-670, 648    629-650, 643                      596-618, 610
=====================================  ==============  ==============  ==============  ================  ==============

The split brought the band leaves to within 34 ps of the spine's mean
(70 ps in run k), cut the setup misses before repair from 121 endpoints
to 50 and the hold buffers by 17%. It did not narrow the spread inside
any unit, and it clocked every group about 125 ps later: the region
trees are shallower than run k's register tree, but the tree builder
put delay ahead of each region root to meet its deepest subtrees, those
below the clock gates, where the gated feeder registers arrive last
(946 ps). The tile clock buffers placed before the tree changed the tile
pins only (629 to 650 ps). Twelve regions made the paths between
columns miss: run m3 was stopped in its setup repair.

A review of the split against the requirements and the plan gave cases
R29 to R36 of the design review: the split follows height rather than
the data flow, the added insertion costs setup under OCV on paths that
share little of it, and the clock gates' subtrees are the next thing to
shorten. Cloning the gates (run m4) then clocked every group about
35 ps earlier than run m2, narrowed the memory clock pins from 95 to
62 ps and the band leaves' lateness to 14 to 24 ps, and cut the hold
buffers to 7,520, 27% under run k. Run m2's global route was stopped
for run m4's, which goes through global route with the flow's repair.

Slew at ``u_match`` cell 0: a constant net
------------------------------------------

The first whole run missed the slew limit on 42 pins of ``u_match``
``g_cell[0]`` (343 ps against 320 ps at SS), and run m's tree still
showed 324 ps there on placement parasitics. The pins are the 35 loads
of one net, driven by a NAND2x1 whose other input is tied low: the
gate that selects the entry above. Cell 0 is the head of the sorted list
and its inputs from above are constants (``kpm_match``, ``g_head``), but
synthesis keeps each cell as a module of its own and so cannot fold them.
The net is then a constant, and the flow's design repair leaves it as it
is: run again on run m's tree with ``set_max_transition 250``, it
repaired 1,158 other nets and not this one (driver 319.4 ps, loads
324.2 ps). Of all gates with a tied input in the top, it is the only one
with more than 8 loads.

The head cell now folds the constants itself (``kpm_match_cell``,
parameter ``HEAD``), so the gate is gone from cell 0. The match list
before and after the change was proved equivalent by Yosys
(``tests/equiv/match_head.sh``: 15,410 equivalence cells proven, none
left), and the same proof fails with 132 unproven cells when the head
cell is broken (``--bad``). The change takes effect at the next
synthesis of the top; run k and runs m to m3 were built before it.

Run m4 at global route
----------------------

Run m4's tree went through global route and the flow's repair on
global-route parasitics, as run k did (3 threads):

=====================================  ==================  ==================
Figure                                 Run k               Run m4
=====================================  ==================  ==================
Global route: overflow, wire           0, 3,153,792 um     0, 3,143,245 um
Global route time                      about 25 min        32 min
Design repair                          2,262 buffers       2,182 buffers
Setup before timing repair             -177.1 ps, 256      -216.6 ps, 286
  (TNS)                                n/a                 -14,189
Setup after timing repair              -49.2 ps, 71        -60.2 ps, 67
  (TNS)                                -1,822              -2,505
Hold before its repair                 -77.8 ps, 1,361     -107.0 ps, 1,653
  (TNS)                                -4,864              -16,486
=====================================  ==================  ==================

The gains at the tree did not hold at global route: setup ends 11 ps
worse, and hold before its repair is worse by 29 ps and three times the
TNS. The worst setup path again starts at ``u_seq/u_pass`` and the worst
before repair ends at a memory's write data (``u_ds3`` ``wd_in[63]``, the
far north-east memory). Hold repair stalls, as in run k, on a scan input
of a feeder word register (``u_feeder/g_word[1].word[107]``, -87.5 ps
after 200 iterations). A likely cause, not yet shown by a path report,
is that the scan chain steps between registers of different gated
groups, and cloning the gates gave such hops branches of their own. The
tree options stay off by default.

Run n: the top from synthesis with the head-cell change
-------------------------------------------------------

Run n synthesized the top again with the head-cell change and placed it
with the unchanged configuration. Its placement report reads setup
-881.6 ps (TNS -789,685 ps) at SS, against 0.0 ps for run h. The worst
path is the same logical path as run k's worst (from
``u_seq/u_pass/cand_rarg[5]`` through a comparison in ``u_feeder`` back
into ``u_seq`` and on to ``u_post/u_recip``), now spread over the die
with 14 long-wire buffers. Global placement put the units elsewhere
(centres of their cells, um):

=====================  ==============  ==============
Unit                   Run k (h)       Run n
=====================  ==============  ==============
``u_feeder``           (284, 207)      (280, 218)
``u_seq/u_pass``       (311, 203)      (446, 206)
``u_post/u_recip``     (230, 109)      (195, 155)
``u_match``            (299, 251)      (415, 247)
``u_reduce``           (290, 184)      (383, 207)
=====================  ==============  ==============

``u_seq/u_pass`` and ``u_post/u_recip`` ended 250 um apart, with the
feeder between them. The change itself touches one cell of ``u_match``;
the global placer's result moves with any change to the netlist, and
this path, which crosses three units in one cycle, holds timing only
where those units happen to sit together. Run n was stopped at its
global route. The path needs either a pipeline stage or a placement
that keeps ``u_seq/u_pass``, the feeder's comparison and ``u_recip``
together, before the next rebuild from synthesis.

Run n2: the column slot held in the feeder
------------------------------------------

The one-cycle path of runs k and n starts at ``u_seq/u_pass/cand_rarg``,
whose top bits select a 32-bit entry of the column word in ``u_feeder``
(``column_slot``); the entry comes back to the sequencer, is compared
with the candidate row and, at a mutual maximum, starts the reciprocal
unit with it. The sequencer loads ``cand_rarg`` at candidate step 4 and
reads the entry only at step 8 (every use of ``column_entry`` is under
``phase == CAND`` and ``cand_step == 8``). The feeder now holds the
slot in a register of its own beside the word (commit a471eed), valid
from step 6, so the same entry is selected and the path loses its first
crossing from the sequencer into the feeder. The top bench passes on it
bit for bit (11 of 11 runs, ``bench_frame_cycles`` 1,218,580 as before).

Run n2 synthesized and placed the top again with this change and the
head-cell change, with the unchanged configuration:

=====================  ==============  ==============  ==============
Figure                 Run h           Run n           Run n2
=====================  ==============  ==============  ==============
Setup at placement     0.0 ps          -881.6 ps       -22.5 ps
  (TNS)                0.0             -789,685        -236.6
``u_seq/u_pass``       (311, 203)      (446, 206)      (331, 205)
``u_post/u_recip``     (230, 109)      (195, 155)      (232, 110)
``u_feeder``           (284, 207)      (280, 218)      (288, 207)
=====================  ==============  ==============  ==============

Hold before repair at placement is -14.7 ps; the SLVT share is 15.8% of
99,850 cells. Its tree follows in the trials below. Whether the
units stay together under the next netlist change is not shown: the
path still runs from the feeder through the sequencer into the
reciprocal unit in one cycle.

Trials t1 to t6: hold cells, scan order and memory clocks
---------------------------------------------------------

Run n2's tree (the flow's default) needed 13,026 hold buffers, all
BUFx2 and larger. Classed before repair (run n3, the same placement and
tree, slack below 0 ps without the flow's 10 ps margin), the hold
violations were of three kinds:

=====================================  =========  ==========  ===========
Endpoints                              Count      Worst (ps)  TNS (ps)
=====================================  =========  ==========  ===========
Memory write data (``wd_in``)          1,815      -85.4       -51,880
Memory address and enables             61         -102.2      -1,719
Feeder scan inputs (``SI``)            682        -138.8      -17,454
Other scan inputs                      155        -55.4       -2,238
Feeder data from the memories          169        -37.8       -4,321
Other data and enable inputs           64         -42.8       -832
=====================================  =========  ==========  ===========

The write data comes straight from the feeder's word registers, and a
memory input needs 50 ps of hold at every corner, so a memory clocked
with its writers misses hold on most of its 256 data pins. The scan
chains, threaded after global placement by location, step back and forth
between gated and free-running registers that lie side by side: the
worst, from ``u_feeder/g_word[7].word[16]`` to
``u_feeder/lane_row[2040]``, is launched at 677 ps and captured at 911 ps
(SS). Each trial below took run n2's placement through the tree and the
flow's repair with one more change (SS for setup, placement parasitics
with clock wires on M5):

=====  ==========================================  ===========  ===============  =============
Trial  Change                                      Hold cells   Setup (TNS) ps   Write-data
                                                                                  hold before
                                                                                  repair
=====  ==========================================  ===========  ===============  =============
n2     flow default                                13,026       -93.8 (-1,451)   1,815, -51.9 ns
t1     delay cells HB1xp67 to HB4xp67 free         5,936        -105.9 (-1,695)
t2     t1, chains threaded again by clock leaf     4,754        -105.0 (-1,684)  2,116, -70.3 ns
t3     t2, memory clock buffers moved up the tree  3,436        -105.0 (-1,684)  1,418, -34.5 ns
t4     t2, memory delay buffers taken out          3,518        -105.0 (-1,684)  1,406, -34.1 ns
t5     t4, tree buffers every 60 um                3,927        -103.7 (-1,657)  1,565, -41.2 ns
t6     t4, no repair of long clock nets            3,329        -82.3 (-1,289)   1,681, -30.5 ns
=====  ==========================================  ===========  ===============  =============

- The platform bars every ``*xp*`` cell, the delay cells among them. With
  the weak logic cells named by family instead (``flow/Makefile``,
  ``TOP_DONT_USE_CELLS``, from the tree on), the repair used HB4xp67_L
  almost alone, each cell worth about two buffers.
- After the tree, each chain keeps its flops, head and tail and is
  threaded again leaf by leaf (``flow/kpm_top/scan_order.tcl``). The
  scan-input violations fell from 837 to 174 endpoints.
- The tree builder balances each memory's clock buffer to the registers
  with chains of delay buffers. ``flow/kpm_top/memory_clock.tcl`` takes
  them out, nearest the memory first, until the memory is clocked ahead
  of its writers by its input hold slack (at the eighth worst input),
  and only where they clock memories alone and each memory keeps its
  setup slack at the inputs and hold slack at the outputs, less 30 ps.
  In t4, 16 delay buffers went and 12 memories moved 17 to 80 ps ahead.
  Trial t3 moved each buffer's input up the branch instead, which needed
  wires over 60 um for six memories and was left.
- The worst setup path after the tree (t3) runs from
  ``u_feeder/column_slot_held[0]`` through ``u_seq/u_pass`` into
  ``u_post/u_recip/quotient[8]``: 906 ps of logic, launched at 812 ps and
  captured at 640 ps. Three of the launching leaf's buffers (81 ps) were
  added by the repair of clock nets over 60 um (run k), which buffers some
  branches after the tree is balanced. Without that repair (t6) the worst
  setup rose to -82.3 ps. Building the tree with buffers every 60 um
  instead (t5) changed little, since the repair still found 98 long nets.

Trial t6 is the flow's setting from here on (``KPM_SCAN_ORDER``,
``KPM_MEMORY_HOLD_TARGET``, no ``KPM_CLOCK_MAX_WIRE``). The long-net
repair was added in run k for hold at global route, so t6 is judged
there next. Two limits remain: ``u_kv7`` needs 41 ps more hold at its
inputs but has 1 ps of hold at its outputs, so its writers and readers
are clocked apart; and the scan input of ``u_feeder/bias_word[68]``,
launched from ``u_reduce`` on the free-running tree and captured behind
the bias gate 147 ps later (FF), took the repair about 1,400 passes in
t3. Figures at the memories rest on their typical-only view with a 10%
derate, so they are estimates.
