=====================================================================
Run r19s: synthesis without state machine extraction (trial)
=====================================================================

Run r19s synthesizes the RTL of ``20e019b`` (unchanged at ``9efd173``) with
Yosys's ``fsm`` pass left out (``synth -nofsm`` in both of the stock
script's ``synth`` calls, through a wrapper in ``flow/synth.tcl`` that is
not kept), to see whether the registers that sign-off's RTL comparison
leaves unpaired are recoded state machines. The flow ran ``make flow-synth
FLOW_RUN=r19s FLOW_CORES=4`` (about 8 minutes) and sign-off ran ``signoff
run signoff/bernau_ioc.toml --only rtl -D run=r19s -D stage=1_synth --out
build/signoff/r19s_rtl -j 2`` (1,082 s for the group).

What the fsm pass takes
-----------------------

A Yosys run on the RTL up to ``fsm_detect`` (``proc``, ``opt_expr``,
``opt_clean``, ``opt -nodffe -nosdff``, as the stock script's coarse steps)
marks two registers as state machines: the tracker's ``snoop_state`` and
each port's ``r_skid_resp``. Every other register that the comparison
leaves unpaired is kept as written.

Result
------

.. list-table::
   :header-rows: 1

   * - netlist
     - flip-flops
     - flip-flops named by number
     - RTL registers unpaired
     - netlist registers unpaired
     - next states not proved
     - macro inputs not proved
   * - run r18, synthesized (stock fsm pass)
     - 37,616
     - 13
     - 79
     - not recorded
     - 10,124
     - 1,048
   * - run r19s, synthesized (-nofsm)
     - 37,622
     - 13
     - 89
     - 183
     - 9,842
     - 1,048

Without the pass ``snoop_state`` and the tracker's ``cmd_valid`` pair, and
``u_port1.request_left`` with them; ``u_tracker.snoop_fifo_equal`` (16
bits) and more bits of ``p_req_slot`` no longer pair. Output ``ace_wack``
and the 1,048 tag macro write data bits stay unproved. Registers of the same
name in both netlists stay unpaired (``u_tracker.snoop_fifo_equal``,
``u_port0.slot_free``, ``u_port0.slot_tail``), and the top-level
``p_req_slot`` of the RTL stands against ``u_port0.req_slot`` and its like
in the netlist. Area at synthesis rose from 50,043.2 to 50,105.7 um2.

The state machine encoding is not the cause of the unpaired registers, and
the change was not kept: the flow still runs the stock ``fsm`` pass.
