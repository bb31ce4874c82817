======================================================
Run r17: the mended RTL to the clock tree, and a gate
======================================================

Run r17 takes the RTL of ``9ae9188`` (five faults mended, below) with the
flow of ``b83de7b`` (macro clocks only on ``clk`` leaves, hold repair at
global routing to the tree's 10 ps margin), started with ``make flow-place
FLOW_RUN=r17 FLOW_CORES=14`` and ``make flow-cts``. It stopped after the
clock tree, because the tree's repair showed a fault of the reset gates that
the RTL of ``20e019b`` mends; run r18 takes that RTL from synthesis.

The RTL faults
--------------

Each fault has a bench test that fails on the RTL of ``6d755e0`` and passes
on ``9ae9188``. The failing lines, from ``signoff run --only design,bench``
on a copy of the tree with the old ``rtl/``:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on ``6d755e0``
   * - a fill written over a dirty victim before its read-out
     - ``+test=races`` (victim fill)
     - 45 checks, first ``WriteBack: address 0001472080 byte 0 reads 74``
   * - an ownership request never issued after a WriteBack's B
     - ``+test=races`` (request after B)
     - ``transfer ... not complete after 1000 cycles`` (22 of 32 reads
       answered)
   * - two bus errors of one cycle counted as one
     - ``+test=races`` (errors together)
     - ``ERR_COUNT_BUS rose by 4 over 8 interconnect error answers``
   * - a snoop 0 or 1 cycle after RACK answered 00000 while the block kept
       the line
     - ``+test=snoop``
     - 36 checks, 10 of 20 snoops answered 00000
   * - transfers taken at the edge at which a reset acts, outputs low one
       edge late
     - ``+test=reset_core``, ``+test=reset_reg``
     - 28 checks in reset_core; reset_reg ends on its watchdog with the
       register read and write after a one-edge pulse never answered

On ``9ae9188``: bench 15 of 15, coverage 99.95% of lines and 99.36% of
branches, mutants 29 of 30 and 19 of 20 (survivors 28 and 98, as before),
``make check-x`` and ``check-x-bad`` pass.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 490
   * - floorplan
     - 182
   * - placement
     - 1,378
   * - clock tree with repair
     - 1,673

The machine of this run took about half the time of run r16's (synthesis
490 s against 881 s). Synthesis gave 195,257 instances, 177,420 without
buffers and ties, 37,616 registers (``signoff --only size``, 1 of 1 pass).

The hook hung all 32 macro clock pins on ``clk`` leaves and its new check
passed::

    Clock tree: 173 clock gates, 280 copies added for groups of at most about 64 registers
    Clock tree: 748 ungated leaf nets
    Clock tree: 32 macro clock pins on the ungated clk tree
    Clock tree: 15 delay buffers on clk_reg, mean arrival at SS now clk 494.1 ps, clk_reg 485.4 ps, at FF clk 320.2 ps, clk_reg 292.8 ps

``make check-clocks`` on the clock tree database passes, and
``check-clocks-bad``, which moves ``u_bank0.u_data0.u_ram/clk`` to
``clknet_4_0__leaf_clk_reg``, fails as it must::

    [ERROR FLW-0933] u_bank0.u_data0.u_ram/clk is clocked from 'clk_reg', not clk

The repair after the tree::

    worst slack max -521.74
    worst slack min -74.61
        final |       3 |    1115 |       69 |      2 |    15 |    +0.0% | -179.102 |  -208003.7 |    -1279.8 |     56 | csr_bvalid
    [INFO RSZ-0046] Found 7831 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15599 hold buffers.
        final |       0 |   15599 |            0 |    +2.0% | -30.514 | -539.952 | u_port1.r_skid_data[125]$_DFF_P_/SI
    worst slack max -179.10
    tns max -1313.57

Every scan input ended with at least 20 ps of hold slack at FF after its
delay cells (``scan_in[9]``: -57.5 ps, 21.2 ps after 8 cells).

The reset gates
---------------

The worst endpoints after the repair are the five ``csr_*`` ready and valid
outputs, in the path delay group, with a required time of -4 ps::

    csr_awready (output)                   -4.00  196.84 -200.84 (VIOLATED)
    csr_bvalid (output)                    -4.00  194.07 -198.07 (VIOLATED)

The flow reads the constraints with ``test_mode`` free. The gate of
``9ae9188`` took the domain's reset after the test-mode bypass mux, so a
path ran from the ``rst_reg_n`` pin to each output, bounded by the reset's
maximum delay of one ``clk`` period (1.176 ns) against the port's output
budget of 1.18 ns. Sign-off's shift mode holds ``test_mode`` at 1 and would
time the same path, and ``rst_n`` to the NoC and ACE outputs alike. The gates
of ``20e019b`` take the synchronizer's second flop alone, a register, which
is the functional reset unchanged; in ``test_mode`` the outputs are gated from
F2 while the registers behind them are cleared from F1 (integration notes,
Resets). Bench 15 of 15 on ``20e019b``.

Without these five endpoints the repair left 51 failing endpoints, against
425 after run r16's tree (-96.81 ps, TNS -8.77 ns). The slack of the ``clk``
group alone was not reported from this database.

.. image:: r17_cts.png

Not run
-------

Global routing and everything after it, and sign-off on this database.
