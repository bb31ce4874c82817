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

![Run r12 after the final stage](runs/r12_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. The RTL is frozen at commit `2be0834`
(see below). Bench figures come from `signoff run --only
lock,design,bench,mutants,coverage` on clean clones of `a36eedb` and
`2be0834`, which gave the same figures. Flow figures come from run r12:
`make signoff` by stages in a clean clone of `d25e926`, to a GDS written
from the routed database, and from run r12e, which takes run r12's routed
database through the ECO stage of `a9ea3f2` (threshold voltage swaps, no
wire changed) and the final stage. The whole sign-off run on run r12e's GDS
(signoff 1.6d, started in the checkout of `51b56b4`, 20,999 s) ended with
**SIGNOFF OPEN**: 19 groups pass, and size, rtl, routing, drc, lvs, slack,
clocks, electrical and goals are open, each item on the pending list
(runs/r12e.rst; its figures are the first row of `runs/signoff.csv`).
Run r13 (runs/r13.rst) routes the VIA56 grid in detail with 16 router
rounds, down to 22 router violations; sign-off has not read its GDS.
Rows that name another
run give that run's figure. The runs are recorded in
[runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| read-hit latency, banks 0 to 3 | at most 7 cycles | 6, 6, 6, 6 | bench `+test=latency` |
| hit throughput, lowest port, four ports on four banks | at least 16 bytes per cycle | 16.0 | bench `+test=workload` |
| fill rate | at most 2 cycles per line | 2.0 | bench `+test=workload` |
| miss throughput per ownership entry | at least 0.275 bytes per cycle | 0.2725 (3.27 at 12 entries), **missed** | bench `+test=workload` |
| tracker entries | 12 to 24 | 12 | CONFIG register |
| cells | about 50,000 planned, 100,000 ceiling | 190,532 (173,540 without buffers and ties, against the size check's 150,000), **missed** | flow r12, synthesis of the frozen RTL |
| starting utilization | 47% | 46.22% (core 479.520 x 239.760 um); 49.79% at the end | flow r12, `make check-final` |
| core clock, SS, placed | 1.176 ns | -82.6 ps before repair, TNS -0.85 ns (request crossbar to the bank's in-flight compare) | flow r9, placement |
| core clock, SS, after the clock tree | 1.176 ns | -27.66 ps setup (TNS -0.84 ns); hold -82.92 ps at FF after 19,188 hold buffers (the tree's arrivals spread over 181 ps at SS before repair), **missed** | flow r12, clock tree with repair |
| core clock, both modes, SS, TT and FF, extracted | no violation | setup -32.0 ps in `func` at SS (344 endpoints, 2.8 ns in all; -153.8 ps and 5,799 endpoints before the ECO, run r12), tracker bus select to the data macros' write data; hold -34.5 ps (SS) to -38.6 ps (TT) in both modes, `scan_in[7]` to a scan input, 271 endpoints at FF, **missed** | flow r12e, `signoff` slack group |
| global routing | no overflow | no overflow on any layer after 15 rounds; 3,389,670 um | flow r12 |
| SLVT share | at most 28% of cells | 1.60% of 219,661 logic cells in `6_final.odb` after the ECO (0.92% before it) | flow r12e, `make check-final` |
| register clock | 2.352 ns, generated from `clk` | mean arrival 534.3 ps against 532.3 ps for `clk` at SS, with 17 delay buffers | flow r12, clock tree |
| scan shift | 10 ns, 16 chains | 15 core chains of 2,477 or 2,478 flops and one `clk_reg` chain of 195, stitched by place and clock branch; a pattern shifts through all 37,357 flops | flow r12, `make check-scan` on `6_final.odb` |
| four-state reset | no control output unknown after reset | 42 control outputs known for 400 cycles | `make check-x`, run r12's clone |
| coverage | 90% of lines and branches | 99.95% of lines, 99.02% of branches | `2be0834` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `2be0834` |
| gate simulation, synthesized and final netlists | bench passes | 20 of 20 items pass | flow r12, `signoff` gatesim |
| structure, equivalence, RTL comparison | sign-off checks | structure 7 of 7, equivalence with the synthesized netlist 6 of 6 (scan_en held at 0); against the RTL 3 of 6, **missed**: 12,113 of 36,834 register next states unproved or differing; 1,037 RTL and 999 netlist registers unpaired, most of them bits of the PLRU and entry-line arrays | flow r12, `signoff` |
| crossings, placement, macros, grid, power, parasitics, corners | sign-off checks | all pass on the final database (macros in a run of that group alone) | flow r12, `signoff` |
| constraints: sdc, constrained, exceptions | sign-off checks | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 (8 exceptions, 7,694 endpoints) | flow r12, `signoff --only sdc,constrained,exceptions,clocks` |
| clock tree: port registers, skew, insertion, clock slew | port registers within the skew allowed; clock slew at most 60 ps | port registers within 35.3 ps of the mean arrival at SS (limit 58.8 ps); mean arrival 520.5 ps at SS, skew 189.2 ps; clock slew 184.6 ps at TT on 19 of 37,357 register clock pins, **missed** | flows r12 and r12e, `signoff` clocks group |
| static IR drop | 3% per rail | 1.45% on VDD and 1.36% on VSS (static, each rail fed over its 111 M9 pin shapes) | flow r12, `signoff` ir |
| slew and capacitance | Liberty and SDC limits | 1,723 pins over 0.32 ns at SS (worst 0.671 ns), two over 23.04 fF (worst 27.62 fF), both modes, every corner, **missed** | flow r12e, `signoff` electrical |
| DRC, LVS | clean | DRC: 21 of 24 judged rules fail (M6.S.1 3,165 markers on 245 of 1,225 windows); LVS: 1,747 shorts; detailed routing left 50,598 violations after two rounds, **missed**. Run r13: 22 router violations after 16 rounds, not yet read by sign-off | flows r12 and r12e (the same wires), `signoff`; flow r13, router |
| antennas | clean | N/A in `signoff` (the kit has no antenna rules) | flow r12 |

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
- The flow through placement, the clock tree and global routing on the
  designed floorplan, with 16 scan chains stitched by place and clock
  branch, the macros' clocks on the register tree, the register clock
  balanced to the core clock, and no overflow (run r12).
- The full pass to GDS from a clean clone (run r12), with the own checks
  (utilization, SLVT share, scan shift, four-state reset) passing on it,
  and the ECO stage on its routed database (run r12e), with the own checks
  passing on its final database.
- The four-state reset check and the scan shift check, each also run on a
  damaged input that it refuses.
- A whole sign-off run that ends, on run r12e's GDS: SIGNOFF OPEN, with
  every failing item on the pending list (signoff/pending) and its figures
  in `runs/signoff.csv`.

Open:
- Routing: run r12 (runs/r12.rst) routes globally with no overflow, but
  detailed routing's two rounds leave 50,598 violations, led by M6 spacing
  (14,007) and M2 end-of-line keep-outs (13,422); runs r12 and r12e fail
  sign-off's drc, lvs (1,747 shorts) and routing groups on them. Detailed
  routing now runs rounds 0 to 15 (`e97382c`). Run r13 (runs/r13.rst), with
  the grid's VIA56 in every rail stack (`878d5eb`), ended its router with
  22 violations (M6 and M5 signals against the grid in one area of bank 2)
  after 3 h 52 min on 12 threads; its GDS has not been through sign-off.
- Slew and hold before detailed routing: the global routing stage now
  repairs slew 25% inside the limit (`c343942`) and hold 20 ps above zero
  (`2d012e3`); probes on run r13's global routing fixed all 553 slew pins
  and all 1,454 hold endpoints there. No run has taken these stages through
  detailed routing and sign-off yet.
- The ECO stage (`flow/eco_vt.tcl`, `flow/eco_apply.tcl`) repairs setup by
  threshold voltage swaps alone, which change no wire: on run r12e it took
  setup from -153.8 ps to -31.98 ps (TNS -213.6 to -2.43 ns) with 1,490
  swaps. Hold and slew need buffers and so the router, and the ECO that
  sizes and buffers (`make flow-eco-rerouted`) does not converge: its
  detailed router on the routed database counted 2.5 million violations
  20% into its first round, with or without the guides of the nets that
  keep their wires (runs/r12e.rst). Its cause is not found.
- Timing: on run r12e's GDS sign-off reads setup -32.0 ps in `func` at SS
  (344 endpoints; -153.8 ps and 5,799 before the ECO), hold -34.5 to -38.6
  ps in both modes on scan inputs, and 1,723 pins over the slew limit; the
  ECO's swaps do not touch hold or slew. After the clock tree the
  arrivals spread over 181 ps at SS (425 to 606 ps before repair), up to
  144 ps inside one gated branch, and 19 register clock pins exceed the
  60 ps clock slew limit (184.6 ps): bounding the skew and slew inside
  gated branches is the clock tree's next change.
- Sign-off's RTL comparison: 12,113 register next states stay unproved or
  differ. Keeping flop names through synthesis (13 anonymous flops, against
  1,021 on run r11) did not pair the bits of the PLRU and entry-line arrays,
  which the netlist names after the RTL's words; the check lists the same
  names both as only in the RTL and only in the final netlist
  (`u_bank0.u_plru.tree[5][0]` and the rest). The cause is not yet found.
- Sign-off's clocks group: 19 clock pins over the slew limit (above), on
  runs r12 and r12e. The whole run on run r12e's GDS ended (SIGNOFF OPEN);
  the next whole run is due on a GDS from the flow of `2d012e3`.
- Size: the frozen RTL maps to 190,532 cells (run r12), against 50,000
  planned and the 100,000 ceiling; the sign-off size check counts 173,540
  against its bar of 150,000 (signoff/pending). The storage that the function needs (entry
  buffers, write-back lines, port slots and write buffers) is about 20,000
  flops alone, and the netlist has 37,357.
- Miss throughput per entry: 0.2725 against 0.275 (see the specification,
  Throughput, for the cause). It stands in signoff/pending.
- Three mutants survive; no test can catch them, because each changes a bit
  that is never read where it differs (doc/integration.rst).
- CI took 27 minutes (1,590 s) on a clean clone of `9f33acb`, 30 minutes (1,777 s) on `2f1b685`, beside run
  r12e's sign-off run, and 33 minutes on `878d5eb`, against an aim of 20;
  the grid's VIA56 step adds about 4 minutes to the floorplan.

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
run of `.ci/run` on a clean clone of `878d5eb` passed in 33 minutes (1,968
s), beside the sign-off runs and the ECO stage of flow run r12 on the same
machine; one on `d25e926`, beside run r12's placement and clock tree,
passed in 23 minutes (1,403 s); one on `2f1b685`, beside run r12e's
sign-off run, passed in 30 minutes (1,777 s); one on `9f33acb`, with
nothing large beside it, passed in 27 minutes (1,590 s). The aim is 20: synthesis and global
placement of 190,000 cells take most of it.

## Tools

Detailed routing of the full block used about 75 GB of memory in run r9
(47 GB of memory and 27 GB of swap in use at once), and up to 47.7 GB with
25 GB of swap in run r12, and 44.2 GB over 16 rounds in run r13: give a machine of 47 GB about 48 GB of swap, and
run nothing large beside it. The ECO stage's process reached 36.8 GB
resident in its router on run r12, beside the sign-off runs, and was
stopped by the kernel for lack of memory.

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
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the stages after placement, each from the saved database of the one before (`flow-eco-rerouted`: the ECO that sizes and buffers, outside the flow) |
| `make flow-drc-map` | the detailed router's violations by type, layer and 40 um tile |
| `make flow-route-probe` | global routing of the placed design, to judge a placement by its overflow |
| `make flow-check` | the floorplan and scan check on the placed design |
| `make flow-report`, `flow-image` | figures and picture of the placed design |
| `make check-scan`, `check-x`, `check-final` | scan shift through every chain, four-state reset, SLVT share and utilization; each has a `-bad` target that must fail |
| `make views` | the hand-off views of a finished run (GDS, LEF, Liberty, SPEF, netlists, SDC, pin order) |
| `make signoff` | every stage to GDS, the complete sign-off run, the project's own checks and the views (runs r12 and r12e ran its stages to GDS by hand) |
