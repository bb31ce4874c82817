==============================================
Run r4: pin registers and the bank bypass word
==============================================

Run r4 took the RTL of commit ``397a373`` (``TRACKER_ENTRIES`` = 12, every
ACE input captured at the pins, NoC RREADY and WVALID into registers beside
their pins, the bank's bypass word from a register) through synthesis, the
floorplan and timing-driven placement, without the repair step after
placement. The picture is ``r4_placed.png``: the placed cells cover the band
under the macro row, with the corners under banks 0 and 3 left empty.

.. image:: r4_placed.png
   :width: 600

From the flow's logs and the placed report (``make flow-report FLOW_RUN=r4``)::

    Outline: 28887 um2 of cells (37250 flops as scan flops), 24344 um2 of macros, core 113259 um2 at 47%
    Outline: core 479.520 x 239.760 um (888 rows), utilization 46.30%
    cells 197089 (flops 37250, buffers 22799), SLVT 0.3%
    cell area 29756 um2, macros 24344 um2, core 114970 um2, utilization 47.1%
    tns max -288938.75
    worst slack max -175.14
    worst slack min -12.77

Synthesis gave 191,545 cells. The pin paths of r2 are gone: the worst slack
went from -1,155 ps to -175 ps and the total from -5,644 ns to -289 ns, with
7,919 violating endpoints. The global placer ended at an overflow of 0.0998.
The paths that remain are inside the block, 21 to 33 cells deep (paths
grouped by start and end register, bit indices dropped):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst slack (ps)
     - endpoints
     - cells
   * - ``u_ace.ac_valid``
     - tag macro ``wdata_in`` (serial parity chain at the end)
     - -175
     - 4
     - 27
   * - ``u_bankB.alloc_valid``
     - ``u_tracker.entry_state``, ``issue_id``, ``entry_make_unique``
     - -163
     - 63
     - 31 to 33
   * - ``u_req_xbar`` bank ``out_valid``
     - ``u_tracker.cmd_tag``, ``cmd_set``, ``cmd_valid``
     - -148
     - 36
     - 29 to 30
   * - ``u_ace.ac_line``
     - ``u_tracker.u_snoop_data`` (512 bits)
     - -125
     - 512
     - 21
   * - ``u_ace.r_count``
     - entry buffer data and mask
     - -92
     - 5,716
     - 28
   * - ``u_ace.ac_valid``
     - ``u_bankB.u_plru.tree``
     - -90
     - 103
     - 25
   * - ``nocK_arlen``, ``nocK_arsize``
     - ``u_portK.slot_free``, ``req_addr``
     - -88
     - 5
     - 20 to 23
   * - ``u_bankB.t_set``
     - data macro ``ce_in``, PLRU tree, tracker copies
     - -87
     - 332
     - 28 to 31

The flow's setup repair gained 71 ps in run r1 and 156 ps in run p2, so none
of these closes to the aim of about -60 ps by repair alone. The bank and port
paths were shortened in the RTL at commits ``35c434d``, ``bd79e71``,
``f550963`` and ``8d5a8b0``: the snoop only gates the tag write enable at the
end, the tag word's parity is built from the candidate tags' parities, the
in-flight ways and the PLRU tree of the next lookup's set are read a cycle
ahead, and the AR pins reach the request register through one multiplexer.
The tracker paths are the next work.

Not checked in this run: repair after placement (run f1 continues from this
placement through the clock tree), routing.
