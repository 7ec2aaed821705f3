Doha-VPE interface
==================

This page gives what you can see of Doha-VPE at its ports and in its
programmer's state: the pins, the inbound packets, the configuration
registers, the instruction set, the latencies and the outcome wherever two
requests meet on one address or resource. The testbench and the reference
model (``model/``) are written from this page alone.

All times are in cycles of ``clk``. Cycle *n* is the interval after rising
edge *n*. A transfer on a valid/ready port happens at the edge that ends a
cycle in which both are high.

Ports
-----

Every output comes from a flop next to its pin, and every input except
``in_valid`` and ``out_ready`` goes into a flop next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - 800 MHz clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - inbound beat is valid
   * - ``in_last``
     - in
     - 1
     - west
     - inbound beat is the last of its packet
   * - ``in_data``
     - in
     - 128
     - west
     - inbound beat
   * - ``in_ready``
     - out
     - 1
     - west
     - the block takes an inbound beat in this cycle if ``in_valid`` is high
   * - ``out_valid``
     - out
     - 1
     - east
     - outbound beat is valid
   * - ``out_last``
     - out
     - 1
     - east
     - outbound beat is the last of its packet
   * - ``out_data``
     - out
     - 128
     - east
     - outbound beat
   * - ``out_ready``
     - in
     - 1
     - east
     - the next PE takes the outbound beat in this cycle
   * - ``cp_start``
     - in
     - 1
     - south
     - start the program at ``START_PC``
   * - ``cp_halt``
     - in
     - 1
     - south
     - stop the program
   * - ``cp_event``
     - out
     - 1
     - south
     - one-cycle pulse, ``cp_event_code`` is valid with it
   * - ``cp_event_code``
     - out
     - 8
     - south
     - event code
   * - ``cp_busy``
     - out
     - 1
     - south
     - the program runs or vector operations are still in flight
   * - ``cp_error``
     - out
     - 1
     - south
     - sticky error flag
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, 0 in the RTL

``cp_start`` and ``cp_halt`` are levels sampled every cycle: a high level for
one cycle is a request. ``cp_event`` is high for exactly one cycle for each
event. Two events in consecutive cycles give two pulses.

Reset
-----

``rst_n`` is sampled at every rising edge. The block is in reset from the
first edge that samples ``rst_n`` low up to and including the last edge that
samples it low. ``rst_n`` must stay low for at least three consecutive edges.
A shorter pulse leaves the block in an undefined state.

After reset:

* the core is halted (``cp_busy`` = 0), ``cp_error`` = 0 and ``cp_event`` = 0
* every configuration register is 0
* the inbound parser waits for a header, the beats that still wait in the
  inbound skid buffer are dropped, and the outbound FIFO is empty
* the vector pipeline is empty
* the contents of the instruction memory, the data memory, the vector banks
  and the pattern memory are unchanged by reset (undefined after power-up)
* the lane registers T and ACC and the scalar registers x1 to x31 are
  undefined

``in_ready`` and ``out_valid`` take ``rst_n`` straight from the pin. They are
0 from the first cycle after the first edge that samples ``rst_n`` low. The
reset acts from the next edge, so an inbound beat taken at that edge is
handled like the beats before it, and an outbound beat taken by the next PE
in that cycle has left the block. Both stay 0 until the
first edge that samples ``rst_n`` high, so the first cycle in which the block
can take an inbound beat is the cycle after that edge. The same holds for
``cp_start``: a request in the cycle after the edge that ends reset is
taken.

Inbound packets
---------------

A packet is one header beat and zero or more data beats. The beat with
``in_last`` = 1 ends it, so a header with ``in_last`` = 1 is a packet with no
data. Bits that the tables do not name are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - type: 1 bank write, 2 configuration write, 3 instruction load,
       4 pattern load
   * - [9:8]
     - bank (bank write)
   * - [23:16]
     - first row (bank write)
   * - [25:16]
     - first word address, a multiple of 4 (instruction load, bits [17:16]
       ignored)
   * - [22:16]
     - first pattern index (pattern load)

A header of any other type sets ``cp_error``, and the parser drops every beat
up to and including the one with ``in_last`` = 1. The beats are still taken
(``in_ready`` stays high), so the stream never blocks.

