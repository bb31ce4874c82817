========================================================
Run r16: the R beat fix, from synthesis on a new machine
========================================================

Run r16 takes the RTL of ``c77b2e6`` with the flow of ``e74311b`` (density
0.50, clock gates split by placement, delay cells at the scan inputs, grid
stacks out of the data macros' pin edges, macro grid stacks four cuts wide,
repairs at global routing outside the router's incremental mode), started
with ``make flow-finish FLOW_RUN=r16 FLOW_CORES=14``. It replaces run r15,
whose results were lost with the machine of the session that made them.

Why the RTL changed
-------------------

While the interface document was brought to the RTL of ``9403288``, its
reading showed that a read entry counted as filled from its first R beat, and
that the port reads a beat two cycles after it asks. The second R beat, and
the error taken from it, therefore had to arrive within one cycle of the
first. ACE lets the interconnect leave idle cycles between beats, and the
bench's ACE model never did. A copy of the model that leaves two idle cycles
made the random test fail 144 checks (reads of the second half returning
old data) and the errors test return OKAY where SLVERR was due.

``c77b2e6`` shows a read entry filled to its port from the cycle its last R
beat is taken (``entry_last_beat``), which with back-to-back beats is the
cycle the old rule gave too, and fails the line on an error in either beat
(``entry_beat_error``). The bench's ACE model now leaves 1 to 4 idle cycles
between the beats of 20% or 40% of bursts in the random test and 50% in the
errors test, and signals an error on the first beat only for the even seed
of the random test.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench (``signoff run --only bench``)
   * - ``9403288``, new bench
     - random seed 1: 57 checks fail; seed 2: 74; errors test fails
   * - gap fix alone, new bench
     - random seed 2: 160 checks fail (``rresp`` 0 where 2 was due)
   * - ``c77b2e6``
     - 14 of 14 pass; 3.31 bytes per cycle of misses at 12 entries, hit
       latency 6 cycles in every bank, 16 bytes per port cycle, 2 cycles a
       fill

Coverage and mutants on ``c77b2e6`` (``--only lock,coverage,mutants``):
99.95% of lines, 99.35% of branches, mutants 29 of 30 and 19 of 20. The
survivors are 28 (the snoop bank register loaded in another state) and 98
(the matched write term), both listed in the README. The interconnect must
still not put a beat of another ID between the two beats of a ReadUnique,
because a write filled through the staging line holds the R channel until
its line is filled; the interface and integration notes say so.

Times
-----

The new machine's steps took 2.4 to 2.8 times as long as the earlier
machine's for the same work (synthesis 881 s against 356 s, placement
3,354 s against 1,185 s for run r15 in the earlier session), at 2.0 GHz with
no time stolen by the host.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 881
   * - floorplan
     - 482
   * - placement
     - 3,354
   * - clock tree with repair
     - 2,039

Synthesis gave 193,660 instances, 176,190 without buffers and ties (size
check passes against 350,000; run r15: 173,918).

Clock tree
----------

``flow/clock_tree.tcl`` took the 32 macro clock pins off their nets, split
the 173 clock gates into 453 (280 copies, at most about 64 registers each)
and hung the macros on the nearest ungated leaves afterwards. The flow's
lines::

    Clock tree: mean arrival at SS, clk 462.7 ps, clk_reg 120.9 ps
    Clock tree: 14 delay buffers on clk_reg, mean arrival at SS now clk 462.7 ps, clk_reg 461.7 ps, at FF clk 303.2 ps, clk_reg 278.0 ps
    worst slack max -485.19
    worst slack min -70.06
    [INFO RSZ-0046] Found 8483 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15213 hold buffers.
        final |       0 |    2026 |       44 |      0 |     4 |    +0.0% |  -96.806 |  -206790.4 |    -8765.7 |    425 | u_tracker.u_staging.u_gate_low.u_icg_split3/ENA
        final |       0 |   15213 |            0 |    +2.0% | -24.122 | -206.603 | u_tracker.entry_line[11][23]$_DFFE_PP_/SI

Every scan input ends with at least 20.0 ps of hold slack at FF after its
delay cells (scan_in[6] needed seven, from -45.3 ps). Against run r15's
clock tree in the first session (the RTL of ``9403288``, the same flow):

.. list-table::
   :header-rows: 1

   * - figure
     - run r15 (first session)
     - run r16
   * - setup at SS after repair
     - -107.75 ps, TNS -1.10 ns
     - -96.81 ps, TNS -8.77 ns (425 endpoints)
   * - hold at FF after repair
     - -24.04 ps
     - -24.12 ps
   * - hold buffers
     - 8,497
     - 15,213 (8,483 endpoints)

The worst setup endpoint is the enable of a clock gate copy of the staging
line, the kind of path that splitting the gates adds (runs/r14.rst). The
hold buffers nearly doubled against run r15 for the same flow. The RTL
change adds two registers per entry and nothing on the port paths where
hold repair starts (``u_port3.write_burst_address``, -70.06 ps before
repair), and the tools of this machine are not known to be those of the
first session, so the cause is not found.

