# Callicarpa-DFS

`dfs` is the radar (DFS) detector of a tri-band Wi-Fi 7 access point, built
as an ASAP7 hard macro at 1.0625 GHz. It takes the 160 MHz operating channel
and a 320 MHz scan receiver as two complex sample streams, splits each into
16 subchannels with a 2x-oversampled polyphase filter bank and a 16-point
FFT, compares each subchannel's power with a running noise floor, merges
the edges of a pulse into a record and matches each stream's records
against eight radar templates. Matches leave as 64-bit events with an
interrupt; an AXI4-Lite port serves configuration, status and record
readback. It is one flat level with seven SRAMs, so no timing across a
hierarchy is needed.

![routed layout](runs/r16_routed.png)

The design is **signed off** and released as 1.0 and 1.1. Release 2.0,
which mends seven RTL defects and the abstract's keep-out and adds spare
cells, is **not signed off**, and its RTL at this commit has not finished a
layout. The last finished layout is of the RTL of commit f8887fd (run r16,
rebuilt with equal figures in run r17): it routes with 0 violations, meets
setup at SS by +0.6 ps and hold at FF by +11.0 ps and passes every own
check, but `signoff run` ends in `SIGNOFF FAIL` on the clock slew at TT
(84.5 ps against 60 ps on 46 of 14,878 register clock pins). The picture
above is r16's routed layout, the table gives r17's figures, and the views
under `views/` are r17's. Since then the merger's record moves have given
way to a slot map per stream, which mends two more defects, and the tree
stage holds every register clock pin near its leaf buffer; run r19 lays
that RTL out and had reached global route when this commit landed. Release 1.1 (a new `ID` and at
least 6.0 ps of hold, taken in as an ECO on the 1.0 layout) is run r11: one
`make signoff` from a clean checkout that rebuilt 1.0 and signed it off
again, applied the ECO and signed off 1.1, both in `SIGNOFF PASS`;
`signoff run --release` passed on both databases with nothing pending.
The figures of 1.0 are in the release notes and in the record of run r09.

## Targets and results

The table gives the figures of the last finished layout, run r17 of the
RTL of commit f8887fd, which is not signed off. Where the RTL at this
commit has a figure of its own, the row gives it too, with its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup at SS (0.63 V, 100 C) | 941 ps, 28 ps uncertainty, 5% OCV | met: +0.6 ps (func); +436.9 ps in scan shift | r17 `make timing-judge` and sign-off |
| Fabric clock `aclk` | 1882 ps, edge-aligned with `clk` | met; sign-off's slack check passed all 36 items | r17 sign-off |
| Hold, every mode and corner | met | +30.7 ps SS, +18.3 ps TT, +11.0 ps FF (func and shift), no endpoint under the 6.0 ps target | r17 `make timing-judge` and sign-off |
| Sample-stream, event and AXI4-Lite port budgets | 376, 424 and 940 ps | met: sign-off's slack check passed every item; port hold +64.3 ps at SS, +23.4 ps at FF | r17 sign-off, `make timing-judge` |
| Sustained throughput, both streams | at least 480 MS/s, none dropped | 480.1 MS/s, 0 dropped, also on the RTL at this commit | r17 (bench); `signoff run --only` on this commit |
| Placed cells | about 50,000 (an estimate) | 104,988 on the final database without taps and fill (87,511 at synthesis); r01 explains the difference for 1.0 | r17 sign-off |
| Outline | aspect 1.4:1 at 52% | core 186.192 x 133.920 um (1.39); **missed**: 56.13% at the start (a listed miss), 68% at global route, 67.3% final; die 190.512 x 138.240 um (26,336 um2, the locked goal). With the slot maps, 66.44% at the start (a listed miss) | r17; r19 floorplan |
| Keep-out, northeast | 20 x 20 um, no cells, no M1 to M5 | no cells, M1 to M5 obstructed and free of grid (placed database) | r17 floorplan check |
| Keep-out in the LEF abstract | M1 to M5 free for the monitor's wiring | met: no pin or obstruction on M1 to M5 over the keep-out, M6 to M9 obstructed over it, and the layout clear there on M1 to M5 | r17 `make check-keepout` (bad input: 1.1's abstract, `make abstract-keepout-test`) |
| Pins | samples west, events east, AXI4-Lite south | as specified; 276 pins and the size equal to release 1.1's | r17 floorplan check, `make check-pins` |
| Layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | r17 floorplan check |
| `clk` and `aclk` mean insertion delay | within 20 ps at SS and FF | -8.3 ps at SS, -0.9 ps at FF | r17 clock check |
| Clock slew at the registers' clock pins, TT | 60 ps | **missed**: 84.5 ps, 46 of 14,878 pins over (leaves of the merger's finished-record clock gates and of the matcher's tracker counts); every other clock item and the electrical check passed. The tree stage now holds the leaves; not yet measured by sign-off | r17 sign-off |
| Vt mix after leakage recovery | RVT at least 35%, SLVT at most 25% | RVT 87.0%, LVT 6.7%, SLVT 6.3% (before: 78.7%, 6.0%, 15.2%) | r17 |
| TT leakage, standard cells | reported | 71.4 uW after recovery, 145.5 uW before; SRAMs 902.3 uW | r17 |
| Static IR drop at the workload's power | within 2% per rail | 0.91% VDD, 0.88% VSS at 80.5 mW (sign-off's static IR check) | r17 sign-off |
| Routing, DRC, LVS, antennas | clean | 0 router violations after detailed route and after the ECO stage; DRC (56 of 280 windows) and LVS pass in sign-off; ASAP7 has no antenna rules | r17 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8%, 99.1%; 28 of 30, 18 of 20 (29 of 30, 19 of 20 with `--seed 2`, r16). On the RTL at this commit 99.8%, 99.1%; 28 of 30, 18 of 20 | r17 sign-off; `signoff run --only` on this commit |

