=====================================
Run r8: the first pass to GDS
=====================================

Run r8 is ``make signoff`` by stages in a clean clone: synthesis and
floorplan at commit ``b06d784``, placement at ``c9308df``, and the later
stages at the commits named in their sections. The RTL is that of commit
``ff014bb`` throughout, and the flow ran on 12 threads. It brings two
changes from the records of runs r6 and r7:

* The tag macros stand 8.64 um under the data macros instead of 2.16 um, so
  that a corridor of 24 rows keeps M2 and M4 open across each bank above
  them (``flow/macros.tcl``). In run r7 the buses to banks 0 and 3 crossed
  the tags of banks 1 and 2 on M6 alone, and global routing overflowed there.
* Each scan slice is stitched by clock branch (``flow/scan_stitch.tcl``):
  the flops of one clock gate, or of the ungated tree, follow each other, so
  a shift path joins two branches only where one ends. Runs r6 and r7 snaked
  whole slices and needed 23,000 to 27,000 hold buffers, most of them on scan
  inputs.

.. image:: r8_placed.png
   :width: 600

Placement
---------

From the logs and the placed report (SS, ideal clocks, placement
parasitics)::

    [INFO GPL-1012] Total routability artificial inflation: 4309.29 (+13.93%)
    [INFO GPL-1014] Final placement area: 36893.75 (+19.24%)
    Scan: 788 runs of one clock branch in 16 chains
    cells 196035 (flops 37357, buffers 22342), SLVT 0.1%
    cell area 29622 um2, macros 24344 um2, core 114970 um2, utilization 46.9%
    worst slack max -109.04
    worst slack min -8.70
    tns max -7148.51

Synthesis took 19 minutes, the floorplan 9 and placement 57 (global
placement with the routability loop ended at an overflow of 0.0988). The
worst placed path is still from ``u_bank3.init_active`` to
``u_bank3.in_flight`` (-109 ps, 28 cells). Commit ``ff014bb`` took
``init_active`` out of the port's turn, but it still enters the select
chain through ``take_now``, the idle bank's direct command take, whose
``~init_active`` term reaches the set multiplexer of the in-flight compare
through two buffers of high fanout (140 ps). The next group is the bank's
response register to the ports' ``s_rdata`` registers (-85 ps).

The route probe (global routing of the placed design without the clock
nets, five rounds) ended at 184 overflows against 315 for run r7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2164874        881413           40.71%             2 /  0 / 11
    M3             2191254       1152800           52.61%             0 /  2 / 21
    M4             2433348        961921           39.53%             2 /  0 / 29
    M5             2110449        879245           41.66%             0 /  1 /  1
    M6             2677538        932931           34.84%             2 /  0 / 122
    M7             1860724        280067           15.05%             0 /  0 /  0
    Total         13438187       5088377           37.87%             6 /  3 / 184

The overflow left is one track per gcell, on M6 over the data macros of
banks 1 and 2 (x from 120 to 360 um, y from 120 to 240 um), where the read
data of a bank's two pairs of data macros crosses its inner macros.

Clock tree
----------

The clock tree stage (commit ``a36eedb``, 69 minutes, 46 of them in the
repair) gave::

    Clock tree: mean arrival at SS, clk 481.5 ps, clk_reg 81.2 ps
    Clock tree: 17 delay buffers on clk_reg, mean arrival at SS now clk 481.5 ps, clk_reg 492.2 ps, at FF clk 323.8 ps, clk_reg 290.4 ps
    worst slack max -173.22
    worst slack min -88.15
    [INFO RSZ-0099] Repairing 72 out of 1453 (5.00%) violating endpoints...
    [INFO RSZ-0051] Resized 1250 instances: 67 up, 0 up match, 0 down, 1183 VT
    [INFO RSZ-0046] Found 10020 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6581 hold buffers.
    worst slack max -29.18
    worst slack min -78.55
    tns max -1083.71

