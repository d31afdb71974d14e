==============================================================
b02: ENGINE_CYCLES of a burst slot that meets the next slot
==============================================================

An ECO 1 unit-test sweep had shown a K = 4 burst slot with ENGINE_CYCLES 18,361, where the plan's table and
tests/cases/engine_cycles.hex give 18,362, when the next slot's chip-rate samples arrived during its factorization.
The bench in tests/unit/cycles reproduces that case on zfeq_core: slot A (codes_3, K = 4) arrives as a burst with its
estimates after it, slot X follows at chip rate from ``x_delay`` cycles after A's last chip, and the bench writes the
engine start, the ring's sample takes, the refused ring reads, the row elements taken and ENGINE_CYCLES to a trace.
check.py runs model/engine_schedule.py on the trace's own takes and compares.

What was run
============

From the commit that adds tests/unit/cycles (its parent is 0d31475), on rtl/ and on ECO 1's patched copy:

::

    make -C tests/unit/cycles -j4 all X_DELAYS="1000 1001 ... 1107"      # 108 phases, 41 s
    make -C tests/unit/cycles all bad
    make -C tests/unit/cycles all RTL=<root>/build/eco1/rtl VARIANT=eco1

.. list-table::
   :header-rows: 1

   * - ENGINE_CYCLES
     - Phases of 108 (rtl/)
   * - 18,361
     - 6
   * - 18,362
     - 86
   * - 18,363
     - 5
   * - 18,364
     - 8
   * - 18,390
     - 3

The model on each run's own takes gave the RTL's count in all 108 runs, and in the five default runs on ECO 1's copy
(the patch leaves the ring, the row generator and the engine alone). The bad target's two traces (ENGINE_CYCLES one
higher, END line cut) each fail check.py.

Cause
=====

At x_delay 1000 the ring takes X's chip 24 (entry 728, macro 0) in run cycle 1942, the cycle in which the row
generator asks for A's right-hand side of entry 396 in the same macro. The Row supply rule of the plan refuses the
read and repeats it in the next cycle, in the RTL (zfeq_sample_ring.sv, read_grant; zfeq_row_generator.sv) as in the
model. The element reaches the engine one cycle late, row 88's pivot 4 is admitted one cycle late, and the oldest-row
admission and lane priority reorder later work. The last admission and the last release then come one cycle earlier,
and the run ends at 18,361.

No rule is read differently by the RTL and the model: 18,362 is the burst-from-idle count, which assumes that no
sample is taken during the run. The plan (section Engine cycle bounds) and the interface's ENGINE_CYCLES row now say
so. The bench's timing run, which checks ENGINE_CYCLES against engine_cycles.hex, sends no next slot during a burst
run, so it cannot meet this case. CI runs the five default phases on both RTLs and the bad target.
