r01: trial synthesis and the choice of TAPS
===========================================

The first synthesis of the full RTL (commit 29c534d, ``TAPS = 8``) gave
93,718 cells and 14,405 um2, of which 2,379 um2 are the seven macros. The
plan had estimated 44,000 cells and 6,500 um2 of cells at synthesis, and
50,000 placed.

A hierarchical run of the same RTL split the count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Measured (cells)
     - Flip-flops
   * - ``dfs_mac_lane`` x 8
     - 12,000
     - 29,368
     - 1,304
   * - ``dfs_merger``
     - 7,000
     - 29,002
     - 3,859
   * - ``dfs_fft16``
     - 7,000
     - 11,244
     - 1,557
   * - ``dfs_regs``
     - 4,500
     - 9,129
     - 1,810
   * - ``dfs_matcher``
     - 4,000
     - 7,920
     - 1,790
   * - ``dfs_detector``
     - 3,500
     - 7,037
     - 1,324
   * - ``dfs_history``
     - 1,200
     - 4,417
     - 1,143
   * - ``dfs_input``
     - 1,500
     - 3,594
     - 921
   * - ``dfs_power``
     - 1,500
     - 3,260
     - 138
   * - ``dfs_branch_sum``
     - 1,500
     - 2,891
     - 443

Two synthesis settings and the smallest tap count were then tried on the same
RTL:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
   * - delay-driven ABC, no target (first script)
     - 93,718
     - 14,405
   * - ABC with an 850 ps target
     - 92,056
     - 14,249
   * - Booth multipliers and the 850 ps target
     - 91,085
     - 14,165
   * - the same with ``TAPS = 6`` (three history macros)
     - 85,473
     - 13,251

Booth encoding and the 850 ps target went into ``flow/synth.tcl``.

**Decision.** No ``TAPS`` in the accepted range comes near 50,000 placed
cells: the smallest, 6, still synthesizes to 85,000 and would drop one
history macro and a quarter of the filter's taps. So ``TAPS`` stays at 8
with its four history macros, and the plan's unit figures are corrected to
the measured ones above. Three causes account for most of the difference:

* Every flip-flop maps to ``DFFHQNx1``, which has only an inverted output.
  The netlist carries 12,187 inverters, 6,513 of them straight after a
  flip-flop and 1,472 between two flip-flops.
* The plan counted about 8,000 flip-flops; the RTL has 14,296, mostly
  pipeline registers for 941 ps and state that the specification fixes
  (entry tables, trackers, templates in shadow and active copies).
* The merger gave each of its 16 entries its own sum, peak and span
  arithmetic. One decision a cycle reaches one entry only, so that logic is
  being shared, which is a change of structure, not of function.

The outline is sized from the measured area at 52%, as the next run shows.
