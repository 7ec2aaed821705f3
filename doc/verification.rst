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
       chains and routing layers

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
