Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and saw only the requirements and the plan. Each finding was
worked as a concrete failing case. A second reading of the plan added the
cases R2-1 to R2-5. Every fix below is in the specification from the start.
The last column names the bench test (a name in a run's ``+test=`` list) or
flow run that covers the case.

The plan of release 2.0 was reviewed in one round against the flow scripts,
the records of runs r08 to r11 and the sign-off command's notes. Its
findings are DR-12 to DR-16 in the second table, with the run or test that
covers each and its result so far.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 10 dB step on the scan receiver with the factor at 4 makes every
       subchannel active. The floor, updated only while inactive, never
       catches up, the pulse never closes and the stream's records stall.
       Random contexts after reset, and the history fill, lock a
       subchannel the same way.
     - serious
     - Context-valid flip-flops cleared by reset and enable, floor seeded on
       the first visit, learning window, maximum active time that forces
       the subchannel inactive until it drops below the threshold, and a
       maximum pulse width with a truncated flag.
     - ``level_step``; gate-level runs start from random memory contents
   * - DR-2
     - In natural FFT order a radar just below DC lights bins 15 and 0,
       which leave the FFT last and first, and the merger writes two
       records.
     - serious
     - Odd taps stored negated, so DC is subchannel 8 and subchannels leave
       the FFT in frequency order, with the only break at the band edge.
     - ``subchannel_order``
   * - DR-3
     - A stream is disabled, or the fabric is reset alone, with a pulse
       open. No more frames come, the pulse never closes, and after 255
       more opens the ring wraps onto unread slots.
     - serious
     - A disable closes the stream's open pulses (flag ``closed``), an
       enable restarts the stream, and a new pulse is dropped and counted
       when 256 slots are reserved and unread.
     - ``disable``, ``reset_fabric``
   * - DR-4
     - A record read crosses to the core and ``rst_n`` asserts. The core
       forgets the request and the bus hangs, or serves the stale request
       after the reset. A one-cycle core pulse on an odd edge is never seen
       by ``aclk``.
     - serious
     - Toggle handshake with held data, cleared by either reset; an access
       in flight when the core enters reset completes with SLVERR.
     - ``reset_core``, ``reset_fabric``
   * - DR-5
     - Short arrival times wrap, so two fitting pulses a wrap apart look in
       range. Lowering a template's count while a tracker holds a higher
       count never fires or fires with mixed fields.
     - moderate
     - Arrival extended to 32 bits against the stream's tick counter, valid
       bit on the tracker, expiry by the next record, a sweep at 2^30 ticks
       against wrap, and templates shadowed and committed between records,
       clearing their trackers.
     - ``matcher`` (interval beyond ``PRI_MAX``, rewrite and commit); the
       24-bit and 32-bit wraps are too long to simulate
   * - DR-6
     - Software reads a record as two words and the merger rewrites the
       slot in between. A reserved, unwritten slot returns an old record.
     - moderate
     - The 64 bits are latched on the lower read; status gives each
       stream's write and read pointers.
     - ``readback``
   * - DR-7
     - Arrival, width, 32-bit peak, centre and span need 69 to 73 bits.
     - moderate
     - Peak as a 12-bit float, arrival as the low 24 bits of the tick
       counter, extended by the matcher.
     - ``packing``
   * - DR-8
     - The plan's unit estimates summed to 55,600 cells, not 44,000, so no
       ``TAPS`` in range came near 50,000 placed cells.
     - serious
     - ``TAPS`` and the outline are set from the trial synthesis's measured
       count and area.
     - trial synthesis record in ``runs/``
   * - DR-9
     - A one-cycle 12 x 14 multiply at SS takes about 1.4 ns in RVT, over
       the 913 ps budget, and SLVT lanes would break the 25% cap. The
       power and branch sums miss as well.
     - serious
     - Two-stage multipliers, and two or three stages for the branch sum,
       power and twiddle multiply.
     - placed timing at SS with its Vt mix, in ``runs/``
   * - DR-10
     - The macros' pins and supply stripes are M4 on the left edge, so R90
       breaks the supply connection; under an R0 row the lanes do not fit
       and 5 um channels hold no tapped rows.
     - serious
     - Facing MY/R0 pairs with channels of at least 15 um, backs abutted,
       lanes in a band below the row, read data registered at the pins.
     - floorplan check script on the placed database
   * - DR-11
     - The two clock trees share no path, so at FF the 5% derate on both
       insertion delays plus a 20 ps mismatch leaves crossing bits at zero
       or negative hold.
     - moderate
     - Insertion delays of ``clk`` and ``aclk`` matched within 20 ps at SS
       and FF, and hold buffers budgeted on every crossing bit.
     - clock-tree stage report at SS and FF; hold at FF in sign-off
   * - R2-1
     - Templates compared widths and intervals in frames, which last 50 ns
       on ``rx0`` and 25 ns on ``rx1``, so a template set for one stream
       rejected the same radar on the other. Chirp span had the same fault.
     - serious
     - Widths and intervals in 25 ns ticks (two a frame on ``rx0``), and
       span in 10 MHz units (doubled on ``rx1``).
     - ``matcher``, ``workload``
   * - R2-2
     - A tracker cleared by the current time expired before the next
       pulse's record could arrive, when pulses are wide or records wait
       behind an earlier slot.
     - serious
     - Expiry judged by the next fitting record's arrival; the only timed
       clearing is at 2^30 ticks, against counter wrap.
     - ``matcher``
   * - R2-3
     - Branch ``p`` is a delay, so a forward FFT with odd branches negated
       mirrors the band: a radar at +20 MHz was reported at -20 MHz.
     - serious
     - Branch ``p`` feeds FFT input ``(8(m mod 2) - p) mod 16``, the
       positive-exponent kernel.
     - ``subchannel_order``; model self-check of a tone at +20 MHz
   * - R2-4
     - The active templates were a core-domain copy, so ``rst_n`` alone
       left enabled streams with blank templates, or reloading the shadow
       applied uncommitted edits.
     - serious
     - The active set is configuration in the fabric domain, kept through
       a core reset and cleared only by ``aresetn``.
     - ``reset_core`` (uncommitted edit present across the reset)
   * - R2-5
     - Whether a fitting pulse outside the PRI range updates the tracker
       was open. One reading hid two interleaved radars, and duplicate
       records restarted the count.
     - moderate
     - A fitting pulse closer than ``PRI_MIN`` changes nothing; one beyond
       ``PRI_MAX`` restarts the count at 1.
     - ``matcher``

Release 2.0 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 28 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - DR-12
     - The ECO stage skipped at 5 ps of hold, repaired to 5 ps and kept a
       clock Vt swap down to 0 ps, and global route repaired to 10 ps, so a
       database at +5.5 ps passed the ECO and missed the 6.0 ps target. The
       buffer path rerouted the whole block.
     - serious
     - ECO skip, repair and swap floor at 7.0 ps, global route at 19 ps
       (plan, "Timing budgets"). The buffer path routes only the changed
       nets, with the clock nets handed back.
     - ``make eco-route-test`` and ``make timing-judge`` on the 2.0 routed
       database: not yet run
   * - DR-13
     - A spare flip-flop with a tied clock is unconstrained and stops
       stitching, one off the chains fails the 16-chain rule, and dont-touch
       stops the tree builder.
     - serious
     - Spare flip-flops on their clock's root net, in the chains with
       ``scan_en``, only the data input tied, locked but not dont-touch.
     - ``make check-spares check-spares-broken check-floorplan`` on the
       placed database of run r12: pass, and the bad input fails; scan shift
       on the routed netlist not yet run
   * - DR-14
     - ``optimize_mirroring`` also runs in the clock-tree stage, and trials
       that vary only the folder and ``HOME`` can miss what ``MAKEFLAGS``
       and ``MAKELEVEL`` move.
     - serious
     - Both calls replaced by the project's own pass in database order
       (``flow/mirror.tcl``), which reads no address.
     - placement and clock-tree trials of run r12, started as ``make`` and
       as ``make ci`` does, with and without an empty ``HOME``
   * - DR-15
     - Runs on two machine kinds give different databases from the clock
       trees on with equal views, so a rule of byte-equal databases fails
       through no fault of the flow.
     - moderate
     - CPU model beside every hash; byte equality on one kind, equal views
       and a final-DEF comparison across kinds.
     - run records from r12 on
   * - DR-16
     - Sign-off's ``record`` check holds the figures to ``runs/signoff.csv``,
       whose ``dfs`` row is 1.0's, so the release run fails on the 2.0 area.
     - serious
     - ``signoff run --record`` on the closure run that passed, and its
       figures and views committed before the clean clone.
     - release run's ``signoff run --release``: not yet run
