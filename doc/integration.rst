=================
Integration notes
=================

``kpm_top`` is a hard block of 584.064 x 449.280 um for the vision SoC. It
holds eight copies of the hardened tile ``kpm_tile`` and 18
``fakeram7_256x256`` memories, and every signal pin is on its west edge. It
connects to the vision NoC through one 128-bit input stream and one 64-bit
output stream on ``fabric_clk``, and it computes on its own ``core_clk``.
The ports, protocols and outcomes are given in the Interface document. These
notes give what you need to place the block, power it, clock it and time
it, and how to rebuild its views.

The block is not signed off (see `What is not signed off`_). The figures
below come from the routed top of the current database (``base/6_final``),
which is being rebuilt with cell rows at the memories, a new top clock tree
and a denser power grid. A figure that will come from that run is marked
*to be filled from the release run*, and the current figure stands beside
it only where it is useful to you now.

Outline and pins
================

===================  =======================================================
Item                 Value
===================  =======================================================
Outline              584.064 x 449.280 um, 1.3:1, origin at the south-west
                     corner
Signal pins          214, all on M4 along the west edge
Pin shape            0.240 um deep from the edge, 0.024 um wide, one pin on
                     every third M4 track (0.144 um pitch)
Signal routing       M1 to M7 inside the block
Power grid           M8 and M9
Supply pins          VDD and VSS on M9
Obstructions (LEF)   M1 to M8 over the block's area, M9 left open for the
                     supply straps
===================  =======================================================

The pins form one run of 30.7 um about the die's mid-height, placed by
``flow/kpm_top/pins.tcl``. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 33 10 17 10

   * - Pins
     - Count
     - y range (um)
     - Direction
   * - ``s_axis_tdata[127:0]``
     - 128
     - 221.760 to
       240.072
     - in
   * - ``s_axis_tvalid``,
       ``s_axis_tlast``
     - 2
     - 221.472 to
       221.640
     - in
   * - ``s_axis_tready``
     - 1
     - 221.328
     - out
   * - ``fabric_clk``, ``fabric_rst_n``,
       ``core_clk``, ``core_rst_n``
     - 4
     - 220.752 to
       221.208
     - in
   * - ``scan_en``, ``test_mode``
     - 2
     - 220.464 to
       220.632
     - in
   * - ``scan_in[4:0]``
     - 5
     - 219.744 to
       220.344
     - in
   * - ``scan_out[4:0]``
     - 5
     - 219.024 to
       219.624
     - out
   * - ``m_axis_tready``
     - 1
     - 218.880
     - in
   * - ``m_axis_tlast``,
       ``m_axis_tvalid``
     - 2
     - 218.592 to
       218.760
     - out
   * - ``m_axis_tdata[63:0]``
     - 64
     - 209.376 to
       218.472
     - out

Buses run from their high bit in the north to bit 0 in the south. The
exact shapes are in the LEF view, and the pin check holds them equal to
the GDS.

In the GDS each pin is a pin shape (M4, datatype 251) with its label, and
the block's drawn M4 wire starts 0.204 um from the edge, so it covers 15%
of the pin shape. Route your wire into the pin shape at least 0.24 um from
the edge, so that it overlaps the block's drawn metal. The LEF obstruction
on M4 leaves each pin open, widened by the M4 spacing, and covers the rest
of the layer, so a router reaches each pin from the west edge.

The block uses every layer up to M9, so no SoC signal may cross it. Keep
the area in front of the west edge free for the 214 signals.

Power
=====

Supply pins
-----------

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow
corner), and VSS. Both are pinned on the block's M9 straps, which run north
to south over the full height. Connect the SoC grid to every strap.

.. list-table::
   :header-rows: 1
   :widths: 19 25 30

   * - Item
     - Current routed top
     - Release run
   * - M9 straps
     - 27 VDD and 27 VSS, 1.6 um
       wide, 21.6 um pitch
     - to be filled from the release
       run
   * - Feed points in the
       block's analysis
     - every 50 um on the M9
       straps
     - to be filled from the release
       run

The block's own IR analysis feeds its straps at the points above, which
stand in for your grid. Your grid must hold the straps at that spacing
without adding drop to the block's share.

Workload power
--------------

=============  ==========  ====================================================
Level          Power       Source
=============  ==========  ====================================================
kpm_tile       16.5 mW     one tile, its own workload run at TT
kpm_top        318.6 mW    the whole block in the top's workload run,
                           sign-off power check on the first routed top;
                           312.5 mW on the routed trial n21
memories       5 mW each   90 mW for 18, as if read every cycle, assumed in the
                           top's IR analysis
