===========================
BERNAU-IOC design review
===========================

Before design work started, the design was reviewed by working concrete cases
through it, by reading and calculation only. Nothing was simulated or run.
The review showed ten faults (rows 1 to 10). A second review of the ordering
and reset behaviour found five more cases (rows 11 to 15). Every fix is part
of the specification. A row stays open until its test or run passes.
Testbench runs are named by their ``+test`` argument, and the message model
is the Murphi model of the ownership and snoop messages.

The first review also recomputed, and found sound, the pin count and pin fit,
the area, the long buses against the M4 and M6 tracks, the crossbar legs and
the snoop match within one cycle each, the read-hit bound in the farthest
bank, the three port budgets, the IR drop and the scan chains. The
specification derives each of these. The area and the scan chain lengths
rested on the plan's estimate of 50,000 cells, which synthesis has since
exceeded, so the specification now derives both from the measured counts
(sections Outline and Scan and clock gating).

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 24 26 12

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - result
   * - 1
     - A port streams whole-line writes that rotate over the banks. If each
       line waits for the previous one to commit, misses reach 0.28 bytes
       per cycle per port, and write hits 4 beats in 6 or 7 cycles.
     - serious
     - Order is kept at commit, not at issue. A port's pieces enter the
       banks back to back, and only commits wait.
     - ``+test=workload`` (hit and miss throughput with whole-line write
       misses rotating over the banks), ``+test=order`` (scoreboard order
       check)
     - passes, bench at 20e019b
   * - 2
     - Ports A and B write lines X and Y crosswise. Each has a write refused
       on the other's pending line, and a younger write of each has taken an
       entry behind it, so both ports stop.
     - serious
     - A port keeps one piece per channel in lookup and presents the next
       only after the outcome of the previous one. A refused piece is
       presented again before anything younger.
     - ``+test=hang`` (two ports on lines X and Y with two free entries),
       message model (deadlock)
     - passes, bench at 20e019b

       model passes, ``murphi/run.sh``
   * - 3
     - Read misses hold their response slots for the round trip, so eight
       slots allow two lines in flight per port.
     - serious
     - A read miss holds no slot. Its fill stays in its entry's buffer and
       is sent when the port's response order reaches it.
     - ``+test=workload`` (read misses from one port and from four)
     - passes, bench at 20e019b
   * - 4
     - A CPU polls a line that a port reads. After each fill the CPU's snoop
       takes the line before the read is replayed, without bound.
     - serious
     - The read is served from its entry's buffer, so losing the line does
       not affect it.
     - ``+test=snoop`` (a snoop after every RACK of a port's read), message
       model (its replay variant must fail)
     - passes, bench at 20e019b

       model passes, ``murphi/run.sh``
   * - 5
     - With the cache full of dirty lines every miss evicts, and each victim
       holds a second entry through its WriteBack.
     - serious
     - Four write-back buffers, separate from the ownership entries.
     - ``+test=workload`` (read misses on sets full of dirty lines)
     - passes, bench at 20e019b, with WriteBack B within 20 cycles; with a
       220-cycle B these misses carry less (specification, Throughput)
   * - 6
     - A ReadUnique snoop meets a dirty line whose WriteBack is in flight.
       PassDirty is not allowed then, and the line cannot stay.
     - serious
     - Snoops that meet a WriteBack answer without PassDirty, and an
       invalidating one waits for the WriteBack's B.
     - ``+test=snoop`` (every snoop kind during a WriteBack), message model
       (its no-wait variant must fail)
     - passes, bench at 20e019b

       model passes, ``murphi/run.sh``
   * - 7
     - ``rst_n`` falls during a WriteBack, with a snoop accepted and a
       ReadUnique outstanding. The interconnect waits for beats that never
       come, and late R beats land on reused IDs.
     - serious
     - ``rst_n`` also resets the NoC and ACE interfaces. Readies and valids
       stay low until the tags are invalidated. ``rst_reg_n`` resets the
       register interface in the same way. A flush command lets software
       save dirty lines first.
     - ``+test=reset_core``, ``+test=reset_reg``
     - passes, bench at 20e019b
   * - 8
     - A pending way fails parity, reads as invalid and is allocated by a
       second miss. Separately, four streams make all ways of one set
       pending and a fifth miss has no victim.
     - serious
     - Each bank keeps the {set, way} of every entry in flight and never
       chooses them as victims. A miss to a fully pending set is refused.
       Parity errors are reported with bank, set and way and an interrupt.
     - ``+test=errors`` (injected parity and one-hot errors, four aligned
       streams and a fifth on one set)
     - passes, bench at 20e019b
   * - 9
     - Gated response slots drive the R pins and arrive about 80 ps after
       the ungated input registers, outside the skew allowed at port
       registers.
     - serious
     - Every register that captures or drives a pin is ungated. R is driven
       by an ungated output register, with the gated slots behind it.
     - Clocks check of the sign-off command, which holds registers on port
       paths to the mean clock arrival. The project writes no script of its
       own for it, because the command makes that check.
     - passed for the port registers in the whole sign-off run of run
       r18e: the 2,826 registers on ``clk`` port paths lie within 45.9 ps
       of the mean arrival at SS (limit 58.8 ps), the 70 on ``clk_reg``
       within 4.6 ps, in both modes at SS, TT and FF (run r12's GDS: 2,822
       within 35.3 ps). The clocks group as a whole fails on 30 register
       clock pins over the 60 ps clock slew limit (84.3 ps at TT), all on
       leaves that also clock macros (runs/r18.rst), a separate miss listed
       in signoff/pending
   * - 10
     - With the data macros in R0 and MY, their address pins are 100 um from
       the tag macros, which leaves 143 ps in the tag stage. Some 2,800
       macro inputs need about five hold buffers each, which the cell
       estimate leaves out.
     - minor
     - Data macros in R180 and MX pairs with their address pins at the
       bottom. Hold buffers on the short branches, and the macros' clock
       arrival planned.
     - Placed timing report of the tag stage, and the cell count after clock
       tree and hold repair, in ``runs/``.
     - tag stage -52.9 ps placed before repair (run r6); 6,581 hold
       buffers after the tree with the chains stitched by clock branch, and
       hold still -78.5 ps at FF (run r8, against 26,872 buffers in run r6);
       16,119 hold buffers and hold -47.6 ps at FF after the tree in run r9;
       17,044 hold buffers and hold -33.6 ps at FF after the tree in run
       r11, and -40.2 ps at FF in sign-off on its GDS before any ECO;
       19,188 hold buffers and hold -82.9 ps at FF after the tree in run
       r12 (the clock tree's arrivals spread over 181 ps at SS before
       repair, runs/r12e.rst), and -39.1 ps at FF in sign-off on its GDS
       before any ECO, on scan inputs, while the worst setup path (-153.8
       ps) runs from the tracker into the data macros' write data; the ECO
       stage of run r12e (threshold voltage swaps) took that path's setup
       to -31.98 ps on the extracted parasitics; hold is not repaired by
       it. Run r18: 11,027 hold buffers after the tree with hold at its 10
       ps margin, and -9.0 ps at FF (13 endpoints) in the whole sign-off
       run of run r18e, so the row stays open
   * - 11
     - A port's oldest read is refused while its younger reads take every
       free entry. Their beats must wait for the refused read, which needs
       an entry, and the block hangs.
     - serious
     - One piece per channel in lookup (row 2), so no younger read is looked
       up while an older one is refused.
     - ``+test=hang`` (a refused read while four write misses hold every
       way of its set)
     - passes, bench at 20e019b
   * - 12
     - A write's B goes out when it takes its entry, long before ownership.
       A flag written through another port then commits first, and a CPU
       reads the old data.
     - serious
     - B is sent only when every piece of the burst has committed.
     - ``+test=order`` (B of a missing write, a flag through another port,
       then a CPU read of the data), message model (its B-at-issue variant
       must fail)
     - passes, bench at 20e019b

       model passes, ``murphi/run.sh``
   * - 13
     - A partial write holds one bank for a cycle, so a port's next write
       reaches another bank's tag stage together with its predecessor and
       commits first.
     - serious
     - One piece per channel in lookup (row 2). The next write is not
       presented until the previous one's outcome is known.
     - ``+test=order`` (a partial write holding bank 0 while a port writes
       W1 in bank 0 and W2 in bank 1)
     - passes, bench at 20e019b
   * - 14
     - A master holds RREADY low until its writes drain, while its read
       fills occupy every entry. Its next write cannot take an entry, and
       the block hangs.
     - serious
     - A reserve entry that only a port's oldest uncommitted write may
       take. A read entry whose fill is written no longer blocks its line
       or way.
     - ``+test=hang`` (reads waiting for RREADY hold every entry), message
       model (reserve entry invariant)
     - passes, bench at 20e019b

       model passes, ``murphi/run.sh``
   * - 15
     - During a core reset the register port accepts a flush command and a
       counter read. The counter reads 0 as if valid, and the flush can be
       lost, so software polling for it waits forever.
     - serious
     - Accesses to core-side registers are held until the core is ready. A
       flush that a core reset ends sets ``flush_aborted``.
     - ``+test=reset_core`` (a flush running at the reset, then a flush
       write and a counter read during it)
     - passes, bench at 20e019b

The bench results come from ``signoff run --only
lock,design,bench,mutants,coverage`` on commit 20e019b (README, section RTL
freeze). All 15 bench items pass.
The workload run gives 3.3295 bytes per cycle of misses at 12 entries
(0.27746 per entry, taken over whole rounds of the entries), below the
specification's 0.2844, so rows 1, 3 and 5 pass as cases while the miss
figure itself is missed. The model results come from ``murphi/run.sh``,
in which both models pass and each of the five broken variants gives its
counterexample. You can repeat the bench results with ``make test`` and the
model results with ``make model``. Row 9 stays open until the clocks group of
the sign-off command passes as a whole on a routed database. In run r18e's
whole sign-off run its port register items passed and it failed on 30
register clock pins over the clock slew limit.
