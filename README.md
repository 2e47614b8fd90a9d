# ROI hit preselector

`roi_preselector` is the region-of-interest hit preselector of a pixel
track-trigger readout concentrator, implemented in SystemVerilog for
sky130hd at 75 MHz (ss, 1.60 V, 100 C). It keeps the recent hits of eight
front-end streams in four dual-ring SRAM buffers, takes eta-phi windows for
each triggered crossing from the trigger interface, compares four hits per
core cycle with the event's 12 windows and sends the hits that fall inside
them up a 64-bit link on the 4:1 divided clock. Its clocks are clk_core,
the 2:1 and 4:1 divided clocks with their exported copies, the
asynchronous register ring clock and scan_clk in shift mode.

![Routed layout](doc/images/routed.png)

The picture shows the routed GDS of run 28, the layout of the RTL at the
head of the repository (`make gds-picture`): met1 in blue, met2 red, met3
green, met4 brown; the red blocks are the SRAMs' own met2. The hit buffer
SRAMs and the module map copies stand in rows about 200 um from the south
and north edges, and the window table at the south-east corner. The lane
logic, the compare and the match core fill the 619 um middle channel
between the rows, densest in its east half, and met1 power rails fill the
strips that hold no logic. `doc/images/placed.png` (`make picture`) shows
the placement of run 08's global routing stage, and
`doc/images/congestion.png` (`make congestion-picture`) the overflow
markers of run 28's global routing stage report, which holds the stage's
last incremental route.

## Layout of the RTL at the head

Run 28 (`runs/28_header_places.rst`) lays out the RTL at the head of the
repository, with the fifth RTL change below, from synthesis with run 27's
flow. Its abstract and timing models are committed under `views/`. `make
release-views RELEASE_RUN=28` and `make signoff SIGNOFF_ARGS=--record`
ran on its final database, with `build/` holding run 28's stage results,
so that no flow stage ran again, and `signoff run --record` ran once more
after the recovery row was added to `signoff/pending`; `runs/signoff.csv`
and `signoff/pending` hold that run. Run 28 is not a release: against
release 1.8 its setup at ss (and now recovery at ss), slew at ss, clk_core
insertion and skew at ss, utilization at the first placement and the
global routing stage's last overflow are worse (Status, below). No ECO
script or metal patch of an earlier layout exists, so none is kept
outside the build.

**The block is not signed off.** The sign-off command's verdict on run 28
was SIGNOFF OPEN: 28 checks passed, DRC, LVS, antenna, clocks, crossings,
rebuilt, rtl, gatesim, equiv and IR drop among them; slack (setup and
recovery at ss) and electrical (slew at ss) stayed open on their pending
rows. Frozen, levels, faults and record had nothing to judge. The
project's clock checks
failed at ss and its utilization check failed (listed misses, below);
every other project check passed and every failing case behaved as it
must, so `make signoff` ended with an error. The datasheet for chip
integration is `doc/integration.rst`.

## Release 1.8

Release 1.8 is the commit tagged `v1.8`, the RTL before the fifth change,
laid out by run 26 (`runs/26_second_antenna_round.rst`): SIGNOFF OPEN with
29 checks passed, setup at ss -0.206 ns on 7 endpoints the one open item,
no antenna net over the ratio, slew and capacitance met, clk_core
insertion 3.433 ns and skew 0.593 ns at ss, 48.23% utilization at the
first placement. Releases 1.7 (run 25), 1.6 (run 24), 1.5 (run 23), 1.4
(run 22), 1.3 (run 18), 1.2 (run 17), 1.1 (run 16d) and 1.0 (run 13) came
before it.

## Targets and results

