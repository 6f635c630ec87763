======================
Ebinor-KPM documents
======================

Ebinor-KPM is the attention-based keypoint matcher of an AR headset vision
SoC, hardened on ASAP7 at 1 GHz as eight copies of one tile and a top
level with 18 memories. The documents below describe it. Each is built
from the reStructuredText source of the same name in ``doc/``.

=====================================================  =========================================
Document                                               Contents
=====================================================  =========================================
`Ebinor-KPM keypoint matcher <specification.html>`_    the specification: data flow, arithmetic
                                                       and formats, tile, top-level units,
                                                       memories, cycle budget, frames and
                                                       resets, clocking, floorplan, power, scan
`Interface <interface.html>`_                          ports of ``kpm_top`` and ``kpm_tile``,
                                                       configuration and status, the outcome
                                                       wherever requests meet
`Integration notes <integration.html>`_                clocks, resets, port budgets, pins,
                                                       power and IR, scan, hand-off views
`Design review <design_review.html>`_                  faults found in the plan, their fixes
                                                       and the runs that cover them
`Reference model and test cases <model.html>`_         the Python model, the test cases and
                                                       the model's decisions on the contract
`Memory map and pass schedule <schedule.html>`_        every memory in every phase, the pass
                                                       list and its cycle counts
`Stream interfaces <interface_streams.html>`_          FIFOs, reset handshake and its bounds,
                                                       packet-open bits, match selector
`Scan and reset <verification_scan_reset.html>`_       the scan shift and four-state reset
                                                       simulations
=====================================================  =========================================

To build the pages, run docutils on each source, for example::

   rst2html.py doc/specification.rst build/docs/specification.html
