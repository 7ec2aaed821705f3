Doha-VPE verification
=====================

Doha-VPE is verified against *Doha-VPE interface*, which is written fully
enough to verify from. A reference model in Python executes the same programs
and packets as the block, in program order. The model generates the expected
results of every test case, and a self-checking testbench drives the same
cases into the RTL and compares what the block gives at its ports. The
testbench is written from the interface alone, by someone other than the
author of the RTL. The sign-off command then runs the testbench on the RTL and
on the netlists, and measures its coverage and the mutants that it catches.
The project's own scripts check the rest.

This page describes the planned runs and checks. Their results are recorded
in ``runs/`` as they are measured.

Reference model
---------------

The model in ``model/`` is a program-order model. It applies each inbound
beat and executes each instruction in turn, and it gives the outbound beats,
the events, ``cp_error`` and the final state. It has no notion of cycles, so
it says nothing about timing. Where the interface leaves an order free (an
inbound write against a vector access of the same row, an instruction load
against the fetch of the same word, a pattern load against its use), a case
must not depend on it, and waits for an event instead.

``model/vpe_asm.py`` assembles programs and builds packets, and
``model/vpe_model.py`` runs one case through the model. To check a case
against its expected files, run:

.. code-block:: sh

   python3 model/vpe_model.py tests/cases/isa --check

Case files
----------

The case files in ``tests/cases/`` are written by ``model/make_cases.py``.
Each case is a few hex files under the case's name. They hold the beats that
load the program and data before the start, the beats that arrive while the
program runs, and the expected outbound beats, events and flags. Regenerate
the cases after any change to the model or to a program, and commit them,
because the testbench reads them and never runs the model.

Testbench
---------

The testbench ``tb/doha_vpe_tb.sv`` instantiates ``doha_vpe`` once, drives
its ports from the case files and compares every outbound beat, every event
code in order, ``cp_busy`` and ``cp_error`` against the expected files. A run
is chosen by a plusarg (``+test=NAME``). Each run has a watchdog, and ends
with ``BENCH PASS`` or ``BENCH FAIL``. The testbench reaches nothing inside
the block and writes no files. It runs in Verilator and in the simulator, and
all runs together must take under 40 seconds, because gate-level simulation
and the mutants repeat them many times.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Runs the 256-tap correlation over at least four blocks of 16 outputs
       while the inbound port writes bank 3 at one beat a cycle, and prints
       ``FIGURE corr_cycles``. Its activity gives the full-load power.
     - throughput target
   * - ``latency``
     - Runs the two timing programs and prints ``FIGURE load_acc_cycles``
       and ``FIGURE shuffle_add_cycles``
     - latency targets
   * - ``isa``
     - Every RV32I instruction, ``fence`` as a no-op, ``ecall`` and
       ``ebreak``, stores to ``EVENT``, illegal instructions, access errors
       and configuration reads
     - scalar core, events
   * - ``vecops``
     - Every vector instruction with every ``asrc`` and ``bsrc``, windows at
       every rotation, lane and scalar broadcast, the write-back shift, moves,
       and illegal vector encodings
     - vector pipeline, crossbar
   * - ``hazard``
     - A store and then a load of the same row at every distance from 1 to 6
       cycles, and of another row of the same bank. Operands A and B in one
       bank at different rows.
     - review finding R1
   * - ``packets``
     - Every packet type, odd beat counts, row and address wrap, writes to
       unnamed registers, and an unknown header type, whose beats are taken
       and dropped up to ``in_last``
     - inbound parser
   * - ``packets +patterns``
     - Before ``packets``, pattern-load packets at one beat a cycle with the
       core halted: four patterns, three single-pattern packets back to back,
       and patterns behind a bank write, a configuration write and an
       instruction load. ``in_ready`` must stay high, an unknown header
       straight after a pattern packet must set ``cp_error`` two cycles after
       it is taken, and a program reads a row through every loaded pattern
     - pattern memory, operand clock request
   * - ``imemload``
     - Instruction loads while the program runs, into words that it does not
       execute
     - review finding S2
   * - ``backpressure``
     - Random ``out_ready`` stalls of 1 to 4 cycles, with every vector
       compared beat by beat
     - review finding R2
   * - ``reset``
     - A reset in mid-traffic on both ports, an inbound beat and a
       ``cp_start`` in the first cycle after reset, and a reset of exactly
       three cycles
     - review findings R3 and R4
   * - ``stallvr``
     - The outbound FIFO full, with inbound writes to bank 3 while loads from
       bank 3 wait, then 32 cycles of the stall with the inbound port idle
     - review finding S1, macro enables in a stall
   * - ``idle``
     - Halts the core and keeps the ports quiet with the clock running, for a
       window whose activity gives the idle power and in which no macro is
       clocked or enabled
     - idle target, clock gating