The figures below come from the runs named in the last column: "sign-off"
is the sign-off on run 28's final database and "run 28" the flow run
itself. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | sign-off, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | sign-off |
| Coverage, lines and branches | 90% each | 100% (1,141 lines, 482 branches) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor, the window loader's fill_valid never reset, is equivalent to the design (`runs/11_clock_tap.rst`) | sign-off |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 58,656 without buffers and ties | run 28 |
| Utilization at first placement | 46% | 48.40% at the first placement (`scripts/utilization.tcl`), 0.40 points beyond the check's 2 (missed, listed in `signoff/pending`; release 1.8: 48.23%); 53.43% on the final database | run 28 |
| Placed setup slack, slow corner, ideal clocks | within 0.67 ns of zero | -0.154 ns after detailed placement (setup margin 0.10 ns) | run 28 |
| Placed hold slack, fast corner | not negative | +0.051 ns | run 28 |
| Scan chains | eight, balanced, flushed | 8 chains of 1,340 flops (one of 1,341), 10,721 flops, 18 lockup latches, flush passed on the final netlist | sign-off, `make scan-flush` |
| Four-state simulation after reset | no unknown control output | passed on the RTL and on the final netlist | sign-off |
| Module map port 0 under reset | no reset changes an input between edges | passed on the synthesized netlist and the final database | sign-off, `make map-reset-check` |
| Shortest reset pulse (interface 2.2) | 1 ns | 0.889 ns at `rst_core_n`, 0.625 ns at `rst_ring_n`, at ss | sign-off, `make reset-pulse` |
| Insertion delay, slow corner | 3.5 ns clk_core, 4.0 ns divided | clk_core 3.552 ns at ss (missed, listed in `signoff/pending`; release 1.8: 3.433 ns), met at tt and ff; clk_half 3.420 ns, clk_quarter 3.732 ns | sign-off, `make clock-checks` |
| Skew in each domain | 0.6 ns | clk_core 0.662 ns at ss (missed, listed; release 1.8: 0.593 ns), 0.384 ns at tt, 0.244 ns at ff; clk_half, clk_quarter and clk_ring met at every corner | sign-off |
| Crossing skew, both ends | 0.6 ns | met at every corner, largest +0.527 ns at ss (clk_core to clk_quarter) | sign-off, `make crossing-report` |
| Exported clock against port registers | 0.5 ns | clk_half_out 0.165 ns at ss, 0.093 at tt, 0.063 at ff; clk_quarter_out 0.092, 0.052, 0.036 ns (met) | sign-off |
| Clock pin transition at tt | 150 ps | 0.138 ns | sign-off |
| Global routing overflow | none | 20 at the first global route (missed; release 1.8: 29); the stage's last incremental route left 4 (missed; release 1.8: 2), on the top edges of lane 0's and lane 1's hit buffer SRAMs; detailed routing ended clean | run 28 |
| Setup and hold at global routing, one corner a session | not negative | setup -0.477 ns (TNS -1.048 ns) at the stage's end at ss (missed), worst inside the crossing tracker; hold met | run 28 |
| Flow timing against sign-off | the last stage's figures agree | the ECO stage's one-corner views read setup -0.414 ns (TNS -6.903 ns with the recovery checks) at ss and hold +0.077 ns at ff, sign-off -0.4142 ns (setup), -0.2342 ns (recovery) and +0.077 ns | run 28, sign-off |
| Setup and hold with extracted parasitics, both modes | not negative | func: setup -0.414 ns at ss (24 endpoints, TNS -1.62 ns, missed; release 1.8: -0.206 ns), recovery -0.234 ns at ss (28 reset endpoints, missed; release 1.8: met), hold met at every corner (+0.077 ns worst); shift: met at every corner | sign-off, `signoff run --record` |
| Slew, capacitance, clock pin slew | Liberty and SDC limits; 150 ps at tt on clock pins | slew: 3 pins over at ss in both modes, worst 0.783 ns (missed; release 1.8: met); capacitance and clock pin slew met | sign-off |
| Static IR drop | 3% per rail | 0.43% (7.82 mV), passed; power 156.7 mW, the SRAMs' part an estimate from Liberty and the specification's 8 mW each | sign-off |
| DRC, LVS, antennas | clean | DRC passed with no marker (the SRAMs checked as black boxes, density not checked); LVS and routing clean; antennas: none over the ratio, after diodes against the global routes and two rounds in the detailed router's session (77 nets after the first pass, 3 after the first round) | sign-off |
| Hand-off views | built and read back | GDS, LEF, three Liberty models (within 0.002 ns of the routed block, tolerance 0.050 ns), SPEF, netlists, SDC, crossing report and timing view; the committed LEF and Liberty equal the built ones (`rebuilt`) | sign-off, `make handoff` |

