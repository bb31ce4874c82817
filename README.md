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

![Run r18 after detailed routing](runs/r18_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the chip team's
notes are in [doc/integration.rst](doc/integration.rst) and
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. The RTL, frozen at `2be0834`, was reopened
at `9403288` (miss throughput, the fill bus select, and forms the RTL
comparison can pair), at `c77b2e6` (a fault with gaps between the ACE R
beats) and at `9ae9188` (five faults: a fill over a dirty victim, a snoop
just after RACK, an ownership request lost at a WriteBack's B, transfers at
a reset edge, two bus errors in one cycle), whose reset gates `20e019b`
moved onto the synchronizers' second flops; see "RTL freeze" below. Bench
figures come from `signoff run --only lock,design,bench,mutants,coverage` on
`20e019b`, run again with the bench of `dd3dd8c` on the same RTL with the
same figures. The
last whole sign-off run is run r18e's: the RTL of `20e019b`, run r18's
layout after the ECO stage of `3c4a2fc`, checkout of `a34da0d`, signoff
1.6d, 19,909 s. It ends **SIGNOFF OPEN**: 23 groups pass, and rtl, slack,
clocks, electrical and goals fail only on their rows of `signoff/pending`
(runs/r18.rst, section "Whole sign-off run on run r18e"; its figures are
the rows of `runs/signoff.csv`). Against run r12e's whole run (frozen RTL)
size, routing, drc and lvs now pass. The commits after `a34da0d` change
documents and records, the texts of `signoff/pending`, the ECO scripts (the
buffering ECO of `b155c32` and its routing passes of `3047977`, not part of
the flow; a shared procedure that `flow/eco_vt.tcl` now calls for its SPEF,
the same code moved, not run since) and two stages of the flow: the clock
tree hook gives each macro a buffer of its own (`b86b14c`), and global
routing repairs again after its second pass with a 35% slew margin
(`0be1e22`). No routed layout has these two yet: run r19c took them from
run r18's placement through the clock tree and into global routing. Run
r18e's layout was made by the flow of `b83de7b` and the ECO stage of
`3c4a2fc`.
Rows that name a run give that run's figure. The runs are
recorded in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| read-hit latency, banks 0 to 3 | at most 7 cycles | 6, 6, 6, 6 | bench `+test=latency`, `20e019b` |
| hit throughput, lowest port, four ports on four banks | at least 16 bytes per cycle | 16.0 | bench `+test=workload`, `20e019b` |
| fill rate | at most 2 cycles per line | 2.0 | bench `+test=workload`, `20e019b` |
| miss throughput per ownership entry | at least 0.2844 bytes per cycle (about 4.6 at 16 entries), 220-cycle round trip | 0.27746 (3.3295 at 12 entries, over whole rounds of the entries), **missed**; 0.27 to 0.2795 at every legal size with a WriteBack B within 20 cycles; best of five RTL trials 0.27907, none kept | bench `+test=workload`, `20e019b` (runs/miss_rounds.rst); sizes: runs/miss_stream (section "Shared stream" of runs/miss_rounds.rst) |
| tracker entries | 12 to 24 | 12 | CONFIG register |
| cells | about 175,000 planned at 12 entries, 350,000 ceiling | 173,910 without buffers and ties (191,232 with them), 37,616 registers, size check passes | flow r18, synthesis of `20e019b` |
| die area | at most 116,530 um2 | 481.680 x 241.920 um (116,528 um2), core 479.520 x 239.760 um, starting utilization 46.30% | flow r15, floorplan |
| core clock, SS, after the clock tree | 1.176 ns | setup -94.16 ps (TNS -3.37 ns, 254 endpoints; before the repair -409.71 ps on split clock gate enables), hold +10.0 ps at FF after 11,027 hold buffers, setup **missed**; run r16 (`c77b2e6`): -96.81 ps, TNS -8.77 ns, hold -24.12 ps | flow r18, clock tree with repair |
| core clock, both modes, SS, TT and FF, extracted | no violation | setup -33.4 ps in `func` at SS (27 endpoints, 0.47 ns in all), bank into entry buffer data; hold -9.0 ps at FF (13 endpoints) and -1.8 ps at TT (1) in both modes, a write-back line register straight into its neighbour's scan input, **missed**; run r18 before the ECO of `3c4a2fc`: setup -36.7 ps (359 endpoints), the same hold; run r12e: setup -32.0 ps, hold -38.6 ps | flow r18e, whole `signoff` run |
| global routing | no overflow | no overflow on any layer, 3,387,390 um after the repairs; setup -78.75 ps (TNS -5.34 ns) and hold +5.36 ps on the routed estimate | flow r18 (runs r13, r14 and r16 before) |
| detailed routing | no violation | none left after round 8 (2 h 41 min on 14 threads), 2,950,151 um, 3,253,444 vias | flow r18 |
| SLVT share | at most 28% of cells | 1.58% of 220,031 logic cells after the ECO (starting utilization 46.35%) | flow r18e, `make check-final` |
| scan shift | 10 ns, 16 chains | 15 core chains of 2,494 or 2,495 flops and one `clk_reg` chain of 195; a pattern shifts through all 37,616 flops | flow r18e, final database, `make check-scan` |
| four-state reset | no control output unknown after reset | 42 control outputs known for 400 cycles | `make check-x`, `20e019b` |
| coverage | 90% of lines and branches | 99.95% of lines, 99.36% of branches | `20e019b`, bench of `dd3dd8c` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `20e019b`, bench of `dd3dd8c` |
| gate simulation, structure, equivalence, crossings | sign-off checks | pass (22 of 22, 7 of 7, 6 of 6, 4 of 4) | flow r18e, whole `signoff` run |
| RTL comparison | sign-off check | 10,112 of 37,578 register next states, 1,048 macro inputs and `ace_wack` not proved, with 76 merged or recoded register copies unpaired, **missed** (run r18's synthesized netlist: 10,124, 1,048 and `ace_wack`) | flow r18e, final netlist of `20e019b`, whole `signoff` run |
| placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions | sign-off checks | pass (4 of 4, 11 of 11, 7 of 7, 4 of 4, 3 of 3, 11 of 11, 21 of 21, 19 of 19, 3 of 3); in sdc, chain 15's ports fall under their own 0.941 ns entry of the configuration, and its input and output delay items hold at 3 corners in both modes with no entry that binds nothing; power 229.8 mW on the workload | flow r18e, whole `signoff` run |
| clock tree: port registers, skew, clock slew | port registers within the skew allowed; clock slew at most 60 ps | port registers within 45.9 ps of the mean arrival (limit 58.8 ps); skew 104.7 ps; clock slew 84.3 ps at TT on 30 of 37,616 register clock pins, **missed** (run r12e, one gate per enable: 19 pins, 184.6 ps, skew 189.2 ps) | flow r18e, whole `signoff` run |
| static IR drop | 3% per rail | 1.72% on VDD (12.1 mV at `u_bank0.u_tag0.u_ram`) and 1.66% on VSS (11.6 mV), fed over the 111 M9 pin shapes of each rail; the grid of `e98eb4e` and `a847e9d` (no stack within 1.6 um of a data macro's pin edge, macro stacks at most four cuts wide). Run r12's grid: 1.45% and 1.36% | flow r18e (run r18's grid and placement), whole `signoff` run |
| slew and capacitance | Liberty and SDC limits | 297 pins over 0.32 ns at SS (132 at TT, 101 at FF; worst 0.634 ns), no capacitance miss, **missed**; run r12e: 1,723 pins and two over 23.04 fF | flow r18e, whole `signoff` run |
| routing, DRC, LVS | clean | no router violation, open or short; DRC with no judged marker on the deck's 245 of 1,225 windows (180,999 markers in the 20 rules that stock blocks break too are not judged); LVS traced with no short or open. Run r13 had 20 spacing violations, 2 shorts and DRC M7.W.2 589 | flow r18e, whole `signoff` run (run r18 the same) |
| antennas | clean | N/A in `signoff` (the kit has no antenna rules) | flow r12 |

Clock skew and insertion delay, the arrival of port registers, and the
read-hit latency of each bank are measured by `signoff` (the clocks check,
its latency and skew figures, and the bench goals), so the project has no
script of its own for them. Utilization, the SLVT share (`make check-final`)
and the pin order against the neighbours' rule (`make flow-check`) are the
project's own checks.

## RTL freeze

The RTL was frozen at commit `2be0834`, whose floorplan at the starting
utilization of 47% fixed the die at 481.680 x 241.920 um. The die stays as
fixed through every reopening:

| commit | reason |
|---|---|
| `9403288` | miss throughput (3.27 to 3.31 bytes per cycle at 12 entries, runs/throughput.rst), run r12e's worst setup path (fill bus select copied per 32-bit slice), forms the RTL comparison can pair |
| `c77b2e6` | a read entry showed itself filled from its first R beat, so idle cycles between the two R beats gave old data and could hide an error |
| `9ae9188` | five faults, each with a bench test that fails on `6d755e0` and passes after: a fill written over a dirty victim before its read-out (evict wait cleared by the previous occupant's bank), a snoop just after RACK answered 00000 while the block kept the line, an ownership request never issued when a WriteBack's B met its first issue attempt, transfers taken at the edge at which a reset acts (ready and valid pins now gated with the synchronized reset), and two bus errors of one cycle counted as one |
| `20e019b` | the reset gates of `9ae9188` took the test-mode bypass mux, which made a path from each reset pin to the ready and valid outputs (run r17); they now take the synchronizer's second flop |

The tests of `9ae9188` are the bench's `+test=races` run (victim fill,
request after B, two errors in one cycle), new cases in `+test=snoop` (a
snoop 0 to 4 cycles after RACK) and in `+test=reset_core` and
`+test=reset_reg` (pulses across one edge and more, outputs checked at every
edge, a transfer in the first cycle AXI allows). Their failures on the RTL
of `6d755e0` are quoted in the commit messages of `d453f00`, `a0ef879` and
`533b7be` and in runs/r17.rst.

One-line faults that passed every CI test are kept as cases in
`tests/cases/fault_*.txt`, each with the bench run that must fail on it;
`make check-faults` applies each to a copy of the RTL and requires the run
to fail, and `make check-faults-bad` requires a case that changes nothing
to be refused. Case `fault_piece_known` (`rtl/ioc_bank.v` line 600, the
open piece's outcome cleared on every cycle but a piece's first beat) fails
12 checks of `+test=order` (partial write hits right behind a one-beat read
miss in the same bank, lines read back; bench of `dd3dd8c`).

## What is closed and what is open

Closed:
- The specification, interface, integration notes, floorplan note and the
  review table ([doc/design_review.rst](doc/design_review.rst)).
- Both protocol models pass (`make model`, outside CI, not run again for
  the RTL of `20e019b`), and each of their five broken variants gives its
  counterexample; the counterexamples are bench tests.
- The full RTL at full size and the self-checking testbench: all 15 bench
  items pass on the RTL of `20e019b` (bench of `dd3dd8c`), coverage 99.95%
  of lines and 99.36% of branches, mutants 29 of 30 and 19 of 20; the
  one-line fault case of `tests/cases` fails its bench run (`make
  check-faults`).
- Size: 173,910 cells without buffers and ties against the corrected plan of
  175,000 (ceiling 350,000), run r18's synthesis (191,232 with them).
- The full pass to GDS from a clean clone (run r12), the ECO stage of
  threshold voltage swaps (run r12e), and a whole sign-off run that ends
  (run r12e: SIGNOFF OPEN, every miss on signoff/pending).
- The ECO that sizes and buffers now routes only the nets it changed:
  every other net is held as a special net (runs/r13e.rst; 42 nets in 7.6
  minutes at 15.5 GB on run r13, against a router that redrew every net).
- Hand-off views (`make views`): GDS, LEF, netlists, SPEF and Liberty at SS,
  TT and FF, SDC by mode, pin order and scan chains, each read back
  (`make views-read`, with a damaged case that must fail); built on run
  r18e's final database (3,289 s with the read-back; `make views-read`,
  `views-read-bad` pass).
- Macro clocks: the clock tree hook puts the 32 macro clock pins only on
  the `clk` tree (on its leaves in run r18e, on copies of leaf buffers
  since `b86b14c`) and stops if one ends on another clock; `make
  check-clocks` traces them on a database, and its damaged case, a macro
  moved to a `clk_reg` leaf, must fail (both as they must on run r18e's
  final database and on run r19c's clock tree database).

- Detailed routing of the mended RTL with no violation left, and sign-off's
  routing, DRC and LVS checks with nothing to report on it (run r18; run r13
  had 22 router violations, 631 DRC markers and 2 LVS shorts, runs r12 and
  r12e 1,747 shorts).
- A whole sign-off run of the mended RTL's layout (run r18e, 19,909 s):
  SIGNOFF OPEN, every failing group on `signoff/pending`.

Open:
- Signed off: not yet. The whole run on run r18e leaves rtl, slack,
  clocks, electrical and goals open (items below and `signoff/pending`).
  The figures of the layout rows above that name runs r12 to r16 are of
  earlier RTL.
- Miss throughput: 0.27746 bytes per cycle per entry against 0.2844
  (signoff/pending). An entry is used again every 229 to 231 cycles where
  the limit needs 225; five RTL trials reached 0.27907 at best and are kept
  as patches beside runs/miss_rounds.rst, not in the RTL. With a 220-cycle
  WriteBack B, misses that evict dirty lines carry less (specification,
  section Throughput).
- ACE R data: the interconnect must not put a beat of another ID between
  the two beats of a ReadUnique (interface, section ACE port); the bench's
  ACE model never interleaves R data.
- DRC: sign-off's deck reads 245 of the die's 1,225 windows a run (another `--seed` draws others); the other windows of run r18 have not been read.
- Clock tree: with gates split by placement (`e98eb4e`) the worst clock
  slew fell from 184.6 to 84.3 ps and the skew from 189.2 to 104.7 ps, but
  30 register clock pins are still over 60 ps at TT (run r18e). All 30 are
  on the five leaves that also drove one to three 25 fF macro clock pins
  (runs/r18.rst). The hook now gives each macro a copy of the nearest
  leaf's buffer (`b86b14c`); on run r18's placement (run r19c) that left no
  register clock pin of an ungated leaf over 60 ps at the clock tree stage,
  on the placement estimate, and setup after the stage's repair went from
  -94.16 to -89.21 ps. No routed layout has it yet.
- Setup and hold on run r18e: -33.4 ps setup at SS (27 endpoints, 0.47 ns
  in all), from bank 3's output registers into entry 8's buffer data with
  125 ps of clock skew against them, and -9.0 ps hold at FF (13 endpoints,
  most of them scan inputs fed straight from a neighbouring flop). The
  extracted wires read 67 ps worse than global routing's estimate (-145.75
  against -78.75 ps before the swaps); the ECO's swaps cannot mend hold
  (the flow loads LVT and SLVT only), and the rest needs buffers or sizing.
- Slew: 297 pins over the limit at SS on run r18e, most at the end of 105
  to 302 um of routed wire after one of the placement's repeaters
  (runs/r18f.rst). On run r18's global routing 76 of them were already over
  the limit on the estimate that the stage ended with, since its second
  routing pass moved routes after the repair, and extraction read them 0.90
  to 1.83 times the estimate (runs/r18.rst). The stage now repairs again
  after that pass at a 35% margin (`0be1e22`); on run r19c, the first
  global routing with it, the estimate ends with 28 slew violations against
  run r18's 79 and setup at -50.85 ps against -78.75 ps (runs/r19c.rst). No
  routed layout has it yet; run r19c's detailed routing can start from its
  saved global routing.
- The ECOs that add cells are not part of the flow. The resizer's
  (`make flow-eco-rerouted`) left 3 to 5 router violations between a
  changed net and a held one on M2, and its setup repair on the whole block
  has not run to its end (run r13e). The one that buffers on the extracted
  timing (`make flow-eco-fixed`, `b155c32`) placed 174 repeaters and 81
  delay cells on run r18e's routed database; routed alone in three passes
  (`3047977`, 502 nets, then 96 and 2, no violation left), it met hold
  (+3.73 ps at FF) and left 74 slew pins at SS, but its repeaters broke
  setup (-355.13 ps, 875 endpoints): one repeater on the spread enable net
  of a split clock gate drives 55 fF at 596 ps (run r18f). The router's
  memory grows from pass to pass (45.9 GB at the third, stopped by the
  kernel; the stage can start again after a pass).
- RTL comparison: 10,112 register next states, 1,048 macro inputs and
  `ace_wack` not proved on run r18e's final netlist (RTL of `20e019b`,
  whole run); the check leaves 76 merged or recoded register copies
  unpaired though `signoff help logic` says it handles them, and a real
  difference in the remaining cones is not ruled out by it. Registers of
  the same name in both netlists stay unpaired; synthesis without Yosys's
  state machine pass (run r19s, not kept) left 89 RTL registers unpaired
  and 9,842 next states unproved on its synthesized netlist.
- Two mutants survive on `20e019b` (28, the snoop bank register's load
  state, and 98, the matched write term), each changing a value that is
  never read where it differs; the reasons are argued from the code and a
  probe simulation, not proved.
- Tests that cannot see their race: the victim fill and request-after-B
  tests of `+test=races` drive traffic that met the race 2 to 12 times per
  seed and at one offset of 32 on the RTL of `6d755e0`, but nothing at the
  pins shows that the race happened, so a timing change elsewhere could
  move them off it. The same holds for the partial write hits behind a
  one-beat read miss in `+test=order`: with fault `fault_piece_known` the
  rounds at offsets 5 and 6 of the 8 swept fail (six of 32), and nothing at
  the pins shows at which offsets the read reaches the bank one cycle ahead
  of the write.
- The victim one-hot check of the specification (Errors) is reached only by
  error injection: the victim vector is built one-hot, so no fault of the
  logic itself is reported.
- Shift-mode timing in OpenSTA: with `scan_en` held at 1 every clock gate's
  test enable is set, and OpenSTA then times no gated register in shift
  mode (26,720 endpoints unconstrained in the view read-back); sign-off's
  own shift-mode reading of them has not been checked.

## Test command

    make ci

This runs `signoff run signoff/bernau_ioc.toml --only
lock,design,bench,mutants,coverage`, the four-state reset check and its
damaged case (which must fail), the one-line fault cases and a case that
changes nothing (which must fail), the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the early sign-off on the globally placed
database, the floorplan and scan check, and that check on a damaged copy,
which must fail. `.ci/run` calls it with an empty home folder. The function
checks run beside the flow checks, and the three checks of the placed design
run side by side; the target fails if any does. A run of `.ci/run` on a
clean clone of `9f55a4e` with the changes of `2c20251` passed in 29 minutes
(1,747 s) beside two flow runs; one on `9f33acb`, with nothing large beside
it, passed in 27 minutes (1,590 s). On the machine of this checkout, a clean
clone of `63ad2f7` passed in 45 minutes (2,682 s) beside a flow run of 12
threads. On the machine of runs r17 and r18, clean clones of `f255fea` and
`bce734f` passed in 25 and 24 minutes (1,499 s and 1,468 s), each beside a
flow run of 14 threads, a clean clone of `f94df91` in 23 minutes (1,378
s) beside a final stage and four sign-off runs, a clean clone of
`b155c32` in 22 minutes (1,311 s) beside the whole sign-off run of run r18e,
a clean clone of `920fdb5` in 19 minutes (1,140 s) with nothing large
beside it, and a clean clone of `0be1e22` in 18 minutes (1,069 s) beside a
global routing stage of 6 threads. A clean clone of `620630d`, with the
fault cases, passed in 24 minutes (1,430 s) with nothing large beside it
(mutants 610 s at 4 jobs). Synthesis of 190,000 cells is now the largest step.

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
| tests/cases/ | directed cases from the protocol models, the damaged inputs of the project's checks, and the one-line RTL faults of `make check-faults` |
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
| `make flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | the stages after placement, each from the saved database of the one before (`flow-eco-rerouted`: the ECO that sizes and buffers, outside the flow). Every stage after synthesis keeps a key of its inputs (RTL, constraints, flow scripts and settings, thread count) in build/flow/RUN/keys and is skipped while its result exists and the key matches, so a new checkout with the same build folder resumes after the last stage that ended |
| `make flow-drc-map` | the detailed router's violations by type, layer and 40 um tile |
| `make flow-route-probe` | global routing of the placed design, to judge a placement by its overflow |
| `make flow-check` | the floorplan and scan check on the placed design |
| `make flow-report`, `flow-image` | figures and picture of the placed design |
| `make check-scan`, `check-x`, `check-final`, `check-clocks`, `check-faults` | scan shift through every chain, four-state reset, SLVT share and utilization, macro clock roots, bench runs that must fail on the one-line faults of `tests/cases`; each has a `-bad` target that must fail |
| `make views` | the hand-off views of a finished run (GDS, LEF, Liberty, SPEF, netlists, SDC, pin order) |
| `make signoff` | every stage to GDS, the complete sign-off run, the project's own checks and the views (runs r12 and r12e ran its stages to GDS by hand) |
