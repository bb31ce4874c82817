=================================================
Run r18: the RTL of 20e019b to global routing
=================================================

Run r18 takes the RTL of ``20e019b`` (the five mended faults, with the reset
gates on the synchronizers' second flops) and the flow of ``b83de7b``,
started with ``make flow-place FLOW_RUN=r18 FLOW_CORES=14``, then
``make flow-cts`` and ``make flow-grt`` with the same thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 463
   * - floorplan
     - 225
   * - placement
     - 1,313
   * - clock tree with repair
     - 1,639
   * - global routing with repair and second route
     - 6,993

Clock tree
----------

The hook hung the 32 macro clock pins on ``clk`` leaves, and ``make
check-clocks`` on the database passes::

    Clock tree: 32 macro clock pins on the ungated clk tree
    Clock tree: 14 delay buffers on clk_reg, mean arrival at SS now clk 469.2 ps, clk_reg 465.9 ps, at FF clk 306.5 ps, clk_reg 282.2 ps

Before the repair the worst setup endpoints were again the enables of split
clock gates of the entry buffers (-409.71 ps at
``u_tracker.g_entry[10].u_buffer.u_gate.u_icg_split8/ENA``, 1,310 failing
endpoints), with 265.8 ps of setup skew between a bank register and a gate
copy's clock pin. The csr outputs of run r17 are gone from the path delay
group, whose worst slack is now +175.1 ps. The new two-error count of
``ERR_COUNT_BUS`` was the worst ``clk_reg`` path before the repair (-29.0
ps). After the repair::

        final |       5 |    1160 |      101 |      0 |    32 |    +0.0% |  -94.155 |  -205379.8 |    -3382.2 |    254 | u_bank3.in_flight\[2\]$_DFF_P_/D
    [INFO RSZ-0046] Found 7500 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11027 hold buffers.
        final |       0 |   11027 |            0 |    +2.1% |  10.000 |   0.000 | u_port3.g_order[11].word[16]$_DFF_P_/SI
    worst slack max -94.16
    worst slack min 10.00
    tns max -3371.47

For the first time the tree's hold repair ended at its margin, 10.0 ps at FF
on every endpoint, with 11,027 buffers (runs r16 and r17: -24.12 and -30.51
ps left after 15,213 and 15,599). Every scan input ended with at least 20 ps
of hold slack at FF (``scan_in[15]``: -45.4 ps, 25.3 ps after its cells).

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - run r16 (``c77b2e6``)
     - run r18 (``20e019b``)
   * - worst setup at SS
     - -96.81 ps
     - -94.16 ps
   * - TNS, failing endpoints
     - -8.77 ns, 425
     - -3.37 ns, 254
   * - worst hold at FF
     - -24.12 ps
     - +10.00 ps
   * - hold buffers
     - 15,213
     - 11,027

Checks on the clock tree database
---------------------------------

``signoff run signoff/bernau_ioc.toml --only
equiv,structure,gatesim,crossings,placement,macros,grid -D run=r18 -D
stage=4_cts --out build/signoff/r18_cts -j 3``::

    PASS  placement    4 of 4 items passed, 64 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  grid         7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  macros       11 of 11 items passed, 258 s
    PASS  crossings    4 of 4 items passed, 273 s

Crossings also passed on the floorplan's netlist (``-D stage=2_floorplan``),
where structure fails only for the scan chains that placement stitches.
``make check-scan`` on the clock tree database shifts through all 16 chains,
37,616 flops (chains of 2,494 and 2,495 flops and chain 15 of 195)::

    Scan shift: 2607 cycles simulated
    SCAN SHIFT PASSED

Global routing
--------------

``flow/global_route_stage.tcl`` on the clock tree database. Both passes
ended without overflow on any layer (second pass, after the repairs)::

    M2             2159102        871004           40.34%             0 /  0 /  0
    M3             3253039       1388193           42.67%             0 /  0 /  0
    M4             2450385        908558           37.08%             0 /  0 /  0
    M5             3011477        698992           23.21%             0 /  0 /  0
    M6             2734353        949122           34.71%             0 /  0 /  0
    M7             2667489        209654            7.86%             0 /  0 /  0
    Total         16275845       5025523           30.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3387390 um

The first pass took 29 min 50 s and the second 25 min 38 s. Between them
the repairs::

    Global routing: 1401 slew and 13 capacitance violations before repair
    [INFO RSZ-0038] Inserted 1176 buffers in 707 nets.
    [INFO RSZ-0046] Found 1601 endpoints with hold violations.
        final |       0 |    1030 |            0 |    +0.2% |  10.009 |   0.000 | u_port0.g_queue[1].word[12]$_DFF_P_/SI
    Global routing: 79 slew and 0 capacitance violations after repair
    worst slack max -78.75
    worst slack min 5.36
    tns max -5336.02

With the stage's hold margin now the tree's 10 ps (``b83de7b``), the hold
repair met 1,601 endpoints that the routed estimate had moved under the
margin and ended within half an hour with 1,030 buffers, where run r16's
stage, at 20 ps, met 30,660 and could not end. The 79 slew violations are
over the limit itself, on the estimate after the second routing pass, which
moved routes after the repair; the counts are of the estimate, before
extraction (section "Global routing's estimate at the slew misses").

.. list-table::
   :header-rows: 1

   * - global routing, after the repairs and the second route
     - run r18
   * - overflow
     - 0
   * - wire length
     - 3,387,390 um (run r16, first pass: 3,435,480 um)
   * - worst setup at SS, TNS
     - -78.75 ps, -5.34 ns
   * - worst hold at FF
     - +5.36 ps

.. image:: r18_grt.png

Detailed routing
----------------

``make flow-finish FLOW_RUN=r18 FLOW_CORES=14`` in a later session, with the
build folder and stage keys of the stages above (the keys matched, so it
resumed at detailed routing). The routing stage took 10,353 s, the router
itself 2 h 41 min, with up to 47.8 GB resident (the machine has 47 GB and 32
GB of swap; 15 GB of swap were in use during round 1). Violations after
each round::

    round    0        1       2       3      4    5    6 (guides)  7 (guides)  8 (stubborn)
    left     106,740  34,906  29,335  1,917  140  50   10          10          0
    minutes  39.6     55.0    35.4    22.0   4.4  1.4  0.7         0.5         2.5

The router ended round 8 with no violation (run r13 on the grid before:
22 left after round 15). Total wire length 2,950,151 um (M2 429,057, M3
833,000, M4 614,726, M5 419,877, M6 533,205, M7 120,283), 3,253,444 vias.

ECO
---

``flow/eco_vt.tcl`` (1,561 s) extracted the routed database and swapped
threshold voltages for setup; ``flow/eco_apply.tcl`` (281 s) applied the
swaps to the routed database. From the extracted wires, flow constraints
(test mode and scan enable free), setup at SS and hold at FF::

    ECO: routed timing before repair
    worst slack max -145.75
    worst slack min -9.03
    tns max -127647.16
    ...
    ECO: 65 cells sized up by the resizer put back in their old size
    ECO: 1270 cells swapped to another threshold voltage
    ECO: 1270 cells swapped, 0 signal nets without wires before and after
    ECO: routed timing after repair
    worst slack max -36.75
    worst slack min -9.03
    tns max -3367.87

Setup on the extracted wires is much worse than on global routing's
estimate (-145.75 against -78.75 ps, TNS -127.6 against -5.3 ns); the worst
path, ``u_bank0.post_valid`` into ``u_tracker.g_entry[1].u_buffer.data[346]``,
launches at 505.4 ps and captures at 379.9 ps and drives 49.7 fF through a
BUFx2 at 327 ps of slew. The resizer read -5.41 ps to itself at the end of
its swaps; putting back the 65 cells that it had sized up, and its global
routing estimate of the nets it touched, left -36.75 ps on the extracted
wires. After the ECO, counted on the extracted wires (scratch timing
session on ``5_route.odb`` with the ECO's SPEF)::

    setup endpoints below -30: 10, -20: 37, -10: 138, 0: 369
    hold endpoints below -8: 1, -4: 3, -2: 7, 0: 13

The worst setup endpoints are entry buffer data registers
(``u_tracker.g_entry[8].u_buffer.data[390]``, -36.75 ps) and, on
``clk_reg``, ``u_csr.error_count_bus[5]`` (-25.44 ps). The worst hold
endpoints are scan inputs fed straight from a neighbouring flop
(``u_tracker.g_wb_data[3].u_data.low[171]/SI`` from ``low[154]/QN``,
-9.03 ps: 67.5 ps of clock skew between the two) and
``u_port0.g_beat[2].data[4]`` (-6.09 ps). The swaps move setup only, and
the flow loads LVT and SLVT cells, so no swap can slow a hold path.

Final stage
-----------

``make flow-final`` (1,010 s) wrote ``6_final.odb`` and a GDS of 452 MB.
The final report counts 601,130 instances (365,630 of them fill, 37,616
flops, 38,832 repair buffers, 4,917 clock buffers, 454 clock gates) and
57,966 um2 of cells at 50% utilization. The flow's own drop analysis reads
11.5 mV (1.82%) worst on VDD and 9.06 mV (1.44%) on VSS, fed over every top
strap; sign-off's ir check is below.

.. image:: r18_routed.png

Sign-off groups on the final database
-------------------------------------

The whole sign-off run takes about six hours (run r12e: 20,999 s), more
than was left of the session after the final stage, so its groups ran as
``signoff run signoff/bernau_ioc.toml --only GROUPS -D run=r18 --out
build/signoff/NAME`` on ``6_final.odb`` and ``6_final.gds`` (routing on
``5_route.odb``, whose wires the final stage keeps), four runs side by
side::

    FAIL  lvs          7 of 8 items passed, 564 s
            fail pending/*: nothing fails under the pending row bernau_ioc:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 3582 s
            fail pending/*: nothing fails under the pending row bernau_ioc:drc: remove the row
            note: the deck ran on 245 of the die's 1225 windows; --seed draws others
            note: 180999 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  structure    7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  grid         7 of 7 items passed, 836 s
    PASS  gatesim      22 of 22 items passed, 1080 s
    PASS  placement    4 of 4 items passed, 1401 s
    PASS  macros       11 of 11 items passed, 4026 s
    FAIL  routing      6 of 7 items passed, 3618 s
            fail pending/*: nothing fails under the pending row bernau_ioc:routing: remove the row
    N/A   antenna      the kit has no antenna rules
    PASS  power        4 of 4 items passed, 3536 s
    PASS  parasitics   3 of 3 items passed, 4060 s
    PASS  corners      11 of 11 items passed, 4066 s
    OPEN  electrical   7 of 13 items passed, 4048 s
    OPEN  slack        31 of 36 items passed, 4066 s
    PASS  crossings    4 of 4 items passed, 10662 s

LVS traces the GDS's metal and vias to the cells' pins with no short or
open (runs r12 and r12e: 1,747 shorts; run r13: 2), and the routing check
finds no violation, open or short (run r13: 20 spacing violations and 2
shorts), and the DRC deck judges no marker on its 245 windows (run r13:
M7.W.2 589, M5.W.3 26, M6.S.1 16): each failed only on its own pending
row, which is now removed. The two that fail::

    fail setup/func/SS: -0.036747 ns (at least 0), u_bank3.post_quarter[1]$_DFF_P_/QN to u_tracker.g_entry[8].u_buffer.data[390]$_DFF_P_/D; 359 of 78984 endpoints miss, by 3.348 ns in all
    fail hold/func/TT: -0.001766 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/SI; 1 of 78980 endpoints miss, by 0.001766 ns in all
    fail hold/func/FF: -0.009035 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/SI; 13 of 78980 endpoints miss, by 0.03959 ns in all
    (shift: the same hold items; its setup is met)
    fail slew/func/SS: 297 pins over; worst _254371_/A 0.6337 ns (at most 0.32), place52944/A 0.6297 ns (at most 0.32)
    fail slew/func/TT: 133 pins over; worst _254371_/A 0.6076 ns (at most 0.32), place52944/A 0.6034 ns (at most 0.32)
    fail slew/func/FF: 101 pins over; worst _254371_/A 0.5949 ns (at most 0.32), place52944/A 0.5906 ns (at most 0.32)
    (shift: the same slew items)

Sign-off's setup and hold equal the ECO stage's own figures (-36.75 and
-9.03 ps). Against run r12e, the slew misses fell from 1,723 to 297 pins
at SS, and hold from 271 endpoints at FF (-37.5 ps) to 13 (-9.0 ps).

ECO on the extracted timing (run r18e)
--------------------------------------

Run r18e is a copy of run r18's results after detailed routing, taken
through the ECO stage of ``3c4a2fc`` and the final stage again
(``BERNAU_ECO_SPEF`` set to run r18's extracted SPEF, whose wires the swaps
keep; ``make flow-eco FLOW_RUN=r18e FLOW_CORES=14``, then ``make
flow-final``). The stage now repairs every violating endpoint with the
resizer's swaps, reads the extracted parasitics again, and then swaps to
SLVT the LVT cells of each missing endpoint's worst path on the extracted
timing, keeping a swap only where hold through the cell does not fall
below zero and the endpoint gains. A first form that read a path found
before earlier swaps stopped the timer with a segmentation fault, and one
that timed hold after each single swap processed about 130 endpoints in 25
minutes; the stage as committed updates the timer twice a path::

    ECO: routed timing resizer swaps, before extracted repair
    worst slack max -36.75
    worst slack min -9.03
    tns max -818.46
    ECO: extracted pass 1, 53 endpoints miss setup
    ECO: no single worst path to u_port1.slot_free[3]$_SDFF_PP1_/D (2 found), left as it is
    ECO: no single worst path to u_port3.req_addr[5]$_SDFFE_PP0P_/D (2 found), left as it is
    ECO: extracted pass 1, 61 cells swapped
    ECO: extracted pass 2, 28 endpoints miss setup
    ECO: extracted pass 2, 0 cells swapped
    ECO: 61 cells swapped on the extracted timing, 1 swaps taken back
    worst slack max -33.38
    worst slack min -9.03
    tns max -474.21
    ECO: 934 cells swapped to another threshold voltage

``flow/eco_apply.tcl`` on the routed database gave the same figures in a
process of its own (-33.38 ps, -9.03 ps, TNS -0.474 ns), so the swaps'
timing on the extracted wires holds. With every endpoint repaired, the
resizer needed 934 swaps where run r18's stage (the worst 5%) made 1,270,
and left TNS at -0.82 ns against -3.37. The 28 endpoints left are mostly
the data registers of entry 8's buffer, fed from the banks' output
registers; the second pass swapped no further cell on their worst paths
(on the worst one the capture flop was the last LVT cell with an SLVT
twin, and the first pass swapped it), and they miss by up to 33.38 ps with 125 ps of clock skew
against them (launch 505.4 ps, capture 379.9 ps behind the entry's clock
gate at SS). Two endpoints had two equal worst paths and were left out of
the pass. Hold is unchanged: no swap can slow a path.

Sign-off on run r18e's final database
-------------------------------------

``signoff run signoff/bernau_ioc.toml --only parasitics,slack,electrical
-D run=r18e -j 4`` and ``--only ir -D run=r18e -j 4``, each with its own
``--out``::

    PASS  parasitics   3 of 3 items passed, 3181 s
    OPEN  slack        31 of 36 items passed, 3184 s
    fail setup/func/SS: -0.033377 ns (at least 0), u_bank3.post_quarter[1]$_DFF_P_/QN to u_tracker.g_entry[8].u_buffer.data[390]$_DFF_P_/D; 27 of 78984 endpoints miss, by 0.4691 ns in all
    fail hold/func/FF: -0.009035 ns (at least 0), ...low[154]$_DFF_P_/QN to ...low[171]$_DFF_P_/SI; 13 of 78980 endpoints miss
    OPEN  electrical   7 of 13 items passed, 3157 s
    fail slew/func/SS: 297 pins over; worst _254371_/A 0.6337 ns (at most 0.32) (TT 132, FF 101; shift the same)
    PASS  ir           2 of 2 items passed, 1553 s
    drop/VDD: 1.7244 % (at most 3), 12.1 mV at u_bank0.u_tag0.u_ram (33.988, 134.28)
    drop/VSS: 1.6567 % (at most 3), 11.6 mV at u_bank3.u_tag1.u_ram (447.574, 134.28)
    note: static, with ideal supplies: VDD over its 111 pin shapes on M9; VSS over its 111 pin shapes on M9

The ir check measures the grid of ``e98eb4e`` and ``a847e9d``, which run
r18 carries, at the workload's power (run r18e's cells differ from run
r18's only in threshold voltage). Not finished when the session ended:
run r18's clocks and ir (in its timing run) and sdc, constrained and
exceptions (in its other run), which were still running; the whole
sign-off run on one database has not run.

Whole sign-off run on run r18e
------------------------------

``signoff run signoff/bernau_ioc.toml -D run=r18e --record --out
build/signoff/r18e_full -j 12`` (signoff 1.6d, checkout of ``a34da0d``,
whose configuration puts chain 15's port budget ahead of the other
chains'), started at 07:34 on run r18e's final database and GDS. Groups in
the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 99 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  grid         7 of 7 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  placement    4 of 4 items passed, 524 s
    PASS  mutants      2 of 2 items passed, 586 s
    PASS  gatesim      22 of 22 items passed, 690 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  power        4 of 4 items passed, 2701 s
    OPEN  rtl          3 of 6 items passed, 2707 s
        fail outputs: 1 of 1358 outputs differ from the RTL: ace_wack
        fail registers: 10112 of 37578 registers' next states differ from the RTL: u_port0.request_left, p_req_slot, u_port1.request_left, u_port2.request_...
        error macros: 1048 of 3376 macro inputs are undecided, with differences elsewhere: u_bank3.u_tag1.u_ram/wdata_in[0], ...
    OPEN  electrical   7 of 13 items passed, 4503 s
        fail slew/func/SS: 297 pins over; worst _254371_/A 0.6337 ns (at most 0.32), place52944/A 0.6297 ns (at most 0.32)
        fail slew/func/TT: 132 pins over; worst _254371_/A 0.6076 ns (at most 0.32), place52944/A 0.6034 ns (at most 0.32)
        fail slew/func/FF: 101 pins over; worst _254371_/A 0.5949 ns (at most 0.32), place52944/A 0.5906 ns (at most 0.32)
        fail slew/shift/SS: 297 pins over; worst _254371_/A 0.6337 ns (at most 0.32), place52944/A 0.6297 ns (at most 0.32)
        fail slew/shift/TT: 132 pins over; worst _254371_/A 0.6076 ns (at most 0.32), place52944/A 0.6034 ns (at most 0.32)
        fail slew/shift/FF: 101 pins over; worst _254371_/A 0.5949 ns (at most 0.32), place52944/A 0.5906 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 4525 s
    OPEN  slack        31 of 36 items passed, 4534 s
        fail setup/func/SS: -0.033377 ns (at least 0), u_bank3.post_quarter[1]$_DFF_P_/QN to u_tracker.g_entry[8].u_buffer.data[390]$_DFF_P_/D; 27 of 78984...
        fail hold/func/TT: -0.001766 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/S...
        fail hold/func/FF: -0.009035 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/S...
        fail hold/shift/TT: -0.001766 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/...
        fail hold/shift/FF: -0.009035 ns (at least 0), u_tracker.g_wb_data[3].u_data.low[154]$_DFF_P_/QN to u_tracker.g_wb_data[3].u_data.low[171]$_DFF_P_/...
    PASS  corners      11 of 11 items passed, 4534 s
    PASS  lvs          7 of 7 items passed, 4662 s
    PASS  exceptions   3 of 3 items passed, 17609 s
    PASS  constrained  19 of 19 items passed, 17611 s
    OPEN  clocks       14 of 16 items passed, 17611 s
        fail slew/func/TT: 84.309 ps (at most 60), u_bank3.bypass_walk$_SDFF_PP0_/CLK; 30 of 37616 pins over
        fail slew/shift/TT: 84.309 ps (at most 60), u_bank3.bypass_walk$_SDFF_PP0_/CLK; 30 of 37616 pins over
    PASS  sdc          21 of 21 items passed, 17614 s
    PASS  ir           2 of 2 items passed, 17976 s
    PASS  crossings    4 of 4 items passed, 18095 s
    PASS  macros       11 of 11 items passed, 18188 s
    PASS  routing      6 of 6 items passed, 19909 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
        fail miss_bytes_per_cycle_per_entry: 0.27746 (at least 0.2844)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bernau_ioc (not signed off): 23 passed; open: rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 19,909 s (5 h 32 min) and wrote its 22 figures to
``runs/signoff.csv``. Every group that fails is on the pending list, so the
verdict is OPEN. Against run r12e's whole run (frozen RTL): size, routing,
drc and lvs now pass, and rtl, slack, clocks, electrical and goals stay
open. The sdc group passes 21 of 21 with chain 15's ports under their own
0.941 ns entry of the configuration (input and output delays hold at 3
corners in both modes, and no entry binds nothing). Figures from its report: worst setup -33.4 ps (func, SS),
hold -9.0 ps (FF) and -1.8 ps (TT), +3.9 ps at SS; clock skew 104.7 ps,
port registers within 45.9 ps of the mean arrival (452.1 ps for ``clk`` at
SS), worst register clock slew 84.3 ps at TT (30 of 37,616 pins over 60
ps; run r12e: 19 pins, 184.6 ps); 160,472 timed endpoints; power 229.8 mW
on the workload (188.4 mW of it in the macros); IR drop 1.72% (12.1 mV);
DRC with no judged marker on 245 of 1,225 windows; no router violation;
2,950,151 um of wire. The RTL comparison now reads the final netlist:
10,112 of 37,578 register next states, 1,048 macro inputs and ``ace_wack``
not proved, with 76 RTL and 172 netlist registers unpaired.

Beside it ran, on other threads: the project's own checks on run r18e
(``make check-final``, ``check-clocks``, ``check-scan``, their damaged
cases, ``check-x``), ``make views FLOW_RUN=r18e`` with its read-back and
damaged case (3,289 s), the miss stream runs of runs/miss_stream (9 min
48 s), ``.ci/run`` on a clean clone of ``b155c32`` (1,311 s), and the ECO
trial of run r18f (runs/r18f.rst), whose router reached 27.5 GB resident
before it was stopped. From 08:48 to about 12:33 sign-off ran one tool at a
time:
its timing audit in functional mode (08:52 to 10:40) and in shift mode
(10:40 to 12:32), while its routing, macros, crossings and ir groups
waited; those four ran after the audits, as on run r12e, whose sdc,
constrained, exceptions and clocks groups also ended at about 17,940 s.
The project's own checks on run r18e:

* ``make check-final FLOW_RUN=r18e``: PASS, 1.58% SLVT (3,478 of 220,031
  logic cells), starting utilization 46.35%; its damaged case (108,276
  cells swapped) fails at 50.79%, as it must.
* ``make check-clocks``: PASS, every macro clock pin on the ungated ``clk``
  tree; its damaged case fails with FLW-0933.
* ``make check-scan``: PASS, 16 chains, 37,616 flops (263 s).
* ``make check-x``: PASS, 42 control outputs known and 51 data outputs
  known while valid for 400 cycles after reset.
* ``make views`` and ``views-read-bad``: every view written and read back,
  both damaged views refused.

Slow register clock edges on run r18e
-------------------------------------

A scratch timing session on run r18e's final database (``6_final.odb``,
its flow-extracted ``6_final.spef``, the TT libraries and the macros'
views, propagated clocks) finds the same 30 register clock pins over 60 ps
at TT that sign-off's clocks group counts, on five leaf nets of the ``clk``
tree, each driven by a BUFx24:

.. list-table::
   :header-rows: 1

   * - leaf net
     - loads
     - macro clock pins on it
     - capacitance (fF)
     - buffer output slew (ps)
     - register pins over 60 ps (worst, ps)
   * - clknet_leaf_282_clk_regs
     - 23
     - 3 (u_bank3 data macros 1 to 3)
     - 94.5 to 97.1
     - 53.1
     - 14 (84.3)
   * - clknet_leaf_301_clk_regs
     - 17
     - 2 (u_bank2 tag macro 1, rclk and wclk)
     - 64.3 to 66.5
     - 37.9
     - 4 (70.9)
   * - clknet_leaf_291_clk_regs
     - 18
     - 2 (u_bank3 tag macro 1)
     - 62.2 to 64.9
     - 36.7
     - 5 (76.5)
   * - clknet_leaf_293_clk_regs
     - 17
     - 2 (u_bank3 tag macro 0)
     - 63.0 to 65.5
     - 39.5
     - 5 (65.2)
   * - clknet_leaf_296_clk_regs
     - 6
     - 1 (u_bank3 data macro 0)
     - 56.3 to 58.8
     - 31.7
     - 2 (61.8)

Leaves 100 and 200, read for comparison, carry no macro and 12.9 to 18.1 fF,
with output slews of 16.2 and 16.8 ps. A macro clock pin takes 25 fF, against
0.38 to 0.49 fF for a register's: on leaf 282 the three macro pins are 75 of
its 83.6 to 86.3 fF of pin capacitance. The cause is the flow's clock tree hook, which hangs each macro clock
pin on the nearest ungated leaf: a leaf sized for its registers then drives
up to three macros as well.

Global routing's estimate at the slew misses
--------------------------------------------

A scratch timing session on run r18's global routing database
(``5_1_grt.odb``, the flow's SS and FF libraries, estimate from the global
routes, propagated clocks) reads the 297 pins that sign-off and the
flow's extraction put over the 0.32 ns limit at SS on run r18e:

* all 297 pins found, on 174 nets; the estimate counts 79 slew violations
  in the block, 76 of them among these pins;
* estimate at these pins 175.5 to 451.1 ps (median 279.8 ps): 239 over
  240 ps, the target of the stage's 25% margin, 148 over 280 ps;
* extracted slew 0.90 to 1.83 times the estimate (median 1.28); 58 of the
  pins were under 240 ps on the estimate, 22 under 224 ps, 10 under 208 ps
  and 5 under 192 ps.

Two causes follow. The stage repairs between its first and second routing
passes, and the second pass moves routes, so that pins over the limit
remain on the estimate the stage ends with; and extraction reads these
pins about a quarter above the estimate, more than the 25% margin covers
for the slowest. The stage now repairs again after its second pass, with
a third pass when that repair adds cells, and its margin is 35%, under
which 10 of the 297 pins lay (run r19c).
