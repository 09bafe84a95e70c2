Integration notes
=================

The ``dfs`` macro is a flat ASAP7 block of 190.512 x 138.240 um with two
related clocks, seven SRAMs inside, and its supplies on M9. These notes list
what the chip integrator must provide, what the block assumes at its
boundary, and the figures of the signed-off layout. Every figure below comes
from run r09 unless another run is named.

Clocks
------

* ``clk`` at 1.0625 GHz (941 ps) and ``aclk`` at 531.25 MHz (1882 ps) come
  from one source in the SoC clock generator. ``aclk`` is ``clk`` divided by
  two, and the two must be edge-aligned at the block's pins. Every path
  between them inside the block is a one-period ``clk`` path, so they must
  never be declared asynchronous at the top.
* Both clock pins are in the middle of the south edge. Inside, both trees
  start there and their mean insertion delays are matched within 20 ps at
  the slow and the fast corner. The top-level skew between the two pins adds
  directly to every crossing path.
* In scan shift both clocks run at 100 MHz with ``scan_en`` high.

The insertion delay from each clock pin to the block's registers is given
below for balancing at the top (``make corner-report``, one corner a
session, extracted parasitics). The mean is what the port budgets count
from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean (min to max), ps
     - TT mean (min to max), ps
     - FF mean (min to max), ps
   * - ``clk``
     - 12,502
     - 358.9 (311.2 to 409.7)
     - 252.9 (219.0 to 287.6)
     - 192.0 (166.1 to 218.1)
   * - ``aclk``
     - 1,563
     - 360.3 (339.6 to 373.7)
     - 251.5 (235.7 to 261.3)
     - 189.9 (175.9 to 197.8)

The seven SRAM clock pins sit on ``clk`` leaf buffers of their own and are
clocked 9 to 40 ps after the register mean at SS.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and each enters a
two-stage synchronizer on its own clock. The reset sequence is:

1. Keep the AXI4-Lite valid signals low and assert both resets, with both
   clocks running. Their assertion and release need no alignment to a
   clock edge. Hold each reset low for at least two cycles of its own
   clock.
2. Keep both clocks running while a reset is asserted and for at least four
   cycles after it is released.
3. The first AXI4-Lite access may start two ``aclk`` cycles after
   ``aresetn`` is released.

A core reset alone (``rst_n``) clears the datapath, counters and status and
keeps the configuration registers, and core registers answer SLVERR while
the core is in reset. The effects of each reset are given in the
specification (Clocks and resets) and in the interface document.

Port timing
-----------

The budgets below are the specification's. Each counts from the mean clock
arrival at the block's registers, and the block keeps the rest of the period.
Every input goes straight into a flip-flop and every output comes from one.
Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs
with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``rx0_*``, ``rx1_*``
     - ``clk``
     - 376 ps input
     - 565 ps
   * - ``evt_*``, ``irq``
     - ``clk``
     - 424 ps input and output
     - 517 ps
   * - ``s_axi_*``
     - ``aclk``
     - 940 ps input and output
     - 942 ps
   * - ``scan_*`` (functional mode)
     - ``clk``
     - half the period
     - half the period

The worst slack of each interface against those budgets, in the functional
mode (``make port-report``, minimum external delay 0 ps for hold):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup SS / FF, ps
     - Input hold SS / FF, ps
     - Output setup SS / FF, ps
     - Output hold SS / FF, ps
   * - Sample streams (376 ps)
     - +295.3 / +422.0
     - +44.8 / +18.5
     - no outputs
     - no outputs
   * - Event port (424 ps)
     - +15.6 / +195.0
     - +35.5 / +14.2
     - +228.2 / +369.5
     - +160.9 / +72.0
   * - AXI4-Lite (940 ps)
     - +697.7 / +804.3
     - +29.9 / +11.8
     - +635.6 / +790.9
     - +153.6 / +65.1
   * - Scan in the functional mode (470.5 ps)
     - +182.8 / +319.6
     - +46.2 / +15.9
     - +42.1 / +245.1
     - +162.6 / +70.3

Flat timing of the chip usually reads hold inside a block a few ps worse
than the block alone. The block keeps at least 11.8 ps of hold on its
input paths and 65.1 ps on its output paths at FF, so a top-level hold
miss at these ports points at the top's own clock skew. Inside the block the
worst hold path keeps 3.7 ps at FF, on a scan shift path between
two matcher event words, which is less than that usual difference; a flat
check of the chip must include the block's netlist and SPEF rather than
rely on the Liberty model for it.

