Gate simulation: a state machine recoded by synthesis
=====================================================

Sign-off's gate simulation (``signoff run signoff/drumlin_rast.toml --only
gatesim``) failed every run on the synthesized netlist, from three random
starts and from all ones, while the RTL passed the same runs::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
     ERROR detail: tile 0 word 0 (row 0, columns 0..15): expected bb04f31bb04f31bb, seen 0000000000000000

Gray words left on time with every level 0, and the testbench counted 4.2
updates per cycle, more than three lanes can make. We rebuilt the gate
simulation with a probe on the flops of the flattened netlist. The edge queue
and the setup stage ran, ``setup_valid`` rose, but no lane ever went active and
the tile buffer macros saw only the sweep's clearing writes (1,578 writes per
bank, none with data). The lane dispatch pointer read 0 after reset, and it
had four flops where the RTL has three (``pointer[LANES-1:0]``).

Yosys had extracted the pointer as a state machine (states 001, 010, 100 and
the unused 000) and recoded it one-hot. The recoded machine has no transition
out of the all-zero code, and its synchronous reset is only a transition
between states, so a pointer that powers up outside the four codes stays
there with reset held. The grant is then always zero and every edge is taken
without a lane. A bounded proof in Yosys of the unit alone, RTL against its
synthesized form, fails in two cycles with the default script and passes
eight cycles with ``synth -nofsm``.

The fix is a synthesis setting: ``SYNTH_ARGS = -noabc -nofsm``, so state
registers keep their RTL encoding. The RTL is unchanged. It also keeps every
register's name and width for the equivalence checks.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - SLVT
     - gatesim on the synthesized netlist
   * - state machines recoded
     - 92,460
     - 14,633
     - 10.8%
     - 0 of 8 runs
   * - ``-nofsm``
     - 92,581
     - 14,632
     - 10.4%
     - 8 of 8 runs, from every start

The final netlist was not simulated in this run, since no routed database of
this netlist existed yet.
