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

The picture shows the routed GDS of run 10 (commit 6b787ba, `make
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
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | 4c2948b, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | 4c2948b, `make bench`, every run |
| Coverage, lines and branches | 90% each | 100% (956 lines, 403 branches) | 4c2948b, `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 4c2948b, `make bench` |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 47,847 at 12 windows | 4c2948b, run 07 |
| Utilization at first placement | 46% | 46.41% at the first placement (`scripts/utilization.tcl`); 50.84% on the final database | 04038b8, run 07; 6b787ba, run 10 |
| Placed setup slack, slow corner, ideal clocks | within 0.67 ns of zero | -0.174 ns (TNS -0.594 ns); run 07: -0.061 ns | b84afac, run 09 |
| Placed hold slack, fast corner | not negative | +0.052 ns | b84afac, run 09 |
| Scan chains | eight, balanced, flushed | 8 x 1,220 to 1,221 flops, 17 lockup latches, flush passed on the final netlist | 6b787ba, run 10 |
| Four-state simulation after reset | no unknown control output | passed on the RTL and on the final netlist | 4c2948b; 6b787ba, run 10 |
| Insertion delay, slow corner | 3.5 ns clk_core, 4.0 ns divided | clk_core 8.21 (run 09: 5.94), clk_half 3.39, clk_quarter 4.82 ns (clk_core and clk_quarter missed) | 6b787ba, run 10, final database, sign-off SPEF |
| Skew in each domain | 0.6 ns | clk_core 1.53 ns and clk_quarter 0.69 ns at slow (missed), clk_half 0.12 ns, clk_ring 0.11 ns | 6b787ba, run 10, final database |
| Crossing skew, both ends | 0.6 ns | clk_half to clk_core up to 4.31 ns, clk_core to clk_half down to -3.96 ns, clk_core to clk_quarter down to -3.64 ns at slow (missed) | 6b787ba, run 10, final database |
| Exported clock against port registers | 0.5 ns | not measured in run 10: the script stopped (clk_half_out has 159 port registers but 136 clock pins among its tree's sinks); run 09: clk_half_out 0.78 ns (missed), clk_quarter_out 0.38 ns | 6b787ba, run 10; b0770b1, run 09 |
| Global routing overflow | none | 97 after 15 extra iterations (missed); detailed routing then ended with 0 violations | 6b787ba, run 10 |
| Setup and hold at global routing, both corners loaded | not negative | setup -0.981 ns (TNS -13.1 ns), hold -0.774 ns | 6b787ba, run 10 |
| Setup and hold with extracted parasitics, both modes | not negative | func: setup -1.546 ns at ss (181 endpoints), hold -1.421 ns at ss, -0.617 ns at ff (217 endpoints); shift: hold and output setup met, output hold -4.424 ns at ss (missed) | 6b787ba, run 10, `signoff run --record` |
| Static IR drop | 3% per rail | 0.48% (8.55 mV), passed; power 149.8 mW, the SRAMs' part an estimate from Liberty | 6b787ba, run 10, `signoff run` |
| DRC, LVS, antennas | clean | LVS: one open, net324 (the clk_quarter trunk) in 2 pieces; DRC: not ended when recorded; 32 antenna nets after one repair round | 6b787ba, run 10, `signoff run` |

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

## Status

The block is not signed off. Run 10 (commit 6b787ba) is the second pass
from the frozen RTL to a routed GDS, with the fixes found on run 09
(`runs/10_second_pass.rst`; run 09 in `runs/09_spread_match_core.rst`):

- Global routing ended with 97 overflowed edges (run 09: 108), and its
  repair reached setup -0.981 ns (run 09: -1.884 ns). Detailed routing
  ended with 0 violations after 13 iterations. One antenna round put in
  2,720 diodes and routed again to 0 violations, leaving 32 antenna nets
  (run 09: 563, no round). Signals use met1 to met4 only.
- The sign-off command ran in two runs side by side, every check but drc
  in one and drc in the other, both with `--record`. Passed: lock, design, size, bench, structure,
  coverage, crossings, equiv, placement, mutants, grid, gatesim, macros,
  corners, power, constrained, exceptions, sdc, ir, and rtl (with the
  `entry_hit` array on its random runs, below). Failed, every item in
  `signoff/pending`: slack, clocks, electrical, antenna (32 nets),
  parasitics and routing. The last two, and the routing check's ten
  minimum-area shapes, are one net: net324, the clk_quarter trunk from
  its root buffer at the south-west corner to the tree's first buffer, is
  open in the final database, although the router ended at 0 violations;
  where it broke is not yet known. LVS finds that open and nothing else.
  The drc run had not ended when this record was written; run 09's DRC
  errors (2,218) came from extraction dropping the router's patches,
  which the stage no longer does, and run 10's routing check finds
  minimum-area shapes only on net324.
- The largest new miss is one wire. With the clock muxes' test-mode
  inputs off the clk_core net, the tree builder grew the clk_core trees
  from roots near the middle of their sinks, and the input buffer at the
  pin drives those roots over about 1.5 mm without a repeater (5.10 ns
  slew at ss). clk_core insertion went from 5.94 to 8.21 ns at ss while
  clk_half stayed at 3.39 ns, so every crossing between clk_core and a
  divided clock is 3 to 4 ns off, functional hold misses by 1.421 ns on
  clk_half to clk_core paths, and functional setup misses by 1.546 ns on
  a clk_core to clk_quarter path. Repeating that wire, and delaying the
  divided trees to follow clk_core, are the next changes to the clock
  tree stage.
- The clock scripts stopped before their exported-clock figures at every
  corner: they find 159 port registers of clk_half_out and only 136 clock
  pins among its tree's sinks. The check fails and is listed; it was not
  looked into in this run.
- The flow's stages load both corners in one session, where the
  generated clocks' source latency mixes the corners, so their hold and
  setup repair into the divided domains does not see what sign-off sees
  one corner at a time. The stage reports of run 10 read setup +0.576 ns
  and hold -0.590 ns on the final database.
- The clock tree stage keeps the clock root's cells at the sizes it gave
  them (`flow/scripts/root_cells.tcl`): repair had sized the clk_quarter
  divider flop up, and the legality check stopped the stage. The flow
  repairs no setup on scan_en paths, which no sign-off mode times at the
  flow's budget.
- The rtl check takes the seed queues' `entry_hit` array by its random
  runs (`[[retimed]]` in the sign-off configuration). Synthesis maps it
  as a memory of two 96-bit words per queue, and pairing by name had
  compared different bits. A synthesis that keeps the array as
  registers (`--no-implicit-memories`) failed the rtl check on other
  registers and outputs and was not taken.
- No ECO round has finished. A trial on run 09's routed database routed
  its changes to 0 violations and then stopped in the stage's own
  antenna round (`DRT-0352`, congested guides). `ECO_ROUNDS` stays 0.
- The plan's clock trunk in the south strip on met2 and met3 is not
  built; the trees grow from their own roots and route on met3 and met4.
- The logic cell count is 47,847 against the estimate of about 37,000, at
  the lowest accepted window count (run 01).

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
coverage, the mutants and the throughput and latency goals, the four-state
simulation of the RTL with its failing case, the flow through global
placement with the floorplan check and its failing case, and `signoff run
--early` on the first placement. Other targets:

| Target | Result |
|---|---|
| `make bench` | sign-off checks lock, design, bench, coverage, mutants and goals |
| `make synth`, `floorplan`, `global_place`, `place` | flow stages to detailed placement |
| `make cts`, `global_route`, `detail_route`, `route`, `eco`, `finish`, `gds` | scan chains and clock trees, global and detailed routing, antennas and fill, timing ECO on the routed database, final database and GDS |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, netlist and both modes' SDC in `build/handoff` |
| `make signoff` | every result from the checkout to GDS, `signoff run` in both modes at every corner, then the project's checks below; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Not yet run as one target: run 10 ran its steps one by one |
| `make four-state`, `scan-flush`, `clock-checks`, `utilization` | the project's own checks on the final database and netlist |
| `make four-state-bad`, `scan-flush-bad`, `clock-checks-bad`, `utilization-bad` | each check on its failing case, which must fail |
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