The Liberty model carries the latest clock-to-output arc only. Its earliest
clock to output is up to 25.1 ps later than the layout's at SS and
11.1 ps at FF (``make check-boundary``), so hold at the top on paths
that leave the block reads that much better from the model than from flat
timing. The output hold slack above covers it with room to spare.

Pins and layers
---------------

Pin positions are taken from the LEF abstract (``views/dfs.lef``), in um from
the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``scan_in[15:0]``, ``scan_en``
     - west
     - M4
     - y 53.3 to 61.0
   * - ``rx1_i``, ``rx1_q``, ``rx1_valid``
     - west
     - M4
     - y 61.5 to 73.0
   * - ``rx0_i``, ``rx0_q``, ``rx0_valid``
     - west
     - M4
     - y 73.5 to 85.0
   * - ``evt_data[63:0]``, ``evt_ready``, ``evt_valid``, ``irq``
     - east
     - M4
     - y 60.4 to 92.1
   * - ``scan_out[15:0]``
     - east
     - M4
     - y 92.6 to 99.8
   * - ``s_axi_*``
     - south
     - M5
     - x 19.2 to 76.3
   * - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - south
     - M5
     - x 94.5 to 96.0
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps of 1.6 um at a 7.2 um pitch over the whole block

* Signal routing uses M2 to M7. M8 and M9 carry the power mesh, and ``VDD``
  and ``VSS`` are pins on M9.
* The northeast corner holds a 20 x 20 um keep-out for the radio's process
  and thermal monitor. In the block's frame (origin at the die's lower left
  corner) it runs from x 168.352 to 188.352 um and y 116.080 to 136.080 um,
  from the core's corner. It has no cells, and no block routing or power
  grid on M1 to M5, so the monitor's own wiring can use those layers.
* On M1 to M5 the free region runs on from the square to the die's corner
  (x 190.512, y 138.240 um), so that wiring can reach the square from the
  north and east edges. The LEF abstract has no obstruction in that region
  on M1 to M5. Block routing on M6 and above crosses the square, and the
  abstract obstructs those layers over it.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the sustained workload, TT
     - 78.4 mW, of which the SRAMs 44.7 mW
   * - Leakage at TT
     - 956.7 uW, of which the SRAMs 902.3 uW
   * - Leakage at SS
     - 1,332.5 uW, of which the SRAMs 902.3 uW
   * - Static IR drop, worst of VDD and VSS
     - 0.91 (VDD; 0.88 on VSS) % of the supply

The SRAMs have a typical view only, so their power and leakage are the same
at every corner and are estimates from the specification's figures. The IR
drop is computed with every M9 strap of the block fed as an ideal supply.
The top level's own drop down to the block's M9 pins comes on top of it, so
the SoC's IR budget for this block must allow for the block's share, which
the specification holds within 2% of the supply.

Scan
----

Every flip-flop is a scan flip-flop (ASAP7 ``SDFHx1``, inverting output) on
one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``, each chain on one
clock. Clock gates pass the clock while ``scan_en`` is high.

To shift, hold ``scan_en`` high, run both clocks at 100 MHz, and apply one
bit a ``clk`` cycle to each ``scan_in``. A chain of N flip-flops returns its
first bit at ``scan_out`` after N cycles. The chains are stitched by
placement, so their order and length change with every layout. The chain
report of the views (``dfs_scan_chains.rpt``) gives, for each chain, its
ports, clock, length, the flip-flops in order from ``scan_in`` to
``scan_out`` and the inversion at each, so that expected shift data can be
computed. Run r09 has 14,065 flip-flops on 14 ``clk`` chains of 892 to
894 and two ``aclk`` chains of 781 and 782.

Views
-----

