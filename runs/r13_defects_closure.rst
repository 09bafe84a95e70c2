r13: repeat trials, and the closure run of the release 2.0 defect fixes
=======================================================================

Run r13 repeated the placement and clock-tree trials of run r12 on the
fixed flow, and started the closure run of release 2.0 with the three RTL
defect fixes (a stream restart at the enable, joined pulse entries, a
bounded context read) and the keep-out in the abstract. Every run here was
on one machine, an Intel Xeon of family 6, model 85, stepping 4, at 2.0 GHz
(15 cores), at the pinned thread counts (8 a stage). Hashes are the first 16
digits of the SHA-256 of each stage's database.

Repeatability
-------------

The trials ran commit a2b89ba (the 2.0 flow with the spares' supplies
joined, before the defect fixes) from synthesis, in ``/work/t1`` and in a
clone whose path is 43 characters longer. Each pair ran side by side.
Plain ``make cts`` is how ``make signoff`` starts the stages, and the
parent make is how ``make ci`` does (``MAKELEVEL`` 1, ``THREADS=8`` in
``MAKEFLAGS``). The empty ``HOME`` is CI's, with ``env -i`` and only
``PATH``, ``PYTHON_EXE``, ``FLOW_HOME`` and ``PDK_ROOT`` kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - ``HOME``
     - Placement
     - Clock tree
   * - t1, first
     - ``make cts``
     - normal
     - ``f6b2debd9f8a3887``
     - ``7537d5931c2e46c3``
   * - long path, first (beside it)
     - parent make
     - empty
     - ``f6b2debd9f8a3887``
     - ``7537d5931c2e46c3``
   * - t1, second
     - parent make
     - normal
     - ``f6b2debd9f8a3887``
     - ``7537d5931c2e46c3``
   * - long path, second (beside it)
     - ``make cts``
     - empty
     - ``f6b2debd9f8a3887``
     - ``7537d5931c2e46c3``
   * - long path, third (beside the closure run)
     - parent make
     - empty
     - ``f6b2debd9f8a3887``
     - ``7537d5931c2e46c3``

All five placements and all five trees are equal. The placement also
equals the one that ``.ci/run`` built from commit d02d22b on the AMD EPYC
of run r12 (``f6b2debd9f8a3887``), so on these two machine kinds the
placement stage gave the same database. Placement took 28 to 30 minutes
and the tree 12 to 13 minutes with two runs side by side.

Closure run: placement and clock trees
--------------------------------------

The closure run ``c24`` builds commit 486a4e3, the first with all three RTL
defects mended, in its own clone and cache folder, with ``make grt`` first
so that the global route can be judged before detailed routing. Synthesis
and placement read::

   Spares: aclk  1563 registers, 11 clusters, farthest register 16.9 um
   Spares: clk  12637 registers, 73 clusters, farthest register 19.5 um
   Spares: 3024 cells with their ties, 284.1 um2; utilization after global
     placement 58.94% without them, 60.08% with them
   clk   worst slack     31.6  total negative slack        0.0
   aclk  worst slack    310.0  total negative slack        0.0

The worst path after placement runs from the sample FIFO's write count to
the pop register of ``dfs_input``, not through the merger. The floorplan
check reads a starting utilization of 54.21% on the floorplan database,
against 52.0% at RTL freeze (release 1.0), since the merger's join and slot
rule and the context read's hold added cells on the fixed outline. The
check now reports that as a listed miss up to 54.5%. The other placement
checks passed: every supply pin connected, 16 chains of 792 to 914
flip-flops, the spare check (1,512 spares, 84 clusters) and its bad input,
and the keep-out test.

The placement log of this run was overwritten when the placement checks
were first started with ``THREADS=2`` on the make command line. The thread
count is one of the stage's settings, so make started the stage again. It
was stopped, the stage's input stamp was written back with its own thread
count, and the database (written at 07:42, before the restart) was kept.
The figures above were read from the log before that.

After the tree and its hold repair (3,301 buffers at a 5 ps margin)::

   slow  setup WNS     9.3 TNS        0.0   hold WNS    13.0 TNS        0.0 ps
   fast  setup WNS   261.5 TNS        0.0   hold WNS     1.4 TNS        0.0 ps

Against the pre-fix 2.0 tree of run r12 (+12.2 ps setup, +3.4 ps hold at
FF), setup is 2.9 ps lower and hold at FF 2.0 ps lower.

Closure run: global route
-------------------------

Global routing had no overflow (614,161 um of wire, M2 at 49.5%). Setup
repair ended at +5.4 ps. Hold repair to the 19 ps margin found 7,765
endpoints below it and inserted 8,366 hold buffers, 3.9% of area, in about
1 h 45 min of the stage's 142.6 min. A histogram on the tree's database
(placement estimates, FF) had given the count in advance::

   hold below  6 ps:  1755      below 10 ps:  3629
   hold below 14 ps:  5714      below 19 ps:  8462   (of 29,374 endpoints)

After it::

   Timing at global route: slow  setup WNS    -9.7 TNS      -82.3   hold WNS    34.1 TNS        0.0 ps
   Timing at global route: fast  setup WNS   254.7 TNS        0.0   hold WNS    17.9 TNS        0.0 ps
   Design area 16426 um^2 66% utilization.

Five endpoints miss setup, all sums registers of merger entries 4 and 7,
from ``u_merger.upd_sel[14]``: the join's three-operand sums update, with
the launching flop 82 ps later on its clock branch than the capturing
entries behind their clock gate. The hold buffers cost about 15 ps on that
path after setup repair had left it at +5.4 ps. Detailed routing was
started on this database at 12:06 to measure the drop in hold from global
route to extraction, which decides the margin of the next attempt. It had
not finished when this record was written.

The placement of the closure run, drawn from its DEF (spare clusters in
green, the keep-out hatched at the northeast corner):

.. image:: r13_placement.png

Not done in this run
--------------------

- Detailed routing had not finished; the ECO stage, ``make
  eco-route-test``, the own checks on the final database, the views,
  ``signoff run --record`` and sign-off have not run for 2.0.
- The setup miss at global route has no fix yet. A lower hold margin at
  global route, with the ECO stage taking the rest, and a closer launch
  clock for ``upd_sel`` are the candidates to judge at the next global
  route.