The three figures are defined in *Doha-VPE interface*, section Latencies.
The sign-off command reads them as ``bench_corr_cycles``,
``bench_load_acc_cycles`` and ``bench_shuffle_add_cycles`` and compares them
with the specification's limits.

Sign-off checks of the function group
-------------------------------------

The function group of the sign-off command runs these checks on the
testbench:

* every run on the RTL
* every run on the synthesized netlist and on the final netlist, from random
  start states and from all ones
* line and branch coverage of the RTL, which all runs together must bring to
  90% each
* mutants of the RTL, which the runs must catch in the numbers that the
  command sets. A survivor is answered with a better test.

Some mutants change only when a clock runs or a macro is enabled, and no
port shows them, because the specification leaves the affected state undefined
or the order free. The testbench catches them with the states of *Doha-VPE
interface*, section Clock gating and macro enables. The macro models count the
cycles in which each macro's chip enable is high and the edges on its clock
pin, and report them through the package in ``tb/doha_vpe_tb_pkg.svh``. The
testbench checks the counts over the 2,000 cycles of the ``idle`` run, over the
last 12 quiet cycles after every case or program that ends with the core
halted, and over 32 cycles of the stall in ``stallvr``. The models stand in
every simulation, so these checks run on the RTL, on both netlists and on the
mutants alike.

The lane gates drive no macro, so only the gate cells show them.
``tb/doha_vpe_gate_watch.sv`` binds a counter into every ``ICGx1`` cell, which
the RTL and a flattened netlist both contain. The sign-off command does not let
the design's testbench reach inside the block, so this file goes into a second
testbench (``[[extra_bench]]`` in the sign-off configuration) that runs
``idle`` and ``stallvr`` with ``+gates=11``. Its runs count for coverage and
mutants, but not at a release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - What catches it
   * - ``rst`` inverted in the enable of ``u_icg_lane_lo``
     - The gate watch, because ``u_icg_lane_lo`` passes every edge in an idle
       window. The design's testbench alone misses it.
   * - the enable of ``u_icg_bank1`` stuck at 1
     - Both bank 1 macros are clocked in every idle window.
   * - ``read_en`` stuck at 1 in instruction macro 1
     - The macro is enabled in every idle window and in the stall.
   * - ECO: bit 25 of lane 1's ACC stuck at 0 in the sticky OR of the
       rounding
     - ``eco_roundshift`` at shift 31: in 30 rows, each lane's value is a tie
       on an even quotient broken by one dropped bit below the guard, bit 0 to
       29 in turn, so each bit of each lane's sticky OR decides one result.
       The rounding runs missed it before these rows were added.

Give each partial run its own folder under ``build/``, for example:

.. code-block:: sh

   signoff run signoff/doha_vpe.toml --only design,bench --out build/bench

Project checks
--------------

