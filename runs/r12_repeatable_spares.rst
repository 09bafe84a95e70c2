r12: repeatable placement and spare cells for release 2.0
=========================================================

Run r12 prepared release 2.0. It measured the detailed placer's mirroring
step on the 1.0 layout, replaced it, placed the spare cells, and repeated
the placement and clock-tree stages of 2.0 in several folders and ways of
starting, side by side. The 2.0 closure run (commit b8cc64e, folder
``c20``) was started in the same session and had not reached detailed
routing when this record was written. Every run here was on one machine,
an AMD EPYC of family 23, model 1, stepping 2 (15 cores), at the pinned
thread counts (8 a stage). Hashes are the first 16 digits of the SHA-256
of each stage's database.

Mirroring
---------

``optimize_mirroring`` ran after placement and after the tree's hold
repair. Its pass orders nets by a hash table keyed by their addresses,
so its result could change from run to run (run r11). On the 1.0 layout
it gained::

   placement   [INFO DPL-0021] HPWL before  312378.5 u   after 307389.2 u   delta -1.6 %
   clock tree  [INFO DPL-0021] HPWL before  342533.1 u   after 336203.8 u   delta -1.8 %

Both calls were taken out in a copy of the 1.0 flow and the stages run
again to global route:

.. list-table::
   :header-rows: 1

   * - 1.0 flow
     - with ``optimize_mirroring``
     - without
   * - setup after placement, ``clk`` (ps)
     - +27.0
     - +23.5
   * - setup / hold after the tree, SS (ps)
     - +11.1 / +10.3
     - +10.0 / +11.3
   * - global route wire length (um)
     - 549,203
     - 557,994
   * - setup at global route, SS (ps)
     - +2.8
     - +2.9
   * - hold at global route, SS / FF (ps)
     - +21.8 / +9.1
     - +19.9 / +10.0

The step is worth 1.6% of wire but nothing in slack at global route. It was
replaced by a pass of the project's own (``flow/mirror.tcl``) rather than
dropped, to keep the wire. The pass visits cells in the database's order and
flips a cell about its vertical axis when the summed half-perimeter of its
nets (up to 64 pins each) falls by more than 0.01 um, with integer sums. On
the unmirrored 1.0 placement it flipped 18,802 of 78,413 cells and took
4,950 um (1.6%) off, as much as the placer's step, in 41 s. Address
randomization was not used as the cure, since with it off the addresses
still follow the environment that Tcl copies.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. Each clock's registers are
binned into 5 um tiles and split by a weighted k-means, and a cluster is
added where a register would still be more than 20 um from one::

   Spares: aclk  1563 registers,  9 clusters (0 added for reach), farthest register 17.3 um
   Spares: clk  12502 registers, 73 clusters (2 added for reach), farthest register 19.6 um
   Spares: 1476 spare cells in 82 clusters
   Scan: 14229 flip-flops on 16 chains, 2 synchronizers kept in stage order
   Spares: 2952 cells with their ties, 277.4 um2; utilization after global placement
     56.51% without them, 57.63% with them

The 1,476 spares (1,312 gates and 164 scan flip-flops) are 1.7% of the
placed cells. The chains hold 790 to 905 flip-flops each. The picture shows
the spare clusters in green, drawn larger than they are.

.. image:: r12_placement.png

``signoff run --early`` on the 2.0 placed database passed (lock,
placement, exceptions, constrained, sdc), so the spare flip-flops leave no
unconstrained endpoint. Setup at SS after placement is +16.6 ps for
``clk`` (1.0: +27.0 ps). After the tree and its repair, the closure run
read::

   slow  setup WNS    12.2 TNS        0.0   hold WNS    12.3 TNS        0.0 ps
   fast  setup WNS   249.9 TNS        0.0   hold WNS     3.4 TNS        0.0 ps

Repeatability
-------------

The 2.0 placement and tree stages were run from synthesis in two clones,
``/work/t1`` and a folder with a path 43 characters longer, two at a time.
One start in each pair was plain ``make cts``, as ``make signoff`` starts
the stages, and the other went through a parent make as ``make ci`` does
(``MAKELEVEL`` 1 and ``THREADS=8`` in ``MAKEFLAGS``). The closure run's own
placement is the fifth.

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
     - ``eb899926dcd48d30``
     - ``c3c4cbd250b9c039``
   * - long path, first (beside t1)
     - parent make, as ``make ci``
     - empty
     - ``eb899926dcd48d30``
     - ``c3c4cbd250b9c039``
   * - t1, second
     - ``make cts``
     - empty
     - ``eb899926dcd48d30``
     - ``c3c4cbd250b9c039``
   * - long path, second (beside it)
     - parent make, as ``make ci``
     - normal
     - ``eb899926dcd48d30``
     - ``c3c4cbd250b9c039``
   * - closure run ``c20``
     - ``make grt``
     - normal
     - ``eb899926dcd48d30``
     - ``c3c4cbd250b9c039``

Releases 1.0 and 1.1
--------------------

The same set of trials ran release 1.1's commit (07155e4), whose flow is
1.0's, with address randomization off (``setarch -R``) in two clones:

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Placement
     - Clock tree
   * - main checkout, randomization on
     - ``make grt``
     - ``ecd1776f5b2f5a6f`` (the other draw)
     - ``4770215f7ea6c215``
   * - randomization off, ``/work/r1``
     - ``make cts``
     - ``ecd1776f5b2f5a6f`` (the other draw)
     - ``4770215f7ea6c215``
   * - randomization off, longer path, empty ``HOME``
     - parent make, as ``make ci``
     - ``c7c2a557cd923ea5`` (r09's and r11's)
     - ``1f3aeef95ebc20a0`` (r11's)

With randomization off the two starts still drew different orders, so the
1.0 flow does not repeat r11's databases every time, and its rebuild stays
as the README gives it. The third row also shows that r11's clock tree
follows on this machine from r11's placement. r09 had the same placement
and ``4770215f`` as its tree, which the first two rows show here from the
other placement, so the mirroring in the tree stage draws too. The records
do not say which machine kind r09 and r11 ran on, so the earlier reading
that their trees differ because of the machine is not confirmed.

Supply pins of the spares
-------------------------

``make ci`` on the trial clone then failed the supply check on the placed
database::

   supply pins checked: 169040, unconnected or misconnected: 5576
   FAIL  supply pin spare_clk_20_nor20/VDD not on VDD

These are the 2,788 spare gates and tie cells. They were made dont-touch
before the stage's last ``global_connect``, which leaves dont-touch cells
alone, while the spare flip-flops, which are not dont-touch, were
connected. ``spare_lock`` now joins the supplies before it sets
dont-touch, and a copy of the trial placement treated so has no
unconnected supply pin. This changes the placement database, so the five
placement and tree hashes above belong to the flow before the fix, and the
trials must be repeated on the fixed flow. The closure run ``c20`` was
placed before the fix and is void from placement on. ``.ci/run`` on a
clean clone of the fixed commit (d02d22b), with an empty ``HOME``, exited 0,
with every supply pin connected and the spare check passing. Its placement
is ``f6b2debd9f8a3887``, one run of the fixed flow.

Not done in this run
--------------------

- The 2.0 closure run through detailed routing, the ECO stage,
  ``make eco-route-test``, the own checks on the final database, the views
  and sign-off were not reached in this run.
- The effect of the 19 ps hold margin at global route on setup and
  congestion, to be judged at the closure run's global route.