## RTL freeze

The RTL is frozen at commit 4c2948b. Every file under `rtl/` stands as it
was there, and a later change needs a reason from a report, a review or a
failing test. The outline that the 46% starting utilization gives,
measured on the frozen netlist (run 07, `scripts/utilization.tcl` at the
first placement):

| Figure | Value |
|---|---|
| Die | 2,808.00 x 1,872.00 um, 5,256,576 um2 |
| Core | 2,787.60 x 1,849.60 um, 5,155,945 um2 |
| Cells and macros at the first placement | 2,393,013 um2 (logic 626,173, taps 56,011, ties 537, SRAMs 1,710,292) |
| Utilization at the first placement | 46.41% |

One RTL change has been made since the freeze, at commit eb66368:
`rtl/seed_queue.sv` declares the `entry_hit` array packed. Declared
unpacked, synthesis mapped it as a memory of two 96-bit words per queue,
whose flops the rtl check could only compare over random runs. The
earlier trial that kept the array as registers (`read_slang
--no-implicit-memories`) failed the check only because that option
reverses the element order of every unpacked array, and the 1-bit
`slot_stale` array in `seed_loader` then paired each flop with its mirror
element. With the packed array the check proves every register except the
16 `slot_count[*][4]` bits of the seed loader, which synthesis ties low
and the check notes as resting on its random runs.

A second change, at commit 06c8fcc, restructures the match loop of
`rtl/window_compare.sv`, `rtl/seed_crossbar.sv` and `rtl/seed_queue.sv`
(specification sections 6.7 and 6.8). Its reason is the worst setup path
of every routed run from 12 to 21, the loop from the match buffer's
current_event through the crossbar's fit and accept decision back to
head_take and the match counters in one core cycle
(`runs/reports/run18_setup_worst_ss.rpt`). The offered entry is held in
flops, the next states are prepared without head_take so that the take
only selects, the crossbar counts lower offers one-hot, and the queues
keep event bits relative to their own current event. The behaviour is
the same cycle for cycle: the bench, with its checks unchanged, gives 11
cycles and 3,937 hits per kcycle as before, coverage stays at 100% and
the mutants at 29 of 30 with the known survivor.

Commits 97c08e1 to 762f189 change the RTL a third time, each for bench
phases or a netlist check that fail on the RTL before them:

* a stale event moves no stream and leaves the loss ranges alone;
  crossings held by a disabled stream, by a stream whose silence ends while
  no event is open, or behind a header that is not newer than the stream's
  newest, are dropped, so none aliases with its tag one wrap later; a loss
  range never takes or keeps a tag 128 or more behind the stream's newest
  crossing (`hit_buffer`, `lane_reader`, `seed_loader`);
* the crossbar and the queues count only the next-event offers that a
  queue's cap admits, so the uplink no longer idles while the current
  event's hits wait (`seed_crossbar`, `seed_queue`);
* `max_latency` saturates at 255 for hits of any age, with a nine-bit
  stamp and age checkpoints of the rings' write pointers (`clock_reset`,
  `hit_interleaver`, `hit_buffer`, `lane_reader`, `coordinate`,
  `window_compare`, `seed_crossbar`);
* the registers that drive port 0 of the module map copies have no
  asynchronous clear, so a core reset never changes those inputs between
  clock edges (`module_map`, `lane_reader`; `make map-reset-check`).

Commit 788142c shortens three paths that these changes left short of the
period at the first placement, with the behaviour unchanged cycle for
cycle. The bench keeps 11 cycles and 3,937 hits per kcycle.

Commits 4615a09 to 8638ce2 change the RTL a fourth time, again each for
bench phases that fail on the RTL before them:

* every crossing held by a stream ages against the block's newest crossing,
  the newest tag that any stream has announced (`crossing_tracker`), so a
  crossing held across a tag wrap never reaches an event of the same tag,
  and a silent stream keeps its recent crossings for their events when its
  silence ends (`hit_buffer`, `lane_reader`; `streams` and `overrun`);
