r09: make signoff from a clean checkout
=======================================

Run r09 is one ``make signoff`` on a fresh clone of commit 84dbebf, with an
empty ``build`` link, at the pinned thread counts (8 for every stage, 10 for
detailed route and the ECO, sign-off at ``-j 12``). It rebuilt the whole
block from the RTL to the GDS and the views, ran every own check and its bad
input, wrote the path, port and clock records, and ended in ``signoff run
signoff/dfs.toml``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dfs: 30 passed; not applicable: frozen, antenna, levels, faults

The whole invocation took 2 h 52 min and peaked at 32.6 GB. The ``record``
check held every main figure of r06 within 2%, and ``rebuilt`` found the
committed LEF and Liberty equal to the ones just built.

Repeatability
-------------

Every database of r09 is byte for byte equal to r06's, so no figure moved.

.. list-table::
   :header-rows: 1

   * - Stage output
     - r06 and r09 (SHA-256, first 16 digits)
   * - synthesis netlist
     - ``0075ab9030bfa065``
   * - placed database
     - ``c7c2a557cd923ea5``
   * - clock tree database
     - ``4770215f7ea6c215``
   * - global route database
     - ``681fa651239e45a5``
   * - detailed route database
     - ``33674711dafce413``
   * - recovered and ECO databases
     - ``62bb2e6413b82331``, ``6546e401b9e8e249``
   * - final database
     - ``3a3596059ee8b5d3``

Two files differ only in their time stamps: the SPEF in its ``*DATE`` line,
and the GDS in the dates of its library and structure records (the two
streams are equal record for record with those left out). The sign-off
figures are equal to r06's to the last printed digit: setup +3.1 ps at SS,
hold +3.7 ps at FF, 78.425 mW, 0.915% IR drop, 85,149 placed cells.

The clock tree study (r07) found that the detailed placer breaks ties by
the session's memory layout, so that a tree script with extra, unused
commands mirrored two cells. The committed tree script keeps r06's commands
and sources the study's pass from a file of its own, and r09 confirms that
it gives r06's tree.

Stage times
-----------

Wall time and peak memory of each stage, as ``scripts/stage_time.py``
recorded them. Only the detailed route needs more than 3.4 GB. r06's
stages ran while other jobs shared the machine, so its times were longer.

.. list-table::
   :header-rows: 1

   * - Stage
     - r09 wall time
     - r09 peak memory
     - r06 wall time
   * - synthesis, floorplan, power grid
     - 1.1 min
     - 0.8 GB
     - not recorded
   * - placement with scan
     - 7.6 min
     - 2.5 GB
     - 11 min
   * - clock trees
     - 3.2 min
     - 2.0 GB
     - 4 min
   * - global route
     - 12.3 min
     - 3.1 GB
     - 26 min
   * - detailed route
     - 75.4 min
     - 31.1 GB
     - 107 min
   * - leakage recovery and Vt reports
     - 9.7 min
     - 3.4 GB
     - 10 min
   * - ECO
     - 2.5 min
     - 3.1 GB
     - 2 min
   * - fill, GDS, views (six sessions)
     - 6.3 min
     - 1.7 GB
     - 5 min
   * - own checks and their bad inputs
     - 29.2 min
     - 2.7 GB
     - not recorded
   * - path, port and clock records
     - 10.8 min
     - 1.7 GB
     - not recorded
   * - ``signoff run``
     - 13.8 min
     - 9.8 GB
     - about 17 min

Worst paths
-----------

The ten worst setup paths at SS and hold paths at FF of each mode
(``make path-report``, one corner a session, the final extraction). The
start and end units are the top-level instances.