=============  ==========  ====================================================

The memories' figure is an assumption of the specification, and every
power and IR figure that includes the memories is an estimate. The top's
power will be measured again on the release run (to be filled from the
release run).

IR drop
-------

The static IR limit is 3% per rail, shared between the levels because
their drops add. Your grid's drop to the block's M9 straps comes on top.

===========  =======  ===========================  ===========================
Level        Share    Earlier runs                 Release build
===========  =======  ===========================  ===========================
kpm_tile     1%       0.40% (2.8 mV), passes       0.40% on VDD, 0.37% on VSS
kpm_top      2%       first top: 22.8% on VDD      1.50% on VDD, 1.37% on
                      and 22.1% on VSS, fails;     VSS, passes
                      trial n22: 1.05% on VDD
                      and 1.05% on VSS
together     3%                                    1.90% at worst (VDD at
                                                   ``u_tile2``), passes
===========  =======  ===========================  ===========================

The first top missed its share at the memories, whose M8 straps reached
too few M9 straps. The rebuilt grid (M8 across the die, M9 at 5.4 um)
read 1.47% on VDD (10.3 mV at ``u_tile3``) in sign-off's analysis of the
routed trial n21, fed at the 50 um points on M9. Both top figures rest on the
memories' assumed 5 mW, so they are estimates.

Clocks
======

You supply ``core_clk`` (1 GHz) and ``fabric_clk`` (400 MHz) at the west
edge. The two clocks are asynchronous, and the block needs no phase or
frequency relation between them. It derives no clock of its own, so no port
is timed on a divided clock. In shift mode both clocks run at 100 MHz.

The insertion delay from each clock pin to the block's registers is in
the Liberty view, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the pin. Balance your clock tree against
the mean of the two, as you would for any macro pin.

==============  =======  ========================  ===========================
Clock           Corner   Routed trial n22          Release build
==============  =======  ========================  ===========================
``core_clk``    slow     627 to 901 ps             508 to 973 ps
``core_clk``    typical  472 to 660 ps             385 to 729 ps
``core_clk``    fast     384 to 535 ps             413 to 597 ps
``fabric_clk``  slow     95 to 114 ps              130 to 162 ps
``fabric_clk``  typical  72 to 90 ps               96 to 123 ps
``fabric_clk``  fast     60 to 77 ps               76 to 102 ps
==============  =======  ========================  ===========================

The ranges are the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the Liberty views (``make views``), over rising and falling
edges, without on-chip variation. The release build's views were written
from its ECO'd layout (commit d8c74fc). At the fast corner its earliest
``core_clk`` register is later than at the typical corner, which these
views do not explain; read the arcs of the corner that you time.

Flat timing of the release build with the sign-off constraints and 5%
OCV (``tests/sta/run_flat.sh``) puts ``core_clk`` at the slow corner at
159 to 966 ps for the top's registers, 779 to 912 ps for the memories and
750 to 897 ps for the tiles' registers. The top's gated feeder registers
are clocked later than the rest, and the groups that exchange data with
the tiles stand up to 37.3 ps apart, which is open
(``make check-skew``). Balance your tree against the release build's
figures.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. You
may assert them in any cycle and release them in any order, because the
block synchronizes each one itself and leaves reset after the later
release. Hold each reset low for at least 16 ``fabric_clk`` cycles (40 ns)
with both clocks running. This length holds at the rated clocks, 1 GHz
and 400 MHz, and covers the compute reset handshake across the two
clocks, which the specification derives in *Clocks and reset
sequencing*.

==================  =========================================================
Reset               What it does alone
==================  =========================================================
``fabric_rst_n``    Resets the whole block, the compute domain included.
                    ``s_axis_tready`` and ``m_axis_tvalid`` fall at the
                    assertion itself, so an offered output beat is
                    withdrawn. Both streams restart at a packet boundary
                    and the frame number restarts at 0.
``core_rst_n``      Resets the compute domain and both FIFOs. The stream
                    registers stay framed: an offered output beat stays
                    offered, an open output packet is closed by a status
                    beat with flag 4, and the rest of an interrupted input
                    packet is accepted and dropped. The frame being loaded
                    or computed is lost and must be sent again.
==================  =========================================================

Connect ``fabric_rst_n`` to the reset of the NoC port that drives and
receives the two streams, because a withdrawn beat breaks the AXI4-Stream
rule that ``tvalid`` holds until the transfer. ``core_rst_n`` may come
from a separate source, and the NoC port does not need to be reset with
it. Hold both resets released while you shift scan chains. The Interface
document gives the outcome of a reset in each state of the streams.