The sign-off command does not measure everything that the specification
asks for. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - Scan shift (``make scan-sim``)
     - Simulates a netlist with ``scan_en`` high, shifts a different
       pseudo-random stream through each of the 16 chains, finds each
       chain's length from the first change at its ``scan_out`` and checks
       every later bit, with the inversion of each ``SDFHx1`` stage. The
       lengths must add up to the scan flops of the netlist and differ by one
       at most.
   * - Four-state reset (``make xcheck``)
     - Simulates the RTL and a netlist in four states from an unknown start
       through a reset of three cycles, and fails if ``in_ready``,
       ``out_valid``, ``cp_event``, ``cp_busy`` or ``cp_error`` is unknown in
       any of the 96 cycles after it
   * - SLVT share
     - Counts the SLVT cells of the final netlist against the specification's
       limit
   * - Idle power
     - Compares the standard-cell power of the ``idle`` run's window with that
       of the ``workload`` run, against the specification's limit
   * - Core utilization
     - Measures the utilization of the core outline against the starting
       figure
   * - Room for the late change (``make eco-room``)
     - Times the paths into the write-back registers against the period at
       the slow corner (at most 60%) and measures the cell density of each
       bank channel (at most 60%)
   * - Clock report (``make clock-report``)
     - Reports the insertion delay and skew of the tree and the slack of
       each root clock gate's enable against its early clock
   * - Floorplan and scan (``make check-floorplan``)
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers. Spare flops off the chains are counted
       apart, and any other flop off them fails, as in the scan shift check
   * - Spare cells (``make grade-spares``, ``make meco-spares``)
     - Records the grade's spares by kind and place with their coverage of
       the other cells, and fails if a spare is not fixed, tied off and open;
       on the metal-only database, lists the spares that the change uses
   * - Saturate select (``make select-search``)
     - Simulates each lane's write-back cone and fails unless a net in each
       lane carries the saturate select (review finding E4)
   * - Metal-only plan (``make meco-plan``)
     - Simulates the changed netlist against the patched RTL's at every
       register input, clock gate enable, macro pin and output over 4,096
       biased and directed states, and fails on a net with two drivers. It
       screens the plan, and the proofs are the equivalence checks
   * - Masks of the metal-only database (``make meco-masks``)
     - Compares the flattened GDS with the grade's by layer and fails if a
       layer other than V1 to M7 differs

When the checks run
-------------------

Continuous integration (``make ci``) runs on every landing. It runs the
model and script tests, the sign-off command with ``--only
lock,design,bench,coverage,mutants``, the flow through global placement with
its checks, the floorplan and scan check, the early sign-off check on the
placed design, an equivalence check of the placed netlist against the RTL,
and the reset and scan simulations on that netlist.

``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full sign-off and every project check. It runs outside
continuous integration. Until every check passes, each miss stands in
``signoff/pending`` with its figure.

Late change
-----------

The late change adds ``ROUND`` (``WB_CTRL`` bit 8), with which a write-back
from ACC rounds to nearest even and saturates, as *Doha-VPE interface*,
section Write-back rounding, gives. The frozen design's testbench and cases
stay as they are. The runs of the late change are in
``eco/0002-bench-round.patch``, which changes ``tb/doha_vpe_tb.sv`` and the run
list in ``design.json`` and is applied to the same copy as the RTL patch. Its
cases are in ``tests/cases/`` with the prefix ``eco_``, and the model runs them
with ``--eco``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it does
   * - ``eco_round``
     - The examples of the interface at shift 4, ties with even and odd
       quotients of both signs and the remainders next to them at shifts 1,
       2, 3, 8, 15, 16 and 31, saturation from the top bits of ACC, and
       ``WB_CTRL`` read back after each write
   * - ``eco_roundsat``
     - Values that round to exactly 32767 or -32768 and values that pass
       them, at shifts 0, 1, 4, 9, 15, 16 and 17, and the ends of the 40-bit
       range at shift 24
   * - ``eco_roundshift``
     - Ties and the remainders next to them at every shift from 0 to 31
   * - ``eco_roundclear``
     - ``ROUND`` clear from reset and after writes of other shifts and of
       every bit but bit 8, which must give the truncation of the frozen
       design
   * - ``eco_roundswitch``
     - Five correlation blocks of 64 taps, with ``ROUND`` set and cleared by
       configuration packets between them, at a shift where outputs saturate
   * - ``eco_workload``
     - The workload with ``ROUND`` set
   * - ``eco_isa``, ``eco_packets``
     - The ``isa`` and ``packets`` programs, which write bit 8 of ``WB_CTRL``
       and read it back

Every rounding case writes its values both to the outbound port (``vouta``)
and to bank 3 (``vsta``), and sends bank 3 at the end. A case that writes
``WB_CTRL`` while it runs puts a pad of configuration writes to ``ARG3`` ahead
of each write, eight beats for every instruction that the program runs from
the previous write, and the program waits for a flag in ``ARG1`` that follows
the write.
The case generator runs each case at several paces of the run phase and
rejects it if the results differ, so no write-back can meet the wrong
``WB_CTRL``. It also checks that every case without an ``eco_`` twin, and
``eco_roundclear``, give the same results on both databases. The model tests
hold the rounding function to the examples of the interface and to Python's
rounding of fractions (half to even) at every shift. They also check that
truncation, rounding half up or away from zero, a missing saturation and
saturation before rounding each change the results of the rounding cases.

