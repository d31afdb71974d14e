=========================================
r06: release run, make signoff from clean
=========================================

A clean checkout of commit e687b8f (a new worktree with an empty build/) ran
``make signoff THREADS=15 SIGNOFF_ARGS=--record``: both levels from RTL to GDS and the hand-off views, the sign-off
command on zfeq_core and then on zfeq (10 threads), and every own check beside them (5 threads). It took 4,485 s
(75 minutes), of which zfeq_core's sign-off took 59 minutes, most of it in DRC. The views it built equal the ones
committed in views/ (sign-off's rebuilt item). A first release run on commit 2bb99f7 was stopped after its design item
failed on the bench's binds inside the design (moved to tb/zfeq_probes.sv in e687b8f); its results do not stand.

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    OPEN  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  electrical   fail port_buffers: 74 ports meet logic with no buffer or pad between: est_data[0], ...

Both open items are rows of signoff/pending. The record item is not applicable because the run wrote its figures to
runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - Item
     - zfeq_core
     - zfeq
   * - setup, worst mode and corner
     - +0.473 ns (func, slow); scan_shift +1.146 ns
     - +1.587 ns (slow); scan_shift +2.528 ns
   * - hold
     - +0.127 ns (fast)
     - +0.105 ns (fast)
   * - DRC, LVS
     - 0 markers (3,538 s), LVS clean
     - 0 markers, LVS clean
   * - power on the workload
     - 60.36 mW (clock 17.6 mW, memories 5.1 mW)
     - 61.42 mW with zfeq_core's
   * - static IR drop
     - 0.228% (2.7 mV)
     - 0.075% (0.9 mV) on the top's own wires
   * - coverage
     - 98.3% lines, 97.1% branches
     - 98.5% lines, 97.5% branches
   * - mutants
     - 27 of 30 (90%), control 17 of 20
     - 23 of 30 (76.7%, open), control 17 of 20
   * - clock
     - skew at port registers 0.238 ns, port skew 0.097 ns
     - skew 0.070 ns, port skew 0.019 ns
   * - cells
     - 78,482 at synthesis, 95,943 placed, 60.4%
     - 1,424 at synthesis, 2,095 placed in the strip

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan settings, with its bad layout
     - pass (13 of 13)
   * - four-state reset, RTL and gates, with bad cases
     - pass, seeds 1 to 3
   * - scan shift, chains 0-7, with bad cases
     - pass
   * - equivalence, placed and routed zfeq_core
     - EQUIVALENT from reset, both
   * - west ports, with bad cases
     - pass, 74 ports
   * - power-domain layout, with bad cases
     - pass: 148 of 148 crossings clamped, 252,417 and 11,577 standard cells on their rails
   * - scan top, with bad cases
     - **fail**: the shift passes (10 chains, 5,392 steps), but all 14,450 scan flops take scan_en through inverter
       pairs that the top's setup repair built; the bad cases fail as they must
   * - flat timing, with bad cases
     - pass: setup +0.495 ns, hold +0.050 ns (func, fast)
   * - clock figures, with bad cases
     - **fail**: skew 0.237 ns passes, resp's lead 0.250 ns fails; the bad cases fail as they must
   * - power-up, with bad cases
     - pass: seeds 1 to 3 (two slots each, 44 of 44 symbols) and the routed runs at slow and fast; five bad cases fail
   * - formal proofs, with bad cases
     - pass: five proofs, five bad cases fail
   * - engine cycles, bench probes
     - pass

The two failing own checks stand in signoff/pending (``scan-top``, ``clock-figures``).

Figures
=======

::

    zfeq_core  bench_latency_cycles=46656 bench_givens_cycles=50128 synth_cells=78482 die_area_um2=4.6816e+06
               cell_area_um2=1.7195e+06 wire_length_um=5.2678e+06 power_mw=60.36 setup_slack_ns=0.47271
               hold_slack_ns=0.12676 timed_endpoints=66241
    zfeq       synth_cells=1424 die_area_um2=4.9201e+06 cell_area_um2=39149 wire_length_um=1.7054e+05
               power_mw=61.417 setup_slack_ns=1.5872 hold_slack_ns=0.10474 timed_endpoints=4378

CI on the same commit (a clean worktree, empty HOME, ``.ci/run``, beside this run): 23 passed, 0 failed, 676 s.
