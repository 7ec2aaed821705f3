Doha-VPE units
==============

The RTL is split into units with fixed boundaries, so that each can be built
and tested on its own. Names of signals between units are given here. All
resets are synchronous and active high inside the block (``rst``, the
registered copy of ``rst_n``).

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Contents
   * - ``doha_vpe``
     - ``rtl/doha_vpe.sv``
     - top: reset flop, port registers, unit instances, scan ports
   * - ``vpe_clock_gates``
     - ``rtl/vpe_clock_gates.sv``
     - the enable flops and the eleven root clock gates
   * - ``vpe_icg``
     - ``rtl/vpe_icg.sv``
     - wrapper of the kit's ``ICGx1_ASAP7_75t_R``
   * - ``vpe_core``
     - ``rtl/vpe_core.sv`` and its parts
     - five-stage RV32I pipeline, dispatch flops, bridge side of moves
   * - ``vpe_imem``, ``vpe_dmem``
     - ``rtl/vpe_imem.sv``, ``rtl/vpe_dmem.sv``
     - instruction memory (4 macros), data memory (2 macros)
   * - ``vpe_inbound``
     - ``rtl/vpe_inbound.sv``
     - skid buffer and packet parser
   * - ``vpe_outbound``
     - ``rtl/vpe_outbound.sv``
     - outbound FIFO of two vectors and the output flops
   * - ``vpe_cfg``
     - ``rtl/vpe_cfg.sv``
     - configuration registers
   * - ``vpe_cpif``
     - ``rtl/vpe_cpif.sv``
     - ``cp_*`` port registers, start, halt, events, error
   * - ``vpe_vec``
     - ``rtl/vpe_vec.sv`` and its parts
     - vector pipeline VA to WB, banks, pattern memory, hazards, arbitration
   * - ``vpe_lane``
     - ``rtl/vpe_lane.sv``
     - one lane: crossbar select, ALU, T, multiplier, ACC, write-back value
   * - ``vpe_sram_256x128``, ``vpe_sram_256x32``, ``vpe_sram_128x64``
     - ``rtl/vpe_sram_*.sv``
     - macro wrappers, which own the chip enable

The 1 GHz grade adds ``vpe_prefix_adder`` (``rtl/vpe_prefix_adder.sv`` in
its patched copy), a 40-bit Kogge-Stone adder through which each lane adds
the merged sum and carry into ACC. The 800 MHz block leaves that adder to
synthesis.

Behavioural models of the three macros (``fakeram_256x128``,
``fakeram7_256x32``, ``fakeram7_128x64``) are in ``tb/models/`` for
simulation only. Each reads in the cycle after the edge that samples
``ce_in`` high, holds ``rd_out`` while ``ce_in`` is low, and overwrites (not
ORs) on a write. A write also returns the new data on ``rd_out``.

Clocks
------

``vpe_clock_gates`` gives these gated clocks, each from one ``vpe_icg`` whose
test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enable request
     - Loads
   * - ``clk_lane_lo``, ``clk_lane_hi``
     - ``vec_en``
     - lanes 0 to 7, lanes 8 to 15
   * - ``clk_opnd``
     - ``vec_en | pat_ib_en``
     - VA to VX operand registers, window merge, pattern macro
   * - ``clk_wb``
     - ``vec_en``
     - WB registers beside the bank macros
   * - ``clk_bank[3:0]``
     - ``vec_en | bank_ib_en[b]``
     - bank *b*: its two macros and their address and write-data flops
   * - ``clk_core``
     - ``core_en``
     - scalar core, dispatch flops, instruction and data memories
   * - ``clk_in``
     - ``in_en``
     - inbound skid buffer and parser data registers
   * - ``clk_out``
     - ``out_en``
     - outbound FIFO storage

An enable request is a combinational signal that says the unit needs the edge
*after next*. ``vpe_clock_gates`` registers ``request | rst`` into the enable
flop on the free clock, and the gate passes the next edge while that flop is
high. Every unit's valid bits, counters and state machines that must keep
running stay on the free clock ``clk`` and are few.

Signals between units
---------------------