The patched testbench changes these runs:

* ``round`` is new. It runs the rounding cases and ``eco_workload`` in the
  order of the table, with a reset before each, and ``+case=NAME`` runs one
  of them alone. ``eco_roundclear`` follows a case that leaves ``ROUND`` set,
  so it also shows that reset clears the bit.
* ``workload`` and ``eco_workload`` print the same figures and fail above 270
  cycles. ``workload`` still gives ``bench_corr_cycles``.
* ``isa``, ``packets`` and ``reset`` use ``eco_isa`` and ``eco_packets``.
* ``backpressure`` runs seeds 1 and 2 in one run (``+seed=1 +last_seed=2``),
  because the sign-off command takes at most twelve runs.

On the frozen RTL, the patched testbench fails ``round``, ``isa``,
``packets`` and ``reset``, and passes the other eight runs. Run alone, every
case with ``ROUND`` set fails on truncated lanes, and ``eco_roundclear``
passes.

1 GHz grade
-----------

The grade runs the late change's testbench and cases unchanged, since they
were locked with release 1.1, on its own patched copy (``make grade-src``).
Its design description gives ``clk`` at 1.0 ns, so the sign-off command runs
every bench run at that period. All twelve runs pass on the grade's RTL, with
``corr_cycles`` 261, ``load_acc_cycles`` 6 and ``shuffle_add_cycles`` 1, as at
800 MHz. The mutants are drawn from the grade's RTL, the prefix adder
included, and the bench catches 30 of 30, 29 of them by the design's own
bench alone. The adder was also compared with a plain 40-bit addition on
100,000 random and carry-chain operand pairs in a throwaway simulation, which
is not part of the repository. The gate-level runs, the four-state reset
check and the scan shift check run on the grade's netlists as on the other
two databases.

Metal-only change
-----------------

The metal-only database adds ``WB_STATUS`` (*Doha-VPE interface*, section
Write-back status). Its testbench is the grade's with
``meco/0001-bench-wb-status.patch``, applied with the RTL patch to the copy
in ``build/meco/src`` (``make meco-src``), so the locked testbench and cases
stay as they are. The patch adds the run ``wbstatus``, and
``design_meco.json`` lists it. The sign-off command takes at most twelve
runs, so the patched testbench also takes a comma-separated list of tests,
with a reset before each after the first, and ``hazard`` and ``imemload``
share one run (``+test=hazard,imemload``).

The reference model keeps ``SAT`` with its ``wb_status`` option
(``--wb-status``), and the model tests use it. It has no cycles, so it
rejects a load of ``WB_STATUS`` within five instructions of the write-back
that sets ``SAT``. Every case that the grade runs gives the same results with
the option. The checks of ``wbstatus`` count cycles and instructions, so the
testbench builds its own programs and computes what they must give from the
interface, as ``reset`` does. Each program reports what it reads as an event
code that holds whether the word equals 1, equals 0 or is neither, so every
read also checks that the other 31 bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part of ``wbstatus``
     - Covers
   * - A saturating ``vsta`` and ``vouta`` in each lane alone, positive and
       negative in turn, each followed by loads of 0x110C five and six
       instructions after it (0, then 1) and by a clear sent while the core
       is halted, which the next program reads as 0
     - set in every lane, findings E2 and E3
   * - ``ROUND`` clear with ACC at 2\ :sup:`16` in every lane, values that
       stay in range at shifts 1 and 4, 65,535 at shift 1 (rounds to 32,768)
       and -65,537 at shift 1 (a quotient of -32,769 that rounds up)
     - what sets ``SAT`` and what does not
   * - ACC out of range in every lane, read by ``vmva``, left unwritten, and
       beside ``vst`` and ``vout``, then a clear after a saturating ``vsta``
       with ACC still out of range, which must hold
     - finding E1
   * - A ``vouta`` just before ``ecall``, writes of 0xFFFFFFFE to 0x03 and of
       bit 0 to the addresses that differ from 0x03 in one bit, and beats of
       other packets whose bits [7:0] are 0x03 with bit 32 set, all of which
       leave ``SAT`` set, then a clear of 0xFFFFFFFF. The registers whose
       read addresses differ from 0x03 in one bit are read with ``SAT`` set.
     - clear decode, read window
   * - A clear sent 8 to 28 cycles after ``cp_start`` while the program loads
       0x110C in each of the 12 cycles after a ``vouta``. Every pass must
       read 0 up to the fifth load and 1 at the sixth, and then 1 until the
       clear lands and 0 after it. The first pass whose clear lands inside
       the window must read 1 once, and the next two twice and three times,
       so the pass before it met the set in the same cycle.
     - clear and set in one cycle, load distance in every pass
   * - A ``vouta`` held in VA behind a full outbound FIFO for 24 cycles, with
       loads one to eight instructions after it
     - finding E3 under back-pressure
   * - A reset after ``SAT`` is set, and a reset while saturating ``vouta``
       stream out, each followed by a program that reads 0
     - reset

