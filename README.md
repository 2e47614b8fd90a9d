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

![Placed layout](doc/images/placed.png)

The picture shows run 05 after detailed placement: the four hit buffers in
a 2 x 2 block, the window table and the two module map copies in a column
east of them, and the match core along the east edge.

## Targets and results

The figures below come from the runs named in the last column. Figures that
rest on the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Compare throughput, sustained workload | at least 3,900 hits per kcycle | 3,937 | 3c8cf4b, `make bench` |
| Port capture to queue latency | at most 12 core cycles | 11 (10 for the first stream of a lane) | 3c8cf4b, `make bench`, every run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 3c8cf4b, `make bench` |
| Logic cells at synthesis | about 37,000 (estimate), at most 74,000 | 47,669 at 12 windows (53,822 at 16) | 3c8cf4b, run 05; run 01 |
| Utilization at first placement | 46% | 46.4% (check script) | ca95235, CI check; 46% in run 05 |
| Placed setup slack, slow corner | within 0.67 ns of zero | -0.450 ns (TNS -1.6 ns) | 3c8cf4b, run 05 |
| Placed hold slack, fast corner | not negative | +0.055 ns | 3c8cf4b, run 05 |
| Constraints and taps (`signoff run --early`) | no failure | lock, sdc, constrained, exceptions, placement passed | ca95235, CI check |
| Setup and hold with extracted parasitics, both modes | not negative | not run | |
| Insertion delay, skew, exported clocks | 3.5 / 4.0 ns, 0.6 ns, 0.5 ns | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification and interface, the full RTL at 12 windows, the
reference model and the testbench with its twelve runs, mutants, the
constraints of both modes, and the flow through detailed placement with its
floorplan check. `signoff run signoff/roi_preselector.toml --only
lock,design,bench,mutants,goals` passes, and so does the early run on the
first placement. Placed setup slack is within the plan's budget before RTL
freeze, with ideal clocks.

Open, and not signed off:

- The block has not been taken through scan stitching, clock tree
  synthesis, routing or GDS, so no sign-off check after placement has run,
  and RTL freeze has not been declared.
- A trial global route (run 03b, first outline) overflowed by 14,796 over
  the column of the window table and the module map copies, which stands
  between the lanes and the match core. The floorplan has to open that
  column before routing.
- The core reset reaches the seed queues through a chain of 28 buffers, met
  by 0.24 ns of recovery slack with ideal clocks (run 04). It has to
  become a tree before clock tree synthesis.
- Gate-level simulation, coverage, equivalence, crossings, power, IR drop,
  DRC and LVS have not run, because they need the routed layout or come
  with the next pass.
- The logic cell count is 47,669 against the estimate of about 37,000, at
  the lowest accepted window count (run 01).

## Use

The tools are those installed on the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout and the sky130A
kit in `$PDK_ROOT`. `build/` holds everything that the flow and the
sign-off tool write.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off tool on the design description, the testbench, the
mutants and the throughput and latency goals, the flow through global
placement with the floorplan check and its failing case, and `signoff run
--early` on the first placement. Other targets:

| Target | Result |
|---|---|
| `make bench` | sign-off checks lock, design, bench, mutants and goals |
| `make synth`, `floorplan`, `global_place`, `place` | flow stages, each saved as a database under `build/orfs/results` |
| `make check-floorplan` | floorplan targets on the first placement |
| `make check-floorplan-bad` | the floorplan check on a deliberately wrong floorplan, which must fail |
| `make early` | `signoff run --early` on the first placement |
| `make picture` | the layout picture of the placed database |

A stage reruns when the hash of its inputs and settings changes, not when
a file's date does.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | one module per file, the top `roi_preselector.sv` |
| `tb/` | reference model, testbench, four-state and scan flush benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | stage settings (`config.mk`) and the Tcl scripts of each stage |
| `scripts/` | the floorplan check |
| `tests/cases/` | the wrong floorplan that the check must reject |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
