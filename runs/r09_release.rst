=========================================================
r09: release run of 1.1 and ECO 1, make signoff from clean
=========================================================

A clean checkout of commit e65493d (a new worktree with an empty build/) ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``: release 1.1 from RTL to GDS and its views, ECO 1 on release 1.1's
routed zfeq_core with release 1.2's views, the sign-off command on zfeq_core, zfeq, zfeq_core_eco1 and zfeq_eco1 one
after the other (9 threads), and every own check beside them (5 threads), release 1.1's and then those on the ECO's
layout. The trials that led to it are in runs/r09_eco1.rst.

Release 1.1 came out exactly as in r08: the ECO's start check found zfeq_core's DEF hash ``727bdde0...b6b68d9``
and the top's ``028178d7...0892591a``, header lines aside, and every sign-off figure of both levels equals r08's. The
ECO stage then gave the layout of the trials again (final DEF hash ``567d5a0e...95272176``).

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    SIGNOFF PASS zfeq_core_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco1 (not signed off): 28 passed; open: mutants, frozen, electrical, goals; not applicable:
      faults, record

zfeq_core_eco1 passes with the re-enable cases in its framing run, on the patched RTL (bench) and on the
resynthesized and final netlists (gatesim), and with both [[fault]] entries failing the bench: the frozen RTL put back
into the patched copy, and the patch without the response builder's clear of its reads in flight. Its frozen item
keeps ports, pins, pin order, outline and placement, with the 299 removed gates listed, and its goals pass: 528 cells
added (at most 580) and 1,170 nets rerouted (at most 1,290). The top's open items are release 1.1's two rows
(mutants, the port-buffer 'tool:' row) and the frozen item, which stops on a start equal to the final layout, since
the top keeps its database; its two goals are measured by that item. Those three are 'tool:' rows of signoff/pending,
with make check-eco-top-kept standing in.

.. list-table::
   :header-rows: 1

   * - Item
     - zfeq_core, release 1.1
     - zfeq_core, ECO 1
     - zfeq, release 1.1
     - zfeq, ECO 1
   * - setup, func slow
     - +0.603 ns
     - +0.515 ns
     - +0.946 ns
     - +0.964 ns
   * - setup, scan_shift slow
     - +1.157 ns
     - +1.141 ns
     - +3.031 ns
     - +3.016 ns
   * - hold, fast
     - +0.130 ns
     - +0.130 ns
     - +0.108 ns
     - +0.108 ns
   * - DRC, LVS
     - 0, clean
     - 0 (3,335 s), clean
     - 0, clean
     - 0, clean
   * - power on the workload
     - 59.95 mW
     - 59.98 mW
     - 61.04 mW
     - 61.08 mW
   * - static IR drop
     - 0.229%
     - 0.229%
     - 0.088%
     - 0.088%
   * - coverage, lines and branches
     - 98.3%, 97.1%
     - 98.5%, 97.3%
     - 98.5%, 97.5%
     - 98.7%, 97.7%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 23 of 30 (open), 17 of 20
     - 24 of 30 (open), 17 of 20
   * - clock skew, port skew
     - 0.245, 0.162 ns
     - 0.246, 0.172 ns
     - 0.066, 0.033 ns
     - 0.066, 0.033 ns
   * - cells
     - 78,482 synthesized, 95,139 placed, 60.4%
     - 78,430 synthesized, 95,368 placed, 60.4%
     - 1,424 synthesized, 2,119 placed
     - the same

The ECO's setup slack is 0.088 ns below release 1.1's. The worst path of the ECO's sign-off starts at
``u_response_builder.read_negative_q[2]``, one of the read-pipeline flops to which the ECO gave a hold multiplexer,
so that its output drives one more input, and ends at ``u_response_builder.accumulator_q[16]`` through the release's
wires and buffers (+0.515 ns). The run did not look further into how much of the difference that load explains.

ECO counts
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Second estimate (goal)
     - r09
   * - cells added
     - 423, and up to 40 repair buffers
     - 580
     - 528 logic (sign-off and eco/layout_changes.py), 1,033 fill
   * - cells removed
     - 290
     - none set
     - 299 logic, 1,086 fill
   * - cells resized, moved
     - 0, 0
     - none set
     - 0, 0 (logic); 180 fill resized
   * - nets rerouted
     - 200, with neighbours on top
     - 1,290
     - 1,170 by the sign-off; 343 of the release's nets and 528 new by eco/layout_changes.py

The ECO is all-layer, since the frozen design has no spare cells: new cells take free sites on the base layers, and
every metal layer from Metal1 to Metal5 carries new wires. The picture doc/images/zfeq_core_eco1_cells.png
(``make picture-eco``) shows the 432 cells copied from the new cones; the other 96 added cells are the new flop, the
hold multiplexers and repair buffers.

Own checks
==========

Release 1.1's own checks all passed, as in r08: floorplan and scan settings 13 of 13, four-state reset on RTL and
gates, scan shift of chains 0 to 7, equivalence of the placed and routed zfeq_core, west ports (74, 0 faults), domain
layout, the top's scan check (10 chains, 5,392 steps), flat timing (setup +0.599 ns, hold +0.061 ns), clock figures
(skew 0.281 ns at slow), power-up seeds 1 to 3 and the routed delays, the formal proofs, the engine-cycle expectation,
the bench's bound checks and the new bench bad cases, each with its bad cases failing.

On the ECO's layout (``make eco-checks``, build/eco1/checks): the proof that the routed ECO netlist has the next state
and reset of the ECO's synthesis passed (14,074 registers, 0 differ), with its two bad cases failing; the LEF cover
and comparison bad cases failed as they must; the top's DEF and netlist are release 1.1's (check-eco-top-kept, its bad
case failing); the power-up simulation passed with the whole domain unknown, seeds 1 to 3 (600, 3,203 and 641 s beside
the sign-off runs) and with routed delays, every bad case failing; the domain check passed (148 of 148 crossings
clamped, every cell on its rail). Flat timing passed in every mode and corner (setup +0.599 ns, hold
+0.058 ns at fast), with its six bad cases failing; the clock figures passed (clk skew 0.293 ns at slow over both
levels); the west ports passed (74 checked, 0 faults); the proofs behind the top's survivors passed on the patched
copy, each with its bad case failing. The top's scan check failed its trace, the listed miss scan-enable-final: 797
groups of zfeq_core's scan flops take their scan enable through inverter pairs (``rebuffer*``) of release 1.1's
timing repair. Its shift of all ten chains passed (5,392 steps), and its bad cases failed as they must. That one miss
is why ``make signoff`` ended with exit 2, after 10,501 s (2 h 55 min).

CI ran apart from this run: on e65493d with 6 threads beside it, 28 passed, 0 failed (2,563 s); on a13721a, which
adds only the ECO picture's target and documents, `.ci/run` with an empty HOME and 15 threads, 28 passed, 0 failed
(1,023 s).