.. list-table::
   :header-rows: 1

   * - after the clock tree and its repair
     - run r7
     - run r8
   * - endpoints with hold violations before repair
     - 22,965
     - 10,020
   * - hold buffers inserted
     - 5,218 (r6: 26,872)
     - 6,581
   * - setup WNS at SS
     - -86.0 ps
     - -29.2 ps
   * - hold WNS at FF
     - -162.2 ps
     - -78.5 ps
   * - repair time
     - 77 minutes
     - 46 minutes

Stitching by clock branch halved the hold endpoints. The hold that repair
could not mend is on the scan input of a write-back data register
(``u_tracker.g_wb_data[0].u_data.low[21]``) and on the register block's
error-injection flags. The worst setup endpoint after repair is
``u_bank2.entry_wanted`` (-29.2 ps, 50 endpoints left).

After the tree the block has 217,199 cells (41,716 buffers), 1.1% of them
SLVT, and a cell area of 32,759 um2, 49.7% of the core with the macros.

Global routing
--------------

Global routing (12 threads, layer settings of ``flow/global_route.tcl``,
15 rounds, ``-allow_congestion``) started at 16:11 and overflowed far more
than the route probe:

.. list-table::
   :header-rows: 1

   * - round
     - gcells overflowed, run r7
     - gcells overflowed, run r8
     - total overflow, run r8
   * - 5
     - 6,556
     - 7,000
     - 9,594
   * - 10
     - 3,412
     - 1,604
     - 1,776

Three quarters of the overflow is horizontal, over the data macros of banks 1
and 2 (x from 120 to 200 and 280 to 360 um, y from 150 to 210 um). The nets
most often named in the congestion report are buffered nets from the middle
channel to the gap between banks 0 and 1, or between banks 2 and 3, with
both ends inside the macro row. For example ``net55362`` runs from a buffer
at (121.4, 204.1) to a gate at (221.3, 204.1), and ``net51265`` from a buffer
at (262.6, 172.0) in the middle channel to ``u_bank3.m_wdata[81]``. Such a
net crosses a bank's inner data macros where only M6 runs horizontally. The
route probe did not show this, because it leaves out the clock nets and runs
on the placement before the tree's 6,581 hold buffers and its resizing.

After its 15 rounds the router took the double-spacing rule off the clock
net ``clknet_0_u_bank1.m_gated_clock`` (``GRT-0273``) and started another 15
rounds, as in run r7, and ``-allow_congestion`` does not shorten that. The
second set of rounds came down to 302 gcells after five rounds and 73 after
ten; the rule then came off ``clknet_0_u_bank2.m_gated_clock``, and the third
set stood at 67 and 55 gcells (81 in total) after five and ten rounds. When
the rule came off a third net the run was stopped, at 18:20, because it
kept settling at the same remainder. Commit ``d4ae80a`` takes the rule off
every clock net before global routing starts.

The cause is the placement of logic inside the macro row, outside the pair
channels, which hold the macros' pin registers. Commit ``92aca0b`` puts hard
placement blockages over the middle channel and the two gaps between banks,
from the macros' halo to the north core edge; run r9 places that floorplan.

Scan shift
----------

``make check-scan`` on the clock tree database (``4_cts.odb``, with the
tree and the hold buffers) flushed a pattern through every chain in Icarus::

    ok: chain 15: 195 flops, 113 pattern bits returned, inverted
    ok: the chains shift through all 37357 scan flops
    SCAN SHIFT PASSED

Hold after the tree
-------------------

The worst hold path after the tree, read again from ``4_cts.odb`` with the
flow's clock wire setting, is a chain's step from one clock branch to
another. The port queue register ``u_port0.g_queue[1].word[104]`` is clocked
at 263.5 ps at FF, and the next flop in its chain,
``u_tracker.g_wb_data[0].u_data.low[21]``, at 391.7 ps, behind another clock
gate. Repair put one buffer (17 ps) on that scan input and left -78.5 ps.
The tree builder balances gated branches against each other only coarsely,
so a chain's steps between branches remain the hold risk; the ECO stage
(``flow/eco.tcl``) repairs hold again on the routed database.