* a stream that loses hits of the crossing whose event it is on flags that
  event, also when a header not newer than the newest drops the crossing
  (`hit_buffer`, `lane_reader`; `overrun`);
* the ring node drops a run of packets that was under way when the ring
  reset ended, up to its first idle cycle, so no access is made from a
  packet's middle bytes (`ring_interface`; `reset_ring`);
* the match loop decides each lane's fit for every pattern of the lower
  lanes' event flags and lets the flags select late, takes its match
  buffer registers through one multiplexer, and gives the queues' room a
  copy of their valid flags (`seed_crossbar`, `window_compare`,
  `seed_queue`), proven equal to the previous modules with Yosys's
  induction-based equivalence check and the same bench figures cycle for
  cycle.

Commits 97dc8ea, b95afb5 and 1212efc change the RTL a fifth time, each for
bench phases that fail on the RTL before it:

* a crossing header of a stream that holds a crossing and is not aged lies
  at the stream's newest crossing plus its distance from it, 128 to 256
  crossings for a header that is not newer (a jump), and the block's
  newest crossing moves to the furthest place that any header announces
  (interface 3.3). The crossings of the other streams then age against it
  at once instead of meeting the events of their tags one wrap later, and
  headers of one crossing move it once, whichever counts first. Each
  stream's lag follows every header exactly, as a ten-bit value, and a
  header loaded by the tag rule 128 behind the block's newest crossing
  ages its stream (`crossing_tracker`, `hit_buffer`; `streams`, phases
  `jump_ages_held` with jumps of 161 and 128 tags, and
  `jump_meets_header`, a stream 118 to 125 behind that catches up in one
  jump at the other streams' header of that crossing, at the same clk_half
  edge and one and two edges later);
* a jump clears its stream's loss range, whose tags it may pass by a wrap
  so that they read as recent, and the event of the new crossing of such
  a tag no longer closes with the loss flag (`hit_buffer`; `streams`,
  phase `range_behind_jump`).

Two phases of the bench expected the earlier rule, under which one
stream's jump left the other streams' crossings alone, and now expect
them dropped (`rewind_under_event` in `overrun`, `rewind_with_event` in
`streams`).

## Status

Run 28 lays out the RTL with the fifth change from synthesis. On this RTL
the bench gives 11 cycles and 3,937 hits per kcycle, coverage is 100% of
lines (1,141) and branches (482), and the mutants are 29 of 30 (survivor 10, the
equivalent `fill_valid` one) and 20 of 20. Its layout is worse than release
1.8's (run 26) in the figures below, which are open in `signoff/pending`
with their causes, or listed there for the project's checks. A trial of
global routing with the slow corner's layers at the kit's maximum
extraction rules (run 28b) ended its stage worse in the same view and was
not taken.

- Functional setup at ss, -0.414 ns on 24 endpoints (release 1.8: -0.206
  ns). The worst endpoints are lane 2's `head_front[13]` and
  `front_even[13]` at the end of the match loop, launched from lane 2's
  coordinate (`runs/reports/run28_path_summaries.rpt`). The global routing
  stage had ended at -0.477 ns, worst on the crossing tracker's
  `newest_tag[7]`: its reference stage compares the two pairs after adding
  the step that both pairs share, a path of 27 cells. Comparing the pairs'
  lags as they stand gives the same behaviour with the comparison beside
  the sums; that change needs synthesis again and is not in run 28.
- Recovery at ss, -0.234 ns on 28 reset endpoints of the seed loader and
  the window loader (release 1.8 and run 27 met it): the core reset reaches
  them through a 1.22 ns hold delay cell at the synchronizer's output and a
  serial chain of 26 repeaters.
- Slew at ss: 3 pins in lane 1's hit buffer at 0.783 ns against 0.75 ns
  (release 1.8: none). The ECO stage's electrical round is off, since its
  trial on run 27 left a net over the antenna ratio.
