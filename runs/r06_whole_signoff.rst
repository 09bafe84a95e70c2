r06: whole flow and sign-off of the frozen design
=================================================

The frozen RTL went through every stage with the flow of commit 2c003ad:
placement with a tie cell for each load, clock trees with
a leaf buffer for each SRAM, global route with the port hold margin,
detailed route (10 threads), leakage recovery, the ECO stage, fill, GDS and
views, then ``signoff run signoff/dfs.toml --record -j 12``, the whole
sign-off in both modes at SS, TT and FF. It ended in ``SIGNOFF PASS``.

.. image:: r06_routed.png

Stage results
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - Placement
     - 11 min
     - clk +27.0
     - not timed
   * - Clock trees and repair
     - 4 min
     - +11.1 / +240.2
     - +10.3 / +1.8
   * - Global route (2,103 hold buffers, no overflow)
     - 26 min
     - +2.8 / +209.1
     - +21.8 / +9.1
   * - Detailed route (0 violations after 6 iterations)
     - 107 min
     - +10.4 / +194.8
     - +20.6 / -2.6
   * - Leakage recovery
     - 10 min
     - +3.1 / +194.9
     - +25.3 / -2.6
   * - ECO (six clock buffers to a lower Vt, no wire changed)
     - 2 min
     - +3.1 / +194.9
     - +17.9 / +3.7
   * - Fill, GDS, views
     - 5 min
     -
     -

The tie cells took the slew misses of r05 away: the tree stage's electrical
report is empty. The port hold margin moved the worst hold at SS from
-26.0 ps (r05) to +20.6 ps after detailed route. One hold miss was left at
FF, a scan shift path from ``u_regs.irq`` to the ``SI`` pin of an event
word register in the matcher, whose clock comes through a clock gate and
arrives 52 ps after the launch clock::

   u_regs.irq$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)        178.84
   u_regs.irq$_SDFF_PP0_/QN                               224.96
   hold6609/Y (BUFx2_ASAP7_75t_R)                        245.29
   u_matcher.g_event[2].word[30]$_DFF_P_/SI              245.38  arrival
   data required (clock 231.32, uncertainty 8, hold 8.66) 247.99
   slack (VIOLATED)                                       -2.61

The ECO stage first repaired it with three hold buffers. Routing them
again stopped after ten minutes with ``DRT-1231`` on a pin of an untouched
net (``u_merger.g_entry[2].peak_n[0]$_DFF_P_/D``), and with that net cleared
as well the router still had 1,526 violations after its first iteration,
after 56 minutes of ECO in all. That run was stopped. The ECO stage now
first moves buffers on the capture register's own clock path to a lower Vt,
which needs no wire change since the flavours share footprint and pins::

   ECO: 5 hold endpoints under the margin
   ECO: clkbuf_3_7_0_u_matcher.g_event\[2\].u_word_gate.gated_clk to BUFx12_ASAP7_75t_L ... -2.6 to 1.2 ps
   ECO: clkbuf_3_7_0_u_matcher.g_event\[2\].u_word_gate.gated_clk to BUFx12_ASAP7_75t_SL ... 1.2 to 3.1 ps
   ECO: clkbuf_0_u_matcher.g_event\[2\].u_word_gate.gated_clk to BUFx12_ASAP7_75t_L ... 3.1 to 6.3 ps
   ECO: clkbuf_sram_4 to BUFx12_ASAP7_75t_L ... raddr_in[4], 2.9 to 8.3 ps
   ECO: clkbuf_sram_5 to BUFx12_ASAP7_75t_L ... raddr_in[4], 4.0 to 9.6 ps
   ECO: clkbuf_1_1__f_u_input.g_fifo\[0\].g_entry\[0\].entry_clock to BUFx12_ASAP7_75t_L ... 4.9 to 8.1 ps
   Timing after the clock swaps: fast  setup WNS 194.9  hold WNS 3.7 ps
   ECO: met by clock swaps alone, no wire changes

The buffer repair and its route, now retried with the nets that
``DRT-1231`` names, stay behind the swaps but did not run here.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - Database
     - RVT
     - LVT
     - SLVT
     - TT leakage, cells (uW)
   * - Detailed route
     - 77.2%
     - 5.7%
     - 17.1%
     - 129.9
   * - After recovery
     - 86.9%
     - 7.3%
     - 5.7%
     - 54.0
   * - Final (after the ECO)
     - 86.9%
     - 7.3%
     - 5.7%
     - 54.1

The SRAMs add 902.3 uW of TT leakage in every row.

Sign-off
--------

``SIGNOFF PASS dfs: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The main figures went to ``signoff.csv`` beside this
record.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, worst (func, SS)
     - +3.1 ps, ``u_fft.g_stage[4].entry_im[1]`` to ``u_fft.point_im[53]``
   * - Hold, worst (both modes, FF)
     - +3.7 ps, a scan shift path between two matcher event words
   * - Hold (func, SS / TT)
     - +17.9 / +9.7 ps
   * - Clock slew, worst (TT)
     - 39.7 ps (limit 60), r05 had 73 ps
   * - Port register skew, ``clk`` (SS)
     - 38.8 ps (limit 47.1)
   * - Mean insertion delay ``clk`` / ``aclk`` (SS, TT, FF)
     - 358.9 / 360.3, 252.9 / 251.5, 192.0 / 189.9 ps
   * - Power on the workload (TT)
     - 78.4 mW, of it 44.7 mW in the SRAMs and 7.2 mW in the clock
   * - Static IR drop
     - 0.91% VDD, 0.88% VSS
   * - Router violations, DRC, LVS
     - 0, 0, clean
   * - Cells, area, utilization
     - 85,149 placed; 12,480 um2 of cells, 2,443 um2 of macros; 60.2%
   * - Coverage, mutants
     - lines 99.8%, branches 99.0%; 29 of 30 and 20 of 20 caught
   * - Gate-level runs
     - 24 of 24 (12 runs on each netlist, four starts each)

What the run left out or estimated, from its own notes:

* Paths that touch an SRAM are estimates, since the SRAMs' timing views are
  typical only. So are the SRAMs' power and the IR drop, which take the
  specification's figures for them.
* The DRC deck ran on 56 of the die's 280 windows. 90,862 markers lie in 15
  rules that stock blocks break too, and are not judged.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The SRAMs are black boxes.
* The RTL comparison proved 13,429 of 14,132 register next states and every
  output; 703 compare points rest on 64 random runs of 20,000 cycles.
* Power counts no glitches, and IR drop feeds each rail over its 26 pin
  shapes on M9 with ideal supplies.
* The mutant that survives is ``u_matcher.rec_tick[30]`` stuck at 0, which
  needs 2^30 ticks (about 27 s of stream time) to show.

The own checks on this database: ``check-vt`` (RVT 86.9%, SLVT 5.7%),
``check-clock-trees`` (clk minus aclk -1.4 ps at SS, +2.2 ps at FF, 59.8%
utilization), ``scan-shift-routed`` (16 chains pass), ``xcheck``, and the
floorplan and supply checks on the placed database all pass, and each bad
input target fails as it must.
