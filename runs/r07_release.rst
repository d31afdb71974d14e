=========================================
r07: release run, make signoff from clean
=========================================

A clean checkout of commit f4a4961 (a new worktree with an empty build/) ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``: both levels from RTL to GDS and the hand-off views, the sign-off
command on zfeq_core and then on zfeq (9 threads), and every own check beside them (5 threads). It took 4,274 s
(71 minutes), of which zfeq_core's DRC took 3,507 s. The views it built equal the ones committed in views/ (sign-off's
rebuilt item). Against r06 the flow changed in two places: the top's scan enable tree is built from buffers after
placement (runs/r07_scan_enable.rst), and resp's memory clock hangs from a buffer beside its clock gate
(runs/r07_clock_tree.rst).

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    OPEN  mutants      1 of 2 items passed
    OPEN  electrical   27 of 28 items passed

Both open items are rows of signoff/pending. The mutants item counts 23 of 30; three of the seven survivors are proved
equivalent by the proofs of commit fa66fd8, which came after this run and change no input of the sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - zfeq_core
     - zfeq
   * - setup, worst mode and corner
     - +0.486 ns (func, slow); scan_shift +1.157 ns
     - +1.431 ns (slow); scan_shift +2.549 ns
   * - hold
     - +0.126 ns (fast)
     - +0.118 ns (fast)
   * - DRC, LVS
     - 0 markers (3,507 s), LVS clean
     - 0 markers, LVS clean
   * - power on the workload
     - 60.39 mW (clock 17.6 mW, memories 5.1 mW)
     - 61.48 mW with zfeq_core's
   * - static IR drop
     - 0.228% (2.7 mV)
     - 0.077% on the top's own wires
   * - coverage
     - 98.3% lines, 97.1% branches
     - 98.5% lines, 97.5% branches
   * - mutants
     - 27 of 30 (90%), control 17 of 20
     - 23 of 30 (76.7%, open), control 17 of 20
   * - clock
     - skew at port registers 0.238 ns, port skew 0.105 ns
     - skew 0.089 ns, port skew 0.042 ns
   * - cells and outline
     - 78,482 at synthesis, 95,968 placed, 60.4%; die 4,681,615 um2
     - 1,424 at synthesis, 2,121 placed in the strip; die 4,920,054 um2

Own checks
==========

Every own check of the run passed, each with its bad cases failing as they must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan settings
     - pass (13 of 13)
   * - four-state reset, RTL and gates
     - pass, seeds 1 to 3
   * - scan shift, chains 0-7
     - pass
   * - equivalence, placed and routed zfeq_core
     - EQUIVALENT from reset, both
   * - west ports
     - pass, 74 ports
   * - power-domain layout
     - pass: 148 of 148 crossings clamped, every standard cell on its rails
   * - scan top
     - pass: scan_en reaches every scan flop through buffers alone, 10 chains shift (5,392 steps); was a fail in r06
   * - flat timing
     - pass: setup +0.494 ns (func, slow), hold +0.062 ns (func, fast)
   * - clock figures
     - pass: clk skew 0.239 ns across both levels; memory leads 0.551 (resp) to 0.965 ns; was a fail in r06
   * - power-up
     - pass: seeds 1 to 3 (two slots each) and the routed runs at slow and fast
   * - formal proofs, engine cycles, bench probes
     - pass (five proofs, as at f4a4961)

The power-up bench of this run held ``smp_valid`` high after a slot's last chip, which set EST_LATE in the second
slot of a power period without failing the check. Commit 7504dc5 drops it and fails on any flag. That bench was run
with ``make check-power-up check-power-up-bad`` on a scratch build of the same flow, whose routed netlists and DEFs
are identical to this run's (equal SHA-256): seeds 1 to 3 passed (741, 1,626 and 3,334 s, beside CI and other jobs),
both routed runs passed, and the six bad cases failed as they must, the held samples on STATUS flags 8 before the
power-down. The ten proofs of fa66fd8 ran in CI on that commit (23 passed, 0 failed, 675 s).

Figures
=======

::

    zfeq_core  bench_latency_cycles=46656 bench_givens_cycles=50128 synth_cells=78482 die_area_um2=4.6816e+06
               cell_area_um2=1.7235e+06 wire_length_um=5.2558e+06 power_mw=60.39 setup_slack_ns=0.48561
               hold_slack_ns=0.12607 timed_endpoints=66241
    zfeq       synth_cells=1424 die_area_um2=4.9201e+06 cell_area_um2=39447 wire_length_um=1.8451e+05
               power_mw=61.476 setup_slack_ns=1.4315 hold_slack_ns=0.11774 timed_endpoints=4378
