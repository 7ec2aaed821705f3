Doha-VPE 8-lane derivative
==========================

``doha_vpe_8lane`` is the low-cost member of the Doha-VPE family. It has 8
lanes of 16 bits, half the vector memory of the 16-lane PE and 11 SRAM macros
on an outline of its own, and it runs at the block's clock of 800 MHz with the
block's modes, port budgets and targets. The block's specification accepts 8
to 16 lanes and scales throughput with the lane count, but it fixes the
memories for 16 lanes, so this page is the derivative's specification.

The function is that of the newest 16-lane database, the 1 GHz grade with
the metal-only change: the rounding write-back (``WB_CTRL`` bit 8, as in
*Doha-VPE interface*, section Write-back rounding) and ``WB_STATUS`` (section
Write-back status) are both in. Everything that this page does not name is
exactly as *Doha-VPE interface* gives it: the pins and their edges, the reset
rules, the packet headers, the configuration registers, the scalar core and
its memory map, the instruction encodings, the latencies and the rules for
shared resources. You can take a program written for the 16-lane PE to the
derivative by changing only its addresses, its lane numbers and its pattern
tables.

Differences from the 16-lane PE
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 16-lane PE
     - 8-lane derivative
   * - top module and abstract
     - ``doha_vpe``
     - ``doha_vpe_8lane``
   * - vector
     - 16 lanes, 256 bits
     - 8 lanes, 128 bits
   * - vector banks
     - 4 banks of 256 rows of 256 bits, two ``fakeram_256x128`` each
     - 4 banks of 256 rows of 128 bits, one ``fakeram_256x128`` each
   * - vector memory
     - 32 KB, 4,096 samples a bank
     - 16 KB, 2,048 samples a bank
   * - SRAM macros
     - 15
     - 11
   * - element address
     - low 14 bits of the sum
     - low 13 bits of the sum
   * - bank-write packet
     - two beats a row
     - one beat a row
   * - outbound vector
     - two beats
     - one beat
   * - outbound FIFO
     - two vectors, four beats
     - two vectors, two beats
   * - pattern
     - 16 lane selects of 4 bits
     - 8 lane selects of 3 bits, in fields of 4 bits
   * - window rotations
     - 16, at ``PBASE`` to ``PBASE`` + 15
     - 8, at ``PBASE`` to ``PBASE`` + 7
   * - lane field of ``vmvt`` and ``vmva``
     - ``inst``\ [23:20]
     - ``inst``\ [22:20], ``inst``\ [23] ignored
   * - reduction of a vector to a scalar
     - four shuffle-and-adds and a move
     - three shuffle-and-adds and a move
   * - lane clock gates
     - ``clk_lane_lo`` lanes 0 to 7, ``clk_lane_hi`` lanes 8 to 15
     - ``clk_lane_lo`` lanes 0 to 3, ``clk_lane_hi`` lanes 4 to 7
   * - bank clock gates ``clk_bank[3:0]``
     - two macros each
     - one macro each
   * - ``corr_cycles`` limit
     - 270 for one block of 16 outputs
     - 540 for two blocks of 8 outputs

Vector memory
-------------

Each bank is 256 rows of 8 lanes x 16 bits, one macro of 256 x 128 bits.
Lane *j* of a row is bits [16*j* + 15 : 16*j*] of the macro word. A data set
that fills a bank pair of the 16-lane PE is twice what a pair holds here.

An element address *E* is the low 13 bits of a 32-bit sum.

* Row access: bank *E*\ [12:11], row *E*\ [10:3]. *E*\ [2:0] is ignored,
  except that a lane broadcast (``bsrc`` 2) takes lane *E*\ [2:0].
* Window access: a window is 8 consecutive elements of a bank pair. The pair
  (banks 0 and 1 when *E*\ [12] = 0, banks 2 and 3 when it is 1) holds 512
  pair rows. Pair row *a* is row *a* >> 1 of bank 2 x *E*\ [12] + (*a* & 1).
  The window that starts at *E* has *a* = *E*\ [11:3] and *r* = *E*\ [2:0],
  and its lane *i* is element *r* + *i* of the concatenation of pair rows *a*
  and *a* + 1 (modulo 512). This holds when the pattern memory holds the
  rotations below.

Operand A of a window passes through pattern ``PBASE`` + *EA*\ [2:0]
(modulo 128). A row still uses ``PBASE`` and T still uses *EA*\ [6:0].

Patterns and rotations
----------------------

The pattern memory holds 128 patterns of 8 lane selects. Lane select *i*
(0 to 7) of a pattern is bits [4*i* + 2 : 4*i*] and names the source lane of
destination lane *i*. Bits 4*i* + 3 and bits [63:32] of a pattern are
stored but not used, so a pattern table written for the first eight lanes of
the 16-lane PE gives the same selects wherever its sources are below 8.

Windows assume that pattern ``PBASE`` + *r* holds the rotation by *r* (lane
select *i* = (*i* + *r*) mod 8) for *r* = 0 to 7. Software loads these 8
patterns. With another pattern there, a window gives lane *i* = lane *p*\ [*i*]
of the merged rows, where merged lane *j* comes from pair row *a* when
*j* >= *r* and from pair row *a* + 1 otherwise.

Lane fields
-----------

A lane broadcast takes lane *EB*\ [2:0] of the row at *EB*, since *EB*\ [3] is
bit 0 of the row. ``vmvt`` and ``vmva`` read lane ``inst``\ [22:20].
``inst``\ [23], the fourth bit of the 16-lane PE's lane field, is ignored,
so lane 8 + *j* names lane *j* and the instruction is never illegal for it.

Inbound and outbound packets
----------------------------

A bank-write packet keeps its header (bank in bits [9:8], first row in bits
[23:16]). Data beat *k* writes the whole of row first + *k*, lane *j* in bits
[16*j* + 15 : 16*j*], and rows wrap from 255 to 0. An inbound bank-write beat
writes its bank's macro in a cycle in which neither a store in WB nor an
operation in VA uses that bank, as in *Doha-VPE interface*, section Vector
banks.

An outbound vector is one beat, lane *j* in bits [16*j* + 15 : 16*j*].
``vout`` and ``vouta`` set ``out_last`` on that beat when ``imm``\ [0] is 1.
The outbound FIFO holds two vectors, so it holds two beats.

Reductions
----------

A sum across the 8 lanes takes three dependent shuffle-and-adds (rotations by
4, 2 and 1, each T = xbar(T) + T) and a ``vmvt`` of lane 0. Each
shuffle-and-add takes one cycle, as on the 16-lane PE.

Clock gating and scan
---------------------

The eleven root clock gates, their enables one cycle ahead and the idle and
stall states of *Doha-VPE interface*, section Clock gating and macro enables,
hold unchanged, with the lane gates and bank gates covering the units in the
table above. Scan has 16 chains of equal length, shifted at 100 MHz, as in the
block.

Cycle figures
-------------

The testbench figures keep their names and definitions of *Doha-VPE
interface*, section Latencies, except ``corr_cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Definition on the derivative
   * - ``corr_cycles``
     - 540
     - 16 outputs of the 256-tap correlation are two blocks of 8. Each block
       is 256 multiply-accumulates with the window in banks 0 and 1 and the
       coefficients broadcast from bank 2. The figure is the largest number
       of cycles between the last outbound beats of blocks two apart, over at
       least four blocks, while the inbound port writes bank 3 at one beat (one
       row) a cycle.
   * - ``load_acc_cycles``
     - 7
     - as on the 16-lane PE (6 there)
   * - ``shuffle_add_cycles``
     - 1
     - as on the 16-lane PE
