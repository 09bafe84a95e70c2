r05: first routed database and a partial sign-off run
=====================================================

The clock-tree database of r03 went through global route, detailed route,
leakage recovery, fill, GDS and the views with the flow of commit 64a605a,
8 threads a stage. It was then given to ``signoff run`` with the layout and
timing groups (``--only``), and later with the logic and power checks, on a
scratch configuration that named this database and GDS.

.. image:: r05_routed.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Global route
     - 23 min
   * - Detailed route (6 iterations, 31 GB peak)
     - 109 min
   * - Leakage recovery
     - 9 min
   * - Fill, GDS
     - 0.5 min
   * - Views (three corners and the abstract)
     - 5 min

The router's violations fell from 26,048 after the first iteration to
3,973, 2,784, 123, 2 and 0. No antenna rule applies in ASAP7.

Timing
------

Setup did not fall between global and detailed route, unlike an earlier
scratch route of an older netlist. Hold did, by about 35 ps at SS on input
ports::

   at global route      slow  setup WNS  1.6 ps   hold WNS  10.6 ps
   after detailed route slow  setup WNS 15.0 ps   hold WNS -26.0 ps
                        fast  setup WNS 203.8 ps  hold WNS -12.2 ps
   after recovery       slow  setup WNS  3.5 ps   hold WNS -13.9 ps
                        fast  setup WNS 203.9 ps  hold WNS  -8.8 ps

Recovery moved the mix from RVT 77.1%, LVT 5.7%, SLVT 17.1% to RVT 86.6%,
LVT 7.3%, SLVT 6.0% of 85,013 cells, and TT leakage of the standard cells
from 129.9 uW to 55.8 uW (SRAMs 902.3 uW on top).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - placement, grid, lvs, parasitics, corners, exceptions,
       constrained, sdc, macros, routing, drc
     - pass
     -
   * - equiv, rtl, gatesim (24 runs on the final netlist), power, ir
     - pass
     - 78.5 mW on the workload, IR drop 0.91%
   * - slack
     - fail
     - hold -13.6 ps at SS, ``scan_in[0]`` to the ``SI`` pin of a merger
       register, in both modes at every corner
   * - electrical
     - fail
     - slew 0.90 ns at two buffers on the net of the one ``TIELO`` cell
       left by synthesis, which drove 41 pins over 120 um
   * - clocks
     - fail
     - clock slew 73 ps (limit 60 ps) at TT on 53 register clock pins,
       on the register leaves that also carried SRAM clock pins
   * - structure
     - fail
     - AXI4-Lite bits that are constant or unread by design, not listed
   * - crossings
     - fail
     - a shift-mode reset entry that matched nothing, since only ``func``
       is searched

Fixes that followed
-------------------

* Placement gives each tie-cell load a tie cell of its own
  (``repair_tie_fanout``), 40 ``TIELO`` and 302 ``TIEHI``.
* Each SRAM gets a leaf buffer of its own on the branch of its nearest
  register leaf, instead of joining that leaf.
* Repair after the tree and at global route keeps slew and capacitance 10%
  under their limits.
* At global route the early delay of input-port nets and their buffers is
  halved for hold repair, which gives those paths about 25 ps of margin at
  SS.
* A scripted ECO stage after recovery repairs what hold or setup is still
  missed on the routed database and routes only the touched nets again.
* The configuration lists the AXI4-Lite bits with their reason and drops the
  shift-mode reset entry. structure and crossings then pass on this
  database.
* The stage scripts log a report that fails (``STA-0563`` on a garbled
  option name was seen again at global route) and keep their database.
