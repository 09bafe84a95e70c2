r10: release 1.1 as an ECO on the 1.0 database
===============================================

Release 1.1 changes one constant of the RTL (``ID`` reads 0xDF5A0101) and
asks for at least 6.0 ps of hold at every corner, so that the chip's flat
timing, which usually reads a block's hold 4 to 6 ps worse, keeps a
margin. Both go into the 1.0 layout as an ECO: ``eco/eco1.patch`` on
a copy of the sources, synthesis of the patched RTL, the changed cones
copied into 1.0's final database, hold repair, legalization with every
other cell locked and a route of the changed nets alone. This run built
1.0 on this machine, found why the router does not accept its own routed
database back, and ran the ECO stages three times.

1.0 rebuilt
-----------

``make views gds`` from a fresh build folder rebuilt 1.0 at the pinned
thread counts. The detailed route's passes had r09's violation counts
(25,959, 3,917 and 109 after passes 0, 1 and 3), and the LEF and the three
Liberty files came out byte for byte equal to the committed views. This
machine ran the single-threaded stages about twice as slowly as r09's:

.. list-table::
   :header-rows: 1

   * - Stage
     - r10
     - r09
   * - placement with scan
     - 15.5 min
     - 7.6 min
   * - clock trees
     - 6.4 min
     - 3.2 min
   * - global route
     - 27.1 min
     - 12.3 min
   * - detailed route (10 threads)
     - 83.5 min, 30.1 GB
     - 75.4 min, 31.1 GB
   * - recovery, ECO, fill
     - 13.4 min
     - 12.2 min

Functional patch
----------------

No tool computes a functional patch here, so ``scripts/eco_cones.py``
compares the 1.0 and 1.1 netlists of the same synthesis script by
bit-parallel random simulation. Leaves carry the same pseudo-random bits in
both netlists, seeded from their names (register outputs, clock-gate
outputs, macro outputs, ports), and every register, clock-gate and macro
input is compared. Of 29,607 endpoints, 9 differ in 16,384 patterns:
``u_regs.s_axi_rdata[0]`` (40 patterns) and ``shadow[0]`` of each of the
eight templates (2,539 patterns each), whose data input shares the read
multiplexer's logic in the synthesized netlist. Their cones in the 1.1
netlist hold 232 cells. The finder then simulates the 1.0 layout's netlist
the same way and takes every cone net that an existing net already
computes, so that only 22 cells are copied, 38 existing nets are reused
and one is needed in its complement. The finder's own test
(``make eco1-cones-test``) must see no change between two renamed copies of
a netlist, exactly one register between two that differ in one gate, and
it refuses a layout that already has the new function.

Random simulation can miss a rare difference (the ``rdata[0]`` change
shows in 40 of 16,384 patterns) or match a net that only agrees on the
patterns drawn. Sign-off's equivalence check proved the 1.1 final netlist
equal to the 1.1 synthesis, register by register, so neither happened
here.

Router readback study
---------------------

r08 found that the recover database, read back into the detailed router
with nothing changed, shows 637 violations at 30% of the first pass and
stops on ``DRT-1231`` (a pin without access point) at 40%. This run read back, in
turn, the detailed route stage's own output and looked at the markers
(``make route-readback``, first pass only).

.. list-table::
   :header-rows: 1

   * - Database read back
     - First pass
   * - detailed route output, unchanged
     - 637 violations at 30%, ``DRT-1231`` on
       ``u_merger.g_entry[2].peak_n[0]/D`` at 40%, as r08 saw on the
       recover output
   * - the same, with the wires of that pin's net removed
     - 1,513 markers after the pass (16 min, 30 GB)