Figures name the run that gave them; `runs/runs.rst` has the table of runs
and a record of each. Paths that touch an SRAM are estimates, since the
SRAMs' timing views are typical only (derated 10% in the flow).

## Own checks

Sign-off is the installed `signoff` command. These scripts cover what it
does not measure, and each has a target that shows it failing on a bad
input.
A bad-input target passes when the check refuses its input; it prints
the refusal's lines behind `bad input, refused as required:` and ends with
a pass line of its own, so that in the output of `make signoff` a line
that starts with `FAIL` is always a miss of the real design.

| Check | Target | Bad input (must fail) | Result, runs r09 and r11 (equal) |
|---|---|---|---|
| Model self-check | `make model-check` | `python3 model/check_model.py --break` | pass |
| Four-state reset simulation (Icarus) | `make xcheck` | `scripts/xcheck.sh +skip_core_reset` | pass |
| Floorplan and scan rules on the placed design | `make check-floorplan` | `make check-floorplan-rotated` | pass (placed database) |
| Supply pins | `make check-supplies` | `make check-supplies-unconnected` | pass, 163,110 pins (placed database) |
| Scan shift through all 16 chains, placed and routed | `make scan-shift scan-shift-routed` | `make scan-shift-broken` | routed netlist: pass, all 16 chains (781 to 894 flip-flops) |
| Vt mix and TT leakage before and after recovery, and on the final database | `make recover check-vt` | `make check-vt-slvt` | pass, RVT 86.9%, SLVT 5.7% |
| Clock insertion match, skew and utilization | `make check-clock-trees` | `make check-clock-trees-unpadded` | pass, -1.4 ps SS, +2.2 ps FF; 59.8% utilization |
| Bench with checks bound inside the RTL: gated clock edges, context macro reads, tick counters moved past 2^30 and the 32-bit wrap | `make bench-bound` | `make bench-bound-broken` | pass on the frozen RTL (runs tick_wrap, crowd, workload; 174 clock gates) |
| Liberty model against the flat layout with its SPEF, port by port at SS and FF (2 ps) | `make check-boundary` | `make check-boundary-driver` | pass: setup and hold within 0.01 ps, latest clock to output within 0.8 ps. The earliest clock to output is not judged, since the model carries the latest only, and is up to 25.1 ps later than the layout's at SS |

The release 1.1 checks (`make eco1-checks eco1-timing`, run by `make
signoff-eco1` in the 1.1 release commit) use the same scripts on the 1.1
database, and add these:

| Check | Target | Bad input (must fail) | Result, run r11 |
|---|---|---|---|
| Setup and the 1.1 hold target (6.0 ps), each mode at SS, TT and FF in a session of its own | `make eco1-timing` | `make eco1-timing-1.0` (the 1.0 database) | pass: hold +6.8 ps at FF; 1.0 fails at FF with +3.7 ps |
| Changed cones found by simulating both netlists | `make eco1-cones` | `make eco1-cones-test` (a one-gate change, a layout that already has the new function) | 9 changed endpoints, 22 copied cells |
| Every net of the 1.0 and 1.1 final DEF files: none may differ in its rule marks alone | `make eco1-route-compare` | `make def-route-compare-test` (a clock net written back at default width) | pass: 0 such nets; 64 changed, 2 named by the router, 42 neighbours and 1 clock net moved |
| Scan shift, reset simulation of the patched RTL, Vt mix, clock insertion, Liberty against the layout | `make eco1-scan-shift eco1-xcheck eco1-check-vt eco1-check-clock-trees eco1-check-boundary` | the 1.0 targets' bad inputs | pass: 16 chains; RVT 86.9%, SLVT 5.8%; -2.1 ps SS, +1.9 ps FF; within 0.77 ps |

