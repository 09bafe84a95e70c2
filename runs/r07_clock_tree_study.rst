r07: clock tree study and gated branch balance
==============================================

The ``clk`` tree of r06 reaches 12,502 registers at 941 ps. 6,033 hang on
the ungated tree and 6,469 behind 155 clock gates (``ICGx1``). ``aclk``
(1,882 ps, edge-aligned) reaches 1,563 registers, 1,453 of them behind 19
gates. Every crossing between the two clocks is timed in one core period,
so the mean insertion of the two trees must match within 20 ps at SS and FF.
The tree stage builds both trees with BUFx12 RVT, sink clustering on and the
wires estimated on M5, hangs the seven SRAM clock pins on leaf buffers
``clkbuf_sram_N`` and pads the ``aclk`` root with BUFx4 buffers.

r06 recorded a ``clk`` skew of 99.6 ps at SS after the tree, 98.9 ps after
repair and a mean insertion of 358.9 ps on the routed database, with
+3.1 ps of setup at SS and +3.7 ps of hold at FF at sign-off. This run studied
where the skew comes from with ``scripts/clock_tree_study.tcl``
(``make clock-tree-study``), on r06's tree database (placement estimate,
wires on M5) and on its final database with ``final.spef``. Arrivals are
taken midway between early and late, as the port budgets count them.

Where the spread comes from
---------------------------

The spread lies between gated branches, not within them. The registers of
one gate's branch lie within 5 ps of each other, and the 6,033 ungated
registers, all eight buffers deep, span 36.8 ps. The gated branches span
98.5 ps, which is the whole ``clk`` skew (r06 final database, SPEF):

.. list-table::
   :header-rows: 1

   * - ``clk`` registers
     - Count
     - Buffer levels
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - Ungated
     - 6,033
     - 8
     - 332.8 / 350.5 / 369.6
     - 177.3 / 188.5 / 202.8
   * - Gated, 6 levels
     - 120
     - 4 above the gate, 2 below
     - 311.2 / 313.4 / 316.1
     - 168.1 (mean)
   * - Gated, 7 levels
     - 3,475
     - 4 to 5 above, 2 to 3 below
     - 318.7 / 356.1 / 375.5
     - 189.7 (mean)
   * - Gated, 8 levels
     - 2,634
     - 5 to 6 above, 2 to 3 below
     - 362.4 / 379.5 / 402.5
     - 202.1 (mean)
   * - Gated, 9 levels
     - 240
     - 7 above, 2 below
     - 403.9 / 407.6 / 409.7
     - 215.9 (mean)

The tree builder treats the gates' clock pins as a sink group of their own
(``Clock net "clk" for macros has 155 sinks``), clusters them four to a
leaf within 84 um and builds a separate small tree, two or three levels
deep, below each gate. Its latency balancer then evens out these trees with
whole BUFx12 delay buffers (19 on ``clk``, 4 on ``aclk``). The gates ended
four to seven buffers below the port, and their branches' means landed
anywhere from 50 ps early to 50 ps late:

.. list-table::
   :header-rows: 1

   * - Buffers above the gate
     - Gates
     - Registers per gate
     - Gate clock pin, SS mean (ps)
     - Branch registers, SS mean (ps)
   * - 4
     - 20
     - 80 to 134
     - 209.0
     - 361.3
   * - 5
     - 30
     - 24 to 71
     - 229.8
     - 333.4
   * - 6
     - 90
     - 16 to 64
     - 276.0
     - 377.5
   * - 7
     - 15
     - 16
     - 315.3
     - 407.6

The two ends of the skew are both in the merger: ``u_merger.u_age_gate``
(120 registers at 313.4 ps, four buffers above the gate) and the 15
``u_merger.g_entry[N].u_shape_gate`` branches (16 registers each, at 408 to
409 ps, seven buffers above the gate). That is why the merger alone spans
98.5 ps, while the units without gates span 11 to 29 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
     - SS min / mean / max (ps)
     - SS spread
     - FF spread
   * - ``u_merger``
     - 3,623
     - 89%
     - 311.2 / 365.0 / 409.7
     - 98.5
     - 51.5
   * - ``u_input``
     - 919
     - 84%
     - 321.3 / 356.7 / 391.9
     - 70.6
     - 35.6
   * - ``u_matcher``
     - 1,790
     - 80%
     - 334.2 / 371.7 / 402.5
     - 68.3
     - 39.9
   * - ``u_regs`` (``clk``)
     - 249
     - 90%
     - 324.0 / 354.9 / 382.4
     - 58.4
     - 32.4
   * - ``u_detector``
     - 1,310
     - 5%
     - 324.3 / 352.4 / 377.1
     - 52.8
     - 27.9
   * - ``u_history``
     - 1,124
     - 68%
     - 318.7 / 361.1 / 371.3
     - 52.6
     - 30.1
   * - ``u_branch_sum``
     - 443
     - 0%
     - 339.3 / 351.1 / 368.7
     - 29.4
     - 15.2
   * - ``u_fft``
     - 1,601
     - 0%
     - 332.8 / 346.3 / 358.8
     - 26.1
     - 16.9
   * - ``lanes[0]`` to ``lanes[7]``
     - 1,299
     - 0%
     - 338.9 / 350.6 / 368.6
     - 11.2 to 24.1
     - 6.7 to 13.9
   * - ``u_power``
     - 142
     - 0%
     - 333.8 / 348.0 / 353.8
     - 19.9
     - 15.4
   * - ``u_regs`` (``aclk``)
     - 1,561
     - 93%
     - 339.6 / 360.4 / 373.7
     - 34.1
     - 21.9

