r08: ECO route with forced hold buffers
=======================================

The ECO stage meets hold misses on the routed database first by moving
capture-clock buffers to a lower Vt, which needs no wire change. Only when
that is not enough does it insert buffers, legalize them with every other
cell locked, and route again. That buffer path is the one a later
functional or metal-only change will take, and in r06 it had never been
seen to finish. This run ran it with ``make eco-route-test`` on a copy of r06's
routed database (the recover stage's output and its extraction), with
``ECO_FORCE_HOLD_BUFFERS=12``. The stage then places a BUFx2 RVT hold
buffer in front of each of the twelve endpoints with the least hold slack
at FF among those with at least 150 ps of setup slack at SS, whatever their
slack, and continues as for a real miss.

The twelve endpoints are scan inputs (``SI``) of flip-flops in the matcher
(nine), the merger (two) and the input block (one), with hold slack from
+3.7 to +6.6 ps at FF before the buffers.

Incremental route
-----------------

The stage as r06 ran it destroyed the wires of the changed nets only (25
nets) and ran the detailed router on the whole block.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires destroyed
     - Result
   * - 1
     - 25 changed nets
     - stopped after 10 minutes of the first pass on ``DRT-1231`` (pin
       ``u_merger.g_entry[2].peak_n[0]$_DFF_P_/D`` has no access point),
       650 violations at 30%
   * - 2
     - the same and the net of that pin
     - first pass 20.6 minutes, 1,531 violations, 32.6 GB; the second pass
       had 1,525 left at 60% and was stopped

The second pass did not reduce the violations, so the route would not have
converged. To find out whether the change caused them, this run read the
unchanged recover database into the detailed router with no edit at all
(``detailed_route -droute_end_iter 0``). It showed 637 violations at 30% of
the first pass and stopped on the same ``DRT-1231`` at 40%. The violations
and the lost access point therefore come from reading a routed database
back into the router, not from the ECO, and clearing the nets that the
router names does not help.

Whole route from the global routes
----------------------------------

The buffer path now finishes the incremental global route for the changed
nets, destroys every signal wire of the block and runs the detailed router
on all of it from the global routes, as the detailed route stage does. The
power grid is kept. The retry on ``DRT-1231`` was removed with the cleared
nets it needed.

The stage is run again with ``make eco-route-test``, 12 forced buffers as
before. Its first run was stopped by the kernel's out-of-memory killer after
62 minutes, in the third pass (3,318 violations at 50%), while the r09
sign-off ran beside it; its process had been marked as the one to stop, so
the sign-off went on. The second run has the machine to itself. Its passes
follow those of the detailed route stage in r09 but take up to 1.4 times as
long, at 34 GB against 31:

.. list-table::
   :header-rows: 1

   * - Pass
     - r09 detailed route, violations after the pass
     - ECO whole route, violations after the pass
     - ECO pass time
   * - 0
     - 25,959
     - 25,200
     - 20.5 min
   * - 1
     - 3,917
     - 3,926
     - 25.3 min
   * - 2
     - 2,733
     - 2,755
     - 20.1 min
   * - 3
     - 109
     - 92
     - 11.8 min
   * - 4
     - 0
     - 14
     - about 3 min

At the landing of this work the run had not finished. After 90 minutes
it had passed through five passes on the same downward course as the
detailed route stage, with 14 violations left after pass 4 where r09 had
none, and its sixth pass, the extraction and the timing after the route
were still to come. The buffer path has therefore still not been seen to
finish, and the timing after a whole reroute is not known.

What this leaves open
---------------------

* An ECO route costs at least a whole detailed route (over 90 minutes and
  34 GB on 10 threads), and every wire of the block may move, so an ECO is not a
  metal-only change in this flow. A metal-only ECO would need the held
  nets routed as fixed wiring in a separate session, which was not tried.
* The cause inside the router of the 637 violations on a reread database
  was not traced, since its report is written only at the end of a pass
  that the ``DRT-1231`` error cut short.
