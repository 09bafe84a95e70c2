r15: release 2.0 laid out again with the merger's record buffers
================================================================

Run r15 builds release 2.0 from synthesis on, after the merger change that
stops closed pulses holding pool entries (commit be47f66), in the main
checkout with its cache folder empty at the start. The machine is an Intel
Xeon, family 6, model 106, stepping 6, 2.6 GHz, 15 cores, 47 GB, a faster
kind than runs r13 and r14 had: placement took 17.1 minutes against 28 to
30. The flow stages ran at the thread counts the Makefile pins.

Cause and change
----------------

While two long pulses of a stream were open, the merger of run r14 kept
every closed pulse of that stream in the pool, since its slot was known
only once at most one older entry was left. Two long rx1 tones with short
bursts closing between them filled all 16 entries, and both streams lost
decisions. The bench test ``long_pulses`` gives, on the RTL of run r14::

   MISMATCH long_pulses phase A RECORD_POINTERS0 write pointer: expected 14, got 8
   MISMATCH long_pulses phase A RECORD_POINTERS1 write pointer: expected 24, got 16
   MISMATCH long_pulses PULSES_DROPPED0 at end: expected 0, got 44
   MISMATCH long_pulses PULSES_DROPPED1 at end: expected 0, got 44

Now every entry takes its slot when it opens, a join moves the younger
entries and records of the stream down one slot, and a closed entry goes to
the divider at once. Its record waits in one of 16 record buffers until
at most one older entry of its stream is open, and is then written. The
test passes with no decision dropped and a record for every pulse. The
buffers add 866.9 um2 at synthesis (14,315.5 against 13,448.7 um2), so the
starting utilization on the fixed outline rose from 54.21% to 57.68%.

Placement and clock trees
-------------------------

Placement::

   Spares: aclk  1563 registers, 10 clusters (2 added for reach), farthest register 17.3 um
   Spares: clk  14060 registers, 75 clusters (3 added for reach), farthest register 19.0 um
   Spares: 3060 cells with their ties, 287.5 um2; utilization after global placement 62.89% without them, 64.04% with them
     clk   worst slack     25.4  total negative slack        0.0
     aclk  worst slack    271.4  total negative slack        0.0

The first tree, with the flow's settings of run r14, had a ``clk`` spread
of 77.2 ps at SS. Its setup repair started at -110.6 ps and stalled for
more than 600 iterations between -11.3 and -12.6 ps, on the sums and peak
registers of merger entries 1, 9 and 10, which sit behind their entries'
clock gates (run r14 had found such a capture 74 ps earlier than its
launch). That stage was stopped. The tree stage now runs the gated branch
balance of run r07 at 15 ps (``CTS_GATE_BALANCE``): 32 pad buffers, 4
bypassed delay buffers and 278 cells to LVT under 55 gates, in two passes::

   clock corner registers     mean      min      max     skew
   clk   slow       14210    415.4    376.8    454.0     77.2   after the tree
   clk   slow       14210    419.5    397.4    442.5     45.1   after the balance

Setup repair then ended at +10.4 ps, and the stage took 8.8 minutes with
2,256 hold buffers at its 5 ps margin::

   slow  setup WNS    11.1 TNS        0.0   hold WNS     4.3 TNS        0.0 ps
   fast  setup WNS   266.5 TNS        0.0   hold WNS    -0.2 TNS       -0.3 ps

Global route
------------

Global routing had no overflow (665,345 um of wire, M2 at 51.8%). Setup
repair ended at +5.0 ps. Hold repair to the 19 ps margin found 8,932
endpoints below it and inserted 5,065 hold buffers (8,366 in run r13,
whose tree had no gated branch balance). The stage took 94.5 minutes::

   Timing at global route: slow  setup WNS   -28.2 TNS     -312.7   hold WNS    31.8 TNS        0.0 ps
   Timing at global route: fast  setup WNS   220.1 TNS        0.0   hold WNS    13.7 TNS        0.0 ps
   Design area 17630 um^2 71% utilization.

Setup fell by 33 ps in the hold repair and its legalization. The worst
paths run in MAC lane 2, from the sample registers to the low products.
Their launching leaf buffer hangs 41 ps of wire away from its parent
(slew 132 ps at its input), so the path starts 118 ps after its capture
clock, and on the data side a placement buffer drives 17.8 fF through
36 ps of wire::

   clkbuf_6_29__f_clk_regs/Y (BUFx12_ASAP7_75t_R)     13   34.60 fF   402.34
   clkbuf_leaf_183_clk_regs/A                          slew 132.40    443.41
   clkbuf_leaf_183_clk_regs/Y (BUFx12_ASAP7_75t_R)                    515.03
   lanes[2].u_lane.sample_i[9]$_SDFF_PP0_/QN                          612.32
   place6230/Y (BUFx2_ASAP7_75t_SL)                     3   17.76 fF   660.33
   _084492_/A (INVx1_ASAP7_75t_R)                      slew 144.01    696.71
   ...
   lanes[2].u_lane.low_i[16]$_DFF_P_/D                               1326.49
   slack (VIOLATED)                                                    -28.24

At 64% after global placement the placer raised its target density from
0.62 to the uniform 0.66 it could reach (``GPL-0302``), so it spread every
unit evenly over the core. Detailed routing was started on this database
to measure the drop to the routed extraction and what the ECO stage's
setup repair recovers.

Beside the route, one placement and tree of the same netlist at a target
density of 0.72 (one thread, in a clone of its own) came out worse after
the tree: setup +5.0 ps against +11.1 ps, 3,848 hold buffers against 2,256.
Its global route was stopped, and the flow keeps 0.62.