The recover stage's threshold swaps are therefore not the cause. The
1,513 markers are 773 ``Metal Spacing`` on M1 and 721 on M2, and 19 others
(short, end of line, cut spacing, recheck). Each of the 1,494 spacing
markers names one of the 365 clock nets that the tree builder gave a
non-default rule of double spacing (``CTS_NDR_*``), against a supply rail,
a cell's own pin or another net, in boxes of 36 x 18 nm at the pins. The
19 others all name the net whose wires were removed, which the pass routed
anew. While routing, the router lets the default spacing stand where a
clock net reaches a pin; read back, it holds the rule against those same
shapes. The first route is clean by the technology rules, and sign-off's
routing check passed it.

The Vt-swapped masters are not involved either. The R, L and SL LEF views
of all 212 cells differ only in their implant layers, and the router's pin
access of the detailed route output found the same preferred access point
for all 300,418 signal pins with the wires in place and with every wire
removed (``scripts/pin_access_dump.tcl``). ``DRT-1231`` comes from the
passes that keep existing wires (the first three): a net routed in 1.0 is
given a pin whose access points all lie outside the routing window. Both
pins it named are data inputs on nets of 16 flip-flops driven by one
placement buffer.

Fix
---

``flow/eco1_route.tcl`` takes the clock nets' rule off for the route,
which changes no clock net, and puts it back before the database is
written. It also routes again the nets of the pins that the router names
with ``DRT-1231`` (``ECO1_ROUTER_PINS`` in the Makefile), since the choice
of a worker's pins lies inside the router and no setting reaches it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router pins
     - Result
   * - r08, whole block from the global routes
     - none
     - 14 violations after five passes and 90 minutes, not finished
   * - 1
     - one (``peak_n[0]``)
     - 458 violations after pass 0 (the changed nets, 6 min), 36 after
       pass 1, then ``DRT-1231`` on
       ``u_matcher.g_tracker[7].count[6]/D`` in pass 2
   * - 2
     - both
     - 454, then 0 after pass 5; detailed route 12 min, stage 15.8 min at
       27.2 GB
   * - 3 (the record's database)
     - both
     - 530, 53, 57, 1 and 0 after passes 0 to 4; detailed route 11.8 min,
       stage 15.4 min at 27.1 GB

The ECO route therefore costs a sixth of a whole route and a third of its
memory less, and needs no global route of the unchanged nets.

Setup after the first route
---------------------------

Attempt 2 connected the copied cells straight to the reused nets. After the
route, setup at SS read -36.3 ps from ``u_regs.cfg_det_factor[0]`` to the
detector's ``floor_product_c4`` registers: the register feeds both the
read multiplexer and a critical ``aclk`` to ``clk`` path, and the new wire
to the copied cells loaded it. The patch stage had not seen it, since it
times the new nets without wire. Every reused net now feeds the copied
cells through a BUFx2 of its own, placed at the net's driver (38 buffers
and the one inverter), and attempt 3 kept the 1.0 setup slack.

Changes
-------

``build/eco1/patch/changes.rpt`` lists every cell and net. In short:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - copied cone cells
     - 22
   * - isolating buffers and inverter on reused nets
     - 39
   * - hold buffers (BUFx2, RVT)
     - 19
   * - gates removed (old multiplexer gates of bit 0)
     - 10
   * - cells resized or moved
     - 0
   * - nets routed by design (new, changed pins, router-named)
     - 146
   * - other nets whose wires the router changed
     - 44 signal nets and one clock net
   * - sign-off's ``nets_rerouted``
     - 559

The route stage found 175 nets without wires: these 146 and 29 single-pin
nets that 1.0 never wired. The other counts come from comparing the routing
statements of every net in the two final DEF files. The router's repair
passes rerouted 44 unchanged signal nets next to the new wires and the root net of ``u_regs.templates[1]``'s shadow clock. It
also wrote the other 360 clock nets back with the same geometry but with
every segment marked as default width (``TAPER`` in the DEF), since their
rule was off during the route. The frozen check counts these as rerouted.
Keeping the original wires of clock nets whose geometry did not change is
the next step.

Timing of 1.1
-------------