Release 2.0 adds these checks to `make signoff` (results in the release 2.0
section):

| Check | Target | Bad input (must fail) |
|---|---|---|
| Spare cells: gates with tied inputs and an open output, flip-flops with only the data input tied and their clock, scan enable and chain pins connected, every spare locked and as the view lists it, every register within 25 um of a cluster of its clock | `make check-spares` (placed), `make check-spares-final` (final, against `views/dfs_spares.txt`) | `make check-spares-broken` (a spare input on a signal net, a spare output loaded, a spare moved) |
| LEF pins by name, order, direction, use, layer and shape, and the size, against release 1.1's abstract | `make check-pins` | `make lef-pin-compare-test` (a moved pin, two pins swapped, a cut file) |
| Setup and the 6.0 ps hold target, each mode at SS, TT and FF in a session of its own | `make timing-judge` | `make timing-judge-high` (a target above the database's hold) |
| Keep-out in the LEF abstract: no pin or obstruction on M1 to M5 over the keep-out region, M1 to M5 obstructed elsewhere as M6 is, M6 to M9 obstructed over the square, nothing in the region on M1 to M5 in the layout | `make check-keepout` (built abstract, final database) | `make abstract-keepout-test` (release 1.1's abstract, a moved pin, a masked or cut file, a layout with metal in the square or without the keep-out; a cut copy of 1.1's abstract must pass) |
| CONTEXT read answered within 58 core cycles of the core taking it, at most two pulse entries hit by one decision, every record written between the write pointer and the record count, no record written in the cycle of a join of its stream, one join request with the right slot and top for each join, the write pointer passing written slots only, a shadow of both record rings through the merger's writes and the joins that every matcher read and `RECORD` read of a written slot must match, no merger write reaching the row of a published or pending record, and each slot map a permutation after every join, bound inside the RTL | `make bench-bound` (also runs context_wait, ring_join, long_pulses, buffer_join, record_moves, move_batches, pool_joins, disable_backlog and disable_join, and requires records written before their slots were final, joins below written records on both streams, reads of records that a join lowered, a join that wraps past slot 255 and write pointer steps of more than one slot) | `make bench-bound-broken` (a copy that issues a readback only in a cycle with a power, a copy that writes a record in the cycle of a join of its stream, a copy whose slot map gives the top slot of a join the row above it, and a copy whose join requests carry the record count as the top, each of which its test must report) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports and registers), `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `files.txt` lists them in order; `macros/` holds the SRAM simulation models |
| `model/` | bit-exact reference model, its self-check, the case generator and the tap generator |
| `tb/` | self-checking testbench, the four-state reset check and the scan shift bench |
| `tests/cases/` | bench cases written by `model/gen_cases.py`, and the bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the KLayout stream and picture scripts |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs, their records and `signoff.csv` (rows `dfs` from the latest `signoff run --record` of release 2.0, rows `dfs_eco1` from release 1.1's run r10) |
| `views/` | the hand-off LEF and Liberty, written by `flow/views.tcl`, and the spare view `dfs_spares.txt`, written by `scripts/spare_view.tcl`; `views/1.1/` holds release 1.1's LEF, the pin reference |

## Tools

The project needs the installed tools of this machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Nothing is downloaded.

## Building and testing

    make ci          # the test command: what CI runs
    make synth       # synthesis into build/flow/synth
    make place       # floorplan, power grid, placement with scan and spare cells
    make cts grt drt # clock trees, global and detailed route
    make recover eco finish gds views   # leakage recovery, ECO, fill, GDS, hand-off views
    make signoff     # all of the above from a clean checkout, then the own checks,
                     # the records and signoff run

`make ci` runs the model's self-check, the four-state reset simulation,
the bench with bound checks and its bad input,
`signoff run signoff/dfs.toml --only lock,design,bench,coverage,mutants`,
the tests of the cone finder, the route comparison and the pin comparison,
the flow through placement with the floorplan, rotated-macro, supply and
spare checks, the size check and `signoff run --early` on the placed
database. `make signoff` took 2 h 52 min in run r09 and runs outside CI.
Each stage adds its wall time and peak memory to
`build/flow/stage_times.txt`. `make eco-route-test` runs the ECO stage's
buffer path (twelve forced hold buffers) on a copy of the routed database.
Since release 2.0 that path routes only the changed nets, as release 1.1's
route stage did (run r10), and it has not yet been run on a 2.0 database.
`build/` is a link to a cache folder and is never committed.

The hand-off views are written by `make views` into `build/flow/views`:
`dfs.lef`, `dfs.v`, `dfs_func.sdc` and `dfs_shift.sdc`, the functional
mode's `dfs_slow`, `dfs_typical` and `dfs_fast` Liberty and the SPEF of
each corner, each corner from a session of its own, the scan chain report
`dfs_scan_chains.rpt`, and copies of the GDS (`dfs.gds`) and of the Vt
reports before and after recovery. The LEF and the three Liberty files are
also committed under `views/`, and sign-off checks that a new build
reproduces them (r06 and r09 wrote the same files). After a layout change,
`make update-views` refreshes them. `make corner-report path-report
port-report unit-picture` write the clock insertion and leakage at each
corner, the worst paths by unit, the port slack of each interface and the
placement picture by unit; `doc/integration.rst` quotes them.

## Release 1.0

Release 1.0 is commit c845e76, rebuilt with `git checkout c845e76 && make
signoff` in a clone with an empty `build` folder. Its database is the one run r09 built with
`make signoff` from a clean checkout of commit 84dbebf. The two commits
differ only in the ECO stage's buffer path, which r09 did not take (the
stage's output is byte for byte equal with either script), in report
targets and in documents. `signoff run signoff/dfs.toml --release` on it
ended in `SIGNOFF PASS` (30 checks passed, four not applicable, nothing
pending), and `signoff run --record` wrote `runs/signoff.csv` with the same
figures as r06's. `doc/release_notes.rst` lists what the release
contains and its known limitations, and `doc/integration.rst` gives the
integrator's figures.

Closed with 1.0: the whole flow from a clean checkout, the hand-off views
and their boundary check, and the clock tree study (r07, no change taken).

Open or estimated, each for the reason given:

- Paths that touch an SRAM, the SRAMs' power and the IR drop are estimates,
  because the SRAMs' timing views are typical only and their power is the
  specification's figure.
- The DRC deck ran on 56 of the die's 280 windows, and markers in rules that
  stock blocks break too are not judged. ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins without device extraction.
- The RTL comparison rests on random simulation for 703 of 43,325 compare
  points; the rest are proved.
- The worst hold slack is 3.7 ps at FF, on scan shift paths between matcher
  event words, after the ECO stage moved six clock buffers to a lower Vt.
  That is less than the few ps by which a chip's flat timing usually reads
  hold worse than the block alone. The port paths keep at least 11.8 ps.
- The Liberty model has no earliest clock-to-output arc, so hold on paths
  leaving the block reads up to 25.1 ps better from it than from flat
  timing at SS.
- The 1.0 ECO stage's buffer path still reroutes the whole block (r08, not
  seen to finish). The 1.1 ECO (run r10) found why the router does not
  accept this routed database back and routes the changed nets alone.

Known weaknesses of the bench: sign-off lets it see the ports only. Since
r06 the overload run also re-enables rx0 into a full frame queue in eight
rounds, with the other stream stopping after each, and checks that TICK0
accounts for every sample taken past the rated rate. The registers run ends
with a phase in which one held record slot stalls the matcher and rx0 drops
16,912 pulse decisions, past bit 14 of `PULSES_DROPPED0`. With these, a
function-only `signoff run --only bench,coverage,mutants` after r06 catches
29 of 30 and 20 of 20 mutants on the default draw and 29 of 30 and 19 of
20 on `--seed 2` (one more set aside by rule), with 99.8% of lines and
99.0% of branches covered.
Three mutants survive:

- `u_matcher.rec_tick[30]` stuck at 0 (default draw) needs 2^30 ticks,
  about 27 s of stream time.
- A clock gate of one merger entry on the inverted clock (`--seed 2`) loads
  the same value half a cycle early, so no output changes in a zero-delay
  simulation.
- The context SRAM wrapper's output register loading in every cycle
  (`--seed 2`) loads the word it already holds, because the macro's output
  changes only on a read. Its contents are the same in every cycle, so no
  check on simulated values can see it.

`make bench-bound` catches the first two from inside the RTL, which the
mutant runs cannot do, as their netlist is flat: the tick_wrap case moves
both tick counters to 400 ticks short of the 32-bit wrap, through bit 30,
the 2^30 tracker sweep and an arrival that borrows across the wrap, and a
bound check requires every gated clock to rise with clk. The 24-bit wrap
away from the 32-bit one is still argued in the specification only.

## Release 1.1

Release 1.1 is the database of run r11, which `make signoff` built from a
clean checkout of commit 4278558; the commit that adds r11's record and
this section differs from 4278558 only in documents and run records. It changes one
constant, so that `ID` reads 0xDF5A0101, and raises hold to at least
6.0 ps at every corner in both modes, which leaves the chip's flat timing
the margin it usually takes from a block. It is an ECO on the 1.0 final
database, so that every unchanged cell and wire stays where 1.0 put it.
In that commit, `eco/eco1.patch` changes the RTL and the bench's expected
`ID` in a copy of the sources (`make eco1-sources`), and `rtl/` and `tb/`
stay at 1.0. Release 2.0 took the change into the sources. The 1.1 ECO's
patch, scripts and sign-off configuration are kept in `eco/1.1/`, outside
the build and CI, and they run at commit 07155e4, which holds them at their
paths of that time (`eco/`, `flow/`, `scripts/`, `signoff/`) with its
Makefile targets. 1.1 is rebuilt with `git checkout 07155e4 && make
signoff` in a clone with an empty `build` folder. Neither flow repeats its placement and clock-tree
databases every time, since the detailed placer's mirroring step follows
the order of nets in memory, and address randomization off did not cure it
(run r12). A rebuild of either release must compare its placement and tree
databases with r11's, `c7c2a557cd923ea5` and `1f3aeef95ebc20a0` (the first
16 digits of their SHA-256, reproduced in r12 on an AMD EPYC of family 23,
model 1), and run that stage again (`make clean-place` or `make clean-cts`, then
`make signoff`) when one differs.
`make eco1` synthesizes the patched RTL, finds the registers whose
function changed by simulating both netlists (`scripts/eco_cones.py`),
copies their cones into the 1.0 database reusing its equal nets, repairs
hold, legalizes with every other cell locked and routes the changed nets;
the clock nets that the router does not move leave the route with their
1.0 wires and rule. At those commits `signoff/dfs_eco1.toml` (kept in
`eco/1.1/`) signs it off with the locked limits, a `[frozen]` table on the
1.0 final database and its own goals, and `make signoff` signs off 1.0 and
then 1.1, 1.0's checks and sign-off running beside the 1.1 chain, one
sign-off run at a time. At this commit `make signoff` builds and signs off
2.0 alone (level `dfs`). The `dfs_eco1` rows of `runs/signoff.csv` are
1.1's figures, written by `signoff run --record` in run r10; no target of
this commit writes them. Runs r10 (the ECO) and r11 (the release run) hold
the details.

