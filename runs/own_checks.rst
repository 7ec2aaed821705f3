Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that it must
reject.

Scan shift
----------

A copy of the final netlist had the scan input of one flop, a third of the way
through the chains, tied to 0. The shift simulation and the check failed:

.. code-block:: text

   FIGURE scan_flops 6070
   BENCH FAIL: 1 chain faults
   chains 15, flops shifted 6070, scan flops in the netlist 6475
   FAIL scan_check: the shift simulation did not pass
   FAIL scan_check: no length for chains [2]
   FAIL scan_check: 6070 flops shifted through, 6475 scan flops in the netlist

``tests/test_scan_check.py`` also feeds the check a missing chain, a flop left
off the chains and unbalanced chains.

Four-state reset
----------------

``tests/faults/outbound_lost_reset.patch`` removes the reset of the outbound
FIFO's full flags. The sign-off command plants it in a copy of the project and
runs ``make xcheck-rtl``, which fails there and passes on the clean copy:

.. code-block:: text

   cycle 95: unknown control output in_ready=1 out_valid=x cp_event=0 cp_busy=0 cp_error=0
   BENCH FAIL: 96 cycles with unknown control outputs

Room for the late change
------------------------

The first layout itself failed the check, at 87.8% of the period into the
write-back registers (``eco_room.rst``).

SLVT share and idle ratio
-------------------------

``tests/test_slvt_share.py`` and ``tests/test_idle_ratio.py`` feed each script
a layout or a pair of power reports over its limit, and one with a missing
section, and expect a failure.

Clock report
------------

Run with the functional constraints at a 400 ps period in place of 1,250 ps,
the clock report found enables that miss their gates' early clock and
failed:

.. code-block:: text

   clock gate u_clock_gates.u_icg_out.u_cell: enable slack -194.2 ps
   FIGURE gate_enable_slack_ps -194.2
   FAIL clock_report: a clock-gate enable misses its early clock
