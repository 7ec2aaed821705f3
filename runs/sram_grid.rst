SRAM grid without a halo
========================

In the first layout the SRAM grid kept the core's M5 straps 0.54 um and
1.08 um off each macro, the same as the rows. The rails of the row just under
the pattern macro then had no strap above them: the grid step warned that
the VSS rail on M2 from (111.30, 61.55) to (132.78, 61.57) um, beside
``u_vec.u_pat.u_macro``, had no via up over two pitches of the straps.

The SRAM grid now has no halo, so the core straps run up to each macro edge.
The warning went, and the flow's drop estimate fell below the specification's
3% on both rails. The rest of the layout moved a little with the new grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - SRAM grid without a halo
   * - VDD drop (flow's estimate, SS)
     - 1.53%
     - 1.23%
   * - VSS drop (flow's estimate, SS)
     - 4.10%
     - 2.95%
   * - placed setup WNS (ps)
     - 94.4
     - 95.6
   * - setup WNS after the tree (ps)
     - 68.6
     - 56.3
   * - routed setup WNS (ps)
     - 73.9
     - 79.2
   * - routed hold WNS (ps)
     - 10.3
     - 10.5
   * - global route overflow
     - 544
     - 411
   * - detailed route violations
     - 0
     - 0
   * - cells after routing
     - 49,575
     - 48,462

The worst routed path now ends at the instruction macros' address
(``u_core.wb_write_rd`` to ``u_imem.u_sram0.u_macro/addr_in[2]``, 79 ps to
spare). The drop figures are the flow's, fed from every top strap at the slow
corner. Sign-off judges the drop at the typical corner from the package's feed
points, which was not run.
