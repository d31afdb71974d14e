===========================================
r06: tool layer, shared scripts and CI time
===========================================

The tool names had spread outside tools/: the Makefile's equivalence targets were named after the tool, and
ci/run_checks.sh, tests/unit/givens/Makefile (the simulators' own command lines), two run records and a reason in
signoff/zfeq_core.toml named it or its options. The top's route stage repeated zfeq_core's steps line for line, and
zfeq_core's scan swap repeated the top's. CI took about 25 minutes (r05: 34 steps with 8 threads), over the 20 aimed
at, because it also built both levels to GDS and views and ran every routed-layout check.

Changes
=======

- Every command line and option of the four tools and of Verilator stands in tools/ (tools/tools.mk and
  tools/sim.mk); the equivalence targets are ``equiv-core`` and ``equiv-final``; the unit benches include
  tools/sim.mk (commits f1354d4 and ced95f2).
- flow/route.tcl holds the route steps and flow/scan_swap.tcl the scan swap for both levels. On copies of r05's trees
  both levels gave byte-identical 5_route results with the shared script (ced95f2).
- CI keeps what the requirements name for it: lock, design, bench with coverage and mutants for both levels (run side
  by side), the flow of zfeq_core to global placement with its gates, the equivalence proof of that netlist, the early
  sign-off of both levels, the floorplan and scan check, and the own checks that need no routed layout, among them the
  formal proofs and the engine-cycle expectation. Routing, GDS, views and the routed-layout checks run in
  ``make signoff``.
- ``make views`` builds the hand-off views of both levels into build/views; the top's LEF and Liberty are committed in
  views/ and held to the rebuilt ones by sign-off's rebuilt check.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (0872217)
     - r06
   * - CI steps
     - 34, to GDS and every own check
     - 20, to global placement (ced95f2, from a clean copy)
   * - CI time
     - about 25 minutes, 8 threads
     - 749 s, 15 threads, with other work loading the machine (ced95f2); the release record gives the time of the
       landed commit
   * - tool names outside tools/
     - Makefile, ci/, tests/unit/givens, runs r03 and r04, signoff/zfeq_core.toml
     - none (``git grep`` over the tree)

The 749 s run went with the machine loaded by other runs (load average 19 to 24 on 15 cores); the zfeq bench with
its mutants was the longest part at 748 s.
