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

The picture shows the routed GDS of run 13, the release run (`make
gds-picture`): met1 in blue, met2 red, met3 green, met4 brown; the red
blocks are the SRAMs' own met2. The hit buffer SRAMs and the module map
copies stand in rows about 200 um from the south and north edges, and the
window table at the south-east corner. The lane logic, the compare and the
match core fill the 619 um middle channel between the rows, densest in
its east half, and met1 power rails fill the strips that hold no logic.
`doc/images/placed.png` (`make picture`) shows the placement of run 08's
global routing stage.

## Release 1.0

Release 1.0 is commit 93491d4, tagged `v1.0`. Its hand-off is built from
run 13's final database (flow of commit 9ba10d0,
`runs/13_second_repair.rst`), and its abstract and timing models are
committed under `views/`. `make signoff SIGNOFF_ARGS=--record` ran once
from a clean checkout of 93491d4, with `build/` linked to the stage
results of run 13, so that no stage ran again; the target built `make
handoff` first and took 1 h 2 min. The commits after the tag add the
records of that run (`runs/`, `runs/signoff.csv`, the clock rows of
`signoff/pending`) and the documents, which no flow stage or view reads.

**The block is not signed off.** The sign-off command's verdict on the
release run was SIGNOFF OPEN: 26 checks passed, DRC, LVS, rebuilt, rtl
and IR drop among them, and antenna, slack, clocks and electrical stayed
open on their pending rows. Of the project's checks, the clock checks and
the crossing report failed at ss on the misses below, so `make signoff`
ended with an error, and every other check and failing case behaved as
it must. Every miss stands in `signoff/pending` with its figure and
cause, and the datasheet for chip integration is `doc/integration.rst`.

## Targets and results

The figures below come from the runs named in the last column: "release"
is the clean-checkout `make signoff` of commit 93491d4 on run 13's final
database, "run 13" the flow run itself (commit 9ba10d0), and "run 12
placement" the placement that runs 12 and 13 share (commit 25eb6c3).
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | release, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | release |
| Coverage, lines and branches | 90% each | 100% (964 lines, 407 branches) | release |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor, mutant 8, is equivalent to the design (`runs/11_clock_tap.rst`) | release |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 48,176 at 12 windows (packed seed queue array) | run 11 netlist (commit e6ee519), used by runs 12 and 13 |
| Utilization at first placement | 46% | 46.41% at the first placement (`scripts/utilization.tcl`); 50.26% on the final database | run 12 placement, release |
| Placed setup slack, slow corner, ideal clocks | within 0.67 ns of zero | -0.011 ns (TNS -0.011 ns) | run 12 placement, used by run 13 |
| Placed hold slack, fast corner | not negative | +0.055 ns | run 12 placement |
| Scan chains | eight, balanced, flushed | 8 chains of 1,220 or 1,221 flops, 9,766 flops, 18 lockup latches, flush passed on the final netlist | release, `make scan-flush` |
| Four-state simulation after reset | no unknown control output | passed on the RTL and on the final netlist | release |
| Insertion delay, slow corner | 3.5 ns clk_core, 4.0 ns divided | clk_core 6.02 ns (tt 3.41, ff 2.25, both met), clk_half 5.33 ns, clk_quarter 5.90 ns (missed at ss; the trunk alone takes 1.65 ns, specification section 8.3) | release, `make clock-checks` |
| Skew in each domain | 0.6 ns | clk_core 0.867 ns at ss (missed), 0.485 ns at tt, 0.310 ns at ff; clk_half, clk_quarter and clk_ring met at every corner | release |
| Crossing skew, both ends | 0.6 ns | met at tt and ff; at ss clk_half to clk_core +0.770 ns and clk_core to clk_quarter +0.822 ns (missed; the latter on a scan connection from a lockup latch); the crossing report and the clock checks agree | release, `make crossing-report` |
| Exported clock against port registers | 0.5 ns | clk_half_out 0.083 ns at ss, 0.060 at tt, 0.045 at ff; clk_quarter_out 0.223, 0.142, 0.096 ns (met) | release |
| Global routing overflow | none | 58 before repair, in four tiles at the top edge of two hit buffer SRAMs (missed; detailed routing ended clean), 5,199,984 um of wire | run 13 |
| Setup and hold at global routing, one corner a session | not negative | setup -0.193 ns after the first repair, +0.022 ns after the second, -0.206 ns (TNS -3.3 ns) at the stage's end at ss (missed); hold +0.152 ns at ff | run 13 |
| Flow timing against sign-off | the last stage's figures agree | the ECO stage's one-corner views on the routed database read setup -0.395 ns (TNS -10.571 ns) at ss and hold +0.097 ns at ff, sign-off -0.39472 ns and +0.096823 ns: within 1 ps (tolerance 10 ps and 1%) | run 13, release |
| Setup and hold with extracted parasitics, both modes | not negative | func: setup -0.395 ns at ss (67 endpoints, TNS -10.6 ns, missed), hold met at every corner (+0.097 ns at ff); shift: met at every corner (output hold on the uplink now met) | release, `signoff run --record` |
| Slew, capacitance, clock pin slew | Liberty and SDC limits; 150 ps at tt on clock pins | 153 slew pins at ss (tt and ff met), 2 SRAM read outputs over their 27.56 fF at ss and 1 at tt, 43 clock pins over 150 ps at tt (worst 376.4 ps); all missed | release |
| Static IR drop | 3% per rail | 0.42% (7.63 mV), passed; power 144.5 mW, the SRAMs' part an estimate from Liberty and the specification's 8 mW each | release |
| DRC, LVS, antennas | clean | DRC passed with no marker (the SRAMs checked as black boxes, density not checked); LVS and routing clean; antennas: 91 nets with diodes against the global routes only (no round after detailed routing, missed) | release |
| Hand-off views | built and read back | GDS, LEF, three Liberty models (within 0.003 ns of the routed block, tolerance 0.050 ns), SPEF, netlists, SDC, crossing report and timing view; the committed LEF and Liberty equal the built ones (`rebuilt`) | release, `make handoff` |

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

