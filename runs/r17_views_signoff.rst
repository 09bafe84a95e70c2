r17: release 2.0 rebuilt from a clean cache, views and sign-off
===============================================================

Run r17 builds release 2.0 from synthesis on, at commit 27b24c3 (the RTL,
flow and settings of run r16), in the main checkout with its cache folder
empty at the start, on another machine kind than r16: an AMD EPYC of
family 25, model 17, 15 cores, 47 GB. The flow stages ran at the thread
counts the Makefile pins. It writes the views and the spare view that run
r16 did not, commits them, and runs the own final checks and sign-off.

Cause
-----

``make signoff`` on a clean checkout of commit ec651a4 stopped in ``make
check-spares-final``: the committed spare view was r15's (1,530 spares),
while the layout of r16 has 1,494, at other places and orientations (911
faults in the orientation comparison alone). ``make update-views`` had not
run on r16, since it needs the spare view first. The committed LEF and
Liberty models were also r15's. In the same output, the lines that the
bad input of ``make check-supplies-unconnected`` must give (``FAIL  supply
pin supply_check_buffer/VDD not on VDD``, ``check_supplies: FAIL``) were
printed as they are, and read as misses of the design. Every bad-input
target now prints such lines behind ``bad input, refused as required:``
and ends with its own pass line (commit 27b24c3).

Stages
------

Every stage gave r16's figures on this machine kind::

   synth           1.5 min    0.9 GB  exit 0
   floorplan       0.2 min    0.6 GB  exit 0
   pdn             0.1 min    0.5 GB  exit 0
   place          22.6 min    2.8 GB  exit 0
   cts             8.8 min    2.5 GB  exit 0
   grt            95.0 min    3.5 GB  exit 0
   drt            85.2 min   35.6 GB  exit 0
   vt_before       0.6 min    0.9 GB  exit 0
   recover        12.0 min    3.9 GB  exit 0
   vt_after        0.6 min    0.9 GB  exit 0
   eco            19.6 min   35.2 GB  exit 0
   finish          0.3 min    1.3 GB  exit 0
   gds             0.2 min    0.7 GB  exit 0
   slow            1.6 min    1.9 GB  exit 0
   typical         1.5 min    1.9 GB  exit 0
   fast            1.7 min    1.9 GB  exit 0
   func            1.0 min    1.8 GB  exit 0
   shift           1.1 min    1.7 GB  exit 0
   abstract        0.2 min    0.8 GB  exit 0

