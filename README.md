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

The picture shows the routed GDS of run 12 (commit 25eb6c3, `make
gds-picture`): met1 in blue, met2 red, met3 green, met4 brown; the red
blocks are the SRAMs' own met2. The hit buffer SRAMs and the module map
copies stand in rows about 200 um from the south and north edges, and the
window table at the south-east corner. The lane logic, the compare and the
match core fill the 619 um middle channel between the rows, densest in
its east half, and met1 power rails fill the strips that hold no logic.
`doc/images/placed.png` (`make picture`) shows the placement of run 08's
global routing stage.

## Targets and results

The figures below come from the runs named in the last column. Figures that
rest on the SRAMs' typical-only timing views are estimates. The block is
not signed off: the misses stand in `signoff/pending` with their figures.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | 25eb6c3, run 12 sign-off, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | 25eb6c3, run 12 sign-off, every run |
| Coverage, lines and branches | 90% each | 100% (964 lines, 407 branches) | 25eb6c3, run 12 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor, mutant 8, is equivalent to the design (`runs/11_clock_tap.rst`) | 25eb6c3, run 12 sign-off |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 48,176 at 12 windows (packed seed queue array) | e6ee519, run 11 |
| Utilization at first placement | 46% | 46.41% at the first placement (`scripts/utilization.tcl`); 50.06% on the final database | 25eb6c3, run 12 |
| Placed setup slack, slow corner, ideal clocks | within 0.67 ns of zero | -0.011 ns (TNS -0.011 ns) | 25eb6c3, run 12 |
| Placed hold slack, fast corner | not negative | +0.055 ns | 25eb6c3, run 12 |
| Scan chains | eight, balanced, flushed | 8 chains, 9,766 flops, longest 1,221, 18 lockup latches, flush passed on the final netlist | 25eb6c3, run 12 |
| Four-state simulation after reset | no unknown control output | passed on the RTL and on the final netlist | 25eb6c3, run 12 |
| Insertion delay, slow corner | 3.5 ns clk_core, 4.0 ns divided | clk_core 6.00 ns (tt 3.39, ff 2.25, both met), clk_half 5.33 ns, clk_quarter 5.95 ns (missed at ss; the trunk alone takes 1.7 ns, specification section 8.3) | 25eb6c3, run 12, final database, sign-off SPEF |
| Skew in each domain | 0.6 ns | clk_core 0.846 ns at ss (missed), 0.473 ns at tt, 0.308 ns at ff; clk_half, clk_quarter and clk_ring met at every corner | 25eb6c3, run 12, final database |
| Crossing skew, both ends | 0.6 ns | met at tt and ff; at ss clk_half to clk_core +0.757 ns (missed), clk_core to clk_half and to clk_quarter met by the clock checks; the crossing report reads +0.823 ns on clk_core to clk_quarter at ss | 25eb6c3, run 12, final database |
| Exported clock against port registers | 0.5 ns | clk_half_out 0.084 ns at ss, 0.060 at tt, 0.046 at ff; clk_quarter_out 0.233, 0.150, 0.100 ns (met) | 25eb6c3, run 12, final database |
| Global routing overflow | none | 0 before repair (met), 5,207,457 um of wire | 25eb6c3, run 12 |
| Setup and hold at global routing, one corner a session | not negative | setup -0.151 ns after repair and -0.482 ns (TNS -13.6 ns) at the stage's end at ss, after diodes and incremental routing (missed); hold +0.152 ns at ff | 25eb6c3, run 12 |
| Flow timing against sign-off | the last stage's figures agree | the ECO stage's one-corner views on the routed database read sign-off's setup WNS (-0.773 ns) and TNS, hold WNS at ss and ff, and the slew and capacitance counts within 1 ps and 0.1 ns (tolerance 10 ps and 1%); the round itself is not yet taken | 25eb6c3, run 12 |
| Setup and hold with extracted parasitics, both modes | not negative | func: setup -0.773 ns at ss (140 endpoints, missed), hold met at every corner (+0.073 ns at ff); shift: output hold -0.082 ns at tt and -0.077 ns at ff on the uplink (missed), ss met | 25eb6c3, run 12, `signoff run --record` |
| Slew, capacitance, clock pin slew | Liberty and SDC limits; 150 ps at tt on clock pins | 193 slew pins at ss (tt and ff met), 4 SRAM read outputs over their 27.56 fF, 61 clock pins over 150 ps at tt (worst 350.4 ps); all missed | 25eb6c3, run 12 |
| Static IR drop | 3% per rail | 0.42% (7.63 mV), passed; power 144.3 mW, the SRAMs' part an estimate from Liberty | 25eb6c3, run 12, `signoff run` |
| DRC, LVS, antennas | clean | DRC passed with no marker (the SRAMs checked as black boxes, density not checked); LVS and routing clean; antennas: 153 nets with diodes against the global routes only (no round after detailed routing) | 25eb6c3, run 12 |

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