- clk_core at ss: insertion 3.552 ns against 3.5 ns and skew 0.662 ns
  against 0.6 ns (release 1.8: 3.433 ns and 0.593 ns); the project's clock
  checks fail at ss and pass at tt and ff.
- Utilization at the first placement, 48.40% against the floorplan
  check's 46.0% +/- 2.0 points (release 1.8: 48.23%): the mends since
  release 1.5 add about 38,000 um2 of logic inside the outline locked at
  RTL freeze, 7,416 um2 of it the jump mends and header places. No
  synthesis run of this RTL can keep 48.23%. The floorplan check reports
  the miss as listed while the figure does not grow; the utilization check
  fails on it.
- The first global route left 20 overflow markers (release 1.8: 29); the
  stage's last incremental route left 4 (release 1.8: 2), on the top edges
  of lane 0's and lane 1's hit buffer SRAMs, and detailed routing ended
  with no violation. The stage's report file holds the last incremental
  route, because the later routes write the first route's file whatever
  name they are given.

Earlier runs tried setup and the antenna rule as follows. Setup: one-corner repair
sessions (run 12), a second repair at global routing (run 13), the ECO
stage's round on the routed database (run 14, not taken), SRAM pin
buffers (run 15), resizing on the routed parasitics (run 19, not taken),
the match loop restructure, a setup margin of 0.10 ns and the leaf match
(run 22), one-hot counts in the queues (run 23), the crossbar's pattern
decisions, the match buffer multiplexer and the queues' room copy (run
24). Antennas: one round after detailed routing (run 10, and trials in
runs 12 and 17), diodes against the global routes only (runs 11 to 24),
SRAM pin buffers (runs 15 and 21), diodes on long scan hops and jumpers at
global routing (runs 21 to 24), diodes on the routed database (run 18 and
19 trials), a round in a new router session on run 24's routed database
(trial, stopped), one round in the detailed router's own session (run
25, 2 nets left), two rounds there (run 26, none left).

The mends leave these weaknesses, found by reasoning and not by a failing
test:

- The block learns of new crossings only from crossing headers. If no
  stream announces any crossing for 128 crossings or more, nothing ages,
  and a held crossing can still meet an event of its tag one wrap later.
- A stream more than 128 crossings behind the others reads as ahead of the
  block's newest crossing, so its header moves that reference and ages the
  other streams' crossings.
- A crossing that ages out, or that a rewinding header drops, while its
  event is open but before the stream has reached that event, is counted
  in `loss_count` but does not flag the event, since such tags stay out of
  the loss range.
- The module map's access stage samples a hold flag that the core reset
  clears asynchronously, so that flop can go metastable at reset
  assertion; it has one core cycle to settle before the SRAMs sample it.
- The bench reaches a stream's header that meets the reference's step
  with a lag of 128 or more (`header_meets_step`), but the outcome of that
  branch is not visible at the ports in the phase. The crossbar's case of one
  free place is driven for lanes 0 to 2 below lane 3 (patterns 1, 2 and
  4), not for lane 2 waiting behind a lower next-event hit or for lane 3's
  other patterns.

## Use

The tools are those installed on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog, Verilator, KLayout
and the sky130A kit in `$PDK_ROOT`. `build/` holds everything that the
flow, the simulations and the sign-off tool write.

The test command, which CI runs through `.ci/run` (it also passes in an
empty environment, `env -i` with PATH only), is:

    make ci

It runs the sign-off tool on the design description, the testbench,
coverage, the mutants, the placement check on a legalized copy of the
first placement (it gives the die area) and the goals, the four-state
simulation of the RTL with its failing case, the flow through global
placement with the floorplan check and its failing case, the module map
reset check on the synthesized netlist with its failing case, the pin map
generator's, the router violation count's and the ECO stage's violator
report reading's failing cases, and `signoff run --early` on the first
placement. Other targets:

