=====================================================
Run f1: clock tree and global routing of run r4
=====================================================

Run f1 took the placed database of run r4 (RTL ``397a373``) through the
project's clock tree hooks (commit ``8a0d49f``, 8 threads) and into global
routing, to try the stages after placement before the RTL of run r6 was
placed.

Clock tree
----------

From the stage's log (``4_1_cts.log``)::

    Clock tree: 32 macro clock pins taken off their nets
    Clock tree: 743 ungated leaf nets
    Clock tree: mean arrival at SS, clk 466.1 ps, clk_reg 86.9 ps
    Clock tree: 16 delay buffers on clk_reg, mean arrival at SS now clk 466.1 ps, clk_reg 476.2 ps, at FF clk 311.6 ps, clk_reg 281.2 ps
    worst slack max -452.30
    worst slack min -139.09
    [INFO RSZ-0032] Inserted 27966 hold buffers.
    Took 3524 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 10 -verbose
    worst slack max -61.93
    worst slack min -119.44
    tns max -132223.23

A first try without the ``clk_reg`` delay was stopped: ``clk_reg`` reached
its registers 380 ps before ``clk``, which showed as -410 ps of hold on the
crossings. With the delay buffers the two trees are within 10 ps at SS and
31 ps at FF. The worst setup path before repair was the enable of the snoop
data's clock gates (-452 ps): a gate at the top of its branch is clocked
about 220 ps before its registers, so its enable loses that much. Repair took
setup from -452 to -61.9 ps and inserted 27,966 hold buffers (3.6% of the
area), and it stopped with 4,854 hold endpoints left, 4,199 of them on scan
inputs (``SI``), where a flop on a gated branch follows one on the ungated
tree in the chain. The repair took 59 minutes of the stage's 74, which is why
commit ``81847a3`` repairs 5% of the endpoints and skips the last-gasp pass.

Global routing
--------------

Global routing with the platform's 25% capacity reduction on every layer
overflowed. After five rounds the congestion report listed 10,858 gcells
(total overflow 27,069), 10,000 of them horizontal, between x = 120 and
360 um and y = 120 and 220 um: over the tag and data macros of banks 1 and
2, where M1 to M4 are blocked and only M6 runs horizontally. Each round took
about 3.5 minutes, and the run was stopped in round 9 of 30. Commit
``ac371f9`` gives the upper layers more capacity and bounds the rounds.

Not reached: detailed routing, the ECO stage, GDS and the sign-off run.