On the grade's RTL, which has no ``WB_STATUS``, the patched testbench fails
``wbstatus`` and passes the other eleven runs. With both patches all twelve
runs pass, with ``corr_cycles`` 261, ``load_acc_cycles`` 6 and
``shuffle_add_cycles`` 1, and the mutants of the default draw are caught, 30
of 30 and 20 of 20. That draw holds none of the new logic, and the draws of
seeds 1 to 3 hold one, a clear's ``write_valid`` stuck at 0, which
``wbstatus`` catches. The testbench was also run on 118 mutants of the new
logic in a throwaway simulation, which is not part of the repository. Each
net of the capture flops, their qualifier, the OR of the lanes, the clear,
the register and its read was stuck at 0, stuck at 1 or inverted, in every
lane and in lanes 0, 7 and 15 alone, each bit of the two address constants
was inverted, and the register's reset was lost or inverted. ``wbstatus``
failed on every one.

8-lane derivative
-----------------

The 8-lane derivative, ``doha_vpe_8lane``, has the function of the
metal-only database at 8 lanes (*Doha-VPE 8-lane derivative*). Its testbench
is the metal-only database's with ``lane8/0002-bench-8lane.patch``, applied
after the derivative's RTL patch to the copy in ``build/lane8/src``
(``make lane8-src``). The patched testbench drives ``doha_vpe_8lane`` and
reads the cases of ``tests/cases/lane8``, so the locked testbench and cases
stay as they are.

The reference model takes the lane count as an option (``lanes`` in
``Vpe``, ``--lanes 8`` on the command line). At 8 lanes it has ROUND and
``WB_STATUS`` and follows the derivative's rules: a 13-bit element address,
one beat a row and a vector, 8 rotations, lane selects of 3 bits in fields
of 4 bits, and lane fields of ``inst``\ [22:20]. At 16 lanes it is unchanged,
and ``python3 model/make_cases.py`` still writes every file of
``tests/cases`` byte for byte. ``python3 model/make_cases.py --lanes 8``
writes the derivative's cases. ``model/test_model_8lane.py`` checks the
model's 8-lane rules against values worked out from the specification, and
checks that the case ``lanes`` fails on models that keep a 4-bit lane field,
a 14-bit element address, 4-bit lane selects or a broadcast lane from the
wrong bits.

Every case of the metal-only database has an 8-lane counterpart of the same
name. The derivative has ``ROUND``, so ``eco_isa`` and ``eco_packets`` stand
for ``isa`` and ``packets``. The cases keep their programs and change their
addresses (a row is 8 elements and a bank 0x800), lane numbers, pattern
tables and packets. The points below differ from a plain
translation.

* ``workload`` runs twelve blocks of 8 outputs with the window in banks 0
  and 1 and the coefficients broadcast from bank 2, while the inbound port
  writes all 256 rows of bank 3 at one beat a cycle.
* ``vecops`` adds bits above bit 12 to half of its base addresses, sets
  bit 3 in some lane selects and bits [63:32] of every pattern, and reads
  ``vmvt`` and ``vmva`` lanes 0 to 15.
* ``eco_packets`` writes a row twice where the 16-lane case wrote half a
  row, since a beat is a whole row.
* ``eco_roundshift`` sends the ties and stores the remainders of one list at
  each shift, and takes the sticky values of lanes 0 to 7, to keep its
  program in the instruction memory.