Port timing budgets
===================

The stream ports are timed against the vision NoC port on ``fabric_clk``
(period 2,500 ps, setup uncertainty 75 ps, hold uncertainty 8 ps). The
external delays count from the mean clock arrival at the block's
``fabric_clk`` registers, so they hold for a NoC port whose registers are
clocked at that mean arrival. Each internal budget is 2,500 ps less the
external delay and the uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 16

   * - Ports
     - External delay
       (max, min)
     - Internal budget
     - Path inside the
       block
   * - ``s_axis_tdata``,
       ``s_axis_tvalid``,
       ``s_axis_tlast``,
       ``m_axis_tready``
     - 1,150 ps, 0 ps
     - 1,275 ps
     - pin to the setup
       of the first
       register
   * - ``s_axis_tready``,
       ``m_axis_tdata``,
       ``m_axis_tvalid``,
       ``m_axis_tlast``
     - 1,250 ps, 0 ps
     - 1,175 ps
     - clock through
       the register to
       the pin

The inputs are taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output
as driving 4 fF. Hold is met with a 0 ps external delay at the fast
corner. Every stream output comes from a register, and the stream
registers stand at the west end of the spine, next to their pins.

The block's use of each budget follows from its Liberty view. A setup arc
counts from the clock pin, so the internal path is the arc plus the mean
insertion (the midpoint of the ``fabric_clk`` range above), and a
clock-to-output arc less that mean. The figures hold no on-chip
variation. The sign-off run, which applies 5% OCV, meets every stream
port at both corners.

.. list-table::
   :header-rows: 1
   :widths: 32 7 17 17

   * - Ports
     - Corner
     - Used
     - Release run
   * - stream inputs, setup
       (``s_axis_tvalid`` worst)
     - slow
     - 582 of 1,275 ps
     - to be filled from
       the release run
   * - stream outputs, clock to pin
       (``s_axis_tready`` worst)
     - slow
     - 209 of 1,175 ps
     - to be filled from
       the release run
   * - stream inputs, hold margin at
       0 ps external delay
     - fast
     - 15 ps
     - to be filled from
       the release run

The two resets have no timing requirement at the pin. Their assertion is
asynchronous, and their release is timed inside each domain from the
synchronizer output. ``scan_en`` and ``test_mode`` are static in ``func``.
In ``shift`` every scan port has half of the 10 ns period outside the
block on each side.

Scan
====

=========  =============  ===============  ==================================
Mode       ``scan_en``    ``test_mode``    Clocks
=========  =============  ===============  ==================================
func       0              0                1 GHz and 400 MHz
shift      1              1                both at 100 MHz
=========  =============  ===============  ==================================

``test_mode`` holds every clock gate open, and ``scan_en`` selects the
scan input of every scan flip-flop. Both are static in each mode. Every
chain stays in one clock domain and runs from ``scan_in[c]`` to
``scan_out[c]``:

=======  ==============  ========  ==================  =====================
Chain    Clock           Flops     Through             Output
=======  ==============  ========  ==================  =====================
0        ``core_clk``    10,064    8 tile segments     true
1        ``core_clk``    10,072    8 tile segments     true
2        ``core_clk``    10,072    8 tile segments     true
3        ``core_clk``    10,073    8 tile segments     inverted
4        ``fabric_clk``  1,155     top only            inverted
=======  ==============  ========  ==================  =====================

An inverted chain gives at ``scan_out`` the complement of the bit shifted
in. Shift simulation passes through all five chains on the final netlist
(run record *Top scan chains*). The chain lengths follow scan stitching
and change with the release run (to be filled from the release run).

Hand-off views
==============

``make views`` builds every view from the committed scripts and the routed
databases into ``build/views`` (``VIEWS_OUT`` names another folder), and
``make views-check`` checks them. Give ``NUM_CORES`` for the OpenROAD
sessions. The routed databases come from ``make top``.

