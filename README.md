# BERNAU-IOC

BERNAU-IOC is the coherent I/O cache bridge of an eight-core automotive SoC.
PCIe, Ethernet and accelerator DMA reach it over four AXI4 slave ports of the
I/O NoC (128-bit data, 40-bit address). A request crossbar steers each line
piece to one of four 16 KB, 4-way cache banks, and a response crossbar returns
read data. An ownership tracker keeps each port's writes visible in arrival
order, and a 256-bit ACE master takes ownership of lines (ReadUnique,
MakeUnique), writes dirty lines back and answers snoops. Registers sit behind an
AXI4-Lite port on a clock of half the core rate. The block is one flat level,
`bernau_ioc`, in ASAP7 with its 24 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks, for 850 MHz.

![Placed layout, run r6](runs/r6_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. Bench figures come from commit `9d29e86`
(`signoff run --only lock,design,bench,mutants,coverage` on a clean clone,
repeated in a CI run at `fe73bd8`), flow figures from run r6 (`make signoff`
in a clean clone of `9d29e86`, stopped in global routing) and run r7 (the
same netlist placed with the routability loop), and the first clock tree
figures from run f1; the runs are recorded in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| read-hit latency, banks 0 to 3 | at most 7 cycles | 6, 6, 6, 6 | bench `+test=latency` |
| hit throughput, lowest port, four ports on four banks | at least 16 bytes per cycle | 16.0 | bench `+test=workload` |
| fill rate | at most 2 cycles per line | 2.0 | bench `+test=workload` |
| miss throughput per ownership entry | at least 0.275 bytes per cycle | 0.2725 (3.27 at 12 entries), **missed** | bench `+test=workload` |
| tracker entries | 12 to 24 | 12 | CONFIG register |
| cells | about 50,000 planned, 100,000 ceiling | 190,581, **missed** | flow r6, synthesis |
| starting utilization | 47% | 46.26% (core 479.520 x 239.760 um) | flow r6, floorplan |
| core clock, SS, placed | 1.176 ns, WNS about -60 ps or better at placement | -52.9 ps before repair, 6 endpoints | flow r6, placement |
| core clock, SS, after the clock tree | 1.176 ns | -6.3 ps setup; hold -113.7 ps at FF, **missed** (scan inputs) | flow r6, clock tree with repair |
| global routing | no overflow | 10,872 gcells overflowed after ten rounds (r6), 3,412 (r7), 105 after 25 rounds and 59 after 40 (r7, still routing), **missed**; route probe of r7 at 315 overflows without clock nets | flows r6, r7 |
| SLVT share | at most 28% of cells | 0.1% placed (r6), 1.2% after the tree (f1) | flows r6, f1 |
| register clock | 2.352 ns, generated from `clk` | mean arrival 472.4 ps against 481.8 ps for `clk` at SS, with 16 delay buffers | flow r6, clock tree |
| scan shift | 10 ns, 16 chains | 15 core chains of 2,470 to 2,471 flops and one `clk_reg` chain of 195 shift a pattern through (`make check-scan` on r4 placed) | flow r4 |
| four-state reset | no control output unknown after reset | 42 control outputs known for 400 cycles | `make check-x` at `ced04c8` |
| coverage | 90% of lines and branches | 99.95% of lines, 99.02% of branches | `9d29e86` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `fe73bd8` |
| structure, crossings, placement, macros, grid | sign-off checks | pass on the clock tree database | flow r6, `signoff run --only` |
| static IR drop | 3% per rail | not run yet | |
| setup and hold, both modes, SS and FF, extracted | no violation | not run yet (no routed database) | |
| DRC, LVS, antennas | clean | not run yet (no routed database) | |

## What is closed and what is open

Closed:
- The specification, interface, integration notes, floorplan note and the
  review table ([doc/design_review.rst](doc/design_review.rst)).
- Both protocol models pass (`make model`), and each of their five broken
  variants gives its counterexample; the counterexamples are bench tests.
- The full RTL at full size, and the self-checking testbench: all ten runs
  pass, coverage is 99.95% of lines and 99.02% of branches (commit `9d29e86`),
  and the bench catches 28 of 30 mutants over all modules and 19 of 20 in
  control logic (commit `bab026f`).
- The second review's five cases, each with a directed bench test that
  passes (doc/design_review.rst).
- The flow through placement on the designed floorplan, with placed timing at
  SS of -52.9 ps before repair (run r6), within the aim of about -60 ps.
- The four-state reset check and the scan shift check, each also run on a
  damaged input that it refuses.

Open:
- Routing: global routing of run r6 overflowed over the macro row of banks 1
  and 2, where only M6 runs horizontally over the macros, and the run was
  stopped there. Run r7 places with the routability loop (route probe 315
  overflows without clock nets); after its clock tree (-86.0 ps setup,
  -162.2 ps hold) it was in global routing at this commit. No routed database, GDS, ECO run, extracted timing, IR drop, power,
  DRC, LVS or final views exist yet, so `make signoff` has not reached the
  sign-off run.
- Hold after the clock tree: -113.7 ps at FF in run r6 (-162.2 ps in r7), on scan inputs where
  a flop on a gated branch follows one on the ungated tree; the chains are
  stitched by place only.
- Placed timing of run r7: -243 ps from the bank's `init_active` register,
  which selects the operation before the set multiplexer (-86.0 ps after
  the tree and its repair). Commit `ff014bb` takes it out of that chain; it has
  not been placed yet.
- Size: the design maps to 190,581 cells, against 50,000 planned and the
  100,000 ceiling; the sign-off size check counts 173,390 against its bar of
  150,000 (signoff/pending). The storage that the function needs (entry
  buffers, write-back lines, port slots and write buffers) is about 20,000
  flops alone, and the netlist has 37,357.
- Miss throughput per entry: 0.2725 against 0.275 (see the specification,
  Throughput, for the cause). It stands in signoff/pending.
- Three mutants survive; no test can catch them, because each changes a bit
  that is never read where it differs (doc/integration.rst).
- RTL freeze is not declared, and CI takes 57 minutes against an aim of 20.

## Test command

    make ci

This runs `signoff run signoff/bernau_ioc.toml --only
lock,design,bench,mutants,coverage`, the four-state reset check and its
damaged case (which must fail), the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the early sign-off on the globally placed
database, the floorplan and scan check, and that check on a damaged copy,
which must fail. `.ci/run` calls it with an empty home folder. A run of
`.ci/run` on a clean clone of `fe73bd8` passed in 57 minutes (function checks
11, synthesis 14, floorplan 4, global placement 16, early sign-off 10),
against an aim of 20, because synthesis and global placement of 190,000
cells take most of it.

## Tools

The project needs these installed tools:
- `signoff`, the project's sign-off command (`signoff help`), configured in
  [signoff/bernau_ioc.toml](signoff/bernau_ioc.toml), which includes the
  specification's limits in `signoff/bernau_ioc.limits.toml`.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
  Yosys, Verilator, Icarus Verilog and KLayout.
- rumur (Debian package) for `make model`, which runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog of the block, one module per file |
| macros/ | simulation models of the two SRAM macros, with the pins of their LEF views |
| tb/, model/ | the testbench and the reference model its scoreboard uses |
| tests/cases/ | directed cases from the protocol models, and the damaged floorplan for the check |
| murphi/ | the two protocol models and their run script |
| constraints/ | the SDC by mode, clock and interface |
| flow/ | the ORFS configuration and the project's Tcl hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the specification and the notes |
| runs/ | the run table and records |

## Make targets

| target | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make test` | the function checks of `signoff` (lock, design, bench, mutants, coverage) |
| `make model` | the protocol models |
| `make flow-synth`, `flow-floorplan`, `flow-place` | the flow by stage, into build/flow/main (`FLOW_RUN` names another folder) |
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the stages after placement, each from the saved database of the one before |
| `make flow-route-probe` | global routing of the placed design, to judge a placement by its overflow |
| `make flow-check` | the floorplan and scan check on the placed design |
| `make flow-report`, `flow-image` | figures and picture of the placed design |
| `make check-scan`, `check-x`, `check-final` | scan shift through every chain, four-state reset, SLVT share and utilization; each has a `-bad` target that must fail |
| `make views` | the hand-off views of a finished run (GDS, LEF, Liberty, SPEF, netlists, SDC, pin order) |
| `make signoff` | every stage to GDS, the complete sign-off run, the project's own checks and the views (run r6 is its first run) |
