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

The picture shows the routed GDS of run 11 (commit e6ee519, `make
gds-picture`): met1 in blue, met2 red, met3 green, met4 brown; the red
blocks are the SRAMs' own met2. The four hit buffers stand in a 2 x 2
block west of centre, the two module map copies east of them, the window
table at the south-east under the match core, and the match core along
the east edge, where met3 and met4 are densest. met1 power rails fill the
rows that hold no logic. `doc/images/placed.png` (`make picture`) shows
the placement of run 08's global routing stage.

## Targets and results

The figures below come from the runs named in the last column. Figures that
rest on the SRAMs' typical-only timing views are estimates. The block is
not signed off: the misses stand in `signoff/pending` with their figures.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | e6ee519, run 11 sign-off, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | e6ee519, run 11 sign-off, every run |
| Coverage, lines and branches | 90% each | 100% (964 lines, 407 branches) | e6ee519, run 11 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor, mutant 8, is equivalent to the design (`runs/11_clock_tap.rst`) | e6ee519, run 11 sign-off |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 48,176 at 12 windows (packed seed queue array) | e6ee519, run 11 |
| Utilization at first placement | 46% | 46.41% at the first placement (`scripts/utilization.tcl`); 50.40% on the final database | e6ee519, run 11 |
| Placed setup slack, slow corner, ideal clocks | within 0.67 ns of zero | -0.201 ns (TNS -0.827 ns) | e6ee519, run 11 |
| Placed hold slack, fast corner | not negative | +0.049 ns | e6ee519, run 11 |
| Scan chains | eight, balanced, flushed | 8 chains, 9,766 flops, longest 1,221, 18 lockup latches, flush passed on the final netlist | e6ee519, run 11 |
| Four-state simulation after reset | no unknown control output | passed on the RTL and on the final netlist | e6ee519, run 11 |
| Insertion delay, slow corner | 3.5 ns clk_core, 4.0 ns divided | clk_core 6.62 ns (tt 3.76, ff 2.46), clk_half 5.45 ns, clk_quarter 6.11 ns (missed; the trunk alone takes 1.7 ns, specification section 8.3) | e6ee519, run 11, final database, sign-off SPEF |
| Skew in each domain | 0.6 ns | clk_core 1.36 ns at ss and 0.77 ns at tt (missed), 0.49 ns at ff; clk_half, clk_quarter and clk_ring met at every corner | e6ee519, run 11, final database |
| Crossing skew, both ends | 0.6 ns | met at tt and ff; at ss clk_core to clk_half -0.674 ns and clk_half to clk_core +0.606 ns (missed), clk_core to clk_quarter met (run 10: up to 4.31 ns) | e6ee519, run 11, final database |
| Exported clock against port registers | 0.5 ns | clk_half_out 0.521 ns at ss (missed), 0.286 at tt, 0.190 at ff; clk_quarter_out 0.323, 0.178, 0.119 ns | e6ee519, run 11, final database |
| Global routing overflow | none | 100 after 15 extra iterations (missed), 46 of 63 tiles in the middle channel; detailed routing then ended with 0 violations; the wider middle channel taken for the next run overflowed 43 | e6ee519, run 11 |
| Setup and hold at global routing, both corners loaded | not negative | setup -0.325 ns (TNS -3.48 ns); hold -0.864 ns at ff, which one corner alone reads as met (the session mixes the corners) | e6ee519, run 11 |
| Setup and hold with extracted parasitics, both modes | not negative | func: setup -1.011 ns at ss (111 endpoints), hold -0.023 ns at ff and -0.009 ns at tt (one scan path), ss met; shift: output hold -1.061 ns at ss on ring_out_data (missed) | e6ee519, run 11, `signoff run --record` |
| Static IR drop | 3% per rail | 0.46% (8.24 mV), passed; power 140.6 mW, the SRAMs' part an estimate from Liberty | e6ee519, run 11, `signoff run` |
| DRC, LVS, antennas | clean | LVS and routing clean; antennas: 156 nets with diodes against the global routes only (no round after detailed routing); DRC of run 11 not ended when recorded; run 10's DRC found 10 minimum-area markers, all at net324's open | e6ee519, run 11; 6b787ba, run 10 |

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

