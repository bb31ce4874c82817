==========
Flow runs
==========

Each row is one run of the flow, with the RTL of the commit given. A run
starts from synthesis unless its record names the database it continues.
Times are setup at the SS corner and hold at the FF corner, from the flow's
constraints (``constraints/``), with placement parasitics; they are taken
with ideal clocks up to placement and with the built tree after it. Overflow
is the global placer's density overflow, or the count of overflowing gcells
where the row says global routing. The records beside this file give the
cause and the fix of each run that decided something.

The RTL was frozen at commit ``2be0834``. Run r9 is the first run of the
frozen RTL; the runs before it place earlier RTL. The freeze was reopened
first at ``9403288``, for three reasons: the miss throughput goal (0.2725
to 0.2758 bytes per cycle per entry, runs/throughput.rst), the fill bus
select path that was run r12e's worst setup path (select registers copied
for each 32-bit slice of the bus), and forms that sign-off's RTL comparison
can pair (PLRU tree as one packed vector, one register for each merged
copy). Bench, coverage and mutants passed on it. Run r15 is the first run
of that RTL. The freeze was reopened a second time, at ``c77b2e6``, for a
fault: a read entry showed itself filled to its port from its first R beat,
so that idle cycles between the two R beats of a ReadUnique gave old data in
the second half of the line and could answer an error with OKAY (README,
section RTL freeze). Run r16 is the first run of that RTL. The freeze was
reopened a third time, at ``9ae9188``, for five faults (README, section RTL
freeze), and its reset gates were changed at ``20e019b`` after run r17's
clock tree; run r18 is the first run of that RTL.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - entries
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells (synthesis / placed)
     - cell area (um2)
     - record
   * - r1
     - a5c7c95
     - 16
     - placement with setup and hold repair
     - -77.9
     - -33.6
     - met
     - 0.181
     - not run
     - 266,328 / 290,455
     - 38,800
     - r1.rst
   * - r2
     - 858531a
     - 12
     - detailed placement, before repair
     - -1,155
     - -5,644
     - -11.5
     - 0.194
     - not run
     - 176,904 / 226,172
     - 32,373
     - r2.rst
   * - r4
     - 397a373
     - 12
     - detailed placement, before repair
     - -175.1
     - -288.9
     - -12.8
     - 0.0998
     - not run
     - 191,545 / 197,089
     - 29,756
     - r4.rst
   * - r6
     - 9d29e86
     - 12
     - detailed placement before repair; clock tree with repair; global
       routing stopped in overflow
     - -52.9 placed, -6.3 after the tree
     - -0.13 placed, -0.19 after the tree
     - -11.5 placed, -113.7 after the tree
     - 0.0986 (placement); 10,872 gcells (global routing, round 10)
     - not run
     - 190,581 / 193,268 placed
     - 29,346 placed
     - r6.rst
   * - f1
     - 397a373
     - 12
     - clock tree with repair; global routing stopped in overflow
     - -61.9
     - -132.2
     - -119.4
     - 10,858 gcells (global routing, round 5)
     - not run
     - 191,545 / 231,499
     - 33,854
     - f1.rst
   * - r7
     - 9d29e86
     - 12
     - detailed placement with the routability loop; clock tree with repair;
       global routing running
     - -243.1 placed, -86.0 after the tree
     - -5.78 placed, -1.20 after the tree
     - -162.2 after the tree
     - 0.0985 (placement); route probe 315 overflows; 3,412 gcells (global
       routing, round 10), 105 after 25 rounds, 59 after 40
     - not run
     - 190,581 / 195,707 placed
     - 29,630 placed
     - r7.rst
   * - r8
     - ff014bb
     - 12
     - detailed placement before repair; clock tree with repair; global
       routing stopped in overflow
     - -109.0 placed, -29.2 after the tree
     - -7.15 placed, -1.08 after the tree
     - -8.7 placed, -78.5 after the tree
     - 0.0988 (placement); route probe 184 overflows; 7,000 gcells (global
       routing, round 5), 1,604 (round 10), 55 after three sets of rounds
       (stopped)
     - not run
     - 190,790 / 196,035 placed, 217,199 after the tree
     - 29,622 placed, 32,759 after the tree
     - r8.rst
   * - r9
     - 2be0834
     - 12
     - detailed placement before repair; route probe; clock tree with
       repair; global routing; detailed routing (two rounds); final
       stage and GDS; sign-off run cut off in its timing group
     - -82.6 placed, -11.6 after the tree, -563.0 on the global routing
       estimate, -842.0 extracted after detailed routing
     - -0.85 placed, -0.39 after the tree, -1,338 on the global routing
       estimate, -2,929 extracted
     - -2.3 placed, -47.6 after the tree, -108.3 on the global routing
       estimate, -89.0 extracted
     - 0.099 (placement); route probe 203 overflows; 1,220 gcells (global
       routing, round 5), 123 (round 10), 92 overflows after 15 rounds
     - 242,992 after round 0 of detailed routing, 81,137 after round 1
     - 191,630 / 196,591 placed
     - 29,669 placed
     - r9.rst
   * - r10
     - 2be0834
     - 12
     - clock tree with repair; global routing; detailed routing (two
       rounds); cut off in the ECO stage when its machine was replaced
     - -142.7 after the tree before repair, -8.72 after repair, -22.4 on
       the global routing estimate
     - -0.10 after the tree, -1.58 on the global routing estimate
     - -95.1 after the tree before repair, -33.6 after repair, -27.3 on
       the global routing estimate
     - 0 overflows after 15 rounds (global routing)
     - 153,316 after round 0, 48,119 after round 1
     - 191,655 synthesis instances
     - 32,686 placed
     - r10.rst
   * - r11
     - 2be0834
     - 12
     - run r10's stages again, with the same figures through detailed
       routing; ECO stage stopped in its router; final stage and GDS from
       the routed database; sign-off run through its slack group
     - as r10 up to global routing; -177.7 extracted (ECO stage and
       sign-off, SS)
     - as r10; -114.6 extracted before the ECO's repair (sign-off: 3,763
       endpoints, -114.4)
     - as r10; -48.8 at SS and -40.2 at FF in sign-off
     - 0 overflows after 15 rounds (global routing)
     - 153,316 after round 0, 48,119 after round 1; sign-off DRC 21 of 24
       rules fail, LVS 1,649 shorts
     - 191,655 synthesis instances / 217,785 logic cells final
     - 32,723 final
     - r11.rst
   * - r12
     - 2be0834
     - 12
     - synthesis keeps flop names; every stage to GDS from the routed
       database; ECO stage on a copy afterwards; sign-off run with its last
       groups run beside it
     - -27.66 after the tree; -35.65 at global routing; -153.8 extracted
       (sign-off, SS)
     - -0.84 after the tree; -2.70 at global routing; sign-off: 5,799
       endpoints, -213.7
     - -82.92 at FF after the tree; -30.82 at global routing; -34.5 at SS
       and -39.1 at FF in sign-off
     - 0 overflows after 15 rounds (global routing)
     - 159,039 after round 0, 50,598 after round 1; sign-off DRC 21 of 24
       rules fail, LVS 1,747 shorts
     - 190,532 synthesis instances / 219,661 logic cells final
     - 32,896 final
     - r12.rst
   * - r12e
     - 2be0834
     - 12
     - run r12's routed database through the ECO stage (threshold voltage
       swaps, 1,490 cells; no wire changed), the final stage and GDS; whole
       sign-off run, ended: SIGNOFF OPEN
     - -153.77 extracted before the ECO, -31.98 after it
     - -213.6 before the ECO, -2.43 after it
     - -45.54 on the ECO's extraction (both corners on one set of rules),
       not repaired by the ECO
     - as r12
     - as r12 (same wires)
     - 219,661 logic cells final, 3,504 of them SLVT
     - 32,896 final
     - r12e.rst
   * - r13
     - 2be0834
     - 12
     - the grid's VIA56 in every rail stack; clock tree with repair;
       global routing (4 threads); detailed routing, rounds 0 to 15 (12
       threads); final stage started, not recorded
     - -130.55 after the tree before repair, -26.23 after repair, -39.93
       at global routing
     - -0.66 after the tree; -2.30 at global routing
     - -106.59 at FF after the tree before repair, -32.55 after repair
       (18,367 hold buffers); -28.41 at global routing
     - 0 overflows after 15 rounds (global routing)
     - 136,813 after round 0, 38,635 after round 1, 22 after round 15
       (M6 and M5, signals against the grid in bank 2); sign-off not run
     - 190,532 synthesis instances
     - not measured
     - r13.rst
   * - r13 (sign-off)
     - 2be0834
     - 12
     - sign-off's lock, size, routing, drc and lvs groups on run r13's GDS
     - as r13
     - as r13
     - as r13
     - as r13
     - routing: 20 spacing violations and 2 shorts at the data macros' pin
       edges; DRC: M7.W.2 589, M5.W.3 26, M6.S.1 16 (245 of 1,225
       windows); LVS: 2 shorts
     - size check 173,537 of 350,000
     - not measured
     - r14.rst (section Grid at the pin edges)
   * - r14
     - 2be0834
     - 12
     - placement at density 0.44, clock gates split by placement, scan
       input delay cells, grid stacks out of the pin edges; clock tree with
       repair; global routing stopped in the slew repair (GRT-0183), run
       again with the repairs outside incremental mode
     - -498.41 after the tree before repair (the gate copies' enables),
       -59.10 after repair; -130.81 in a separate analysis of the CTS
       database (run r13's: -76.52)
     - -8.46 after the tree; -73.5 in the separate analysis (run r13's:
       -5.9)
     - -84.33 at FF after the tree before repair, -14.55 after repair
       (8,672 hold buffers)
     - 0 overflows after 15 rounds (global routing, first pass)
     - not routed in detail
     - 190,532 synthesis instances
     - not measured
     - r14.rst
   * - r15
     - 9403288
     - 12
     - the reopened RTL with the flow of e74311b (density 0.50, split
       gates, scan delay cells, pin edge stacks out, macro stacks four cuts
       wide); clock tree with repair in a first session, whose results
       were lost with its machine; run again on a new machine from
       synthesis and stopped in placement when the R beat fault was found
     - -107.75 after the tree with repair (first session; -578.69 before
       repair)
     - -1.10 after the tree with repair (first session)
     - -24.04 at FF after the tree with repair, 8,497 hold buffers (first
       session)
     - not reached
     - not routed
     - 190,990 synthesis instances (191,018 on the new machine), size
       check 173,918 of 350,000
     - not measured
     - no record (this row)
   * - r16
     - c77b2e6
     - 12
     - the RTL with the R beat fix, with the flow of e74311b and the stage
       keys; synthesis 881 s, floorplan 482 s, placement 3,354 s on 14
       threads of a new machine, whose steps took 2.4 to 2.8 times those
       of the earlier machine; clock tree with repair 2,039 s; global
       routing stopped in its hold repair (30,660 endpoints under its 20
       ps margin) before the second route, at the end of the session
     - -153.2 placed; -96.81 after the tree with repair
     - -8.98 placed; -8.77 after the tree with repair
     - -24.12 at FF after the tree with repair (15,213 hold buffers)
     - 0 (global routing, first pass)
     - not routed
     - 193,660 synthesis instances, size check 176,190 of 350,000
     - not measured
     - r16.rst
   * - r17
     - 9ae9188
     - 12
     - the RTL of five mended faults, with the flow of b83de7b; synthesis
       490 s, floorplan 182 s, placement 1,378 s, clock tree with repair
       1,673 s on 14 threads; stopped after the tree, whose worst endpoints
       were reset-gated csr outputs timed from the reset pin (mended in
       20e019b)
     - -179.10 after the tree with repair (csr outputs, path delay group)
     - -1.31 after the tree with repair (56 endpoints, five of them the csr
       outputs)
     - -30.51 at FF after the tree with repair (15,599 hold buffers)
     - not routed
     - not routed
     - 195,257 synthesis instances, size check 177,420 of 350,000
     - not measured
     - r17.rst
   * - r18
     - 20e019b
     - 12
     - the RTL of five mended faults with the reset gates on the
       synchronizers' second flops, flow of b83de7b; synthesis 463 s,
       floorplan 225 s, placement 1,313 s, clock tree with repair 1,639 s,
       global routing with repairs 6,993 s, detailed routing 10,353 s (no
       violation left), ECO 1,842 s, final 1,010 s, on 14 threads; GDS;
       sign-off groups by --only: routing, drc, lvs clean, slack and
       electrical open. Run r18e, its routed database through the ECO of
       3c4a2fc and the final stage again: whole sign-off run SIGNOFF OPEN
       (23 groups pass; rtl, slack, clocks, electrical, goals on the
       pending list)
     - -94.16 after the tree with repair; -78.75 at global routing;
       -145.75 extracted before the ECO, -36.75 after it (sign-off the same)
     - -3.37 after the tree (254 endpoints); -5.34 at global routing;
       -3.37 after the ECO (359 endpoints)
     - +10.00 at FF after the tree (11,027 hold buffers); +5.36 at global
       routing (1,030 more); -9.03 extracted (13 endpoints)
     - 0 (global routing, both passes)
     - router 0; sign-off drc and lvs clean (245 of 1,225 windows)
     - 191,232 synthesis instances, size check 173,910 of 350,000; 601,130
       final instances with 365,630 fill
     - 57,966 (final, 50% utilization)
     - r18.rst
   * - r18f
     - 20e019b
     - 12
     - trial of the buffering ECO (flow/eco_fix.tcl, flow/eco_route.tcl)
       on run r18e's routed database: 174 repeaters on the nets over the
       slew limit and 81 delay cells at hold endpoints placed (311 s);
       routed alone in three passes (502 nets, then 96 and 2 in the
       violations left) with no violation left
     - -33.38 extracted before the edits (run r18e); -355.13 extracted
       after them (875 endpoints)
     - -0.47 before the edits; -83.49 after
     - -9.03 at FF before the edits; +3.73 after
     - not globally routed again
     - router 0 after pass 3; 74 pins over the slew limit at SS (297
       before)
     - 255 cells added to run r18e's
     - not measured
     - r18f.rst
   * - r19s
     - 20e019b
     - 12
     - synthesis only, with Yosys's fsm pass left out (trial, not kept):
       sign-off's RTL comparison on its netlist left 89 RTL registers
       unpaired and 9,842 next states not proved, against 79 and 10,124
       on run r18's synthesized netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 37,622 flip-flops, 50,105.7 um2 at synthesis
     - not placed
     - r19s.rst
   * - r19c
     - 20e019b
     - 12
     - run r18's placement through the clock tree with each macro on a
       copy of a leaf buffer (``b86b14c``), then global routing with the
       second repair at a 35% margin (``0be1e22``); run r19b, the clock tree
       stage before the change, is its control
     - -89.21 after the tree with repair (run r19b: -94.16); -50.85 at
       global routing (run r18: -78.75)
     - -2.99 after the tree (run r19b: -3.37); -3.00 at global routing
       (run r18: -5.34)
     - +10.00 at FF after the tree; +5.60 at global routing
     - 0 (global routing, third pass); 28 slew violations on the estimate
       (run r18: 79)
     - not routed
     - 233,300 instances after the tree (run r19b: 233,294)
     - not measured
     - r19c.rst
