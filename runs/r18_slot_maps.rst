r18 and r19: release 2.0 with slot maps and held clock leaves
=============================================================

Runs r18 and r19 lay out release 2.0 from synthesis on, after the merger
and matcher change that replaces record moves with a slot map per stream
and the tree stage that holds every register clock pin near its leaf
buffer (commit 5e65027). Run r18 took the RTL of commit d995132 and r19
that of commit ed3746e. Both ran in the main checkout on an AMD EPYC of
family 25, model 17, with the stage databases of r17 kept aside, at the
thread counts the Makefile pins.

Cause and change
----------------

With the RTL of run r16, a join below written records made the matcher
move every written record above the freed slot down one slot, three core
cycles a record, and while it did, the stream's finished record, its write
pointer and the divider's takes of its closed entries waited. Closed
pulses of a moving stream kept their entries of the shared pool, and a
disabled stream needed up to two core cycles a slot for its write pointer
and three a record for moves left by its joins. The new bench cases give,
on r16's RTL::

   MISMATCH pool_joins PULSES_DROPPED0 at end: expected 0, got 3
   MISMATCH pool_joins PULSES_DROPPED1 at end: expected 0, got 7
   MISMATCH pool_joins phase A RECORD_POINTERS1 write pointer: expected 226, got 224
   MISMATCH disable_backlog RECORD_POINTERS1 400 clk cycles after the CTRL disable: expected write pointer 201, got 189
   MISMATCH disable_join RECORD_POINTERS1 400 clk cycles after the CTRL disable: expected write pointer 122, got 82

Any scheme that moves records through the single-port records macro needs
two cycles a record at best, so a join below 255 written records just
before a disable cannot be finished within 400 core cycles. The records
therefore stay where they were written, and each stream's slot map gives
the macro row of every slot. A join turns the map over the freed slot up
to the highest slot in use in the cycle after the join, and the top slot
takes the freed row. Nothing waits for it: the finished record leaves as
soon as the stream has no join in that cycle, and the write pointer checks
the eight slots above it in one cycle and passes the readable run of them
in the next. The three cases pass; every record of ``disable_backlog`` and
``disable_join`` is current 80 core cycles after the ``CTRL`` write.

The first placement of the change failed setup by 126 ps at SS on 4,044
endpoints of the maps and on 16 address pins of the records macros. The
path ran from the matcher's decision to read, through the choice of the
slot to look up and the 256-way lookup, to the macro's address and the
map's top row::

   u_regs.tpl_commit_pending[4] ... issue ... (33 and 77 loads) ... lookup
   u_matcher.g_records[0].u_records.u_macro/addr_in[5]   slack -112.3

The slot to look up is now chosen from registered state alone, and a
waiting readback takes the lookup unless the matcher is idle with a record
of that stream to read. That trial placement was not kept, and run r18
placed the mended RTL.

Run r18
-------

::

   Floorplan: cells 13878.0 um2, macros 2442.9 um2, core 186.192 x 133.920 um, utilization 65.45%
   [INFO GPL-1005] Routability final weighted congestion: 1.0106
   Spares: 3240 cells with their ties, 304.4 um2; utilization after global placement 71.54% without them, 72.76% with them
     clk   worst slack    -76.8  total negative slack  -123590.2

Setup still failed at placement, on 3,863 map endpoints and 15 address
pins of the records macros, by up to 76.8 ps at SS::

   u_regs.record_read_request/QN                 110.8
   ... readback's choice of lookup (4 gates)     254.0
   place6310, place6292, place6289 (select fanout)  530.5
   lookup (7 gates)                              804.1
   place4400 (12), place4395 (20) to the top rows   913.7
   _163663_ (AOI21) at a map row's input         950.7   slack -76.8

The readback's request still reached the lookup's select through four
gates, and the lookup's output fanned out to the top-row inputs of all 256
rows. Commit 274f721 takes both off the path: a waiting readback books the
next cycle's lookup in a register, the freed row goes into a register of
its own in the cycle of the join request, and the map turns at the next
edge from that register. The merger now waits out two cycles after a join
before it writes a record of that stream, and a join that meets the turn
of the one before looks up through it.

The tree stage of r18 ran the new leaf repair on this netlist before the
run was stopped for that change::

   CTS: clock leaf pass 1, 270 leaf drivers out of bounds
   CTS: clock leaf pass 6, 0 leaf drivers out of bounds
   CTS: clock leaves: 266 buffers moved to their loads, 87 split

