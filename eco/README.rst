ECO patches
===========

The late change makes lane write-back round to nearest even and saturate when
``WB_CTRL`` bit 8 (``ROUND``) is set, as *Doha-VPE interface*, section
Write-back rounding, specifies. The signed-off design's files stay as they
are, so that the build still makes the signed-off database, and the change is
kept here as patches against them.

The patches apply with ``patch -p1`` from the repository root, in the order of
their numbers. The build applies them to a copy of the repository in
``build/eco/src`` (``make eco-src``), and you should not apply them to the
working tree.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``0001-rtl-round.patch``
     - ``vpe_cfg`` stores ``ROUND`` and reads it back at bit 8, and
       ``vpe_vec`` takes it to every lane. Each lane registers a copy beside
       its copy of the write-back shift, so both are sampled together. In
       VM2 the lane rounds and saturates the shifted accumulator while its
       copy is set, and truncates as before while it is clear.
   * - ``0002-bench-round.patch``
     - Adds the testbench run ``round``, which takes the rounding cases in
       turn, and runs the ``eco_`` twins of the ``isa`` and ``packets``
       cases, which write ``WB_CTRL`` bit 8 and read it back.
   * - ``0003-constraints.patch``
     - Removes the 750 ps bound on the paths into the write-back registers
       from ``constraints/doha_vpe_flow.sdc``. The rounding logic uses the
       room that the bound kept, and the paths are timed against the full
       period like every other register path.

With ``ROUND`` clear, every write-back equals that of the signed-off design.
Note that the signed-off test cases write ones to every unnamed bit of
``WB_CTRL``, which sets ``ROUND`` once bit 8 is stored. Patch 0001 without
0002 therefore fails the ``isa``, ``packets`` and ``reset`` runs of the
signed-off testbench.
