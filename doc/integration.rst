=================
Integration notes
=================

``kpm_top`` is a hard block of 584.064 x 449.280 um with every signal pin on
its west edge. It connects to the vision NoC through one 128-bit input
stream and one 64-bit output stream on ``fabric_clk``. Its compute runs on
its own ``core_clk``. Ports, protocols and outcomes are specified in the
Interface document, and the block's clocks, floorplan and power in the
specification. These notes list what you must provide and keep when you
place the block in the SoC.

Clocks
======

You supply ``core_clk`` (1 GHz) and ``fabric_clk`` (400 MHz) at the west
edge. The two clocks are asynchronous, and the block needs no phase or
frequency relation between them. It derives no clock of its own, and no
port is timed on a divided clock. In shift mode both clocks run at 100 MHz.

The clock insertion delay of each clock, from its port to the block's
registers, is given in the block's Liberty timing model. Balance your
clock tree against it, as you would for any macro pin.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. You
may assert them in any cycle and release them in any order, because the
block synchronizes each one itself. Hold either reset low for at least 16
``fabric_clk`` cycles (40 ns) with both clocks running. The derivation is
in the specification (Clocks and reset sequencing).

Connect ``fabric_rst_n`` to the reset of the NoC port that drives and
receives the two streams. ``core_rst_n`` may come from a separate source.
A compute reset alone leaves both streams framed, so the NoC port does
not need to be reset with it. Hold both resets released while you shift
scan chains.

Port timing budgets
===================

The stream ports are timed against the NoC port on ``fabric_clk``
(period 2,500 ps, setup uncertainty 75 ps). The specification's external
delays leave the following budgets inside the block:

============================  ===========  ===========  =========================
Ports                         External     Internal     Internal path
                              delay        budget
============================  ===========  ===========  =========================
``s_axis_tdata``,             input 1,150  1,275 ps     port to the setup of the
``s_axis_tvalid``,            ps max, 0    setup        first register
``s_axis_tlast``,             min
``m_axis_tready``
``s_axis_tready``,            output       1,175 ps     clock port through the
``m_axis_tdata``,             1,250 ps     setup        register to the port
``m_axis_tvalid``,            max, 0 min
``m_axis_tlast``
============================  ===========  ===========  =========================

Each budget is 2,500 ps less the external delay and the uncertainty. The
inputs are driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.
Hold is met with a 0 ps external delay and 8 ps uncertainty at the fast
corner. Every stream output comes from a register, and the stream
registers are placed at the west end of the spine, next to their pins.

The two resets have no timing requirement at the port. Their assertion is
asynchronous into the reset synchronizers, and their release is timed in
each domain from the synchronizer output. ``scan_en`` and ``test_mode``
are static in ``func``. In ``shift`` every scan port is timed with half of
the 10 ns period outside the block on each side.

Floorplan and pins
==================

==================  ==========================================================
Item                Value
==================  ==========================================================
Outline             584.064 x 449.280 um, 1.3:1 (from the tile's measured
                    outline)
Pins                all on the west edge, grouped at the west end of the
                    spine near mid-height: input stream, output stream,
                    clocks and resets, scan
Signal routing      M1 to M7
Power grid          M8 and M9
Memories            18 ``fakeram7_256x256``, in two bands along the north
                    and south edges
==================  ==========================================================

The block uses every layer up to M9, so no SoC signal may route over it.
Keep the area in front of the west edge free for the two streams, which
together carry 198 signals.

Power and IR drop
=================

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow
corner), and VSS. Connect the SoC grid to the block's M9 straps. The
block's own analysis feeds those straps at points every 50 um, which stand
in for your grid, so your grid must hold the straps at that spacing
without adding drop to the block's budget.

The static IR limit of 3% per rail is shared between the levels of the
block, because their drops add:

===========  =======  =========  ===================================================
Level        Share    At 0.7 V   Drop measured
===========  =======  =========  ===================================================
kpm_tile     1%       7 mV       from the tile's M6 supply pins to its cells
kpm_top      2%       14 mV      from the M9 feed points to the tile pins, memory
                                 pins and top cells
===========  =======  =========  ===================================================

In the top's analysis each memory draws 5 mW (an estimate, as if read every
cycle) and each tile's pins draw the power of the tile's own workload run.
Neither the tile's power nor the top's IR drop has been measured yet.

Scan
====

=========  =============  ===============  ==================================
Mode       ``scan_en``    ``test_mode``    Clocks
=========  =============  ===============  ==================================
func       0              0                1 GHz and 400 MHz
shift      1              1                both at 100 MHz
=========  =============  ===============  ==================================

Scan flip-flops (SDFH) replace the plain ones after synthesis. Every chain
stays inside one clock domain. Each tile has four chains on ``core_clk``,
and the top joins them with its own segments in the same domain, while the
``fabric_clk`` flip-flops form chains of their own. The width of
``scan_in`` and ``scan_out`` at the top equals its chain count, which is
fixed at scan insertion and listed with the hand-off netlist.
``test_mode`` holds every clock gate open.

Hand-off views
==============

==================  ============================================================
View                Contents
==================  ============================================================
GDS                 ``kpm_top`` with the tiles and memories merged
LEF                 abstract of ``kpm_top``: outline, pins, obstructions up to M9
Liberty             timing model of ``kpm_top`` at SS 0.63 V 100 C and at FF, in
                    ``func`` and ``shift``
Netlist             Verilog of ``kpm_top`` and ``kpm_tile`` with scan inserted
SPEF                parasitics of ``kpm_top`` and of ``kpm_tile``
SDC                 constraints of ``kpm_top`` in ``func`` and ``shift``
Tile abstract       LEF and Liberty of ``kpm_tile``, used inside the top
==================  ============================================================

``make`` builds every view from a clean checkout. None has been built yet,
so every figure in these notes is still the plan's estimate.