The block is not signed off. Run 12 (`runs/12_corner_sessions.rst`) is
run 11's netlist with the wider middle channel, one-corner repair
sessions from the clock tree stage on, leaf clusters of 20 sinks and the
ring branch matched in shift mode:

- Sign-off on run 12's final database (every check but drc, with
  `--record`): 24 checks passed, LVS, routing and rtl among them. Open:
  functional setup at ss, -0.773 ns on 140 endpoints of the compare to
  seed queue paths over the crossbar (run 11: -1.011 ns); shift-mode
  output hold on the uplink, -0.082 ns at tt, because the clk_quarter tree
  takes scan_clk beside its divider; 193 slew pins at ss; 4 SRAM read
  outputs over their own capacitance limit; 61 clock pins over 150 ps of
  slew at tt; 153 antenna nets. Hold now meets in the functional mode at
  every corner, and the shift-mode port skew meets. The drc check, run
  alone, passed with no marker.
- The clock checks pass every item at tt and ff. At ss clk_core reaches
  6.00 ns with 0.846 ns of skew, the divided clocks 5.33 and 5.95 ns, and
  clk_half to clk_core misses 0.6 ns by 157 ps. The insertion targets at
  ss stay open after three recorded attempts (specification, section
  8.3). Both exported clocks meet 0.5 ns at every corner.
- Global routing has no overflow, and detailed routing ended with 0
  violations in 1 h 44 min.
- The ECO stage times each corner alone with sign-off's extraction rules,
  and its views on run 12's routed database read sign-off's figures. Its
  round has not finished: on run 11's database the detailed routing of
  1,406 changed nets stood at 14,137 violations after 2 h 18 min. The
  antenna round on routed wires took run 11's 156 antenna nets to 26 but
  left 4,343 router markers that were not resolved. Neither is taken.
- Mutant 8 survives and is equivalent to the design (reasoning in
  `runs/11_clock_tap.rst`); the mutants check passes with 29 of 30.
- `make handoff` ran as one target on run 12's final database in the
  working checkout, not from a clean one. `make signoff` has not run as a
  single target: a whole pass takes about five hours, and run 12 ran its
  stages and checks one by one.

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
placement with the floorplan check and its failing case, and `signoff run
--early` on the first placement. Other targets:

| Target | Result |
|---|---|
| `make bench` | sign-off checks lock, design, bench, coverage, mutants, placement (on the legalized first placement) and goals |
| `make synth`, `floorplan`, `global_place`, `place` | flow stages to detailed placement |
| `make cts`, `global_route`, `detail_route`, `route`, `eco`, `finish`, `gds` | scan chains and clock trees, global and detailed routing, antennas and fill, timing ECO on the routed database, final database and GDS |
| `make handoff` | GDS, abstract LEF, a Liberty timing model and the sign-off SPEF of each corner, netlists with and without supply pins and the synthesized one, both modes' SDC, the crossing report and the timing view table in `build/handoff`, each view read back; `handoff-bad` must fail. Run as one target on run 12's final database in the working checkout: each view read back, the three timing models within 0.003 ns of the routed block (tolerance 0.050 ns), and `handoff-bad` failed as it must |
| `make signoff` | every result from the checkout to GDS, `signoff run` in both modes at every corner, then the project's checks below; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Not yet run as one target: run 12 ran its steps one by one |
| `make four-state`, `scan-flush`, `scan-select`, `clock-checks`, `crossing-report`, `utilization` | the project's own checks on the final database and netlist |
| `make four-state-bad`, `scan-flush-bad`, `scan-select-bad`, `clock-checks-bad`, `crossing-report-bad`, `utilization-bad` | each check on its failing case, which must fail |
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
| `scripts/` | floorplan, clock, utilization, four-state and scan flush checks |
| `tests/cases/` | the failing cases of those checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
