Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of the ``dfs`` hard macro: the DFS radar
detector with two sample streams, the 16-subchannel polyphase channelizer,
the pulse detectors, merger and radar matcher, the event port and the
AXI4-Lite register block, at 1.0625 GHz on ASAP7. The RTL is the one frozen
for the first full pass, and the layout is the one that run r09 rebuilt from
a clean checkout and signed off. The README names the release commit and
the release run.

The release contains:

* the RTL, the reference model and the testbench with its twelve runs,
* the constraints of both modes (``func`` and ``shift``),
* the flow scripts from synthesis to GDS, with the ECO stage,
* the committed LEF abstract and the Liberty models at SS, TT and FF under
  ``views/``,
* the sign-off configuration with the specification's locked limits, and
* the run records under ``runs/``.

Netlists, GDS and SPEF are built by ``make signoff`` and are not stored in
the repository.

Views and corners
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Corners
     - Notes
   * - LEF abstract
     - none
     - pins on M4 (west and east edges), M5 (south edge) and M9 (supplies)
   * - Liberty
     - SS, TT, FF
     - functional mode, latest clock-to-output only
   * - Verilog netlist
     - none
     - final, without taps and fill
   * - SDC
     - none
     - ``func`` and ``shift``
   * - SPEF
     - SS, TT, FF
     - one RC set in ASAP7, so the three are the same extraction
   * - GDS
     - none
     - streamed from the final database
   * - Scan chain report
     - none
     - order and inversion of the 16 chains

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0 (run r09)
   * - Setup at SS, ``clk`` 941 ps
     - met, 28 ps uncertainty, 5% OCV
     - +3.1 ps
   * - Hold, every mode and corner
     - met
     - +3.7 ps at FF
   * - Sustained throughput
     - at least 480 MS/s
     - 480.1 MS/s, none dropped
   * - Die
     - 26,336 um2 at the frozen outline
     - 190.512 x 138.240 um
   * - Placed cells
     - about 50,000 (an estimate)
     - 85,149
   * - Power on the workload, TT
     - reported
     - 78.4 mW, of which the SRAMs 44.7 mW
   * - Leakage of the cells, TT and SS
     - reported
     - 54.4 uW and 430.2 uW (SRAMs 902.3 uW)
   * - Static IR drop
     - within 2%
     - 0.91%
   * - Lines and branches covered
     - 90%
     - 99.8% and 99.0%

Known limitations
-----------------

* The SRAMs have typical-only timing and power views. Paths through an
  SRAM carry a 10% derate, and their timing at SS and FF, the SRAMs' power
  and leakage, and the IR drop that follows from them are estimates from
  the specification's figures.
* DRC ran on the sign-off deck's sampled windows of the die (56 of 280),
  not on the whole layout.
* LVS compares the layout's connectivity traced in metal with the netlist.
  The kit has no device extraction deck, so devices are not extracted.
* Of the 43,325 compare points between RTL and netlist, 703 rest on random
  simulation rather than a proof.
* The Liberty model has no earliest clock-to-output arc. Hold at the top on
  paths leaving the block reads up to 25.1 ps better from the model
  than from flat timing at SS (11.1 ps at FF).
* Hold inside the block keeps 3.7 ps at FF on its worst path, less
  than the few ps by which a chip's flat timing usually reads worse.
* Three mutants survive in sign-off's draws: bit 30 of the matcher's tick
  counter stuck at 0 (it needs 2^30 ticks), a merger clock gate on the
  inverted clock (no output changes in a zero-delay simulation) and a
  context SRAM wrapper whose output register loads in every cycle (it
  reloads the word it holds). ``make bench-bound`` catches the first two
  with checks bound inside the RTL; the third changes no simulated value.

Release 1.1
-----------

Release 1.1 is the database of run r11, built by one ``make signoff`` from
a clean checkout that rebuilt and signed off 1.0 and then applied the ECO
and signed off 1.1; ``signoff run signoff/dfs_eco1.toml --release`` passed
on it with nothing pending, as did ``signoff/dfs.toml --release`` on the
rebuilt 1.0. It changes the block in two ways and
nothing else.

* ``ID`` reads 0xDF5A0101 (1.0: 0xDF5A0100). No other register, port or
  function changes, and the 1.1 bench is 1.0's with that one expected
  value.
* Hold inside the block is at least +6.8 ps at FF in both modes (+3.7 ps in
  1.0), +15.2 ps at TT and +25.3 ps at SS, against the 1.1 target of
  6.0 ps. Port paths keep at least +11.6 ps at FF. Setup at SS stays at
  1.0's +3.1 ps.

Nothing changed at the pins: the LEF abstract of 1.1 is byte for byte
1.0's, so the pins, the blockages and the outline are the same. The
Liberty models carry the same arcs, with values that differ where the ECO
touched a path.

Every cell of 1.0 that the ECO did not replace keeps its place and
orientation, and every net that it did not change keeps its wires and
rule, except 42 signal nets and one clock net next to the new wires,
which the router moved in its repair passes (run r11 counts them;
``make eco1-route-compare`` names them).

1.1 is an ECO on the 1.0 layout. The 1.0 layout has no spare cells, so the
functional patch adds 22 copied gates, 38 buffers and one inverter that
isolate the existing nets it reuses, and 19 hold buffers, and removes 10
gates: it is a base-layer change and needs every mask. A metal-only change
in a later layout would need spare gates and flip-flops placed after global
placement across the die, most of all beside the register block, with
their inputs tied and kept out of optimization, so that a patch only
rewires them.

Release 2.0
-----------

Release 2.0 is a new base layout of the block, not yet signed off. It
reads 0xDF5A0200 from ``ID``, keeps 1.1's pins, outline, constraints and
locked limits, and changes the following:

* An enable restarts the stream's tick counter and record pointers at the
  enable itself. In 1.0 and 1.1 they kept the previous run's values until
  the new run's first frame reached the merger.
* A decision that matches two open pulse entries joins them, so one radar
  pulse gives one record. Records keep consecutive slots in arrival order.
  Each entry takes its slot when it opens, and a closed entry leaves the
  pool for the divider at once. Its record is written into its slot at
  once, and when a later join frees a slot below it, the matcher moves the
  stream's written records down one slot. Long pulses that stay open no
  longer hold the entries of the pulses that close behind them, and one
  stream's records never wait for the other's.
* A ``CONTEXT`` read is answered within 58 core cycles of the core taking
  it. A waiting read holds the next frame start for one cycle, so the bank
  keeps at least 13/14 of its capacity while reads arrive back to back.
* The LEF abstract leaves the monitor's keep-out free on M1 to M5, and the
  block's routing obstruction there reaches the die's corner.
* 1,494 spare cells in 83 clusters (inverters, buffers, NAND, NOR, AOI,
  OAI, XOR, XNOR, AO22 and scan flip-flops), listed in
  ``views/dfs_spares.txt``.
* Hold of at least 6.0 ps at every corner in both modes comes from the
  flow's own repair.
* The flow gives the same placement and clock-tree databases every time.

The bench gains tests for each of the three RTL defects and for two
mutants that survived the first draw. The README lists what stays open.