.. list-table::
   :header-rows: 1
   :widths: 34 42

   * - File
     - Contents
   * - ``kpm_top/kpm_top.gds``
     - the routed top with the tile's GDS merged
       in. The memories are empty cells, to be
       replaced by the memory's own GDS.
   * - ``kpm_top/kpm_top.lef``
     - abstract: outline, signal pins on M4, VDD
       and VSS on M9, obstructions on M1 to M8
   * - ``kpm_top/kpm_top_slow.lib``,
       ``kpm_top_typical.lib``,
       ``kpm_top_fast.lib``
     - timing models at SS 0.63 V 100 C, TT
       0.7 V 25 C and FF 0.77 V 0 C, each written
       in a session with that corner alone
   * - ``kpm_top/kpm_top.synth.v``
     - netlist after synthesis, before scan
       insertion
   * - ``kpm_top/kpm_top.v``
     - final netlist, scan inserted, the tiles
       as instances of ``kpm_tile``
   * - ``kpm_top/kpm_top.spef``
     - the top's extracted parasitics
   * - ``kpm_top/kpm_top.func.sdc``,
       ``kpm_top.shift.sdc``
     - constraints of each mode
   * - ``kpm_tile/kpm_tile.lef``,
       ``kpm_tile_*.lib``,
       ``kpm_tile.gds``
     - the tile's abstract, timing models at the
       three corners with setup and hold tables,
       and GDS
   * - ``kpm_tile/kpm_tile.v``,
       ``kpm_tile.spef``
     - the tile's final netlist and extracted
       parasitics
   * - ``manifest.txt``
     - the commit and databases the views came
       from

The GDS and SPEF files are links into the flow results. The ASAP7
extraction rules have one corner, so one SPEF of each level serves every
corner. The SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock
arrival of their port delays, so read them where that file is installed.

The timing models are written by OpenROAD's ``write_timing_model`` from the
top's final netlist, linked flat from its Verilog with its SPEF, and the
tiles as their own timing models. The top's database is not used there:
read into it, the SPEF loses the pins of the kept modules' cells, and the
worst setup slack reads +59.7 ps against -70.1 ps in sign-off. The flow constraints
are used, which time the functional paths and leave ``scan_en`` and
``test_mode`` free, so that the scan ports have arcs too. A model differs
from the block in these ways:

* It holds no on-chip-variation derate and no clock uncertainty. Apply
  your own to its arcs.
* Its setup and hold arcs are single values for a sharp input edge, with
  no input-slew table.
* Its clock-to-output arcs hold the late delay only, so a hold check on
  the outputs reads the late value.
* Its arcs from the reset pins are recovery checks against the clock pin,
  where the block's own constraints bound the resets to one period.
* Its arcs into tile registers (``scan_in[3:0]``, and ``scan_en`` and
  ``test_mode`` on ``core_clk``) come from the tile's hand-off model
  (below), so they follow the slews that the top delivers to the tile's
  pins. Both modes hold ``scan_en`` and ``test_mode`` constant, so
  sign-off does not time them.

The tile's hand-off model gives every setup and hold arc as a table over
the slew of its data pin and the slew of ``core_clk``, and every input's
capacitance as a range from its early to its late load. The top's own
flow read the scalar model instead, which gives each arc as one number,
found at a sharp edge on the data pin (the tile's views are written
without port drivers) and at the slew of the BUFx4f beside each tile's
clock pin (34.4 ps at slow, 23.0 at typical, 17.1 at fast), and each input
its late load alone. The top delivers ``scan_en`` to the tiles with 45 to
207 ps of slew at slow, and a slower edge delays the tile's first
buffers, so the scan arcs into the tiles were timed optimistic for setup
and pessimistic for hold in the top's flow (see the check below).

``make views`` writes the tables from the routed tile, one corner a
session (``flow/scripts/write_view_tables.tcl``). The session writes the
tile's scalar model at 3 clock slews (half, once and twice the slew that
the scalar model assumes) and 7 data slews (5, 10, 20, 40, 80, 160 and
320 ps), and ``scripts/liberty_tables.py`` merges the 21 models into
tables in a copy of the scalar model. The merge stops on a missing or
extra grid point, an index out of order, an arc that one model lacks, a
model of another corner, or a clock-to-output arc that differs from the
scalar model at its own clock slew. The early load of each input is the
smallest load of its net, over both edges. The scalar models, which the
top's flow reads, stay as ``make tile`` wrote them, and the tables are
written beside them as ``kpm_tile_<corner>.tables.lib``. The three corners
take about 5 minutes on 3 threads.

``make views-check`` (``tests/views/run_views_check.sh``) checks:

* that the names of the cell and its ports agree with the final netlist in
  the LEF, every Liberty file, the GDS, the SPEF and the synthesized
  netlist, that every port pattern in the SDC files matches, and that the
  GDS places 8 tiles and 18 memories, as the netlist does,
* that every LEF pin has the same shape, layer and label in the GDS, that
  every GDS pin belongs to a LEF pin, that every signal pin sits on its
  edge, and which layers are obstructed,
