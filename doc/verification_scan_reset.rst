=============================
Scan shift and reset checks
=============================

Two short simulations cover what sign-off does not. The scan shift
simulation proves that every chain of a placed or routed level shifts
from its ``scan_in`` port to its ``scan_out`` port. The four-state reset
simulation proves that no control output is unknown once the resets have
done their work. You run both from the repository root. Each script
reports its progress, ends with a ``PASS`` or ``FAIL`` line and exits
non-zero when a check fails or cannot run (a missing tool, database,
netlist or source).

Scan shift simulation
=====================

The script writes a netlist from the level's database with OpenROAD, so
the chains are those that the flow stitched and placed. For ``kpm_top`` it
also writes the tile's netlist, from ``6_final.odb`` unless you set
``KPM_TILE_STAGE``. It then traces every chain through the netlist and
shifts a pattern through all of them at once, in Icarus by default or in
Verilator.

Chain trace
-----------

A chain is followed from ``scan_in[c]`` through buffers and inverters to
the SI pin of the next scan flop, on from that flop's QN, and so on until
a ``scan_out`` port is reached. At the top, a tile's ``scan_in`` pin is
crossed by the chain of the same index inside the tile, which is traced
first. The trace reports a fault when:

* a net reaches no scan input (a break) or more than one (a fork),
* a chain returns to one of its own flops or ends on another chain's port,
* a net on a chain has more than one driver,
* a scan flop is on no chain,
* a chain flop takes its SE from anything but ``scan_en`` through buffers.

ASAP7's SDFH has only a QN output, so every flop inverts, and so does
every inverter on the way. The output of a chain is true when the sum of
both is even and inverted when it is odd. The trace writes the length and
polarity of each chain to ``chains.txt`` and the flops of chain ``c`` in
shift order to ``chain_c.txt``, both under ``build/scan/LEVEL/STAGE/``.

Shift
-----

In Icarus the netlist runs on the kit's Verilog cell models, which exist
for the RVT cells only. The LVT and SLVT cells of the netlist are mapped onto the
RVT model of the same cell, since their function is the same. Flops and
latches get a clock-to-output delay of 20 ps in the mapping. The models
have no delay, so without it a flop behind a deeper clock branch would
sample the value that its neighbour launched at the same edge.

In Verilator (``SCAN_SIMULATOR=verilator``) the cell models are written
at run time by Yosys from the kit's LVT and SLVT Liberty files. The
Liberty files give the clock gate no function, so
``tests/scan/clock_gates.v`` models ``ICGx1`` as the kit's ``DLLx1``
latch followed by an AND gate. Tap, filler and decap cells have no pins
and get empty modules. Verilator is two-state, so every flop starts from
a random value (``SCAN_SEED``, 1 by default) in place of an unknown, and
the marker is looked for only once those start values have left the
chain. A wrong or late bit fails the chain as in Icarus, but an unknown
or a short cannot show. Those are left to the trace, which reports nets
with more than one driver, and to the Icarus run.

The bench holds ``scan_en`` and ``test_mode`` at 1 and both resets
released, drives ``core_clk`` and ``fabric_clk`` from one 10 ns clock and
ties every other input to 0. ``scan_in`` changes on the falling edge, and
``scan_out`` is sampled on the falling edge before it.

====================  ===================================================
Item                  Value
====================  ===================================================
Pattern               marker ``11100101``, then ``0011`` repeated
Shifts                longest chain + 8 + 64
Expected              after ``n`` shifts, ``scan_out[c]`` is pattern bit
                      ``n - L(c)``, inverted for an inverted chain
Marker                must arrive after exactly ``L(c)`` shifts
====================  ===================================================

Any unknown, wrong or late bit fails the chain.

Running the check
-----------------

::

   tests/scan/run_scan.sh kpm_tile              # 3_place.odb
   tests/scan/run_scan.sh kpm_tile 6_final
   tests/scan/run_scan.sh kpm_top 6_final       # with the tile's 6_final.odb

``KPM_RESULTS`` points the script to another results folder,
``SCAN_WORK`` to another work folder, and ``SCAN_TIMEOUT`` (seconds,
14,400 by default) limits the build and the simulation. ``SCAN_JOBS``
(3 by default) sets the Verilator build's threads. The tile takes about a
minute in either simulator. The top holds about 480,000 instances and
chains of about 10,000 flops. In Icarus it needs about 0.6 s a shift, so
about 100 minutes. In Verilator the build takes about 12 minutes and
5.3 GB, and the shift itself under a second, so ``make scan`` runs the top
in Verilator::

   SCAN_SIMULATOR=verilator tests/scan/run_scan.sh kpm_top 6_final