## Status

Run 13 (`runs/13_second_repair.rst`) is run 12's placement with delay
ahead of the divided clock muxes' test inputs, a second setup repair at
global routing and five antenna iterations against the global routes. It
took setup at ss from -0.773 to -0.395 ns, the antenna nets from 153 to
91 and the slew pins from 193 to 153, and shift-mode output hold now
meets. Open, each in `signoff/pending`:

- Functional setup at ss, -0.395 ns on 67 endpoints of the window compare
  to its match counters. The ECO stage's round, which would repair them on
  the routed database, has not finished on a full database: on run 11's
  its detailed routing of 1,406 changed nets stood at 14,137 violations
  after 2 h 18 min, so runs 12 and 13 are finished without it.
- 153 slew pins at ss, the worst on the clock pins of two hit buffer
  SRAMs; 2 SRAM read outputs over their own 27.56 fF limit at ss and 1 at
  tt; 43 clock pins over 150 ps at tt.
- 91 antenna nets: no round runs after detailed routing. A trial round on
  run 11's database took 156 nets to 26 but left 4,343 router markers
  that were not resolved.
- The clock checks at ss: clk_core reaches 6.02 ns with 0.867 ns of skew
  and the divided clocks 5.33 and 5.90 ns (three recorded attempts,
  specification section 8.3), and two crossings miss 0.6 ns, clk_half to
  clk_core (+0.770 ns, the hit interleavers' late clk_core registers) and
  clk_core to clk_quarter (+0.822 ns, a scan connection from a lockup
  latch). tt and ff meet every item, and both exported clocks meet 0.5 ns
  at every corner.
- Global routing left 58 overflow in four tiles at the top edge of two hit
  buffer SRAMs; detailed routing ended with no violation over them.

Run 14 (`runs/14_eco_round.rst`) took the ECO stage's round on run 13's
routed database as a trial: clock pins far from their leaf buffers moved
to nearer leaves, slew, capacitance, setup and hold repair with sign-off's
extraction, and a later clock for the remaining setup misses. The
incremental detailed route stalled at about 1,900 markers; a full route
from the global routes converged to none, but the ECO stage's views read
setup -1.977 ns at ss (two moved registers), 351 slew pins, 24
capacitance pins and 118 antenna nets, all worse than run 13. The round
was not taken: the flow keeps `ECO_ROUNDS = 0`, and every figure above is
still run 13's.

Run 15 (`runs/15_leaf_and_macro_buffers.rst`) rebuilt the release flow on
a new machine (15a: setup -0.510 ns at ss, not run 13's -0.395 ns, since
the flow does not repeat run 13 from global routing on) and changed the
flow: leaf buffers beside clock pins far from their leaf, and buffers
beside SRAM outputs and inputs on long nets (15c). Against 15a, with the
sign-off command's slack, clocks, electrical and antenna groups only:
capacitance passes at every corner, slew pins at ss 198 to 51, clock
pins over 150 ps at tt 52 to 39 (371.6 to 202.9 ps), antenna nets 91 to
61, setup -0.567 ns (55 endpoints). No whole sign-off run, hand-off or
clock check has run on run 15's database; `views/` and the table above
are still release 1.0's (run 13), and `signoff/pending` gives run 15c's
figures for the groups that ran.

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
placement with the floorplan check and its failing case, the pin map
generator's failing case, and `signoff run --early` on the first
placement. Other targets:

| Target | Result |
|---|---|
| `make bench` | sign-off checks lock, design, bench, coverage, mutants, placement (on the legalized first placement) and goals |
| `make synth`, `floorplan`, `global_place`, `place` | flow stages to detailed placement |
| `make cts`, `global_route`, `detail_route`, `route`, `eco`, `finish`, `gds` | scan chains and clock trees, global and detailed routing, antennas and fill, timing ECO on the routed database, final database and GDS |
| `make parasitics` | the sign-off command's parasitics check alone on the final layout, whose SPEF files the hand-off and the clock scripts read |
| `make handoff` | GDS, abstract LEF, a Liberty timing model and the sign-off SPEF of each corner, netlists with and without supply pins and the synthesized one, both modes' SDC, the crossing report and the timing view table in `build/handoff`, each view read back; `handoff-bad` must fail. `RELEASE_RUN` names the run in the generated tables |
| `make release-views` | the hand-off's LEF and Liberty copied to `views/`, which the sign-off command holds to the built ones |
| `make signoff` | every result from the checkout to GDS and the hand-off, then `signoff run` in both modes at every corner beside the project's checks below; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Ran as one target from a clean checkout for release 1.0 (1 h 2 min with the stage results in place) |
| `make pin-map` | the pin table of the integration datasheet (`doc/pin_map.rst`) from `views/roi_preselector.lef` |
| `make four-state`, `scan-flush`, `scan-select`, `clock-checks`, `crossing-report`, `utilization` | the project's own checks on the final database and netlist |
| `make four-state-bad`, `scan-flush-bad`, `scan-select-bad`, `clock-checks-bad`, `clock-checks-fall-bad`, `crossing-report-bad`, `utilization-bad`, `pin-map-bad` | each check on its failing case, which must fail |
| `make check-floorplan`, `check-floorplan-bad` | floorplan targets on the first placement, and on a deliberately wrong floorplan |
| `make early` | `signoff run --early` on the first placement |
| `make picture`, `gds-picture` | the placement picture of a stage database, and the picture of the routed GDS |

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
| `scripts/` | floorplan, clock, crossing, utilization, four-state and scan flush checks, timing view and pin map tables |
| `tests/cases/` | the failing cases of those checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration datasheet, design review, layout picture |
| `views/` | the release's abstract LEF and Liberty timing models (generated by `make release-views`) |
| `runs/` | table of runs and a record of each run that decided something |