.. list-table:: Data beats
   :header-rows: 1

   * - Type
     - Data beat *k* (from 0)
   * - bank write
     - Beat 2*m* writes lanes 0 to 7 of row first + *m*, and beat 2*m* + 1
       writes lanes 8 to 15 of the same row. Lane *j* is in bits
       [16*j* + 15 : 16*j*] of its beat, counted within its half (lanes 0 to 7
       and 8 to 15 both use bits [127:0]). Rows wrap from 255 to 0. A packet
       with an odd number of data beats leaves the high half of its last row
       unchanged.
   * - configuration write
     - One register write: bits [7:0] the register address, bits [63:32] the
       value.
   * - instruction load
     - Four instructions. Word *i* (0 to 3) is bits [32*i* + 31 : 32*i*] and
       goes to word address first + 4*k* + *i*, modulo 1024.
   * - pattern load
     - One pattern, bits [63:0], to index first + *k*, modulo 128.

Every data beat takes effect before any later beat. A data beat that reaches a
resource also used by the core or the vector pipeline follows the rules under
`Shared resources`_.

While the core is halted, nothing else uses the instruction memory, the pattern
memory or the configuration registers, so a beat for any of them is written at
most four cycles after it is taken. A ``cp_start`` must come at least four
cycles after the last beat of the packets that the program needs.

Configuration registers
-----------------------

Registers are 32 bits, written by configuration packets and read by the core
through the window at byte address ``0x1100`` + 4 x register address.
A write to an address not in the table is ignored, and a read of one gives 0.
A write takes effect at most four cycles after its beat is taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Function
   * - 0x00
     - ``START_PC``
     - [11:2]
     - byte address of the first instruction after ``cp_start``
   * - 0x01
     - ``PBASE``
     - [6:0]
     - pattern index of rotation 0 for windows and rows
   * - 0x02
     - ``WB_CTRL``
     - [4:0]
     - write-back shift (0 to 31)
   * -
     -
     - [8]
     - ``ROUND``: write-back rounds to nearest even and saturates (ECO
       database only, see `Write-back rounding`_)
   * - 0x03
     - ``WB_STATUS``
     - [0]
     - ``SAT``: a write-back from ACC has saturated since the last clear
       (metal-only database only, see `Write-back status`_)
   * - 0x04 to 0x07
     - ``ARG0`` to ``ARG3``
     - [31:0]
     - free for the program

Unnamed bits read as 0.

Control and events
------------------

``cp_start`` while the core is halted starts it at ``START_PC`` and clears
``cp_error``. A ``cp_start`` in cycle *s* is taken when ``cp_busy`` is low in
cycle *s* + 1, and ``cp_busy`` then rises in cycle *s* + 2. Otherwise it is
ignored.

``cp_halt`` while the core runs stops instruction fetch. Instructions already
past fetch complete, vector operations included, and ``cp_busy`` falls in the
cycle after the last of them completes. A program may also stop itself with
``ecall`` or ``ebreak``, which behave the same and raise event 0x01.
Instructions after an ``ecall`` or ``ebreak`` do not run. When ``cp_start``
and ``cp_halt`` are high together, ``cp_halt`` wins and the start is dropped.
The scalar registers, T and ACC keep their values from a halt to the next
``cp_start``.

.. list-table:: Events
   :header-rows: 1

   * - Code
     - Cause
   * - 0x01
     - ``ecall`` or ``ebreak``: the program has finished
   * - any
     - a store to ``EVENT`` (byte address ``0x1000``) raises an event with
       code = bits [7:0] of the stored word
   * - 0xE1
     - illegal instruction (the core halts and sets ``cp_error``)
   * - 0xE2
     - load or store outside the memory map, or misaligned (the core halts
       and sets ``cp_error``)

The event of a store appears on ``cp_event`` a fixed number of cycles after
the store leaves EX, and the events of a program appear in program order. An inbound header
of an unknown type sets ``cp_error`` with no event. ``cp_error`` stays high
until the next accepted ``cp_start`` or a reset.

Clock gating and macro enables
------------------------------

The clock is gated at the root in eleven branches (*Doha-VPE units*, section
Clocks), and each SRAM macro has its chip enable high only in a cycle in which
it is read or written. Neither shows at the ports, but the idle power depends
on them, so the testbench checks the two states below.