The other parts of the tree are not the cause:

* Sink clustering is tight. The 550 ungated leaf nets carry 3 to 16 sinks
  (mean 10) within 5.0 um of their buffer on average, with 12.0 um of routed
  wire. The 698 gated leaf nets carry 4 to 22 sinks and reach up to 44 um
  (29.7 um of wire on average), since each small tree below a gate is built
  without clustering across gates.
* Five SRAM leaf buffers clock their SRAM 15 to 31 ps after the registers
  within 20 um, and the two record SRAMs within 5 ps. This is inside the
  macro offsets that the tree stage has reported since r03.
* The routed clock wires do not follow the M5 estimate: of 44.8 mm of clock
  wire, 24.6% is on M2, 34.0% on M3, 27.8% on M4 and 11.0% on M5. The leaf
  nets are almost all on M2 and M3 (25.6 of 32.1 mm). The routed tree is
  18.5 ps faster than the estimate at SS (mean 358.9 against 377.4 ps), and
  the spread keeps the same shape.
* The three ``aclk_pad_N`` buffers (BUFx4 RVT beside the ``aclk`` pin)
  bring the ``aclk`` root to 113.6 ps at SS and 55.6 ps at FF, and leave the
  means at -1.4 ps (SS) and +2.2 ps (FF) on the final database.

Experiments
-----------

Each run started from r06's placed database (``build/ct_N/flow``, 4 threads)
and went through ``make cts grt`` with one setting changed. The pass of
``ct_2`` and ``ct_3`` is kept as ``flow/cts_gate_balance.tcl``, which the
tree stage sources only when ``CTS_GATE_BALANCE`` is set.

``ct_0``, no variable set: the tree stage wrote a database byte for byte
equal to r06's, and the global route stage's timing and clock tree reports
are equal to r06's to the last digit (the global route database differs
from r06's in a few bytes, which were not traced). The r06 columns below
therefore stand for the defaults at 4 threads as well.

``ct_1``, ``-balance_levels`` added to ``clock_tree_synthesis``: the option is meant to even out the
levels across clock gates. OpenROAD 26Q2 answers ``[WARNING CTS-0132]
-balance_levels is obsolete`` and built a tree identical to r06's (99.6 ps
at SS after the tree, same table to the tenth). The run was stopped after
the tree. The option is not kept in the flow.

``ct_2`` and ``ct_3``, ``CTS_GATE_BALANCE=15``: a pass after the tree and
the SRAM leaf buffers, before the ``aclk`` padding, that measures each gated
branch against its clock's register mean with placement parasitics and
acts on that gate alone:

* a branch more than 15 ps early gets a BUFx4 RVT in front of its gate,
* a branch more than 15 ps late whose gate hangs on a delay buffer of the
  tree builder is moved up past that buffer,
* any other branch more than 15 ps late has its gate and the buffers below
  it swapped to LVT of the same footprint.

A gate moves in one direction only, and the pass stops when nothing
changes (at most six passes). ``ct_2`` ran the first two rules alone and
reached 67.3 ps at SS after the tree, since the late shape gates hang on
tree buffers; its stage stopped at the end on ``STA-0341`` (the script
changed under the running session) and left no database. ``ct_3`` ran all
three rules: 26 pad buffers, 3 bypasses and 298 cells to LVT under 57 gates.
On the two tree databases (placement parasitics) the merger's spread at SS
went from 98.9 ps (r06) to 44.3 ps (``ct_3``), ``u_matcher``'s from 61.4 to
36.1 ps and ``u_input``'s from 61.3 to 21.6 ps. The latest registers are
still 12 shape gate branches at 401 ps, which had no delay buffer to pass
and gained 21 ps from LVT.

