Second whole sign-off run
=========================

The layout with the capped power via stacks (``pdn_drc``), the lane copies of
the write-back shift and the 750 ps bound into the WB registers
(``eco_room``) went through a whole sign-off run with ``--record``. Every
check of the design passed, the DRC deck included:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  power        3 of 3 items passed, 444 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 612 s
   ERROR faults       0 of 1 items passed, 2 s
           error outbound_lost_reset: the command prints 'reset_xcheck_tb: FAIL' without the fault too
   SIGNOFF FAIL doha_vpe (not signed off): 28 passed; failed: faults

The planted fault of the four-state reset check was judged by a string that
make also prints when it echoes the recipe, so the clean copy seemed to fail
too. The fault now looks for the bench's own failure message, and a faults-only
run passed:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 2 s

.. list-table:: Figures of the run, and of the own checks on the same layout
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst mode and corner (func, SS)
     - +54.6 ps
     - +20.6 ps
   * - hold slack, worst mode and corner (FF)
     - +10.3 ps
     - +9.4 ps
   * - static drop, worst rail
     - 2.44%
     - 2.48%
   * - power, correlation window, typical corner
     - 117.2 mW
     - 117.3 mW
   * - cells in the synthesized netlist
     - 41,154
     - 40,962
   * - placed cells, utilization
     - 48,909, 47.9%
     - 48,274, 47.9%
   * - clock latency, skew, port-register skew
     - 348, 26.4, 10.5 ps
     - 366, 24.2, 10.7 ps
   * - DRC
     - 625 markers in 2 rules
     - none
   * - write-back paths into WB (own check)
     - 87.8% of the period
     - 56.9% of the period
   * - idle against full-load standard-cell power (own check)
     - 5.65%
     - 5.65%

The setup slack now binds on the 750 ps bound of the write-back paths, which
the sign-off run times as written.