The stage was stopped in its setup repair, before its TT check.

Commit ed3746e then rewrote the merger's write pointer check as one
generate block per stream, since Icarus, which ``make xcheck`` runs, takes
no variable index into a packed array of vectors. The logic is the same.

Run r19
-------

Run r19 builds the RTL of commit ed3746e with ``make gds views`` from an
empty stage folder. The stage times are in ``build/flow/stage_times.txt``.

::

   Chip area for module '\dfs': 16500.463400
   Floorplan: cells 14124.8 um2, macros 2442.9 um2, core 186.192 x 133.920 um, utilization 66.44%
   [INFO GPL-1005] Routability final weighted congestion: 1.0130
   Spares: 1584 spare cells in 88 clusters
     clk   worst slack    -15.0  total negative slack      -72.8
     aclk  worst slack    239.1  total negative slack        0.0

At placement only 9 address pins of the records macros fail, through the
join request's look-up through the previous turn (a compare and an
increment ahead of the lookup). The macro is not enabled in the cycle of a
join request, but no exception is written for that path, and the tree
stage's repair closed it::

   CTS: clock leaf pass 1, 229 leaf drivers out of bounds
   CTS: clock leaf pass 6, 0 leaf drivers out of bounds
   CTS: clock leaves: 225 buffers moved to their loads, 97 split
   Clock slew at TT, placement estimate: 18708 register clock pins, 0 over 48.0 ps, 0 beyond 25.0 um of their driver
   Timing after the tree: slow  setup WNS     7.7 TNS        0.0   hold WNS    12.0 TNS        0.0 ps
   Timing after the tree: fast  setup WNS   244.4 TNS        0.0   hold WNS     2.7 TNS        0.0 ps

The slowest register clock pin reads 24.9 ps at TT on the placement
estimate (``u_matcher.p2_distance[29]``, 13.6 um from its leaf), where r17's
tree read 71.5 ps on its own placement. The gated branch balance then
needed five pad buffers to bring ``clk`` and ``aclk`` together:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (record moves)
     - r19 (slot maps)
   * - Starting utilization
     - 56.13%
     - 66.44%
   * - Setup at placement, SS
     - +44.1 ps
     - -15.0 ps (TNS -72.8 ps)
   * - Setup after the tree, SS
     - +12.2 ps
     - +7.7 ps
   * - Hold after the tree, SS / FF
     - +18.7 / -1.9 ps
     - +12.0 / +2.7 ps
   * - ``clk`` mean insertion, SS / FF
     - 409.0 / 217.2 ps
     - 441.4 / 234.5 ps
   * - ``clk`` minus ``aclk``, SS / FF
     - -7.4 / -0.6 ps
     - +6.4 / +8.3 ps
   * - Slowest register clock pin, TT, placement estimate
     - 71.5 ps
     - 24.9 ps

The run's picture after placement is ``r19_placement.png``.

Global route of r19 ran without overflow, and its setup repair ended at
+5.0 ps at SS from -27.3 ps on the merger entries' shape gates, the match
loop that limits the block::

   [INFO GRT-0096] Final congestion report:
   Total          3240452        978012           30.18%             0 /  0 /  0
   [INFO RSZ-0094] Found 1234 endpoints with setup violations.
       final |       4 |     535 |      119 |     13 |    48 |    +0.1% |    5.020 | ... | u_merger.g_entry\[14\].u_shape_gate.u_icg/ENA
   [INFO RSZ-0046] Found 9384 endpoints with hold violations.

The hold repair to the stage's 19 ps margin (8,347 endpoints and 9,110
buffers in r17) was still inserting buffers when this record was
written. Detailed route, recovery, the
ECO stage, views and sign-off of r19 have not run.

What was not checked
--------------------

* No router, extraction or sign-off figure exists for the slot maps, so
  the clock slew at TT, hold after routing and the Vt mix of this RTL are
  unknown.
* ``make signoff`` did not run. The own checks of the placed database
  (``check-floorplan``, ``check-floorplan-rotated``, ``check-supplies``,
  ``check-supplies-unconnected``, ``check-spares``,
  ``check-spares-broken``, ``abstract-keepout-test``) and ``signoff run
  --only size`` and ``--early`` on it passed on r19's placement.
