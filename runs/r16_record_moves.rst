r16: release 2.0 laid out again with record moves
=================================================

Run r16 builds release 2.0 from synthesis on, after the merger change that
writes every finished record into its ring slot at once and lets the
matcher move written records down when a later join frees a slot below
them (commit f8887fd). It ran in the main checkout on the Intel Xeon of
family 6, model 106 of run r15, with the stage databases of r15 moved
aside, at the thread counts the Makefile pins.

Cause and change
----------------

In run r15's RTL every finished record passed through one of 16 record
buffers shared by both streams, and stayed there until at most one older
entry of its stream was open. With all 16 holding records of long rx1
pulses, the divider kept its record and took no entry, so closed entries of
both streams stayed in the pool and decisions were dropped while few
pulses were open. The new bench cases give, on r15's RTL::

   MISMATCH waiting_records PULSES_DROPPED0 at end: expected 0, got 10
   MISMATCH waiting_records PULSES_DROPPED1 at end: expected 0, got 11
   MISMATCH short_pulses PULSES_DROPPED0 at end: expected 0, got 39
   MISMATCH short_pulses PULSES_DROPPED1 at end: expected 0, got 48
   MISMATCH disable_waiting RECORD_POINTERS0 400 clk cycles after the CTRL disable: expected write pointer 2, got 0

Any store that stops the divider when it is full keeps that limit, and the
ring already holds the 256 records a stream may have outstanding. The
merger now writes a finished record into its slot at once, through one
finished-record register per stream, and the divider takes only entries of
streams whose register is free. A join that frees a slot below written
records of its stream sends the matcher the slot and the top of the written
slots; the matcher moves those records down one slot, a read and a write of
the records macro each, with up to 16 gaps queued per stream. Meanwhile the
stream's finished record and its write pointer wait. All three cases pass,
and ``record_moves`` moves 76 records for 9 joins.

The first synthesis of the change held one path of about 890 ps before
wires: the merger judged a join against a record written in the same
cycle, through five carry chains in series. ABC then mapped every path to
that delay, the netlist came out 1,200 um2 smaller and placement ended at
-110.6 ps on the entries' sums. That run was stopped after placement. A
finished record now waits one cycle after a join of its stream, so the
join is judged against the registered top alone, and the longest path
before wires is 629 ps.

Synthesis and utilization
-------------------------

::

   Chip area for module '\dfs': 13928.813840
   Floorplan: cells 11553.2 um2, macros 2442.9 um2, core 186.192 x 133.920 um, utilization 56.13%

That is 386 um2 less than r15 (14,315.5 um2), but 480 um2 more than the
release 2.0 RTL before the record buffers (13,448.7 um2), so the starting
utilization is 56.13% against 54.21% then and the requirements' 52%. The
matcher's gap queues and move control take about 260 um2 and the merger's
finished records and move requests about 200 um2 (each unit synthesized
alone). The floorplan check lists the miss up to 56.2%.

Placement, clock trees and global route
---------------------------------------

::

   Spares: aclk  1563 registers,  9 clusters (1 added for reach), farthest register 18.5 um
   Spares: clk  13149 registers, 74 clusters (2 added for reach), farthest register 19.4 um
   Spares: 2988 cells with their ties, 280.8 um2; utilization after global placement 60.42% without them, 61.55% with them
     clk   worst slack     44.1  total negative slack        0.0

The tree stage, with the gated branch balance of r15, took 7.2 minutes and
inserted 3,238 hold buffers::

   clk   slow       13297    409.0    386.0    436.1     50.1       7   +10..+34
   Timing after the tree: slow  setup WNS    12.2 TNS        0.0   hold WNS    18.7 TNS        0.0 ps

Global route had no overflow (632,964 um of wire, M2 at 49.6%). Setup
repair ended at +5.1 ps, and hold repair to the 19 ps margin found 8,347
endpoints below it and inserted 9,110 hold buffers. The stage took 61.1
minutes (r15: 94.5)::

   Timing at global route: slow  setup WNS     0.8 TNS        0.0   hold WNS    45.6 TNS        0.0 ps
   Timing at global route: fast  setup WNS   219.5 TNS        0.0   hold WNS    17.0 TNS        0.0 ps
   Design area 16884 um^2 68% utilization.

Detailed route, recovery and ECO
--------------------------------

Detailed route ended with 0 violations and 0 antenna nets in 79.5 minutes
at 14 threads (35.3 GB peak). On its extraction::

   Timing after detailed route: slow  setup WNS   -10.9 TNS      -20.0   hold WNS    30.7 TNS        0.0 ps
   Timing after detailed route: fast  setup WNS   209.8 TNS        0.0   hold WNS    11.0 TNS        0.0 ps

Three endpoints missed setup at SS: the divider's ``div_highest[0]`` from
``take_onehot[0]`` (-10.9 ps), the merger's ``wide_arrival[12]`` from
``in_stream`` (-8.1 ps) and the register block's ``core_response[7]``
(-1.0 ps). Leakage recovery took 11.3 minutes and left timing as it was::

   vt        cells   share   leakage (uW)       before recovery
   RVT       82670   78.7%           9.87
   SLVT      15992   15.2%         128.78
   vt        cells   share   leakage (uW)       after recovery
   RVT       91320   87.0%          10.66
   LVT        7022    6.7%           6.56
   SLVT       6646    6.3%          54.22

The ECO stage found no hold endpoint under its 7.0 ps margin and repaired
setup by sizing: five cells resized and one pin swap, to +1.1 ps in its own
estimate.

After the ECO's incremental route (0 router violations)::

   Timing after the ECO: slow  setup WNS     0.6 TNS        0.0   hold WNS    30.7 TNS        0.0 ps
   Timing after the ECO: fast  setup WNS   210.0 TNS        0.0   hold WNS    11.0 TNS        0.0 ps

The routed layout:

.. image:: r16_routed.png

Not done in this run
--------------------

- ``make update-views`` stopped, since the spare view
  (``build/flow/views/dfs_spares.txt``) was not built by ``make views``;
  ``make spare-view`` has to run first. The committed views are still
  r15's.
- ``signoff run --record``, ``make timing-judge`` and the final-database
  checks (spares, pins, keep-out, Vt, clock trees) were not run on this
  database, so setup at SS is met only in the ECO stage's own report, and
  the layout is not signed off.
- The release run, ``make eco-route-test`` and the records were not run.
