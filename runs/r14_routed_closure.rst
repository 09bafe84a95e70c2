r14: the 2.0 closure run, from global route to the final database
==================================================================

Run r14 continued the closure run of run r13 (clone ``c24``) from its
global-route database, on the same machine kind (Intel Xeon, family 6,
model 85, stepping 4, 2.0 GHz, 15 cores, 47 GB). The flow, RTL and
constraints up to global route are those of commit 486a4e3; every stage
input up to global route was checked by its content stamp before the run,
and none was built again. The ECO stage and later ran commit dc7bc55
(below).

Detailed route
--------------

Detailed routing of the r13 database took 272.1 minutes at 10 threads and
peaked at 33.6 GB, against 92 minutes for 1.0 (run r11). The 2.0 database
holds 100,633 cells, 8,366 of them hold buffers from the 19 ps margin at
global route. The violations fell over the iterations as follows::

   28948   4534   3349   123   3   3   0        antenna nets 0

The router's first iteration alone took 75 minutes. The extraction then
gave (recovery stage's report, both corners in one session)::

   Timing after detailed route: slow  setup WNS   -20.6 TNS  -496.3   hold WNS  27.6 ps
   Timing after detailed route: fast  setup WNS   252.6 TNS     0.0   hold WNS  11.9 ps

Hold at FF fell by 6.0 ps from global route (+17.9 ps), within the 12.6 ps
that the margin allows for. Setup at SS fell by 10.9 ps, from -9.7 ps. The
40 worst endpoints are all sums and carry registers of the merger entries
(``sum_p_low_n[22]``, ``sum_p_low_n[23]``, ``carry_p_n``, ``carry_pk_n``),
from ``u_merger.upd_sel[14]``. On the worst path the clone buffer that
repair had put on the select's fan-out to the entries now drives a longer
routed wire::

   u_merger.upd_sel[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   97.03   510.20
   clone9768/Y (BUFx4_ASAP7_75t_R)                          179.73   744.46
   ...
   u_merger.g_entry[9].sum_p_low_n[22]$_DFF_P_/D               6.03  1232.47
   slack (VIOLATED)                                                    -20.65

The launching register sits on the ungated register tree, 413 ps from the
clock port at SS, and the capturing registers behind their entry's clock
gate at 339 ps, so the path starts 74 ps late.

Leakage recovery and ECO
------------------------

Recovery swapped cells up in threshold voltage from RVT 78.6%, LVT 5.7%,
SLVT 15.6% to RVT 82.5%, LVT 5.9%, SLVT 11.6% of 100,633 cells. Its rounds
above 30 ps were all taken back, since each moved the worst setup slack by
0.1 ps while it was negative.

The ECO stage found no hold endpoint under its 7.0 ps margin and repaired
setup on the routed database: 9 cells resized (5 up, 4 to a lower threshold
voltage), pins swapped on 2, for +0.7 ps in the repair's own estimate.
The ECO stage took 48.5 minutes and 33.7 GB, most of it in the router,
which took every clock net's rule off for the route and passed the whole
design again (180 markers after the first pass, 5 after the second, 0 at
the end). All 400 clock nets kept their wires and rules. After the route
and a fresh extraction::

   Timing after the ECO: slow  setup WNS     0.7 TNS        0.0   hold WNS    29.9 ps
   Timing after the ECO: fast  setup WNS   242.1 TNS        0.0   hold WNS    12.0 ps

Recovery took 25.2 minutes. Fill, GDS and the six view sessions took
about 12 minutes together. Cell area is 16,426 um2 (66%).

Net names
---------

The placement checks of the closure run stopped at ``make scan-shift``:
Icarus refused the placed netlist, since each spare's tie net has its tie
cell's name (1,512 nets), and Verilog keeps nets and instances in one name
space. Verilator and Yosys refuse such a netlist too, so the final netlist
would have failed every netlist reader. The ECO stage now renames such nets
with the suffix ``_net`` before it writes the final database, and extracts
its SPEF on every path out of the stage, so the two agree. The scan-shift
script renames them in its own netlist. With that, all 16 chains of 792 to
914 flip-flops shift at placement.

The routed layout (keep-out at the northeast corner, free of metal on M1 to
M5):

.. image:: r14_routed.png

Own checks on the final database
--------------------------------

``make timing-judge`` (one mode and corner a session, on the ECO stage's
extraction)::

   func  SS setup     +0.7 ps, hold  +29.9 ps (ports  +58.0 ps), 0 hold endpoints under 6.0 ps
   func  TT setup   +161.3 ps, hold  +18.7 ps (ports  +35.4 ps), 0 hold endpoints under 6.0 ps
   func  FF setup   +242.5 ps, hold  +12.0 ps (ports  +25.0 ps), 0 hold endpoints under 6.0 ps
   shift SS setup   +457.0 ps, hold  +29.9 ps (ports  +58.0 ps), 0 hold endpoints under 6.0 ps
   shift TT setup   +603.3 ps, hold  +18.7 ps (ports  +35.4 ps), 0 hold endpoints under 6.0 ps
   shift FF setup   +685.6 ps, hold  +12.0 ps (ports  +25.0 ps), 0 hold endpoints under 6.0 ps

``make check-spares-final`` passed against the spare view written from this
database (1,512 spares and tie cells locked, farthest register 19.46 um
from a ``clk`` cluster and 16.87 um from an ``aclk`` one). ``make
check-pins`` found the 276 pins and the size equal to release 1.1's, and
``make check-keepout`` found the abstract and the database clear in the
keep-out on M1 to M5. The placement checks, ``make scan-shift`` and its bad
input, ``make bench-bound`` and its bad inputs passed on this run's
databases.

Sign-off
--------

``signoff run signoff/dfs.toml -j 10 --record`` on this database (35.8
minutes, beside the own checks) ended in::

   SIGNOFF PASS dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record

with slack, clocks, electrical, drc, lvs, routing, gatesim, equiv, rtl,
mutants, power and ir among the passed checks, and the committed views
rebuilt equal. The run wrote its figures to ``runs/signoff.csv``, and the
LEF, the three Liberty models and the spare view of this run are committed
under ``views/``.

Not done in this run
--------------------

- The release run (a clean clone and one ``make signoff``, then
  ``--release``) was not started. From a clean checkout the chain now takes
  about nine hours on this machine kind (global route 143 minutes, detailed
  route 272, ECO 49), longer than a working session.
- ``make eco-route-test`` did not run on the 2.0 database.
- The records (``make corner-report path-report port-report
  unit-picture``) were not run, and the integration notes keep the figures
  of the run that they name.
- The spare view's first line does not name its generator
  (``scripts/spare_view.tcl``).