| Target | Specification | 1.0 (r11, as r09) | 1.1 (r11) |
|---|---|---|---|
| `ID` | 0xDF5A0101 in 1.1 | 0xDF5A0100 | 0xDF5A0101 (bench, both releases in CI) |
| Setup at SS, `func` | met | +3.1 ps | +3.1 ps |
| Hold at FF, both modes | 1.1: at least 6.0 ps | +3.7 ps | +6.8 ps (ports +11.6 ps) |
| Hold at TT and SS | 1.1: at least 6.0 ps | +9.7 ps and +17.9 ps | +15.2 ps and +25.3 ps |
| Pins | unchanged | | LEF abstract byte for byte 1.0's |
| Vt mix | RVT at least 35%, SLVT at most 25% | 86.9%, 5.7% | 86.9%, 5.8% |
| TT leakage of the cells | reported | 54.12 uW | 54.27 uW |
| Cells | | 85,149 | 85,219 (80 added, 10 removed, none moved or resized) |
| Nets rerouted (sign-off's `frozen`) | | | 199: 80 added, 10 removed, 64 changed, 2 named by the router, 42 neighbours and 1 clock net moved by its repair passes |
| Power at TT, IR drop | 2% per rail | 78.43 mW, 0.915% | 78.43 mW, 0.915% |

The timing figures are sign-off's for the databases of
run r11 and equal the project's own sessions (`make eco1-timing`, one mode
and corner each).