``make views`` writes every view into ``build/flow/views``. The LEF and the
three Liberty files are also committed under ``views/``, and sign-off checks
that each build reproduces them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and notes
   * - Layout abstract
     - ``dfs.lef``
     - pins, obstructions on M1 to M9 except the keep-out on M1 to M5
   * - Timing model
     - ``dfs_slow.lib``, ``dfs_typical.lib``, ``dfs_fast.lib``
     - SS, TT and FF, functional mode, each written in a session of its own
       from constraints without the port drivers, loads and budgets
   * - Netlist
     - ``dfs.v``
     - final, without taps and fill
   * - Constraints
     - ``dfs_func.sdc``, ``dfs_shift.sdc``
     - one for each mode, port budgets resolved against the slow extraction
   * - Parasitics
     - ``dfs_slow.spef``, ``dfs_typical.spef``, ``dfs_fast.spef``
     - ASAP7 has one RC set, so the three are the same extraction
   * - Layout
     - ``dfs.gds``
     - streamed from the final database
   * - Scan chains
     - ``dfs_scan_chains.rpt``
     - order and inversion of every chain
   * - Threshold voltage mix
     - ``vt_before.rpt``, ``vt_after.rpt``
     - cell count and TT leakage by Vt before and after leakage recovery

Known limitations of the views:

* The SRAMs have typical-only timing views, so every path through an SRAM
  carries a 10% derate and its timing is an estimate at SS and FF.
* The Liberty model has no earliest clock-to-output arc (see Port timing).
* The model's setup and hold are single values taken at an ideal input
  slew. Input pin capacitances come from the cells behind the pins.

Release 1.1
-----------

Release 1.1 (run r11) reads 0xDF5A0101 from ``ID`` (1.0: 0xDF5A0100) and
is otherwise the same block at the pins: its LEF abstract is byte for byte
1.0's, so the pins, the blockages and the outline are unchanged and a top
floorplan made for 1.0 takes 1.1 as it is. What changes for the integrator
is timing, in the 1.1 Liberty views under ``views/eco1`` of the 1.1 release
commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Hold inside the block at FF, both modes
     - +3.7 ps
     - +6.8 ps
   * - Hold inside the block at TT and SS
     - +9.7 ps and +17.9 ps
     - +15.2 ps and +25.3 ps
   * - Hold on port paths at FF
     - +11.8 ps
     - +11.6 ps
   * - Setup at SS, ``func``
     - +3.1 ps
     - +3.1 ps
   * - Mean insertion, ``clk`` minus ``aclk``, SS and FF
     - -1.4 ps and +2.2 ps
     - -2.1 ps and +1.9 ps

The 1.1 figures are sign-off's for the database of run r11 and equal the
project's own timing sessions, one mode and corner each, on the 1.1
extraction. The hold margin of 6.8 ps covers the 4 to 6 ps by which flat
chip timing usually reads a block's hold worse.

A rebuild from a clean checkout of release 1.1's commit (``make signoff``, both
releases) took
4 h 35 min in run r11 on 15 cores, with a peak of 31.5 GB in the
detailed route;
the record of run r11 gives each stage's time and memory beside r09's.
The 1.0 and 1.1 abstracts obstruct the whole block on M1 to M5, the
monitor's keep-out included. Release 2.0 mends that.

Release 2.0
-----------

Release 2.0 is a new layout of the block and is not signed off yet: the
layout of run r17, whose views are under ``views/``, misses the clock slew
limit at TT on 46 register clock pins (84.5 ps against 60 ps), and those
views change when that is mended. It reads 0xDF5A0200 from ``ID``. Its pins keep 1.1's names, order, layers and
shapes, and the outline is unchanged, so a top floorplan made for 1.1
takes it. For the integrator it differs from 1.1 in these ways:

* The LEF abstract leaves the keep-out region free on M1 to M5 (Pins and
  layers, above).
* An enable restarts the stream's ``TICK`` and ``RECORD_POINTERS`` at once,
  so software can start its slot index at 0 right after the enable.
* One radar pulse gives one record, where 1.1 could split it into two, so
  a template that relied on the extra record counts fewer pulses.
* Long pulses that stay open no longer hold the merger entries of the
  pulses that close behind them, and their records are written into the
  ring at once. A join that frees a slot below written records gives them
  the slot below through the stream's slot map, so nothing waits for it,
  and a disabled stream's records are all current within the 400 core
  cycles before a re-enable. A slot at or above the write pointer can read
  an old record of another slot (interface document, Core registers).
* A ``CONTEXT`` read is answered within 58 core cycles of the core taking
  it, whatever the sample input does.
* The layout carries 1,494 spare cells in 83 clusters for metal-only
  changes. ``views/dfs_spares.txt`` lists each one's name, kind, drive,
  clock and place. Their inputs are tied and their outputs open, and the
  spare flip-flops sit in the scan chains.
* Hold inside the block is repaired by the flow to at least 6.0 ps at SS,
  TT and FF in both modes, the margin that 1.1 took from its ECO.

