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

![Run r9 after detailed routing](runs/r9_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. The RTL is frozen at commit `2be0834`
(see below). Bench figures come from `signoff run --only
lock,design,bench,mutants,coverage` on clean clones of `a36eedb` and
`2be0834`, which gave the same figures. Flow figures come from run r8
(`make signoff` by stages in a clean clone, RTL of `ff014bb`, floorplan and
flow scripts of `a36eedb`), which reached global routing, and run r9 (the
frozen RTL with the floorplan and scripts of `35d6ae2`, routing settings of
`199056b`), which ended detailed routing with 81,137 violations after two
rounds and wrote its GDS. The sign-off run on run r9's GDS (clean clone of
`c8e7b44`) was cut off in its timing group, so its groups from timing on
have no result. Run r10 (`c8e7b44`, one-cut grid via stacks) started again
from synthesis. The runs are recorded in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| read-hit latency, banks 0 to 3 | at most 7 cycles | 6, 6, 6, 6 | bench `+test=latency` |
| hit throughput, lowest port, four ports on four banks | at least 16 bytes per cycle | 16.0 | bench `+test=workload` |
| fill rate | at most 2 cycles per line | 2.0 | bench `+test=workload` |
| miss throughput per ownership entry | at least 0.275 bytes per cycle | 0.2725 (3.27 at 12 entries), **missed** | bench `+test=workload` |
| tracker entries | 12 to 24 | 12 | CONFIG register |
| cells | about 50,000 planned, 100,000 ceiling | 191,630 (174,470 without buffers and ties, against the size check's 150,000), **missed** | flow r9, synthesis of the frozen RTL |
| starting utilization | 47% | 46.29% (core 479.520 x 239.760 um); 49.82% at the end | flow r9, `make check-final` |
| core clock, SS, placed | 1.176 ns | -82.6 ps before repair, TNS -0.85 ns (request crossbar to the bank's in-flight compare) | flow r9, placement |
| core clock, SS, after the clock tree | 1.176 ns | -11.6 ps setup (79 endpoints, TNS -0.39 ns); hold -47.6 ps at FF, **missed** | flow r9, clock tree with repair |
| core clock, SS and FF, extracted | no violation | -842.0 ps setup (TNS -2,929 ns), -89.0 ps hold, before any ECO and with 81,137 routing violations, **missed** | flow r9, `6_final.odb` with its SPEF in OpenSTA (not `signoff`) |
| global routing | no overflow | 92 overflows after 15 rounds, around the tag macros of bank 2, **missed** (run r8: 1,604 gcells after ten rounds over the data macros of banks 1 and 2) | flows r9, r8 |
| SLVT share | at most 28% of cells | 1.00% of 219,219 logic cells in `6_final.odb` | flow r9, `make check-final` |
| register clock | 2.352 ns, generated from `clk` | mean arrival 485.8 ps against 492.0 ps for `clk` at SS, with 13 delay buffers | flow r9, clock tree |
| scan shift | 10 ns, 16 chains | 15 core chains of 2,477 or 2,478 flops and one `clk_reg` chain of 195, stitched by place and clock branch; a pattern shifts through all 37,357 flops in 2,590 cycles | flow r9, `make check-scan` on `6_final.odb` |
| four-state reset | no control output unknown after reset | 42 control outputs known for 400 cycles | `make check-x` at `2be0834` |
| coverage | 90% of lines and branches | 99.95% of lines, 99.02% of branches | `2be0834` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `2be0834` |
| gate simulation, synthesized and final netlists | bench passes | 20 of 20 items pass | flow r9, the cut-off sign-off run |
| structure, equivalence | sign-off checks | structure 7 of 7, equivalence 6 of 6 (scan_en held at 0) | flow r9, the cut-off sign-off run |
| crossings, placement, macros, grid | sign-off checks | pass on the clock tree database; no result on a routed database | flow r6, `signoff run --only` |
| static IR drop | 3% per rail | no `signoff` result; the flow's own analysis (default power estimate, grid fed over all M9 straps) reads 0.92% on VDD | flow r9, final stage |
| setup and hold, both modes, SS and FF, extracted | no violation | no `signoff` result: the run on run r9's GDS was cut off in its timing group | |
| DRC, LVS | clean | no result: the sign-off run on run r9's GDS was cut off before them | |
| antennas | clean | N/A in `signoff` (the kit has no antenna rules); the router's own check found 0 net violations | flow r9, detailed routing |

Clock skew and insertion delay, the arrival of port registers, and the
read-hit latency of each bank are measured by `signoff` (the clocks check,
its latency and skew figures, and the bench goals), so the project has no
script of its own for them. Utilization, the SLVT share (`make check-final`)
and the pin order against the neighbours' rule (`make flow-check`) are the
project's own checks.

## RTL freeze

The RTL is frozen at commit `2be0834`. Its last change, from the placed
report of run r8, starts the bank's direct command take from `ready`
instead of `init_active`. The floorplan of that RTL at the starting
utilization of 47% gives a die of 481.680 x 241.920 um (116,528 um2) and a
core of 479.520 x 239.760 um (114,970 um2, 888 rows), 1.08 um inside the
die, at 46.28% with every flop counted as a scan flop. Run r8 was laid out
from the RTL of `ff014bb`, which differs only in that term; run r9 places
the frozen RTL.

## What is closed and what is open

Closed:
- The specification, interface, integration notes, floorplan note and the
  review table ([doc/design_review.rst](doc/design_review.rst)).
- Both protocol models pass (`make model`), and each of their five broken
  variants gives its counterexample; the counterexamples are bench tests.
- The full RTL at full size, frozen at `2be0834`, and the self-checking
  testbench: all ten runs pass, coverage is 99.95% of lines and 99.02% of
  branches, and the bench catches 28 of 30 mutants over all modules and 19
  of 20 in control logic.
- The second review's five cases, each with a directed bench test that
  passes (doc/design_review.rst).
- The flow through placement and the clock tree on the designed floorplan,
  with 16 scan chains stitched by place and clock branch, the macros' clocks
  on the register tree and the register clock balanced to the core clock
  (run r8).
- The four-state reset check and the scan shift check, each also run on a
  damaged input that it refuses.

Open:
- Routing: global routing of run r8 overflowed over the data macros of
  banks 1 and 2, where buffers and crossbar logic placed in the gaps of the
  macro row join over the macros on M6 alone, and settled near 60 gcells
  while the router dropped the clock rule from one net at a time. Commits
  `92aca0b` and `35d6ae2` keep global placement out of those gaps, and
  `d4ae80a` takes the clock rule off before routing. Run r9 places the
  frozen RTL with them; its global routing ended 15 rounds at 92 overflows,
  around the tag macros of bank 2, and the stock stage then stopped on that
  remainder (GRT-0116). Commit `566407b` routes globally with the project's
  own stage script, which lets the remainder through to the detailed
  router. On the global routing estimate run r9 reads -563 ps of setup slack
  (TNS -1,338 ns), against -11.6 ps after the tree, from long routed data
  wires. Its detailed routing needs more memory than the machine's 47 GB
  (the kernel stopped it once at 49 GB) and ran with 48 GB of swap; round 0
  took 97 minutes on 14 threads and left 242,992 violations, and round 1
  took 2 hours 34 minutes and left 81,137, led by shorts on M3 (37,214).
  Of the 10,000 shorts that the router's report lists, 9,377 join a signal
  to VDD or VSS (`make flow-drc-map`). The grid script stacks vias from
  every M2 rail to every M9 strap of its net, with seven cuts across the
  strap, so that M3 pads 0.72 um wide stand every 0.54 um under each strap
  and close about a third of the tracks of M3, M5 and M7. The final stage
  wrote `6_final.odb`, its SPEF and the GDS; extracted, setup is -842 ps
  and hold -89 ps. The sign-off run on that GDS was cut off in its timing
  group (runs/r9.rst). Commit `c8e7b44` makes each stack one cut wide: on
  run r9's clock tree with the new grid, the router's M3 resource rose from
  2,191,254 to 3,253,039 and the congested gcells after five rounds fell
  from 1,220 to 143, with the same worst VDD drop in the flow's own
  analysis (0.92%). Run r10 takes that grid from synthesis to GDS
  (runs/r10.rst). No ECO run, final views or complete sign-off report exist
  yet.
- Hold after the clock tree: -47.6 ps at FF (run r9, -78.5 ps in run r8),
  on chain steps between clock branches, which repair could not mend; run r9
  needed 16,119 hold buffers.
- Setup after the clock tree: -11.6 ps (run r9), 79 endpoints.
- Size: the frozen RTL maps to 191,630 cells, against 50,000 planned and
  the 100,000 ceiling; the sign-off size check counts 174,470 against its bar
  of 150,000 (signoff/pending). The storage that the function needs (entry
  buffers, write-back lines, port slots and write buffers) is about 20,000
  flops alone, and the netlist has 37,357.
- Miss throughput per entry: 0.2725 against 0.275 (see the specification,
  Throughput, for the cause). It stands in signoff/pending.
- Three mutants survive; no test can catch them, because each changes a bit
  that is never read where it differs (doc/integration.rst).
- CI took 23 minutes on a clean clone of `b3f79bf`, against an aim of 20.

## Test command

    make ci

This runs `signoff run signoff/bernau_ioc.toml --only
lock,design,bench,mutants,coverage`, the four-state reset check and its
damaged case (which must fail), the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the early sign-off on the globally placed
database, the floorplan and scan check, and that check on a damaged copy,
which must fail. `.ci/run` calls it with an empty home folder. The function
checks run beside the flow checks, and the target fails if either does. A
run of `.ci/run` on a clean clone of `b3f79bf` passed in 23 minutes (1,358
s), beside global routing and detailed routing of flow run r10 on the same
machine (synthesis 407 s, floorplan 94 s, global placement 411 s, the
placed-database checks 88 s), against an aim of 20: synthesis and global
placement of 190,000 cells take most of it.

## Tools

Detailed routing of the full block used about 75 GB of memory in run r9
(47 GB of memory and 27 GB of swap in use at once):
give a machine of 47 GB about 48 GB of swap.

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
| `make flow-drc-map` | the detailed router's violations by type, layer and 40 um tile |
| `make flow-route-probe` | global routing of the placed design, to judge a placement by its overflow |
| `make flow-check` | the floorplan and scan check on the placed design |
| `make flow-report`, `flow-image` | figures and picture of the placed design |
| `make check-scan`, `check-x`, `check-final` | scan shift through every chain, four-state reset, SLVT share and utilization; each has a `-bad` target that must fail |
| `make views` | the hand-off views of a finished run (GDS, LEF, Liberty, SPEF, netlists, SDC, pin order) |
| `make signoff` | every stage to GDS, the complete sign-off run, the project's own checks and the views (runs r6 and r8 reached global routing) |