.. code-block:: text

   func setup at SS
     +3.1  u_fft.g_stage[4].entry_im[1]  -> u_fft.point_im[53]/D              u_fft    -> u_fft
     +3.2  lanes[0].u_lane.tap[12]       -> lanes[0].u_lane.high_q[17]/D      lanes[0] -> lanes[0]
     +3.5  u_fft.point_re[52]            -> u_power.i_cross[15]/D             u_fft    -> u_power
     +3.6  lanes[0].u_lane.tap[12]       -> lanes[0].u_lane.high_q[18]/D      lanes[0] -> lanes[0]
     +4.1  u_fft.point_re[27]            -> u_fft.g_stage[3]...re_high_product[20]/D
     +4.2  lanes[0].u_lane.tap[12]       -> lanes[0].u_lane.high_q[12]/D
     +4.3  lanes[7].u_lane.tap[5]        -> lanes[7].u_lane.low_q[18]/D
     +4.7  lanes[5].u_lane.tap[5]        -> lanes[5].u_lane.low_i[17]/D
     +4.9  lanes[0].u_lane.tap[12]       -> lanes[0].u_lane.high_q[15]/D
     +5.5  u_fft.point_im[49]            -> u_power.q_cross[16]/D             u_fft    -> u_power

   func and shift hold at FF (the same ten in both modes)
     +3.7  u_matcher.g_event[2].word[4]  -> u_matcher.g_event[3].word[4]/SI   u_matcher
     +3.8  u_matcher.g_event[2].word[7]  -> u_matcher.g_event[7].word[7]/SI   u_matcher
     +4.3 .. +4.9  three more matcher event words                              u_matcher
     +5.4  u_matcher.p1_tracker_valid    -> u_matcher.arrival32[31]/SI        u_matcher
     +5.9  u_detector.track_power[221]   -> u_matcher.g_tracker[12].count[4]/SI  u_detector -> u_matcher
     +6.3  u_regs.irq                    -> u_matcher.g_event[2].word[30]/SI  u_regs   -> u_matcher
     +6.5  u_input.port_sample[38]       -> u_input.g_fifo[1].g_entry[8].entry[14]/SI
     +6.5  u_detector.track_power[180]   -> u_matcher.g_tracker[15].count[0]/SI  u_detector -> u_matcher

   shift setup at SS
     +449.8  rst_n    -> u_core_reset_sync.first_stage/D    (set_max_delay 941 ps)
    +1380.4  aresetn  -> u_fabric_reset_sync.first_stage/D  (set_max_delay 1882 ps)
    +4498.6  evt_ready -> u_matcher.evt_data[43]/D, and seven more evt_data bits up to +4500.0

Setup is set by the FFT's last stage and the MAC lanes, whose registers
are all on the ungated part of the ``clk`` tree. Every one of the ten worst
hold paths ends on a scan input, since a shift path has no logic between
two flip-flops.

Port paths
----------

Worst slack of each interface against its budget in the functional mode
(``make port-report``, minimum external delay 0 ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup SS / FF
     - Input hold SS / FF
     - Output setup SS / FF
     - Output hold SS / FF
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
   * - Scan, functional mode (470.5 ps)
     - +182.8 / +319.6
     - +46.2 / +15.9
     - +42.1 / +245.1
     - +162.6 / +70.3

The tightest port is ``evt_ready`` at SS (+15.6 ps), which fans out to the
64 event data enables. The port paths keep at least 11.8 ps of hold at FF.

Placement by unit
-----------------

.. image:: r09_units.png

``make unit-picture`` colours each cell by its top-level instance. Synthesis
flattened the design, so 71% of the cells carry no unit in their name; they
take the unit that most cells on their nets of up to 16 pins carry, and 857
stay grey. Borders between units are therefore approximate. The history
SRAMs and the context SRAM line the north edge, with the input block and
the MAC lanes below them, the FFT in the middle, the power and detector
stages east of it, the merger across the south, the matcher and the record
SRAMs in the southeast, and the AXI4-Lite registers in the southwest by
their pins. The routed picture is r06's (``r06_routed.png``), since the
layouts are equal.

Views
-----

``make views`` wrote these into ``build/flow/views``. The LEF and the three
Liberty files equal the committed ones under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - Layout abstract
     - ``dfs.lef``
     - 44,848
   * - Liberty, SS / TT / FF
     - ``dfs_slow.lib``, ``dfs_typical.lib``, ``dfs_fast.lib``
     - 215,379 / 215,153 / 214,838
   * - Netlist
     - ``dfs.v``
     - 10,866,409
   * - Constraints, func / shift
     - ``dfs_func.sdc``, ``dfs_shift.sdc``
     - 120,786 / 116,061
   * - Parasitics, each corner
     - ``dfs_slow.spef``, ``dfs_typical.spef``, ``dfs_fast.spef``
     - 135,421,911 each
   * - Layout
     - ``dfs.gds``
     - 131,421,656
   * - Scan chains
     - ``dfs_scan_chains.rpt``
     - 860,244
   * - Vt mix and TT leakage before and after recovery
     - ``vt_before.rpt``, ``vt_after.rpt``
     - 297 / 370

Release run
-----------

The release bars were applied to r09's database at commit c845e76, which
differs from 84dbebf only in the ECO stage's buffer path (not taken here;
the stage's output is byte for byte the same with either script), in report
targets and in the stage timer. ``signoff run signoff/dfs.toml --release``
passed with nothing pending, and a run of its own with ``--record`` wrote
``runs/signoff.csv`` unchanged, since every figure equals r06's:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dfs: 30 passed; not applicable: frozen, antenna, levels, faults

What this run did not cover
---------------------------

* Its notes are r06's: SRAM paths, SRAM power and IR drop are estimates
  from typical-only views, DRC ran on 56 of the die's 280 windows, LVS
  traced metal without device extraction, and 703 of 43,325 compare points
  rest on random simulation.
* The ECO stage took its clock-buffer path, as in r06. Its buffer path was
  proven separately (r08).