Sign-off on the clock tree database
-----------------------------------

``signoff run signoff/bernau_ioc.toml --only
equiv,structure,gatesim,crossings -D run=r16 -D stage=4_cts --out
build/signoff/r16_cts -j 3`` (signoff 1.6d), on the scan-stitched netlist
after the tree and its repair::

    PASS  structure    7 of 7 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  crossings    4 of 4 items passed, 258 s
    PASS  gatesim      20 of 20 items passed, 1512 s

On the synthesized netlist (``-D stage=1_synth``), gatesim passes 20 of 20
and the rtl group fails as signoff/pending gives (10,144 register next
states, 1,048 macro inputs and ``ace_wack`` not proved, 3,926 s).

``make check-scan FLOW_RUN=r16 SCAN_ODB=.../4_cts.odb`` (537 s) shifts a
pattern through all 16 chains of the clock tree database: 37,612 scan
flops, chains 0 to 14 of 2,494 or 2,495 flops and chain 15 of 195, as the
stitching printed::

    Scan shift: 2607 cycles simulated
    SCAN SHIFT PASSED

Global routing
--------------

``flow/global_route_stage.tcl`` on the clock tree database, 14 threads,
from 00:04. The first pass left no overflow::

    M2             2158917        872653           40.42%             0 /  0 /  0
    M3             3253039       1405285           43.20%             0 /  0 /  0
    M4             2450385        922595           37.65%             0 /  0 /  0
    M5             3011477        706848           23.47%             0 /  0 /  0
    M6             2734353        962022           35.18%             0 /  0 /  0
    M7             2667489        232143            8.70%             0 /  0 /  0
    Total         16275660       5101546           31.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3435480 um
    Global routing: 1474 slew and 16 capacitance violations before repair

The slew repair then ran to its end (792 slew violations at its 25% margin,
1,202 buffers in 711 nets, 158 cells resized, about 45 minutes). The hold
repair at the stage's 20 ps margin found 30,660 endpoints under the margin,
against 1,454 on run r13's global routing. It brought the worst hold slack
from -24.19 ps (``u_port2.s_bvalid``) to +10.3 ps within its first 570
iterations and 513 buffers, and then worked through endpoints between 10
and 20 ps at about 30 iterations a minute (1,960 iterations and 736 buffers
after 80 minutes). At that rate the repair could not end before the end of
the session, so the stage was stopped at 02:43, before the second global
route; no ``5_1_grt.odb`` was written.

The margin was set for run r13, whose clock tree repair left few endpoints
between 10 and 20 ps. Here the tree's repair works to 10 ps (``-hold_margin
10``) and the stage to 20, so every endpoint that the tree's repair left
between the two margins is repaired again, one at a time. Either margin
should give way to the other in the next run: the stage's 20 ps (the
estimate's error at global routing) is the reason for the margin, so the
tree's repair should aim at 20 ps too. That repair inserted its 15,213
buffers in 868 s, far faster per endpoint than the stage's repair on the
routed estimate; why the two differ so much was not looked into.

A second group run on the clock tree database (``--only
placement,macros,grid,sdc,constrained,exceptions -D stage=4_cts --out
build/signoff/r16_cts2 -j 12``)::

    PASS  placement    4 of 4 items passed, 76 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  macros       11 of 11 items passed, 366 s

The grid group passes with the stacks taken out of the data macros' pin
edges and the macro stacks four cuts wide. The sdc, constrained and
exceptions groups could not run on this database ("extraction found no
routed net"): they need a routed one, so they are not judged here.

Views of the clock tree database
--------------------------------

``make views views-read-bad FLOW_RUN=r16 VIEWS_STAGE=4_cts VIEWS_CORES=8``
(1,982 s until it stopped) wrote every view from the clock tree database
with placement parasitics, as a trial of the scripts on the RTL of
``c77b2e6``: Liberty models at SS, TT and FF, the SDC of both modes (5,902
of 5,904 port delays with a reference register), the abstract, the netlists,
the pin order and the scan chains (37,612 of 37,612 scan flops in 16
chains). The read-back passed for the netlist (220,124 cells, 24 macros,
453 clock gates, no flop without scan), the abstract (2,812 south pins in
the pin order, none out of place or layer; supply pins on M9) and the three
models (2,957 of 2,957 bits, one instance linked). It then stopped, as it
must, at the functional constraints, which are read with the SS SPEF that
an unrouted database does not have::

    Error: views_read_timing.tcl, 233 could not read "/work/main/build/flow/r16/views/bernau_ioc_ss.spef": no such file or directory

Worst setup slack of each bank on this database, SS, propagated clocks
(``views/bank_slack_ss.txt``): into banks 0 to 3 -82.7, -54.5, -78.3 and
-80.2 ps, out of them -66.2, -56.8, -78.3 and -55.7 ps.