::

   Chip area for module '\dfs': 13928.813840
   MISS  floorplan utilization              56.13% (target 52 +/- 2.0), listed: the outline is fixed at RTL freeze and release 2.0's RTL added cells
   Spares: 2988 cells with their ties, 280.8 um2; utilization after global placement 60.42% without them, 61.55% with them
   clk   slow       13297    409.0    386.0    436.1     50.1       7   +10..+34
   Timing after the tree: slow  setup WNS    12.2 TNS        0.0   hold WNS    18.7 TNS        0.0 ps
   [INFO RSZ-0032] Inserted 9110 hold buffers.
   Timing at global route: slow  setup WNS     0.8 TNS        0.0   hold WNS    45.6 TNS        0.0 ps
   Timing at global route: fast  setup WNS   219.5 TNS        0.0   hold WNS    17.0 TNS        0.0 ps
   Timing after detailed route: slow  setup WNS   -10.9 TNS      -20.0   hold WNS    30.7 TNS        0.0 ps
   Timing after recovery: slow  setup WNS   -10.9 TNS      -20.0   hold WNS    30.7 TNS        0.0 ps
   [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   Timing after the ECO: slow  setup WNS     0.6 TNS        0.0   hold WNS    30.7 TNS        0.0 ps
   Timing after the ECO: fast  setup WNS   210.0 TNS        0.0   hold WNS    11.0 TNS        0.0 ps

The stages took 4 h 14 min. Global route took 95.0 minutes here against
61.1 in r16, most of it in the hold repair, which ran on one core;
placement took 22.6 minutes against 13.5. The routed layout is r16's
picture (``r16_routed.png``); no picture of r17 is committed.

Views
-----

``make spare-view`` wrote 1,494 spares, equal line for line to the view
written from the placed database (``make check-spares-broken`` writes
that one), and ``make update-views`` copied the spare view and the three
Liberty models into ``views/`` (commit 97b8581). The LEF abstract came out
byte for byte as committed.

Own checks
----------

Each ran as its own ``make`` command, not as one ``make signoff``:

- On the placed database: ``check-floorplan`` (pass, with the listed
  utilization miss of 56.13%), ``check-supplies`` (every supply pin
  connected, both grids in one piece), ``check-spares`` (pass),
  ``scan-shift`` (16 chains) and the bad inputs ``check-floorplan-rotated``,
  ``check-supplies-unconnected``, ``check-spares-broken``,
  ``scan-shift-broken`` and ``abstract-keepout-test``, each refused as
  required.
- ``xcheck`` (pass) and ``bench-bound`` (every run passed, 16 of 16 gap
  positions on both streams in ``move_batches``), and ``bench-bound-broken``
  (every fault of the broken copies reported).
- On the final database: ``check-spares-final`` against the new view
  (pass), ``check-pins`` (276 pins and the size equal to release 1.1's),
  ``check-keepout`` (pass), ``check-vt`` (RVT 87.0%, SLVT 6.3%),
  ``check-clock-trees`` (``clk`` minus ``aclk`` -8.3 ps at SS and -0.9 ps
  at FF, 67.3% utilization), ``scan-shift-routed`` (16 chains),
  ``check-boundary`` (pass) and ``timing-judge``::

   func  SS setup     +0.6 ps, hold  +30.7 ps (ports  +64.3 ps), 0 hold endpoints under 6.0 ps
   func  TT setup   +142.0 ps, hold  +18.3 ps (ports  +35.6 ps), 0 hold endpoints under 6.0 ps
   func  FF setup   +208.9 ps, hold  +11.0 ps (ports  +23.4 ps), 0 hold endpoints under 6.0 ps
   shift SS setup   +436.9 ps, hold  +30.7 ps (ports  +64.3 ps), 0 hold endpoints under 6.0 ps
   shift TT setup   +589.8 ps, hold  +18.3 ps (ports  +35.6 ps), 0 hold endpoints under 6.0 ps
   shift FF setup   +674.2 ps, hold  +11.0 ps (ports  +23.4 ps), 0 hold endpoints under 6.0 ps

Two bad-input targets of the final database failed at first, on faults of
the targets themselves: ``check-vt-slvt`` could not build its copy, since
``swapMaster`` refuses the spare cells, which are dont_touch (ODB-0368),
and ``timing-judge-high`` looked for ``FAIL func SS hold`` with one space
where the report has two. The copy now clears dont_touch on the spares
before the swap, and the pattern takes any run of spaces; run again, both
refused their bad input as required (``FAIL RVT share 0.0%``, ``FAIL func
SS hold at least 100.0 ps``). ``check-clock-trees-unpadded`` and
``check-boundary-driver`` refused theirs at the first run.

Sign-off
--------

``signoff run signoff/dfs.toml -j 8 --record`` on these databases, with
the views committed first, took 27 minutes and ended in::

   FAIL  clocks       14 of 16 items passed, 1088 s
         fail slew/func/TT: 84.541 ps (at most 60), u_merger.g_finished[0].word_n[50]$_DFF_P_/CLK; 46 of 14878 pins over
         fail slew/shift/TT: 84.541 ps (at most 60), u_merger.g_finished[0].word_n[50]$_DFF_P_/CLK; 46 of 14878 pins over
   SIGNOFF FAIL dfs (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed: slack (36 of 36 items; setup +0.625 ps at SS,
hold +11.0 ps at FF), electrical, bench, coverage (99.8% lines, 99.1%
branches), mutants (28 of 30, 18 of 20; survivors 9, 21, 91 and 104, as in
r16), gatesim, equiv, placement, routing, drc (56 of 280 windows), lvs,
corners, power (80.5 mW on the workload), ir (0.91% VDD, 0.88% VSS) and
rebuilt (the committed views equal the built ones). The run wrote its
figures to the ``dfs`` rows of ``runs/signoff.csv`` (14,349 um2 of cells,
104,988 placed cells, 492,703 um of wire).

The 46 clock pins over the limit are 23 registers of the merger's
finished-record words (``g_finished[0]`` and ``g_finished[1]``, behind
their word clock gates) and 23 of the matcher's tracker counts (``p1``,
``p2``, ``p3``) and ``p1``'s last ticks, on the matcher's stage clock. The
leaf nets read from the final database for two of the tracker counts and
for the word gate of ``g_finished[0]`` are each one BUFx12 driving 7 to 16
registers; the widest of them spans 25 x 20 um. The same pins read about
90 ps at SS and 84 ps at FF, so the slew is mostly wire. Run r15's layout
passed this item. No stage of the flow holds clock pins to 60 ps, and
the ECO stage changes no clock net.

Not done in this run
--------------------

- The clock slew at TT is not mended, so 2.0 is not signed off. A slew
  target for the leaves in the tree stage means a new layout from the tree
  on; an ECO that splits the long leaves with a buffer keeps the rest.
- ``make signoff`` did not run as one command. The records (``make
  corner-report path-report port-report unit-picture``) ran after the
  sign-off run and ended without error; their figures are not quoted here.
  ``make eco-route-test`` did not run.