The block is not signed off. Run 11 is the first run with the clock
structure of the specification's section 8, and it carries the packed
seed queue array (`runs/11_clock_tap.rst`; run 10 in
`runs/10_second_pass.rst`):

- The clk_core trunk runs from the pin to a tap at the centre of the core
  in three clkbuf_16 stages (1.66 ns at ss in the tree stage), and the
  dividers and their muxes stand at the tap. Delay cells match the divided
  trees and the clock gates' registers to clk_core. In the tree stage,
  every crossing between clk_core and a divided clock met 0.6 ns at the
  slow, typical and fast corners, and both exported clocks met 0.5 ns at
  typical and fast (clk_half_out read 0.61 ns at slow).
- The insertion targets are missed: clk_core reaches 6.26 ns at
  ss in the tree stage against 3.5 ns. The specification's section 8.3
  derives 5.0 ns from the trunk (1.7 ns) and the tree builder's trees over
  the core (about 3.3 ns), and the independent review of the structure
  (`doc/design_review.rst`, section 3) names the stages without fan-out
  as the first to remove. clk_core's own skew is 0.92 ns at ss, from a few
  early sinks at the west edge; a trial that matched every leaf buffer
  made it wider.
- Sign-off on run 11's final database (every check but drc, with
  `--record`): 21 checks passed, rtl among them without any retimed entry,
  and LVS, routing and parasitics are clean (net324's open is gone).
  Functional setup is -1.011 ns at ss on a compare data path (run 10:
  -1.546 ns on a crossing), and functional hold misses only one scan path
  by 23 ps at ff (run 10: -1.421 ns at ss). Open: shift-mode output hold
  on the ring outputs (-1.061 ns) and port skew (2.34 ns), whose ring
  branch from the tap has no delay match; 430 slew pins at ss, led by hold
  buffers that the global routing stage put in against misses that only
  its two-corner session sees; clock pin slew at tt on 403 pins; 156
  antenna nets with no round after detailed routing. The clock scripts
  pass every item at ff; at ss clk_core reaches 6.62 ns with 1.36 ns of
  skew, two crossing groups miss 0.6 ns by 74 and 6 ps, and clk_half_out
  misses 0.5 ns by 21 ps. The drc run had not ended when this was
  written.
- The flow's stages load both corners in one session, and OpenSTA then
  gives a divided clock the slow corner's source latency at the fast
  corner too. On run 11's global routing database the flow read a hold
  miss of -0.889 ns at ff on a scan input into clk_half that a session
  with the fast corner alone reads as +0.154 ns. Repair in one session per
  corner is the next change to the flow.
- Trial floorplan: the SRAM rows moved out to 200 um from the south and
  north core edges, which widens the middle channel from 204 to 619 um.
  At global routing it overflowed 43 edges against 100, with 6.9% less
  wire, and clk_core's tree came out about 1 ns shorter. It is taken for
  the next run (`flow/scripts/macros.tcl`); run 11's database is built
  with the earlier floorplan.
- Mutant 8 survives and is equivalent to the design (reasoning in
  `runs/11_clock_tap.rst`); the mutants check passes with 29 of 30.
- `make signoff` and `make handoff` have not run as single targets from a
  clean checkout: a whole pass takes about five hours, and run 11 ran its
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
| `make handoff` | GDS, abstract LEF, a Liberty timing model and the sign-off SPEF of each corner, netlists with and without supply pins and the synthesized one, both modes' SDC, the crossing report and the timing view table in `build/handoff`, each view read back; `handoff-bad` must fail. Run so far on a copy of run 10's database only |
| `make signoff` | every result from the checkout to GDS, `signoff run` in both modes at every corner, then the project's checks below; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Not yet run as one target: run 10 ran its steps one by one |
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