The block is idle while the core is halted (``cp_busy`` = 0), the ports are
quiet, the last inbound packet is complete and the clock runs. An open bank
write, instruction load or pattern load keeps the clock of its bank, of the
core or of the operands running.
It is stalled while the outbound FIFO is full, a
``vout`` or ``vouta`` waits in VA, the core waits behind it with the next
vector instruction in EX, and the inbound port is idle. A closed gate passes no
rising edge of ``clk``, and a disabled macro has its chip enable low.

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Macros on it
     - Idle
     - Stalled
   * - ``clk_lane_lo``, ``clk_lane_hi``
     - none
     - closed
     - open
   * - ``clk_opnd``
     - pattern memory
     - closed, disabled
     - open, disabled
   * - ``clk_wb``
     - none
     - closed
     - open
   * - ``clk_bank[3:0]``
     - the two macros of each bank
     - closed, disabled
     - open, disabled
   * - ``clk_core``
     - the four instruction and two data macros
     - closed, disabled
     - open, disabled
   * - ``clk_in``
     - none
     - open
     - open
   * - ``clk_out``
     - none
     - closed
     - open

The inbound gate stays open in both states while the port can take a beat. In
a stall the waiting operation keeps the vector and outbound clocks requested
and the core counts as running, so every gate is open and the saving comes
from the macros alone.

The idle state holds from the first cycle in which ``cp_busy`` is low, but
not before the third cycle after the last edge that samples ``rst_n`` low,
because the reset holds every gate open. An inbound beat delays both states.
When the last one is transferred at the edge that ends cycle *n*, the idle
state holds from cycle *n* + 3 and a stall from cycle *n* + 2.

Scalar core
-----------

The core executes RV32I (the unprivileged base integer set, version 2.1) with
these exceptions: ``fence`` and ``fence.i`` are no-ops, every ``SYSTEM``
instruction with ``funct3`` = 0 (``ecall`` and ``ebreak`` among them) halts as
above, and ``SYSTEM`` instructions with a nonzero ``funct3`` are illegal.
Encodings that RV32I leaves undefined (a ``funct3`` or ``funct7`` that no
instruction uses) are illegal. ``x0`` reads 0.

.. list-table:: Memory map
   :header-rows: 1

   * - Byte address
     - Contents
     - Access
   * - 0x0000 to 0x07FF
     - data memory, 512 words
     - load and store of bytes, halfwords and words
   * - 0x1000
     - ``EVENT``
     - word store only, loads of any width read 0
   * - 0x1100 to 0x11FF
     - configuration registers
     - word load only, stores of any width are ignored

Instructions are fetched from the instruction memory, 1024 words at byte
addresses 0x0000 to 0x0FFF in its own space. A fetch from a PC of 0x1000 or
more, or from a PC that is not a multiple of 4, is an illegal instruction. A
jump or branch to such an address completes (``jal`` and ``jalr`` write their
link register), and the fetch that follows raises the error. Any other load
or store address, a byte or halfword access where the table allows only
words, a halfword access at an odd address or a word access at an address
that is not a multiple of 4 is an access error. An illegal instruction and an
access error have no effect besides the halt and the event.

Vector state
------------

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Function
   * - banks 0 to 3
     - 256 rows of 16 lanes x 16 bits each
     - vector memory
   * - pattern memory
     - 128 patterns of 16 lane selects x 4 bits
     - crossbar patterns. Lane select *i* of a pattern (bits [4*i* + 3 : 4*i*])
       names the source lane of destination lane *i*
   * - T
     - 16 bits in each lane
     - temporary
   * - ACC
     - 40 bits in each lane
     - accumulator

Vector memory is also addressed by element. An element address *E* is the low
14 bits of a 32-bit sum.

* Row access: bank *E*\ [13:12], row *E*\ [11:4]. *E*\ [3:0] is ignored, except
  that a lane broadcast takes lane *E*\ [3:0].
* Window access: a window is 16 consecutive elements of a bank pair. The pair
  (banks 0 and 1 when *E*\ [13] = 0, banks 2 and 3 when it is 1) holds 512
  pair rows. Pair row *a* is row *a* >> 1 of bank 2 x *E*\ [13] + (*a* & 1).
  The window that starts at *E* has *a* = *E*\ [12:4] and *r* = *E*\ [3:0], and
  its lane *i* is element *r* + *i* of the concatenation of pair rows *a* and
  *a* + 1 (modulo 512). This holds when the pattern memory holds the
  rotations described below.

Vector instructions
-------------------