Core to vector unit (``vpe_core`` to ``vpe_vec``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``disp_valid``
     - 1
     - a vector operation is in the dispatch flops (VA stage)
   * - ``disp_inst``
     - 32
     - its instruction word
   * - ``disp_ea``, ``disp_eb``
     - 14
     - element addresses *EA* and *EB*
   * - ``disp_scalar``
     - 16
     - ``rs2`` bits [15:0]
   * - ``disp_ready``
     - 1
     - from ``vpe_vec``: the operation leaves VA at the end of this cycle.
       While it is low the core holds the dispatch flops and stalls EX and
       every stage behind it.
   * - ``ex_vec``
     - 1
     - a vector operation (not a move) is in EX and not stalled
   * - ``mv_lane``, ``mv_acc``
     - 4, 1
     - lane and source (1 for ACC) of a move in EX
   * - ``mv_data``
     - 32
     - from ``vpe_vec``: T of that lane sign-extended, or ACC bits [31:0]
   * - ``t_busy``, ``acc_busy``
     - 1, 1
     - from ``vpe_vec``: an operation in VA to VX (T) or VA to VM2 (ACC),
       or in the dispatch flops, will still write T or ACC
   * - ``vec_busy``
     - 1
     - from ``vpe_vec``: any operation in VA to WB
   * - ``vec_error``
     - 1
     - unused, tied 0 (illegal vector encodings are caught in the core's ID)

Inbound to vector unit and core:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ib_bank_valid``, ``ib_bank_ready``
     - 1, 1
     - a bank-write beat is offered, and is written at the end of this cycle
   * - ``ib_bank``, ``ib_half``, ``ib_row``, ``ib_data``
     - 2, 1, 8, 128
     - bank, half (0 lanes 0 to 7), row and data of that beat
   * - ``ib_pat_valid``, ``ib_pat_ready``
     - 1, 1
     - a pattern-load beat, taken at the end of this cycle when ready
   * - ``ib_pat_index``, ``ib_pat_data``
     - 7, 64
     - its index and pattern
   * - ``ib_imem_valid``
     - 1
     - an instruction-load beat writes the four instruction macros at the end
       of this cycle (always taken; fetch stalls)
   * - ``ib_imem_row``, ``ib_imem_data``
     - 8, 128
     - macro row (word address >> 2) and the four words
   * - ``ib_cfg_valid``, ``ib_cfg_addr``, ``ib_cfg_data``
     - 1, 8, 32
     - a configuration write
   * - ``ib_error``
     - 1
     - a one-cycle pulse for an unknown header type
   * - ``bank_ib_en``
     - 4
     - enable request for the bank clocks
   * - ``pat_ib_en``
     - 1
     - enable request for the operand clock, from a pattern-load header at
       the head of the skid buffer and for the whole open packet

Vector unit to outbound:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ob_push``
     - 1
     - a vector enters the FIFO at the end of this cycle (from WB)
   * - ``ob_data``, ``ob_last``
     - 256, 1
     - the vector (lane *i* in bits [16*i* + 15 : 16*i*]) and its last flag
   * - ``ob_free``
     - 2
     - from ``vpe_outbound``: vector slots that are entirely free (0 to 2),
       from a register. ``vpe_vec`` lets a ``vout`` leave VA only while the
       outbound operations past VA are fewer than ``ob_free``.

Configuration to the vector unit: ``cfg_pbase`` (7) and ``cfg_wb_shift`` (5),
and in the ECO database ``cfg_wb_round`` (1), which each lane copies beside
the shift.

The metal-only database adds ``wb_sat`` (1) from ``vpe_vec`` to ``vpe_cfg``:
the OR of the 16 lanes' capture flops, each of which registers its lane's
saturate select qualified by a VM2 write-back from ACC to a bank or the
outbound port (``wb_sat_enable`` from ``vpe_vec`` to every lane). The capture
flops and ``SAT`` in ``vpe_cfg`` run on the free-running ``clk``, which
``vpe_vec`` passes to each lane as ``clk_cfg``.

The 8-lane derivative keeps these units and names at ``LANES`` = 8, with
these differences in the signals:

* ``disp_ea`` and ``disp_eb`` are 13 bits, and ``mv_lane`` is 3 bits
  (``inst``\ [22:20]).
* ``ib_half`` is gone, since a bank-write beat writes a whole row.
* ``ob_data`` is 128 bits, one beat, and ``ob_free`` counts two slots of one
  vector each.
* Each bank wraps one macro, ``u_vec.u_bankN.u_sram.u_macro``.
* ``clk_lane_lo`` clocks lanes 0 to 3 and ``clk_lane_hi`` lanes 4 to 7.
* ``wb_sat`` is the OR of 8 capture flops.