.. list-table:: Clock tree stage (after repair, placement parasitics)
   :header-rows: 1

   * - Figure
     - r06
     - ``ct_3``
   * - ``clk`` skew SS / FF (ps)
     - 98.9 / 50.6
     - 50.4 / 29.7
   * - ``clk`` min / mean / max SS (ps)
     - 325.2 / 377.4 / 424.1
     - 352.4 / 375.9 / 402.8
   * - ``clk`` mean FF (ps)
     - 200.3
     - 200.1
   * - ``aclk`` skew SS / FF (ps)
     - 30.4 / 19.1
     - 36.9 / 22.8
   * - ``clk`` minus ``aclk`` SS / FF (ps)
     - +1.1 / +3.9
     - -1.0 / +3.5
   * - Setup WNS SS / FF (ps)
     - +11.1 / +240.2
     - +11.1 / +241.3
   * - Hold WNS SS / FF (ps)
     - +10.3 / +1.8
     - +11.2 / +1.8
   * - TNS, both corners
     - 0
     - 0
   * - Hold buffers inserted
     - 2,705
     - 2,285
   * - Cells without taps and fill
     - 83,039
     - 82,645
   * - Design area (um2)
     - 14,858
     - 14,830

.. list-table:: Global route stage (global-route parasitics)
   :header-rows: 1

   * - Figure
     - r06
     - ``ct_3``
   * - ``clk`` skew SS / FF (ps)
     - 99.8 / 52.7
     - 55.7 / 34.6
   * - ``clk`` mean SS / FF (ps)
     - 392.3 / 209.1
     - 390.6 / 208.9
   * - ``aclk`` skew SS / FF (ps)
     - 39.5 / 25.4
     - 42.0 / 25.9
   * - ``clk`` minus ``aclk`` SS / FF (ps)
     - +0.1 / +4.0
     - -2.2 / +3.5
   * - Setup WNS SS / FF (ps)
     - +2.8 / +209.1
     - +3.0 / +210.2
   * - Hold WNS SS / FF (ps)
     - +21.8 / +9.1
     - +23.7 / +7.0
   * - TNS, both corners
     - 0
     - 0
   * - Hold buffers inserted
     - 2,103
     - 2,207
   * - Cells without taps and fill
     - 85,156
     - 84,868
   * - Design area (um2)
     - 15,014
     - 14,993

At global route, ``ct_3`` keeps the ``clk`` skew near half of r06's
(55.7 against 99.8 ps at SS) and gains 0.2 ps of setup at SS, but its hold
at FF is 2.1 ps worse. The worst hold is a scan shift path between two
merger entries whose branches the pass did not touch
(``u_merger.g_entry[14].sum_p_high_n[22]`` to the ``SI`` pin of
``u_merger.g_entry[9].sum_pk_high_n[25]``, +6.97 ps), left under the 10 ps
hold margin by the repair, as r06 left +9.1 ps on another path. The stage's
electrical report also lists six scan enable pins at up to 328.7 ps of slew
against a 320 ps limit, where r06's report is empty. Overflow is 0 in
both.

Decision
--------

No change goes to sign-off. ``ct_3`` holds setup at both corners, hold at
SS and the ``clk`` / ``aclk`` match, but its hold at FF after global route
is +7.0 ps against r06's +9.1 ps, so it fails the condition that timing at
global route be no worse than r06's at both corners. The flow's defaults
stay those of r06 (``CTS_GATE_BALANCE`` empty), which ``ct_0`` reproduces
exactly. Halving the skew also buys no setup: the worst setup paths at SS
run inside the FFT and the MAC lanes, whose registers are all on the
ungated tree, eight buffers deep and within 37 ps of each other.

Script edits and repeatability
------------------------------

A first version of the tree script held the pass inline, behind the same
variable, and also read two more variables for the buffer list and extra
options. With all of them empty it ran exactly r06's commands, and its
logs and reports were equal to r06's, yet its database differed in two
cells, mirrored (``N`` against ``FN``) by the detailed placement after the
repair. A second run of that script gave its own database again, byte for
byte, and the script as committed (the pass in a file of its own, sourced
only when asked for) gives r06's database (``4770215f`` in both). The
detailed placer breaks ties in a way that follows the session's memory
layout, so a script edit that adds no command can still move a cell. The
flow scripts stay unchanged unless a change is meant to move the result.

``CTS_GATE_BALANCE=15`` stays available. It halves the ``clk`` skew at
both stages and saves about 420 hold buffers at the tree stage and 290
cells at global route, so it is worth a full run once the hold repair at
global route reaches its margin on the merger's scan shift paths and the
scan enable tree keeps its slew.

What was not checked
--------------------

* ``ct_3`` was not routed in detail, extracted or signed off. Its skew
  after routing, the port register skew of sign-off and the effect of the
  298 LVT clock cells on leakage and the Vt mix were not measured.
* The ``aclk`` skew grew from 30.4 to 36.9 ps at SS after repair, since two
  early ``aclk`` branches were padded past the mean.
* Since ``ct_3`` ran, the pass also deletes a delay buffer left without
  load by its bypasses (``delaybuf_0_clk`` in ``ct_3``, whose three shape
  gates all moved up). The deletion was tried on ``ct_3``'s database alone
  (timing unchanged), not in a full run.
* The ``aclk`` branches are measured against all ``aclk`` registers, most
  of them gated. Pads on the two early ``aclk`` branches overshot, so a
  pass limited to ``clk`` or measured against the ungated registers may
  suit ``aclk`` better. Neither was run.
