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
those under the limit's 25% margin that the repair left; the counts are of
the estimate, before extraction.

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

Not run
-------

Detailed routing, the ECO and the final stage, and sign-off on a routed
database. Detailed routing took about four hours on run r13, more than was
left of the session, and a stopped route cannot be resumed. Setup at -78.75
ps with 5.3 ns of TNS is not yet near met, and the split clock gates'
enables are the paths that the repair buffers. ``make flow-finish
FLOW_RUN=r18 FLOW_CORES=14`` resumes at detailed routing while the build
folder and the stage keys stand.