Vector instructions use the custom-0 (``0001011``) and custom-1
(``0101011``) major opcodes in one format.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:29]
     - ``func``
   * - [28:27]
     - ``bsrc``: 0 none, 1 bank row, 2 lane broadcast of a bank row,
       3 broadcast of scalar ``rs2`` bits [15:0]
   * - [26:25]
     - ``asrc``: 0 bank row, 1 window, 2 T, 3 illegal
   * - [24:20]
     - ``rs2``
   * - [19:15]
     - ``rs1``
   * - [14:12], [11:7]
     - ``imm`` [7:5] and [4:0], zero-extended (moves use [11:7] as ``rd``)
   * - [6:0]
     - opcode

Addresses are *EA* = ``rs1`` + ``imm`` and *EB* = ``rs2`` + ``imm``.

Operand A is the bank row at *EA* (``asrc`` 0), the window at *EA*
(``asrc`` 1) or T (``asrc`` 2), passed through the crossbar: lane *i* of
xbar(A) is lane *p*\ [*i*] of A, where *p* is a pattern. The pattern is
``PBASE`` for a row, ``PBASE`` + *EA*\ [3:0] (modulo 128) for a window, and
*EA*\ [6:0] for T.

Operand B is the bank row at *EB* lane by lane (``bsrc`` 1), lane *EB*\ [3:0]
of that row in every lane (``bsrc`` 2), or scalar ``rs2`` bits [15:0] in every
lane (``bsrc`` 3). With ``bsrc`` 0, B is T.

.. list-table:: custom-0
   :header-rows: 1

   * - ``func``
     - Mnemonic
     - Operation in each lane
   * - 0
     - ``vshuf``
     - T = xbar(A)
   * - 1
     - ``vadd``
     - T = xbar(A) + B, modulo 2^16
   * - 2
     - ``vsub``
     - T = xbar(A) - B, modulo 2^16
   * - 3
     - ``vand``
     - T = xbar(A) & B
   * - 4
     - ``vor``
     - T = xbar(A) | B
   * - 5
     - ``vxor``
     - T = xbar(A) ^ B
   * - 6
     - ``vbcast``
     - T = B (``asrc`` is not used)
   * - 7
     - ``vlda``
     - ACC = xbar(A), sign-extended to 40 bits

.. list-table:: custom-1
   :header-rows: 1

   * - ``func``
     - Mnemonic
     - Operation
   * - 0
     - ``vmac``
     - ACC = ACC + xbar(A) x B (signed 16 x 16, 32-bit product sign-extended,
       sum modulo 2^40)
   * - 1
     - ``vmacz``
     - ACC = xbar(A) x B (multiply-accumulate with clear)
   * - 2
     - ``vst``
     - bank row at *EA* = T
   * - 3
     - ``vsta``
     - bank row at *EA* = wb(ACC)
   * - 4
     - ``vout``
     - outbound vector = T, ``out_last`` on its second beat if ``imm``\ [0]
   * - 5
     - ``vouta``
     - outbound vector = wb(ACC), ``out_last`` as for ``vout``
   * - 6
     - ``vmvt``
     - ``rd`` = T of lane ``inst``\ [23:20], sign-extended
   * - 7
     - ``vmva``
     - ``rd`` = bits [31:0] of ACC of lane ``inst``\ [23:20]

For ``vst``, ``vsta``, ``vout``, ``vouta``, ``vmvt`` and ``vmva``, ``asrc`` and
``bsrc`` must be 0, and for ``vbcast`` ``bsrc`` must not be 0. Any other use,
and ``asrc`` = 3, is an illegal instruction.

The write-back function is wb(ACC) = bits [15:0] of (ACC >> ``WB_CTRL``\
[4:0]), with an arithmetic shift, while ``ROUND`` is clear. With ``ROUND`` set
it rounds and saturates instead, as `Write-back rounding`_ gives.

An outbound vector is two beats: lanes 0 to 7 first (lane *j* in bits
[16*j* + 15 : 16*j*]), then lanes 8 to 15.

When operand A and operand B need the same bank at different rows, B reads
the row that A addresses in that bank. A window uses both banks of its pair.

Write-back rounding
~~~~~~~~~~~~~~~~~~~

The late change adds ``WB_CTRL`` bit 8, ``ROUND``, in the ECO database. Its
reset value is 0, which keeps the truncation of the signed-off design, so
every result with the bit clear equals that design's bit for bit. In the
signed-off database bit 8 is not stored and reads as 0.

Let *s* = ``WB_CTRL``\ [4:0], and let *A* be the 40-bit accumulator as a
signed integer. With ``ROUND`` set, a write-back from ACC gives:

#. *q* = floor(*A* / 2\ :sup:`s`), the arithmetic shift, and
   *r* = *A* - *q* x 2\ :sup:`s`, the *s* dropped bits as an unsigned number
   (0 when *s* = 0).
#. Round half to even: *q* + 1 if *r* > 2\ :sup:`s-1`, or if
   *r* = 2\ :sup:`s-1` and *q* is odd; else *q*. With *s* = 0 nothing is
   dropped and *q* is kept.
#. Saturate to the signed 16-bit range: results above 32767 give 32767 and
   results below -32768 give -32768. The write-back value is the 16-bit
   two's complement of the result.

Rounding acts before saturation, so a value that rounds to 32768 gives 32767.

.. list-table:: Examples with *s* = 4
   :header-rows: 1

   * - ACC
     - ``ROUND`` clear
     - ``ROUND`` set
   * - 24 (1.5 x 16)
     - 1
     - 2
   * - 40 (2.5 x 16)
     - 2
     - 2
   * - -24 (-1.5 x 16)
     - -2
     - -2
   * - -40 (-2.5 x 16)
     - -3
     - -2
   * - 524,280 (32767.5 x 16)
     - 32767
     - 32767
   * - -524,296 (-32768.5 x 16)
     - -32769 truncated to 32767
     - -32768

``ROUND`` and the shift are sampled together. A write-back that leaves VM2 at
the end of cycle *t* uses ``WB_CTRL`` as it stood in cycle *t* - 1, in every
lane. A configuration write therefore changes only write-backs that leave VM2
from the second cycle after the register is written, and write-backs already
in WB keep their values. Because a packet's write lands at most four cycles
after its beat is taken, software that switches ``ROUND`` between two blocks
either sends the packet while the core is halted, or lets at least six cycles
pass after the beat before the block's first write-back from ACC.

Write-back status
~~~~~~~~~~~~~~~~~

The metal-only database (configuration ``doha_vpe_1ghz_meco``, release 2.1)
adds ``WB_STATUS`` at address 0x03, so that software can learn whether
rounding has saturated a result. You read it with a word load of byte address
0x110C. Bit 0 is ``SAT``, and the other 31 bits read 0. The 800 MHz block,
its ECO database and the 1 GHz grade do not have the register, and a read of
0x03 gives 0 on them.

``SAT`` is set by a ``vsta`` or ``vouta`` with ``ROUND`` set whose
write-back saturates in at least one lane, whichever lane it is. A lane
saturates when *q* of step 1 under `Write-back rounding`_ is below -32768,
or the result of step 2 is above 32767. Note that a *q* of -32769 that rounds
up to -32768 counts as saturated, although the value written is the same.

Only such a write-back sets ``SAT``. It stays as it is after:

* a write-back with ``ROUND`` clear, whatever ACC holds
* ``vmva`` of an ACC that is out of range, and an ACC out of range that no
  ``vsta`` or ``vouta`` writes back
* ``vst`` and ``vout``, which write T while ACC may be out of range

``SAT`` stays set until a configuration write to 0x03 with bit 0 set clears
it. The other bits of that value are ignored, and a write with bit 0 clear
changes nothing. Reset clears ``SAT``, and no write-back that is in flight
when the reset begins sets it afterwards. The register runs on the clock of
the configuration registers, so a clear sent while the core is halted lands
as well. Software that clears ``SAT`` between two programs should send the
clear while the core is halted. When a clear and a write-back that sets
``SAT`` take effect in the same cycle, ``SAT`` is set.

A write-back that leaves VM2 at the end of cycle *t* sets ``SAT`` at the end
of cycle *t* + 1, its WB cycle, so a read in cycle *t* + 2 or later gives 1.
A load reads the configuration registers in the cycle after its EX. In
program order this gives an exact count. A word load of 0x110C that is the
sixth instruction after the ``vsta`` or ``vouta`` reads ``SAT`` = 1, and a
load that is the fifth reads the value from before the write-back. The count
holds when the instructions between them leave EX one a cycle, with no taken
branch or jump and no stall among them. A ``vouta`` or ``vsta`` that waits in
VA, for example a ``vouta`` held by a full outbound FIFO, does not change the
count, because the instruction behind it waits in EX for as long. Any other
stall or taken branch between the two lets an earlier instruction see
``SAT``.

Rotations
~~~~~~~~~