The placement checks (floorplan with the listed utilization miss, supplies,
spares and their bad inputs, rotated macro, keep-out), ``signoff run
--only size`` and ``signoff run --early`` on the placed database passed.

Detailed route and recovery
---------------------------

Detailed routing took 104.8 minutes at 14 threads and peaked at 37.6 GB.
The violations fell over the iterations as follows::

   35141   5863   5014   229   15   2   2   0        antenna nets 0

The extraction gave (recovery stage's report)::

   after detailed route: slow  setup WNS    -9.5 TNS     -105.4   hold WNS    38.0 TNS        0.0 ps
   after detailed route: fast  setup WNS   199.1 TNS        0.0   hold WNS     9.7 TNS        0.0 ps

Setup at SS rose by 18.7 ps from the global route's estimate, and the
worst endpoints moved to the merger's record count (``committed``) and an
entry's peak register. Hold at FF fell by 4.0 ps, within the margin.
Recovery (13.8 minutes) went from RVT 81.7%, LVT 5.3%, SLVT 13.0% to RVT
86.5%, LVT 5.6%, SLVT 7.8% of 109,185 cells. Its rounds from 20 ps down
were taken back, since setup was negative.

ECO stage
---------

The first ECO run stopped in its setup repair::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _112073_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_merger.upd_absorbed\[5\]$_SDFF_PP0_/QN' ...

A buffering move rebuilds a net from its global route, which the routed
database no longer matches. Run r14's ECO had needed only sizing and pin
swaps, so the stage's setup repair now skips buffering, gate cloning and
buffer removal. The second run found no hold endpoint under its 7.0 ps
margin and resized 4 cells (2 up, 2 to a lower threshold voltage) and
swapped pins on 3, for +0.2 ps in the repair's own estimate.

Its route then stopped on three scan enable pins read back without an
access point (``DRT-1231`` on ``u_history.g_delay[1].g_entry[6].entry[22]``,
``u_matcher.g_event[0].word[31]`` and ``u_matcher.g_event[6].word[56]``,
pin ``SE``), as release 1.1's ECO had met two. The Makefile names them in
``ECO_ROUTER_PINS``, so their nets are routed again, and the third run
(21.1 minutes, 37.3 GB) routed to 0 violations::

   Timing after the ECO: slow  setup WNS    -4.9 TNS      -21.6   hold WNS    38.0 ps
   Timing after the ECO: fast  setup WNS   192.7 TNS        0.0   hold WNS    12.0 ps

Setup at SS is missed by 4.9 ps on five endpoints: four event data
registers of the matcher, launched from ``u_matcher.p1_tracker_count[3]``
behind the matcher's stage gate at 429 ps and captured on the ungated tree
at 372 ps, and the merger's record count. The repair's estimate of +0.2 ps
did not hold after the route and the new extraction.

The routed layout (keep-out at the northeast corner, free of metal on M1 to
M5):

.. image:: r15_routed.png

Own checks and sign-off
-----------------------

``make timing-judge`` (one mode and corner a session, on the ECO stage's
extraction)::

   func  SS setup     -6.9 ps, hold  +38.0 ps (ports  +68.1 ps), 0 hold endpoints under 6.0 ps
   func  TT setup   +124.6 ps, hold  +24.0 ps (ports  +39.0 ps), 0 hold endpoints under 6.0 ps
   func  FF setup   +193.0 ps, hold  +12.0 ps (ports  +24.6 ps), 0 hold endpoints under 6.0 ps
   shift SS setup   +429.0 ps, hold  +38.0 ps (ports  +68.1 ps), 0 hold endpoints under 6.0 ps

It fails on setup in func at SS, as it must. ``make check-spares-final``
passed against the spare view of this database (1,530 spares and tie cells
locked), ``make check-pins`` found the 276 pins and the size equal to
release 1.1's (the LEF is byte for byte r14's), ``make check-keepout``
found the abstract and the database clear in the keep-out on M1 to M5, and
``make check-vt check-clock-trees`` passed (RVT 86.5%, SLVT 7.8%; ``clk``
minus ``aclk`` -4.7 ps at SS and +1.7 ps at FF).

``signoff run signoff/dfs.toml -j 10 --record`` on this database, with its
views committed first, failed in the slack check::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.00689 ns (at least 0), evt_ready to u_matcher.evt_data[57]$_DFFE_PP_/D; 11 of 32135 endpoints miss, by 0.03569 ns in all

The run took about 24 minutes and ended in::

   SIGNOFF FAIL dfs (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them bench, coverage, mutants (28 of 30,
18 of 20), gatesim, equiv, placement, routing, drc (56 of 280 windows),
lvs, electrical, clocks, corners, power (80.4 mW on the workload) and ir
(0.92% VDD, 0.88% VSS), and the committed views rebuilt equal. The run
wrote its 15 figures to ``runs/signoff.csv`` (setup -6.89 ps, hold +12.0
ps, 15,096 um2 of cells).

Not done in this run
--------------------

- Setup at SS is not met, so the layout is not signed off. The next
  attempt has to recover about 5 ps on these endpoints, for example by a
  second ECO round of sizing on the routed database, or by a tree that
  pads the matcher's stage gate less.
- The release run, ``make eco-route-test`` and the records (``make
  corner-report path-report port-report unit-picture``) were not run.
- The placement and tree stages were not repeated on this machine kind to
  show equal databases.