To see that the check catches a broken chain, run the fault case after
the intact run of the same level and stage::

   tests/scan/cut_chain.sh kpm_tile 3_place 1

It takes ``SCAN_SIMULATOR`` and ``SCAN_WORK`` as well. It copies the
netlist, leaves open the SI pin of the middle flop of the
chain (1 by default), and passes only when the trace reports the break
and the simulation of the copy fails that chain with more wrong bits than
the intact netlist gave it.

Four-state reset simulation
===========================

The RTL of the level, as listed in ``designs/LEVEL.json``, runs in Icarus
with every register starting unknown. The memories run on
``models/fakeram7_256x256.sv``. The clock gate cell
(``ICGx1_ASAP7_75t_L``) runs on the kit's model of its RVT twin.

Top level
---------

The clocks run at 1 GHz and 400 MHz with no common edge. The stream
inputs are idle (``s_axis_tvalid`` at 0, ``m_axis_tready`` at 1) and the
block is in functional mode. Each run goes through these phases:

.. list-table::
   :header-rows: 1
   :widths: 34 37

   * - Phase
     - Length
   * - both resets, from the unknown
       state
     - 16 fabric cycles
   * - release in the given order
     - ``together``, ``fabric_first`` or
       ``core_first``, the second release 8
       fabric cycles after the first
   * - watch
     - 200 fabric cycles
   * - ``core_rst_n`` alone
     - 16 fabric cycles
   * - watch
     - 200 fabric cycles
   * - ``fabric_rst_n`` alone
     - 16 fabric cycles
   * - watch
     - 200 fabric cycles

The run passes when:

* ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out``
  are never unknown or floating from 16 fabric cycles after the later
  release to the end, the single resets included. They are checked at
  every change and at every rising edge of ``fabric_clk``.
* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 at every rising edge of
  ``fabric_clk`` while ``fabric_rst_n`` is asserted.
* ``s_axis_tready`` rises within 16 fabric cycles of each release.

Tile
----

``rst_n`` is held low for 16 cycles with every input idle. From the
fourth edge in reset, when the tile's pipeline is empty, to 200 cycles
after the release, ``res_valid`` and ``scan_out`` must never be unknown,
and ``res_valid`` must be 0 while ``rst_n`` is low.

When a run fails, the script lists the signals of up to 16 bits that are
unknown at the first failing time, in the two stream units and their
FIFOs (top) or at the tile's own level. The first of them in the fan-in
of the output is usually the register that lacks a reset.

Running the check
-----------------

::

   tests/reset4/run_reset4.sh kpm_tile
   tests/reset4/run_reset4.sh kpm_top
   tests/reset4/break_reset.sh

``break_reset.sh`` is the fault case. It runs each level once more with
one control register's reset taken out of a copy of its source
(``abort_pending`` in ``kpm_axis_out``, the drain operation register
``drain_s1`` in ``kpm_tile``), and passes only when both runs fail and
name that register. Outputs go to ``build/reset4/``.

Results
=======

The routed and ECO'd tile (``eco/6_final.odb``) passes in both
simulators, and the cut chain fails in both (``runs/tile_scan.rst``):

=====  ======  =========  ==========================================
Chain  Flops   Output     Shift result
=====  ======  =========  ==========================================
0      874     true       marker after 874 shifts, 0 wrong bits
1      875     inverted   marker after 875 shifts, 0 wrong bits
2      875     inverted   marker after 875 shifts, 0 wrong bits
3      875     inverted   marker after 875 shifts, 0 wrong bits
=====  ======  =========  ==========================================

The top's chains and their results are recorded in ``runs/top_scan.rst``.

The reset check passes on both levels in all three release orders at the
top, and ``s_axis_tready`` rises 8 or 9 fabric cycles after each
release. The fault case fails both levels as it must and names
``drain_s1`` in the tile and ``abort_pending`` at the top.

Limits
======

The scan simulation checks function, not timing, and the Verilator run
is two-state. Shift timing is checked
by sign-off in the ``shift`` mode. It uses the typical-corner models and
does not run capture cycles. The reset simulation is zero-delay RTL with
idle inputs and one phase relation between the clocks. Resets in
mid-traffic are left to the top-level testbench, and unknowns in the
netlist are not covered.