Windows assume that pattern ``PBASE`` + *r* holds the rotation by *r*
(lane select *i* = (*i* + *r*) mod 16) for *r* = 0 to 15. Software loads
these 16 patterns. With another pattern there, a window gives lane *i* =
lane *p*\ [*i*] of the merged rows, where merged lane *j* comes from pair row
*a* when *j* >= *r* and from pair row *a* + 1 otherwise.

Latencies
---------

Each instruction spends one cycle in each of IF, ID and EX. A vector
instruction then passes VA, VR, VX, VM1, VM2 and WB, one cycle each, and
leaves EX at one a cycle in program order. While a vector operation waits in
VA, the instruction behind it, scalar or vector, waits in EX.

.. list-table::
   :header-rows: 1

   * - Result
     - Written at the end of
     - Next reader without a stall
   * - T (``vshuf``, ALU operations, ``vbcast``)
     - VX
     - an operation reading T in the next cycle's VX
   * - ACC (``vmac``, ``vmacz``, ``vlda``)
     - VM2
     - an operation reading ACC in the next cycle's VM2
   * - bank row (``vst``, ``vsta``)
     - WB
     - a read in VA in the next cycle
   * - outbound FIFO (``vout``, ``vouta``)
     - WB
     - the first beat can leave in the next cycle

``vst`` reads T in VX, ``vsta`` and ``vouta`` read ACC in VM2, so a chain of
vector operations never waits for T or ACC. ``vmvt`` and ``vmva`` wait in EX
until every older vector operation that writes T (or ACC) has written it, and
then read it in EX.

The three figures of the testbench are defined here.

* ``load_acc_cycles``: a program raises an event, runs ``vlda`` and
  ``vmva`` of the same accumulator, stores the result to ``EVENT``, and the
  figure is the number of cycles between the two events, less the same count
  for the program without the ``vlda``. It is 6.
* ``shuffle_add_cycles``: a program raises an event, runs *N* dependent
  ``vadd`` with ``asrc`` = T and ``bsrc`` = 0 (T = xbar(T) + T), ``vmvt`` and
  a store to ``EVENT``. The figure is the difference in cycles between the
  event pairs for *N* = 48 and *N* = 16, divided by 32. It is 1.
* ``corr_cycles``: the largest number of cycles between the last outbound
  beats of two consecutive 16-output blocks of the 256-tap correlation, over at
  least four blocks, while the inbound port writes bank 3 at one beat a cycle.

Shared resources
----------------

Vector banks
~~~~~~~~~~~~

Each bank has one port, shared by three users:

1. A ``vst`` or ``vsta`` in WB writes its bank in that cycle. It never waits.
2. An operation in VA reads the banks that its operands need. It waits in VA
   while a store in WB writes one of those banks. It also waits while a
   ``vst`` or ``vsta`` in VR, VX, VM1, VM2 or WB will write a row that it
   reads, so a load always returns the newest data of its row.
3. An inbound bank-write beat writes one macro (the low or the high half) of
   its bank in a cycle in which neither of the above uses that bank. Otherwise
   it waits in the inbound skid buffer, and ``in_ready`` falls when the buffer
   is full.

An operation never waits after VA. ``vout`` and ``vouta`` wait in VA until the
outbound FIFO has room for their vector, counting every ``vout`` and
``vouta`` already past VA, so a full FIFO stops the vector pipeline at VA
and never in a later stage.

The order between an inbound write and a vector access of the same row is
free: the program must not read a row before the packet that fills it has been
taken, and software that needs an order waits for an event.

Instruction memory
~~~~~~~~~~~~~~~~~~

An instruction-load beat writes all four instruction macros in one cycle. In
that cycle the fetch stalls and repeats in the next cycle, so a program that
runs while words it does not execute are loaded is unaffected. The order
between an instruction load and the fetch of the same word is free.

Pattern memory
~~~~~~~~~~~~~~

A pattern-load beat writes the pattern memory in a cycle in which no operation
in VA reads it, and waits otherwise. The order between a pattern load and an
operation that uses that pattern is free.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A configuration write while the core runs takes effect as the section
Configuration registers gives, and a load in any later cycle reads the new
value. The program sees either value, depending on timing. A clear of ``WB_STATUS``
that meets a write-back which sets ``SAT`` is resolved as `Write-back status`_
gives.

Outbound port
~~~~~~~~~~~~~

The outbound FIFO holds two vectors (four beats). ``out_valid`` is high while
the FIFO has a beat. A beat moves in a cycle in which ``out_valid`` and
``out_ready`` are both high, and the next beat is presented in the next cycle.
``out_ready`` may change in any cycle.