Stage times of `make signoff` in run r11 (15 cores) beside r09's (1.0
only), so that a rebuild can be planned:

| Stage | r11 | r09 |
|---|---|---|
| synthesis, floorplan, power grid | 1.6 min | 1.1 min |
| placement with scan | 13.0 min | 7.6 min |
| clock trees | 5.0 min | 3.2 min |
| global route | 22.2 min | 12.3 min |
| detailed route (10 threads) | 92.1 min, 31.5 GB | 75.4 min, 31.1 GB |
| recovery, ECO, fill, GDS, views | 25.2 min | 18.5 min |
| 1.0 own checks, records, `signoff run` (lane one) | 89.0 min | 53.8 min |
| 1.1 synthesis, cones, patch, route (27.4 GB), views, checks, `signoff run` (lane two) | 109.5 min (20 min of it waiting for lane one's sign-off) | |
| whole `make signoff` | 4 h 35 min (4 h 10 min after the restart) | 2 h 52 min (1.0 only) |

Every stage but the two routes stays under 4 GB, and the lanes shared the
machine with the two `--release` runs, so their times are longer than
alone.

Open, each for the reason given:

- Placement is not repeatable byte for byte on this machine: the
  mirroring step of the placement stage orders nets of equal wire length
  by their addresses in memory, which the kernel randomizes, and two
  neighbouring cells then come out mirrored or not from run to run (about
  half the runs give r09's placement; run r11). A rebuild that draws the
  other placement reaches a different 1.0 database and fails sign-off's
  `rebuilt` check against the committed views. Everything after placement
  repeated exactly. A fix would run the placement stage with address
  randomization off, or keep the placement database as a stage input; it
  was not made, since either changes how 1.0 is rebuilt.
- `DRT-1231` is met by naming the two pins to the route stage
  (`ECO1_ROUTER_PINS`). Another ECO can meet a new one, which stops the
  route stage with the pin's name.
- The router's repair passes move 42 unchanged signal nets and one clock
  net next to the new wires; they are counted in `nets_rerouted` and named
  by `make eco1-route-compare`.
- 1.0's open items above stand for 1.1 as well, except the 3.7 ps of hold.

## Release 2.0 (in progress)

Release 2.0 is a new base layout of the block. It mends RTL defects
and the keep-out in the hand-off abstract, reads 0xDF5A0200 from `ID`, and
keeps the outline, floorplan, pins, constraints and locked limits. It adds
spare cells for metal-only fixes, a flow that gives the same databases
every time, and hold of at least 6.0 ps from the flow's own repair.
`make signoff` builds and signs off 2.0 alone.

The closure run r14 signed off the layout of commit dc7bc55, before the
mend of the held entries changed the merger. Release 2.0 was laid out
again in run r15 with record buffers, which missed setup, and in run r16
with record moves (RTL of commit f8887fd), which run r17 rebuilt from a
clean cache with equal figures. That layout routes with 0 violations and
meets setup (+0.6 ps at SS) and hold (+11.0 ps at FF), and every own check
passes, but `signoff run --record` fails the clock slew at TT (84.5 ps
against 60 ps on 46 register clock pins), so it is **not signed off**. The
views under `views/` and the `dfs` rows of `runs/signoff.csv` are r17's;
the LEF equals r14's byte for byte.

The record moves kept closed pulses in the pool and delayed a disabled
stream's records (the last row of the table below), so the RTL now keeps a
slot map per stream instead (commits 29f0816 to ed3746e), and the
tree stage moves and splits leaf buffers until every register clock pin
lies within 15 um of its leaf and 45 ps at SS, and fails on a pin over 48
ps at TT (commit 5e65027). Run r18 placed the first form of the slot maps
and missed setup by 76.8 ps at SS on the path from the readback's request
through the map's lookup, which the last RTL change takes off that path.
Run r19 lays out the RTL of commit ed3746e from synthesis (record
`runs/r18_slot_maps.rst`). It starts at 66.44% utilization, ends placement
at -15.0 ps and the tree stage at +7.7 ps of setup at SS, with every
register clock pin within 25 um of its leaf and at most 24.9 ps at TT on
the placement estimate. Global route ran without overflow and its setup
repair ended at +5.0 ps at SS; its hold repair, which found 9,384
endpoints under the 19 ps margin (8,347 in r17), had not ended when this
commit landed. No layout of this RTL has routed, so none is signed off.

Defects mended, each with the test that fails on the RTL or abstract it
mends and passes on 2.0 (the first four against release 1.1, the fifth
against the RTL of run r14, the last against the RTL of run r16):

| Defect | Mend | Test |
|---|---|---|
| An enable left `TICK` and `RECORD_POINTERS` at the previous run's values until the new run's first frame | The merger restarts a stream when its enable rises, or when an enabled stream leaves the core reset | bench `enable_restart` |
| One radar pulse could give two records (17 of 24 pulses split in the test) | A decision that matches two entries joins them; slots stay consecutive and in arrival order (specification, "Merger") | bench `pulse_merge`, `slot_order` |
| A `CONTEXT` read was never answered while the filter bank was busy in every cycle | A waiting read holds the next frame start for one cycle, and is answered within 58 core cycles (interface, "Requests that meet") | bench `context_wait` |
| The LEF abstract obstructed the monitor's keep-out on M1 to M5 | The views stage cuts the keep-out out of the obstructions, and the routing obstruction reaches the die's corner (integration notes, "Pins and layers") | `make check-keepout`, `make abstract-keepout-test` |
| While two long pulses of a stream were open, every pulse of that stream that closed behind them kept its merger entry, so the pool filled and both streams lost decisions (44 and 44 dropped in the test, 8 of 14 and 16 of 24 records written) | Every entry takes its record slot when it opens, and a closed entry goes to the divider at once. Its record is written into its slot at once, and when a later join frees a slot below written records, the stream's slot map gives them the slot below (specification, "Merger") | bench `long_pulses`, `buffer_join`, `record_moves`, `held_discard`, `held_discard_low`, and `waiting_records`, `short_pulses` and `disable_waiting`, which also fail on the RTL of run r15 |
| While a join's written records moved down a slot, three core cycles a record, the stream's closed pulses kept their entries of the shared pool, so both streams dropped decisions with at most five pulses open (3 and 7 dropped in the test, 213 of 214 and 224 of 226 records); and a disabled stream's records were not all current 400 core cycles after the `CTRL` write (189 of 201 records, and 82 of 122 after a join) | No record moves: each stream's slot map gives the row of the records macro for each slot, and a join turns the map within two cycles. The write pointer passes up to 8 readable slots every two cycles (specification, "Merger", "Matcher") | bench `pool_joins`, `disable_backlog`, `disable_join` |

The bench holds 32 tests in 12 runs (`+test=` takes a comma list). The
`ring_join` test fills each stream's record ring while bridged pulses are
joined, so that decisions are dropped at the ring-full limit both with a
join pending and without one. A record count that misses the join's
decrement on rx1 alone passed every other test. `long_pulses` is the case
of the fifth defect. In `waiting_records` (27 rx1 records wait at once
behind two long pulses) and `short_pulses` (32 rx1 pulses and 20 rx0 bursts,
more than 16 records waiting for their slots), no decision is dropped and
every pulse has its record. In `disable_waiting`, rx0 is disabled while rx1's
records wait, and both rx0 records must be written within 400 core cycles
of the `CTRL` write. In `buffer_join` a bridge joins two long pulses while
20 records wait behind them, and the 20 written records take the slot
below. `record_moves` joins 9 pairs below written rx1 records in 6 rounds,
up to three in one frame, while the matcher reads rx0 and `RECORD` reads
probe rx1. In `move_batches` both streams join chains of four or five long
pulses in one frame, 31 joins each. In `pool_joins` a bridge joins four
long tones of each stream below some 200 written records while short
bursts keep closing on both streams, and no decision may be dropped. In
`disable_backlog` 200 rx1 records wait behind an open tone, and in
`disable_join` a join frees slot 1 below 120 written records just before
the stop; in both, every record must be current in `RECORD_POINTERS1`
from 400 core cycles after the `CTRL` write on, read every 40 cycles. In
`join_laps` both streams join pairs of pulses just below the top of their
used slots again and again for more than one lap of the ring (88 joins on
rx0, 176 on rx1), so that every row of each slot map lies near both ends of
some turn; it fails on each of the 1,024 copies of the RTL in which one
row's range test of one map compares the row number with bit 3 inverted. In `held_discard` and `held_discard_low`, rx0
is re-enabled while eight of its entries wait behind older rx1 entries for
the divider, and the ring above rx0's write pointer must be unchanged 400
cycles later. Their discarded entries cover all 16 entry numbers, so a
merger that keeps any single entry at the re-enable writes its record into
the new run's ring and fails one of them.

On the default draw, `signoff run --only lock,design,bench,coverage,mutants`
passes on the RTL at this commit with 28 of 30 and 18 of 20 mutants
caught and 99.8% of lines and 99.1% of branches covered, and on `--seed 2`
with 29 of 30 and 19 of 20 on the RTL of run r16 (not run on this RTL).
Before `join_laps`, the default draw on this RTL also left alive a copy in
which one row of rx1's slot map took part in a turn by its row number with
bit 3 inverted. These survive on the default draw:

- `u_matcher.rec_tick[30]` stuck at 0 needs 2^30 ticks, as in 1.0.
- `u_detector.readback_forwarded` inverted: in the netlist the flag also
  feeds its own hold path, so it flips at the read's issue and is right
  again in the acknowledge cycle, the only cycle in which the register
  block takes the data.
- `upd_join` lost from the increment of stream 0's record count: a join
  and a new entry of one stream never fall in one cycle, since the cycle
  after a join carries the next subchannel of the same frame, which the
  joined mask covers.
- `~dec_first` stuck at 1 in the merger's match: the first decision of a
  run is never active, since every context is then on its first visit.

And on `--seed 2`:

- Bit 13 of the high half of the absorbed entry's `sum_pk` stuck at 0.
  Reaching it needs `sum_pk` of 2^39 in an open entry. Model sweeps of
  full-scale tones gave at most 0.92 times that over the 4,095 frames that
  `MAX_WIDTH` allows, which is a measurement and not a bound.
- `bank_hold` held one cycle longer after a readback issues: it can move a
  frame start by one cycle, which no port or register gives a fixed value
  for. No cycle-by-cycle check of the scheduler is written.

The other changes of 2.0:

- Spare cells (specification, "Spare cells"): 83 clusters of 16 RVT gates
  and two scan flip-flops, 1,494 spares with a tie cell each, placed where
  each clock's registers are (every register within 19.4 um of a cluster
  of its clock), locked, the flip-flops on their clock's tree and in the
  scan chains. Utilization after global placement is 60.4% without them
  and 61.6% with them (run r16). `views/dfs_spares.txt`, the spare view,
  is written by `make spare-view`.
- Repeatable flow: the detailed placer's mirroring step, whose result
  followed the nets' addresses in memory, is replaced by the project's own
  pass in database order (`flow/mirror.tcl`), after placement and after the
  tree. Five placements and five clock trees from the same input, in two
  folders, started as `make signoff` and as `make ci` start the stages,
  with and without an empty `HOME`, two at a time, gave equal databases
  on an Intel Xeon of family 6, model 85 (run r13), and the placement
  equals the one built on an AMD EPYC in run r12.
- Hold: global route repairs to 19 ps and the ECO stage to 7.0 ps, each
  derived from the 6.0 ps target in the specification ("Timing budgets").
  The ECO stage's buffer path routes only the changed nets.
- Clock trees: the tree stage evens out the gated branches to 15 ps
  (`CTS_GATE_BALANCE`, studied in run r07). Without it, setup repair after
  the tree stopped at -11.3 ps on the merger entries' sums registers behind
  their clock gates (run r15). The tree builder clusters sinks only on
  clock nets of more than 200, so a gated clock's leaf buffers stayed at
  the branch points, up to 40 um from their registers. The stage now
  moves such a leaf buffer to the centre of its registers, or splits it in
  two, until every register lies within 15 um of its leaf and 45 ps at SS
  (`flow/cts_leaves.tcl`), and a session of its own then fails the stage
  on a register clock pin over 48 ps at TT or beyond 25 um from its driver
  (`flow/cts_clock_slew.tcl`). The 12 ps left under the specification's
  60 ps is what routing added to compact leaves in run r17.
- Pins: `make check-pins` compares the built LEF's pins with release 1.1's.
- Release 1.1's ECO patch and scripts are kept in `eco/1.1/` (release 1.1
  above).

