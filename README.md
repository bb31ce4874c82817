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

![Placed layout, run r2](runs/r2_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. Bench figures come from commit `397a373`
(`signoff run --only lock,design,bench`), flow figures from run r2 on the RTL
of commit `858531a`; the runs are recorded in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| read-hit latency, banks 0 to 3 | at most 7 cycles | 6, 6, 6, 6 | bench `+test=latency` |
| hit throughput, lowest port, four ports on four banks | at least 16 bytes per cycle | 16.0 | bench `+test=workload` |
| fill rate | at most 2 cycles per line | 2.0 | bench `+test=workload` |
| miss throughput per ownership entry | at least 0.275 bytes per cycle | 0.2725 (3.27 at 12 entries), **missed** | bench `+test=workload` |
| tracker entries | 12 to 24 | 12 | CONFIG register |
| cells | about 50,000 planned, 100,000 ceiling | 176,904, **missed** | flow r2, synthesis |
| starting utilization | 47% | 46.99% (core 466.452 x 233.280 um) | flow r2, floorplan |
| core clock, SS, placed | 1.176 ns, WNS about -60 ps or better at placement | -1,155 ps before repair, **missed** | flow r2, placement |
| SLVT share | at most 28% of cells | 0.5% before repair | flow r2, placement |
| register clock | 2.352 ns, generated from `clk` | constrained | constraints/clocks_func.sdc |
| scan shift | 10 ns, 16 chains | chains stitched at placement, shift not simulated yet | flow r2 |
| static IR drop | 3% per rail | not run yet | |
| setup and hold, both modes, SS and FF, extracted | no violation | not run yet (no routed database) | |
| DRC, LVS, antennas | clean | not run yet | |

## What is closed and what is open

Closed:
- The specification, interface, integration notes, floorplan note and the
  review table ([doc/design_review.rst](doc/design_review.rst)).
- Both protocol models pass (`make model`), and each of their five broken
  variants gives its counterexample; the counterexamples are bench tests.
- The full RTL at full size, and the self-checking testbench: all ten runs
  pass (commit `397a373`); at commit `2e9f804` the bench catches 29 of 30
  mutants over all modules and 19 of 20 in control logic, and covers 99.9% of
  lines and 99.5% of branches.
- The second review's five cases, each with a directed bench test that
  passes (doc/design_review.rst).
- The flow through placement on the designed floorplan: outline from the
  measured cell area at 47%, the macro row with its flips, the pin order of
  the neighbours on the south edge, the grid on M8 and M9, scan flops and 16
  chains stitched by placement.

Open:
- Placed timing: run r2 reached -1,155 ps at SS, from paths that start at
  the ACE R pins, the NoC RREADY and WVALID pins, and the bank's bypass word
  (see runs/r2.rst). The first run, r1, on older RTL without those paths,
  reached -77.9 ps after repair. The RTL of commit `397a373` registers those
  pins and the bypass word; its placement (run r4) has no figure yet.
- Miss throughput per entry: 0.2725 against 0.275 (see the specification,
  Throughput, for the cause). It stands in signoff/pending.
- Size: the design maps to about 180,000 cells, against 50,000 planned and the
  100,000 ceiling. The storage that the function needs (entry buffers,
  write-back lines, port slots and write buffers) is about 20,000 flops alone.
- Clock tree, routing, GDS, ECO, the hand-off views and a complete sign-off run
  are not done yet; `make signoff` is defined but has not been run.

## Test command

    make ci

This runs `signoff run signoff/bernau_ioc.toml --only lock,design,bench,mutants`, the
flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
early sign-off on the globally placed database, the floorplan and scan check,
and that check on a damaged copy, which must fail. `.ci/run` calls it with an
empty home folder.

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
| `make test` | the function checks of `signoff` (lock, design, bench, mutants) |
| `make model` | the protocol models |
| `make flow-synth`, `flow-floorplan`, `flow-place` | the flow by stage, into build/flow/main |
| `make flow-check` | the floorplan and scan check on the placed design |
| `make flow-report`, `flow-image` | figures and picture of the placed design |
| `make signoff` | the whole flow and the complete sign-off run (not run yet) |
