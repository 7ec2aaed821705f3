First layout of the full RTL
============================

The first full synthesis of the RTL set the outline, and the same run was
taken through placement, clock tree, routing and GDS. It is the reference for
the floorplan and the scan structure.

Synthesis
---------

Synthesis at the slow corner with LVT and RVT cells, every register kept:

.. code-block:: text

   [FLOW-040] 41169 cells, 6475 of them registers, area 19221.1; the clock of
   1250 ps is met with 2 ps to spare, by an estimate of the layout

That is 5,517 um2 of standard cells beside 13,704 um2 of macros. The plan
expected about 46,000 cells, so ``LANES`` stays 16. No SLVT cell is used.

Outline
-------

With every flop counted as the scan flop it becomes, the floorplan generator
sized the core for 46% starting utilization:

.. code-block:: text

   floorplan: cells 41169, cell area 6277 um2 with scan, macro area 13704 um2
   floorplan: core 241.056 x 181.44 um, utilization 0.457

This is within 1% of the plan's estimate of 242 x 181 um. The bank row is
193.8 um wide with its four 15.12 um channels and leaves 23.6 um at each end
for the inbound and outbound logic.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - global placement, ideal clocks
     - 94.4
     - 7.8
     - 46,183
     - 6,694
   * - clock tree, repaired
     - 68.6
     - 10.2
     - 47,463
     - 6,860
   * - routed, flow's extraction
     - 73.9
     - 10.3
     - 49,575
     - 7,088

The worst placed path runs through the accumulator of one lane
(``u_vec.gen_lane[6].u_lane.acc_q[18]`` to ``acc_q[39]``). After routing, the
scalar core's memory result (``u_core.mem_rd[4]`` to ``mem_result[0]``) and
the instruction macros' address pins are the worst, each with about 75 ps to
spare.

The tree has 463 buffers, a latency of 372 to 382 ps and 9.9 ps of skew, and
the largest slew at a register is 37.8 ps (the tree step's report).

Global routing used 21% of the resources with an overflow of 544, of which
475 on M6, which carries the T and A buses. Detailed routing ended with no
violation.

Scan
----

The 6,475 flops were swapped to SDFH after the floorplan and stitched by
location after global placement into 16 chains of 404 or 405 flops. Each chain
starts and ends on a flop of the free clock next to the south pins, mostly the
control processor interface's port registers:

.. code-block:: text

   check_floorplan: 16 chains of 404 to 405 flops, 6475 of 6475 scan flops
   check_floorplan: PASS

The placed netlist, chains included, is equivalent to the RTL with
``scan_en`` at 0.

Power grid
----------

The flow's drop estimate at the slow corner read 1.53% on VDD and 4.10% on
VSS, and the grid step warned that the rails beside the pattern macro had no
via. The next run (SRAM grid without a halo) mends that.

Not checked
-----------

Sign-off's own extraction, the clock and port skew checks, DRC, LVS and the
drop at the feed points were not run on this layout. The SRAM timing rests on
typical-only models and is an estimate.
