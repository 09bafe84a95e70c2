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