Open, each for the reason given:

- No layout of the RTL at this commit has routed, so release 2.0 is not
  signed off and its views are those of run r17 (RTL of commit f8887fd).
  Run r19 builds it; from an empty cache the stages took 4 h 14 min in run
  r17 on this machine kind (global route 95 minutes, detailed route 85,
  ECO 20), and the slot maps add about a fifth to the cells.
- Clock slew at TT (sign-off's `clocks` check, limit 60 ps at the
  registers' clock pins): 84.5 ps on 46 of 14,878 pins of run r17's layout,
  on leaves of gated clocks whose buffers stood up to 40 um from their
  registers. The tree stage now holds every leaf (above); its effect at
  sign-off is not measured until a layout of it routes. On r17's placed
  database the new tree read 23.4 ps at most (placement estimate, 71.5 ps
  before) and 29.1 ps after global route (87.2 ps before).
- `make signoff` has not run as one command since run r16; in run r17 its
  stages, own checks, records and `signoff run --record` ran as separate
  commands. The release run of 2.0 (a clean clone and one `make signoff`,
  then `--release`) has not run.
- Starting utilization is 66.44% on run r19's floorplan database, against
  the requirements' 52% (the floorplan check's tolerance is 2 points) and
  56.13% with the record moves of run r16. The outline stays as fixed at
  RTL freeze (the locked die area). The two slot maps, 256 rows of 8
  flip-flops each with their lookup and turn, take about 3,600 um2 of
  cells (1,807 um2 each, synthesized alone), less the record moves'
  460 um2. The floorplan check reports it as
  this listed miss up to 66.45% and fails above.