* that the setup and hold tables of the tile's Liberty at each corner are
  within 1 ps of the tile's flat timing with its SPEF, for ``scan_en``,
  ``test_mode``, ``scan_in[3:0]``, ``rst_n``, ``ctrl_clear``,
  ``bcast_data[0]`` and ``lane_data[0]``, at every grid point and half way
  between them (``tests/views/check_tile_tables.py``),
* that every arc of the top's Liberty at each corner is within 5 ps of the
  flat timing of the final netlists with their SPEF at the same corner,
  under the model's own conditions (``tests/views/liberty_reference.tcl``).

The 5 ps tolerance covers the model's load table, which is interpolated at
the 4 fF output load, and the two timers, which read the same paths about
1 ps apart (worst setup -70.1 ps in OpenROAD and -71.1 ps in the flat
run). ``make views-check-cases`` applies the bad inputs of
``tests/cases/views`` to a copy of the views and shows that each check
fails on them. ``make views-table-cases``, which ``make test`` runs,
merges the small models of ``tests/cases/liberty_tables``, checks every
table value and OpenSTA's reading of the tables between grid points, and
shows that the merge fails on each of 8 bad inputs.

=================  ==========================================================
Check              Result on the views of the release build
=================  ==========================================================
names, top         pass: the netlists, LEF, the three Liberty files, GDS,
                   SPEF and SDC name the same ports
names, tile        pass on the LEF, the three Liberty files, GDS and SPEF
pins, top          pass: every LEF pin matches its GDS pin shape and label
pins, tile         pass: every LEF pin matches its GDS pin shape and label
tile tables        pass at each corner: every margin within 1.0 ps (largest
                   +0.56 ps, between grid points at typical)
Liberty, slow      pass: 702 arcs, all within 5 ps (setup -0.7 ps and hold
                   +1.1 ps at worst, outputs within 0.5 ps)
Liberty, typical   pass: setup -0.6 ps and hold +1.1 ps at worst
Liberty, fast      pass: setup -0.8 ps and hold +1.1 ps at worst
bad inputs         6 of 6 detected on trial n22's views
                   (``make views-check-cases``): a LEF pin on M5, a LEF pin
                   starting 48 nm inside the edge, a LEF pin and a Liberty
                   pin renamed, an SDC port pattern that matches nothing, and
                   a setup arc 500 ps late, each named by its check
=================  ==========================================================

On trial n22's views, whose tile model had single setup and hold figures,
17 arcs into tile registers were outside 5 ps at slow (setup of
``scan_en`` -27.2 ps), mainly from the sharp data edge. The tile's model
now has setup and hold tables over the data and clock slews and both pin
capacitances, and the release build's views need no allowance. The
tile's own check compares its model with the routed tile's flat timing at
2,040 margins a corner. The last column gives the scalar model's largest
difference from the same flat margins, which falls at the sharpest clock
edge and the slowest data edge of the grid.

========  ===============  ==================  ====================
Corner    At grid points   Between them        Scalar model
========  ===============  ==================  ====================
slow      0.00 ps          0.25 ps             53.6 ps
typical   0.00 ps          0.56 ps             46.5 ps
fast      0.00 ps          0.18 ps             39.8 ps
========  ===============  ==================  ====================

What is not signed off
======================

The top is not signed off; the tile is. The release build (RTL of commit
0a3e9d1, routed with no marker, ECO of commit d8c74fc) is the routed top
of these notes. Its sign-off run ended ``SIGNOFF FAIL``: 27 checks
passed, among them drc, lvs, routing, slack, clocks, ir and gatesim.

===========  ==================================================================
Check        Release build
===========  ==================================================================
slack        pass: setup +9.3 ps at SS, hold +8.7 ps at SS and +4.3 ps at
             FF, in both modes
electrical   open: 3 pins over the 320 ps slew limit at SS and 1 at TT, in
             both modes, on long two-pin nets in ``u_feeder`` (352.1 ps at
             worst)
rtl          fail: 1,590 registers of the final netlist unmatched against
             the RTL, 85 on one side only, one differing and 15 undecided;
             equiv against synthesis and gate-level simulation pass
===========  ==================================================================

Flat timing across the hierarchy misses hold by 1.5 ps at FF at one path
into ``u_tile4`` (``u_feeder/ctrl_op[13]`` to ``op_s1[1]``), which the
tile's table model reads at +5.0 ps or more. Each open item has its
figure and cause in ``signoff/pending``.

The timing figures at memory pins, the memories' power and every IR
figure rest on the memories' typical-only timing view with a 10% derate
and their assumed 5 mW, so they are estimates. The hand-off views of these
notes come from the release build.