| Target | Result |
|---|---|
| `make bench` | sign-off checks lock, design, bench, coverage, mutants, placement (on the legalized first placement) and goals |
| `make synth`, `floorplan`, `global_place`, `place` | flow stages to detailed placement |
| `make cts`, `global_route`, `detail_route`, `route`, `eco`, `finish`, `gds` | scan chains and clock trees, global and detailed routing with antenna rounds in the router's session, fill, the ECO stage's views and electrical round on the routed database, final database and GDS |
| `make parasitics` | the sign-off command's parasitics check alone on the final layout, whose SPEF files the hand-off and the clock scripts read |
| `make handoff` | GDS, abstract LEF, a Liberty timing model and the sign-off SPEF of each corner, netlists with and without supply pins and the synthesized one, both modes' SDC, the crossing report and the timing view table in `build/handoff`, each view read back; `handoff-bad` must fail. `RELEASE_RUN` names the run in the generated tables |
| `make release-views` | the hand-off's LEF and Liberty copied to `views/`, which the sign-off command holds to the built ones |
| `make signoff` | every result from the checkout to GDS and the hand-off, then `signoff run` in both modes at every corner beside the project's checks below; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Ran as one target from a clean checkout for release 1.0 (1 h 2 min with the stage results in place), release 1.1 (33 min), release 1.2 (29 min), release 1.3 (31 min) and release 1.4 (39 min), and in the main checkout for release 1.5 (40 min), release 1.6 (41 min, after `make release-views`), release 1.7 (51 min, after `make release-views`, beside a detailed routing run), release 1.8 (40 min, after `make release-views`), run 27 (about 40 min, after `make release-views`) and run 28 (33 min for the sign-off command alone, run again after a pending row was added) |
| `make pin-map` | the pin table of the integration datasheet (`doc/pin_map.rst`) from `views/roi_preselector.lef` |
| `make four-state`, `scan-flush`, `scan-select`, `clock-checks`, `crossing-report`, `utilization`, `reset-pulse` | the project's own checks on the final database and netlist; `reset-pulse` gives the shortest pulse on each reset port that meets the low pulse width of every flop it clears, at ss, against the 1 ns of interface 2.2 |
| `make four-state-bad`, `scan-flush-bad`, `scan-select-bad`, `clock-checks-bad`, `clock-checks-fall-bad`, `crossing-report-bad`, `utilization-bad`, `reset-pulse-bad`, `pin-map-bad`, `route-drc-bad`, `eco-report-bad` | each check on its failing case, which must fail; `route-drc-bad` holds the router's violation count, which stops the detailed routing and antenna stages, to a report with three violations; `eco-report-bad` gives the electrical round's reading of the timer's violator report the same lines without their "(VIOLATED)" mark while the timer counts three violations |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan chain targets on the first placement, and on a deliberately wrong floorplan and chain count |
| `make map-reset-check`, `map-reset-check-final`, `map-reset-check-bad` | every clocked cell behind a port-0 input of either module map copy takes clk_core alone with no asynchronous set or clear, on the synthesized netlist (or `MAP_RESET_ODB`) and on the final database; the failing case moves copy B's `addr0[3]` onto an asynchronously cleared flop |
| `make early` | `signoff run --early` on the first placement |
| `make picture`, `gds-picture` | the placement picture of a stage database, and the picture of the routed GDS |
| `make congestion-picture` | the overflow markers of a global routing report over the macros (`doc/images/congestion.png`) |
| `make path-summaries`, `report-excerpts` | the ten worst setup and hold paths of each mode, the worst setup path and the latest clock sinks at ss, on the final database with the sign-off parasitics, in `build/records` |

Each stage is saved as a database under `build/orfs/results` and reruns
when the hash of its inputs and settings changes, not when a file's date
does.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | one module per file, the top `roi_preselector.sv` |
| `tb/` | reference model, testbench, four-state and scan flush benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | stage settings (`config.mk`) and the Tcl scripts of each stage |
| `scripts/` | floorplan, clock, crossing, utilization, reset pulse, module map reset, four-state and scan flush checks, timing view and pin map tables |
| `tests/cases/` | the failing cases of those checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration datasheet, design review, layout picture |
| `views/` | the release's abstract LEF and Liberty timing models (generated by `make release-views`) |
| `runs/` | table of runs and a record of each run that decided something |