- The sign-off bench compares records only, so that records are written
  before their slots are final and then lowered by a join is required by
  `make bench-bound` alone.
- `make eco-route-test` has not run on a 2.0 routed database.
- The bench's record comparison at the end of a phase with more than 256
  records also reads the slot at the write pointer, the oldest of the last
  256, which the interface calls not current. After a join whose top lay
  at that slot the slot map gives it the freed row, so the comparison
  would fail on correct RTL; the case generator refuses such cases, and
  `join_laps` ends each stream at its highest record count.
- The bench's 12 runs took 41 s together in sign-off's bench check on the
  RTL at this commit, over the 40 s that the command asks for, since each
  row of the slot maps sits behind a clock gate of its own (one gate for
  each map cost 920 um2 more in synthesis).
- A `CONTEXT` read interrupted by a fabric reset makes the next read wait
  for it first, so from the AXI request the wait can be up to about twice
  the stated bound, as for `RECORD` reads.
- Limits of the spare check: the view comparison covers cell, corner and
  orientation only; a spare flip-flop's output only has to reach a chain,
  so an extra load on it is not flagged; and a cluster's centre is the mean
  of its spares without their tie cells.
- The 1.0 flow's placement and tree stages, with or without address
  randomization, draw one of two databases each (release 1.0 and 1.1
  above).