The new case ``lanes`` covers finding D1 of the design review. It joins the
``vecops`` run (``+test=vecops,lanes``), so the derivative keeps twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part of ``lanes``
     - Covers
   * - Windows at every *r* from 0 to 7 in both pairs, at an even and an odd
       pair row, at pair row 510 and at 511, which wraps to pair row 0, with
       bit 13 or bits 13 to 27 set in a third of the addresses
     - window rows, rotations, the 13-bit address
   * - Lane broadcasts of every lane of an even and an odd row of every
       bank, and at an immediate of 8, which is lane 0 of the next row
     - the broadcast lane *EB*\ [2:0]
   * - ``vmacz.w.l`` at steps 7 to 16 of a correlation, and 24 steps of
       ``vmac``, where *EA* and *EB* cross a row
     - the failing case of D1
   * - ``vmvt`` and ``vmva`` of lanes 0 to 15, which must give lane *j* for
       lane 8 + *j* and never an illegal instruction
     - the fourth lane bit
   * - A sum of the 8 lanes by rotations of 4, 2 and 1, read by ``vmvt`` of
       lanes 0 and 8
     - the reduction
   * - Rotations at ``PBASE`` 0x7C, which wrap past 127, with bit 3 of every
       select and bits [63:32] set, and three patterns on T by *EA*\ [6:0]
     - lane selects of 3 bits

The bench patch changes the bench where the derivative differs. An outbound
vector is one beat, so the check that the second beat follows the first at
once is removed, and a run that holds the outbound port expects the program
to back up beyond two beats. ``corr_cycles`` is the largest number of cycles
between the last beats of blocks two apart, over the twelve blocks, with the
limit of 540. The idle and stall windows count 11 macros. ``wbstatus`` writes
its operand rows as one beat each and sets ``SAT`` in each of the 8 lanes
at both ends of the range, by ``vsta`` and by ``vouta``. Its ``vmva`` names
lane 11, which is lane 3 here. The four-state reset check and the scan shift
simulation drive ``doha_vpe_8lane``. The gate watch binds to the clock gate
cell, so it needs no change, and ``+gates=11`` holds.

With the derivative's RTL patch, the sign-off command's function checks
(``--only lock,design,bench,coverage,mutants`` on
``signoff/doha_vpe_8lane.toml``) pass. All twelve runs and both gate-watch
runs pass, with ``corr_cycles`` 522, ``load_acc_cycles`` 6 and
``shuffle_add_cycles`` 1. Coverage reaches 99.3% of lines and branches, and
the mutants of the default draw are caught, 30 of 30 and 20 of 20. The
four-state reset check passes on the RTL and on the final netlist, and the
scan shift simulation passes through all 16 chains of the final netlist
(``make lane8-own-checks``, ``runs/lane8.rst``).

Compact PE
----------

The compact PE, ``doha_vpe_compact``, has the function of the metal-only
database at 16 lanes and 800 MHz (*Doha-VPE compact PE*). Its testbench is
the metal-only database's with ``compact/0002-bench-compact.patch``, applied
to the copy in ``build/compact/src`` (``make compact-src``). The patch only
makes the testbench, the four-state reset check and the scan shift
simulation instantiate ``doha_vpe_compact``. Every check, run and case
stays as the metal-only database has it, and the bench reads the released
cases of ``tests/cases``.

Two RTL patches take area out of the lanes. ``0004`` brings back the plain
accumulate sum of the late change's RTL in place of the grade's
parallel-prefix adder, and ``0005`` stops registering the 20 bits of each
lane's product that are constant for every pair of operands. Both were
checked equal to the lane before them by a sequential equivalence check of
the lane alone, with a deliberately wrong lane caught, and the constant bits
by a proof on the multiplier alone, with bits that do change failing that
proof. These checks ran in a scratch folder and are not part of the
repository. The design's bench then passes in full.

The sign-off command's function checks (``--only
lock,design,bench,coverage,mutants`` on ``signoff/doha_vpe_compact.toml``)
pass on the final RTL. All twelve runs and both gate-watch runs pass, with
``corr_cycles`` 261, ``load_acc_cycles`` 6 and ``shuffle_add_cycles`` 1.
Coverage reaches 99.3% of lines and branches, and the mutants of the
default draw are caught, 30 of 30 and 20 of 20. By the design's bench alone
29 of 30 are caught. The one left is the lane-gate mutant (``rst`` inverted
in ``vec_en | rst``), which only the gate watch catches, as on every other
configuration. The four-state reset check passes on the RTL and on the
final netlist, and the scan shift simulation passes through all 16 chains
of the final netlist (``make compact-own-checks``, ``runs/compact.rst``).
