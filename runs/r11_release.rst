===================================================================
r11: release run of 1.1 and ECO 1 with the final-netlist scan check
===================================================================

A clean checkout of commit befd59e (a new worktree with an empty build/) ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``, as r09 did for e65493d (runs/r09_release.rst): release 1.1 from RTL
to GDS and its views, ECO 1 with release 1.2's views, the sign-off command on zfeq_core, zfeq, zfeq_core_eco1 and
zfeq_eco1 one after the other (9 threads), and every own check beside them (5 threads). Between the two commits only
the own checks changed: check-scan-top reads the final netlists, and measure-scan-enable with its bad case joined both
sets of own checks (runs/r10_scan_enable.rst). It took 8,624 s and ended with make's error, from check-scan-top alone.

Layouts
=======

Every DEF equals r09's byte for byte: release 1.1's zfeq_core and zfeq, and ECO 1's zfeq_core (hash
``567d5a0e...95272176``, header lines aside, as in r09). The ECO's start check passed on the recorded hashes. The GDS
files differ from r09's only in their bytes, which carry the time they were written.

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    SIGNOFF PASS zfeq_core_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco1 (not signed off): 28 passed; open: mutants, frozen, electrical, goals; not applicable:
      faults, record

Every figure that ``--record`` writes to runs/signoff.csv came out equal to r09's (the file is unchanged). Among them:
setup +0.603 / +0.946 ns (release 1.1, zfeq_core / zfeq) and +0.515 / +0.964 ns (ECO 1), hold +0.130 / +0.108 ns at
both revisions, power 59.95 / 61.04 mW and 59.98 / 61.08 mW, zfeq_core_eco1's 528 cells added, 299 removed and
1,170 nets rerouted, mutants 23 of 30 (zfeq) and 24 of 30 (zfeq_eco1). DRC took 3,300 s on zfeq_core and 3,561 s on
zfeq_core_eco1, 0 markers each. The open items are the rows of signoff/pending, as in r09: zfeq's mutants and port
buffers; zfeq_eco1's mutants, port buffers, frozen ("frozen.start is the final layout itself") and its two goals.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1
   * - check-scan-top (final netlists)
     - trace fails: 0 of 14,073 zfeq_core scan flops through buffers alone (1,774 buffers, 889 inverters, up to 22
       deep); the strip's 377 pass; shift of 10 chains passes (5,392 steps)
     - the same (0 of 14,074)
   * - check-scan-top-bad, seven cases
     - each fails as it must
     - each fails as it must
   * - measure-scan-enable
     - latest 10.892 ns slow, 4.478 ns fast; hold slack -1.310 ns slow
     - latest 10.839 ns slow, 4.459 ns fast; hold slack -1.310 ns slow
   * - measure-scan-enable-bad
     - fails as it must
     - fails as it must
   * - flat timing
     - pass, setup +0.599 ns, hold +0.061 ns
     - pass, setup +0.599 ns, hold +0.058 ns
   * - clock figures
     - pass, skew 0.281 ns
     - pass, skew 0.293 ns
   * - power-up, domain layout, west ports
     - pass (seeds 1 to 3 and routed delays; 148 of 148 clamped; 74 ports)
     - pass (the same)
   * - the others (floorplan, reset X, scan shift of chains 0 to 7, equivalence, proofs, engine cycles, bench
       probes and bad cases; on ECO 1 the netlist proof with 14,074 registers, the LEF, register and kept-top checks,
       the proofs on the patched copy)
     - pass, every bad case fails as it must
     - pass, every bad case fails as it must

The only make error in either log is check-scan-top's, the listed miss scan-enable-final.
