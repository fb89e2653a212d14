RTL Check Against the Synthesis (V1, S2, V2)
============================================

The rtl check of run F1 compared the final netlist of R9 with the RTL and did not match them. It
found 86 registers that differed and 2,247 that were not matched, and 370 macro inputs and the
output ``host_wack_ready`` differed as well. Because equiv passed on the same netlist, the
difference was already there in the synthesis. The cause is the FSM pass of synthesis, which recoded
two state registers that have no reset. Synthesis now keeps the RTL's encodings, and the check
passes on the new synthesised netlist. The RTL and the bench are unchanged.

1. Runs
-------

V1 and V2 are ``signoff run signoff/txe.toml --only rtl`` with ``-D layout=FOLDER``, where the
folder holds a synthesised netlist and its synthesis database in place of the final database.
The check then compares that netlist with the project's RTL. The runs are listed in the table
below.

===== ======================================================================== =========
run   netlist                                                                  cores
===== ======================================================================== =========
V1    the present RTL synthesised with ``SYNTH_ARGS = -noabc``, as for P8       1
S2    ``make synth`` of the present RTL with ``SYNTH_ARGS = -noabc -nofsm``     2
V2    the netlist of S2                                                         2
===== ======================================================================== =========

2. Cause
--------

V1 repeats F1's result on the synthesised netlist, with the same counts and the same points
but for four registers of the fetch unit and the walker. These lines of its ``rtl/points.txt``
show the mismatch:

.. code-block:: text

   differs registers u_completion.side_kind[0]
   unmatched registers u_completion.side_kind[1]
   only in the final netlist: u_completion.side_kind[2]
   only in the final netlist: u_completion.side_kind[3]
   only in the final netlist: u_run_state.s1_kind[0]
   only in the final netlist: u_run_state.s1_kind[6]
   only in the RTL: u_run_state.s1_kind[0]

The FSM pass of Yosys finds five state registers in the RTL and recodes each one-hot. Run on the RTL
alone (``read_slang``, ``synth -run coarse:fine``), it logs for the completion unit:

.. code-block:: text

   Recoding FSM `$fsm$\u_completion.side_kind$17944' from module `\txe' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
     00 -> ---1
     10 -> --1-
     01 -> -1--
     11 -> 1---

Three of the five have a reset (``u_front.u_avail_cache.fill_state`` and ``stage_state``,
``u_front.u_walker.pending_wait``), and the check maps them to the RTL. The other two have none:
``u_completion.side_kind`` (two bits, four flip-flops after recoding) and
``u_run_state.s1_kind`` (three bits, six flip-flops). The recoded flip-flops keep the register's
name, so the check paired the RTL's binary ``side_kind[0]`` with the netlist's one-hot
``side_kind[0]``, compared bit 1 with bit 1 and left netlist bits 2 and 3 without a partner.

The netlist itself is correct. In R9 the D input of ``side_stage3`` is ``side_stage2`` AND
(``side_kind[0]`` OR ``side_kind[1]`` OR ``side_kind[2]``) under the reset, which is the RTL's
``side_kind != SIDE_TEST`` in one-hot form. Each register that decodes ``side_kind``
(``side_base``, ``side_offset``, ``side_stage3``, ``side_result_write``) was reported as
different, and the registers behind them could not be matched: the MSI-X queue counters, the tag
table and the acknowledge count, then through ``rs_cpl_valid`` and ``ctx_cpl_valid`` the run-state
and context ports of the front end and the macro addresses. The run-state write mask is
decoded from ``s1_kind``. Synthesis merges its 64 bits into four flip-flops, and the 60 merged
bits could not be matched, which gave 240 of the 370 macro inputs.

Two other explanations were tested and ruled out:

- A race at clock-gated registers that capture data of the same edge. The RTL as the check reads it
  (``read_slang``, ``proc``, ``flatten`` and the check's ``opt_expr``, ``wreduce`` and ``opt_clean``
  steps, written out as Verilog) was built with the bench, and all twelve runs pass with one seed. A
  flip-flop clocked by ``txe_clock_gate`` takes the value from before the edge in both Verilator and
  Icarus.
- The merge of ``add_queue`` into ``previous_queue``. Synthesis still merges it, as it merges the
  16-bit groups of ``r1_mask``, ``host_wack_ready`` into ``tx_cpl_ready`` and ``ack_port_ready``
  into ``cpl_port_ready``. With the encodings kept, V2 proves all of them.

3. Fix
------

``flow/config.mk`` adds ``-nofsm`` to ``SYNTH_ARGS``, so that all state registers keep the
encoding written in the RTL. A reset on the two registers might also let the check map the
recoded form, as it does for the other three, but that was not tried. The synthesis reports
give the figures below.

======================= ==================== ==================
figure                  before (``-noabc``)  S2 (``-nofsm``)
======================= ==================== ==================
cells, with macros      127,388              128,577
area, with macros       32,387 um2           32,483 um2
flip-flops              29,120               29,103
clock gates             302                  302
======================= ==================== ==================

``signoff run signoff/txe.toml --only size`` passes on S2 with 118,928 logic cells, against at
most 156,000.

4. Results
----------

The table below gives the items of the check before and after the fix.

============================= ====================== ================ ===============
item                          F1 (R9)                V1               V2 (S2)
============================= ====================== ================ ===============
outputs that differ           1 of 1,190             1 of 1,190       0 of 1,190
registers not proved          2,333 of 29,124        2,333 of 29,125  1 of 29,235
macro inputs that differ      370 of 1,996           370 of 1,996     0 of 1,996
RTL registers, no partner     123                    123              3
netlist registers, no partner 29                     29               0
time                          2,392 s (make signoff) 1,225 s (1 core) 988 s (2 cores)
============================= ====================== ================ ===============

In V2 all items of the check pass. The one register not proved,
``u_front.u_walker.packet_limit[15]``, was left undecided by the proof and rests on the check's
64 random runs of 20,000 cycles, which found no difference. The three RTL registers without a
partner (two bits of ``u_front.u_fetch.avail_jobs_entries`` and ``build1_position[15]``) also
stand in its points, and no item fails on them. The run ends in FAIL only because the pending
row ``txe:rtl`` has nothing left to excuse:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 988 s
           fail pending/*: nothing fails under the pending row txe:rtl: remove the row
           note: not a full proof: 1 of 90817 compare points rest on 20000 random cycles (u_front.u_walker.packet_limit[15])

The row stays, because it covers the layouts of R9 and R10. A first run of the check on the
same netlist, written by the same synthesis with ``SYNTH_ARGS`` given on the command line,
gave the same items and the same points in 1,059 s on one core.

5. Not Checked
--------------

No layout of S2 exists. The layouts of R9 and R10 were built from a synthesis with the FSM pass,
and the rtl check still fails on them, and the pending row stays until a layout of S2 is judged.
S2 has not been placed or timed, and equiv and gatesim have not run on it. No bench case was
added. The RTL and the netlists of both synthesis settings behave alike in all bench runs
(gatesim of F1 passed all twelve runs on R9), and no bench case fails on the old behaviour.