``make eco1-timing`` times each mode at SS, TT and FF in a session of its
own with the ECO's extraction, against the 1.1 target of 6.0 ps. Its bad
input, ``make eco1-timing-1.0``, must fail on the 1.0 database.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Hold on port paths (ps)
   * - func SS
     - +3.1
     - +25.3
     - +29.2
   * - func TT
     - +132.1
     - +15.2
     - +17.6
   * - func FF
     - +195.1
     - +6.8
     - +11.6
   * - shift SS
     - +452.4
     - +25.3
     - +29.2
   * - shift TT
     - +600.2
     - +15.2
     - +17.6
   * - shift FF
     - +684.5
     - +6.8
     - +11.6

Hold at FF rose from +3.7 to +6.8 ps, setup at SS is 1.0's +3.1 ps. The
patch stage repaired hold to 7.0 ps on 1.0's extraction; the route took
0.2 ps of it.

Threshold voltages and leakage (``make eco1-check-vt``, TT):

.. list-table::
   :header-rows: 1

   * - Database
     - RVT
     - SLVT
     - Cells
     - Cell leakage
   * - 1.0 final
     - 86.9%
     - 5.7%
     - 85,149
     - 54.12 uW
   * - 1.1 final
     - 86.9%
     - 5.8%
     - 85,219
     - 54.27 uW

The 1.1 LEF abstract is byte for byte 1.0's, so no pin moved.

Own checks on 1.1
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Timing against the 1.1 target, six sessions
     - ``make eco1-timing``
     - pass (table above); the bad input ``make eco1-timing-1.0`` fails
       1.0 at FF in both modes (+3.7 ps, 7 endpoints under 6.0 ps) and
       reads 1.0's sign-off figures at SS and TT
   * - Scan shift through all 16 chains, routed 1.1 netlist
     - ``make eco1-scan-shift``
     - pass, 781 to 894 flip-flops a chain
   * - Four-state reset simulation of the patched RTL
     - ``make eco1-xcheck``
     - pass
   * - Vt mix and TT leakage, 1.0 and 1.1
     - ``make eco1-check-vt``
     - pass (table above)
   * - Clock insertion match
     - ``make eco1-check-clock-trees``
     - pass, ``clk`` minus ``aclk`` -2.2 ps at SS and +1.8 ps at FF
   * - 1.1 Liberty against the flat layout, port by port
     - ``make eco1-check-boundary``
     - pass, within 0.8 ps

The scan shift script wrote fill cells into its netlist, which the 1.0
checks never met since they run ahead of fill. It now leaves them out.

Sign-off
--------

``signoff run signoff/dfs_eco1.toml`` on this database passed 30 checks,
with antenna, levels and faults not applicable, and failed only
``record``, because ``runs/signoff.csv`` had no row for ``dfs_eco1`` yet.
A second run with ``--record`` wrote its 15 figures beside 1.0's, which
stay unchanged, and ended in ``SIGNOFF PASS`` (30 passed; antenna, levels,
faults and record not applicable).
``frozen`` passed with ports, pins, pin order, outline, placement and clock
tree kept, the 10 replaced gates excepted, and gave cells_added 80,
cells_removed 10, cells_resized 0, cells_moved 0 and nets_rerouted 559.
The goals passed: hold_slack_ns 0.006828 (at least 0.006) and
setup_slack_ns 0.003139. Power is 78.43 mW and IR drop 0.915%, as in 1.0.

What is open
------------

* This database was built on one machine from the working tree, not by one
  ``make signoff`` from a clean checkout, and 1.0 was not signed off again
  in this run. The release run of 1.1 has not been made.
* The router rewrites the clock nets under their rule with default-rule
  segments of the same geometry, and reroutes 44 unchanged neighbours and
  one clock net in its repair passes. Keeping the original wires of every
  clock net whose geometry is unchanged would bring the rerouted nets down
  to the changed ones and those neighbours.
* ``DRT-1231`` is met by naming the pins; another layout or ECO may meet a
  new one, which then stops the route stage with the pin's name.
* The 1.0 ECO stage's forced-buffer path (r08) still reroutes the whole
  block; it could take the same route as 1.1.
