=======================================================
r20: ECO 4 in zfeq_core and release 1.5's sign-off
=======================================================

ECO 4 (eco/eco4/README.rst) mends a fault of release 1.4 at the ports (design review, finding 27): a flood of burst
slots, which the specification answers with "sample written anyway", wrapped the slot control's 2-bit slot numbers,
ran the writer past the row generator's 2,048-chip bound and overwrote the oldest of the output scheduler's four
deadlines, so that the datapath hung or dropped every later slot until a datapath reset. The RTL change
(eco/eco4/rtl.patch) is in zfeq_core alone, so the cones of its changed registers went into release 1.4's routed
zfeq_core and the top kept release 1.3's database, as in release 1.4. These runs were made in the working tree, on
the build folder of r19, whose release 1.1 to 1.4 databases had the recorded DEF hashes.

RTL and bench
=============

A first version of the change refused a slot also where it would overflow the deadlines by dropping the oldest
waiting slot at once, in the output scheduler. It was replaced before any layout by the refusal of the newest slot
in both cases, which leaves the output scheduler's RTL as it is, since the engine, the back substitution and the
reorder buffer hold at most two slots whose rows are done and a slot refused for the deadlines therefore always has
received slots ahead of it. The first synthesis of the change moved 434 registers, among them the response builder's
pipeline and the slot descriptors, because a refused slot's drop reached the response memory's clear and the enable
hold and the estimate window read the new last chip. The drop of a refused slot now leaves the response memory to a
restart's drop, and the enable hold and the estimate window read a refused slot's last chip as any other, so that 199
registers change.

The bench cases (+test=flood, folded into the timing run of the sign-off bench) were written from the specification
and the account of the fault, without the RTL change. Each of the four cases fails on its own on release 1.4's RTL,
with ECO 4's bench (Poppy):

::

    case 1 (four silent bursts)      flood 4 refused, LATE 0 in the read 125 cycles after its last chip; next slot
                                     110 of 110 words wrong or missing
    case 2 (three bursts with words) STATUS bit 8 (BUSY) not 0 after 20 reads; next slot 44 of 44 words missing
    case 3 (five silent bursts)      zfeq_output_scheduler.sv:213 [ProcAssertFail] (deadline_room)
    case 4 (slots faster than their factorizations)
                                     deadline_room fails; A and B never output; SLOT_COUNT 2, expected 1

On release 1.5 the run passes in Poppy (seeds 1 to 5) and in Verilator (382,649 cycles), and so do the twelve
sign-off runs in both. Six planted faults of ECO 4 each fail the run, and so do the six faults of ECO 3 moved to ECO 4's
copy in theirs (``make check-eco4-bench-faults``, by hand, 59 s). Every proof passes on ECO 4's copy and every bad
case fails, among them the new slot_limit (k-induction, depth 8), whose bad case without the four-outputs term fails
deadline_room at step 47 (``make check-proofs-eco4``, by hand).

Layout
======

The cone comparison of ECO 3's synthesis and ECO 4's found 199 changed registers and no new one: 46 named by the
change, 69 in the output scheduler and 84 behind the row generator's new bound. The stage copied 1,018 cells (961 of
the cones, 45 of the output scheduler gate's enable cone, 12 hold multiplexers), took out 1,002 cells left without a
load, and its repairs added the rest. The layout recorded here is the stage's third run (see below):

::

    figure (layout_changes.py, release 1.4 to 1.5)   logic    fill    estimate / goal
    cells added                                     1,346   2,361    1,250 / 1,380
    cells removed                                   1,002   2,260      650
    cells resized, moved                            0, 0      424      0
    nets rerouted (wiring differs), new               648   1,346    2,750 / 3,030 (sign-off's count)

Global routing ended with zero overflow at both of its runs and the detailed route with no marker; no antenna
violation needed a repair. Before the repairs the first global route read setup -17.2 ns: the copied cells stand at
the mean of their neighbours, and unbuffered nets of the new cones ran with slews up to 6 ns (``restart_q`` to
``deadline_count[2]``, 26.1 ns). The repairs brought the second global route to setup +0.362 ns and hold +0.133 ns,
and the final stage's own timing gives setup +0.183 ns and hold +0.136 ns. The first two runs came to 1,388 cells
added, over the goal by 8; the third, whose repairs met other far loads, came to 1,346.

The stage's first run left two clock leaf buffers and one inferred clock gate driving nothing: ECO 4's synthesis moves
``sample_slot_q`` to a free clock leaf after the sweep had run, and the sweep kept every clock gate. That run was
stopped during its LEF check; the sweep now runs again after the clock moves and takes an inferred gate whose
registers have all left it. The second run hung the twelve slot base flops on the clock leaves above their old gates,
so one leaf drove 11 loads and their clock pins saw 193 ps of slew at typ; a first sign-off run of zfeq_core_eco4
failed electrical (fanout, limit 8) and clocks (slew, limit 150 ps) on them and was stopped after 12 minutes. In the
third run such a register goes to a free clock leaf with room within the search radius, as an ungated register
does, and the sign-off below is of that layout.

The LEF check of ECO 3 (the written LEF equal to the start's outside OBS, and no added shape outside its OBS within
reach of the top's router, eco/lef_cover.py) failed on the second run's layout: added wires on Metal2 to Metal5 lie
outside release 1.4's OBS in free area that reaches the block's edge, for example on Metal5 at x 373.5 to 391.0 um,
y 356.9 um. ECO 4 therefore hands off the LEF written from its layout, and the cover test no longer runs. On the
recorded layout that LEF equals release 1.4's outside OBS, its OBS grow by 40, 110, 80 and 90 shapes on Metal2 to
Metal5, and none of the kept top's 2,256 nets lies within a micron of that growth (eco/eco2/top_obs.py, ECO 2's test).
Its final DEF hash is ``0528ed22...``; the top's DEF is release 1.3's (``2f73ea40...``).

Sign-off
========

zfeq_core_eco4 (signoff 1.6d, the locked limits, ``--record``) has no verdict yet. Its runs, each from a whole
``signoff run signoff/zfeq_core_eco4.toml``:

- On the second layout, at ``-j 10``: a start without ``--record`` was stopped after 12 minutes and started again
  with it. That run failed electrical on the fanout limit at the clock leaf that took seven slot base flops (11
  loads, limit 8) and clocks on the clock slew at their pins (193 ps at typ, limit 150 ps), and was stopped after
  23 minutes.
- On the recorded layout, at ``-j 10`` from 15:20, beside the layout checks: killed by the kernel's out-of-memory
  handler at 4,200 s; its main process held 13.7 GB, and three power-up simulations ran beside it.
- On the recorded layout, at ``-j 10`` from 16:32, with own checks beside it until 17:00 and nothing after: every
  item passed (lock,
  design, size, placement, structure, antenna, grid, equiv, crossings, frozen, bench, parasitics, electrical, slack,
  corners, coverage, exceptions, clocks, constrained, sdc, routing, lvs, macros, power, rtl, ir, gatesim, mutants, drc
  in 3,570 s, goals; levels not applicable), and the run was killed again by the out-of-memory handler during the
  faults item, which builds the bench in the compiler for eleven faults side by side (``cc1plus`` set the handler
  off; the main process held 13.7 GB). It wrote no report and no figures. The bench item noted 47 s of runs (over the
  40 s it asks for).
- A run at ``-j 6``, so that fewer fault builds run side by side, follows the top's run below.

``signoff run signoff/zfeq_eco4.toml -j 6 --record`` (signoff 1.6d), from 17:39, alone. At this record's commit it had
passed 27 items (rebuilt, lock, size, structure, crossings, placement, antenna, grid, parasitics, corners, equiv,
slack, clocks, constrained, sdc, exceptions, rtl, design, routing, macros, bench, coverage, power, ir, gatesim), with
three open on their rows of signoff/pending: mutants 23 of 30 (the survivors of release 1.4's draw: 0, 5, 8, 10, 12,
13, 19; 23 of 27 with 0, 10 and 19, proved equivalent on ECO 4's copy, set aside), the port-buffer item ('tool:',
tried again: the same 74 west ports read as logic) and the frozen item ('tool:', tried again: "frozen.start is the
final layout itself"). It was then stopped at 67 minutes, before LVS, DRC, faults and goals had ended. Its DRC read
the top's GDS with zfeq_core inside (138 MB checked, against 18 MB in r19), since the black box that the item makes of
a block needs that block's passed report, which zfeq_core_eco4 has not written: the deck of tables marked 9,728
``metal1_pin_Offgrid`` points in cell zfeq within the places of the kit's SRAMs (for example x 2,981.829 um,
y 1,449.5 um, over u_fin0), which zfeq_core's own DRC leaves as black boxes. The top's run must follow a passed
zfeq_core_eco4 run.
- A zfeq_core_eco4 run at ``-j 6 --record`` started at 18:47, after the top's run was stopped, alone::

    SIGNOFF PASS (31 passed) zfeq_core_eco4

  setup +0.094 ns, scan_shift +0.994 ns, hold +0.130 ns, DRC 0, LVS clean, 60.21 mW, IR 0.230%, coverage 98.5% /
  97.3%, mutants 27 of 30 / 17 of 20, 1,346 cells added (goal 1,380), 1,002 removed, 2,996 nets rerouted (goal 3,030).
  --record wrote its figures to runs/signoff.csv. The bench's twelve runs took 29.8 s alone. Setup at func slow fell
  from +0.452 ns (release 1.4) to +0.094 ns, on the path from ``u_sample_ring.write_count_q[1]`` through the new bound
  and refusal logic to the enable of the ring's clock gate ``clockgate$_434``; the next is +0.207 ns.

``signoff run signoff/zfeq_eco4.toml -j 10 --record``, after zfeq_core_eco4's pass, alone::

    SIGNOFF OPEN (29 passed; mutants, frozen, electrical, goals) zfeq_eco4

setup +1.046 ns, scan_shift +2.880 ns, hold +0.107 ns, DRC 0, 61.31 mW, IR 0.088%, coverage 98.7% / 97.7%, mutants 23
of 30 / 17 of 20. Its DRC now takes zfeq_core as a black box on zfeq_core_eco4's passed report. Every open item is a
row of
signoff/pending: mutants (the survivors of release 1.4's draw), and the port-buffer and frozen items with the frozen
item's two goals ('tool:' rows, tried again, unchanged).

Own checks
==========

Run by hand on release 1.5's final layouts (ECO 4's zfeq_core in release 1.3's top), into build/eco4/checks and
build/eco4/checks_core, beside the sign-off of zfeq_core_eco4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift`` (ECO 4's netlist and chain report)
     - passes: 8 chains, 5,299 shifts
   * - ``check-scan-top`` (and ``-bad``)
     - passes: 10 chains, 5,395 steps; 14,077 of 14,077 zfeq_core scan flops and 379 of 379 strip flops take
       ``scan_en`` through buffers alone; every bad netlist fails
   * - ``measure-scan-enable``
     - latest ``scan_en`` arrival 4.322 ns at slow, 1.925 ns at fast (release 1.4: 4.317 ns)
   * - ``check-clock-figures``
     - passes: clk skew 0.336 ns at slow across both levels' flops (limit 0.35 ns), memory clock leads 0.600 to
       0.985 ns
   * - ``check-flat-timing``
     - passes: setup +0.369 ns (func, slow), hold +0.049 ns (func, fast), every mode and corner, no unannotated net
   * - ``check-west-ports`` (and ``-bad``), ``check-domain-layout`` (and ``-bad``)
     - pass: 74 ports, 0 faults; rails, clamps and overlap of both levels; every bad layout fails
   * - ``check-power-up``
     - passes: seeds 1 to 3, 2 slots of 22 symbols bit-exact at 46,656 cycles with a power-down in mid-slot, and
       the routed-delay runs at slow and fast
   * - ``check-power-up-bad``
     - 4 of its bad cases ran and failed as they must (cfg_ack_clamp, sym_valid_clamp, symbol_bit,
       reset_sync_not_held); the run was stopped at the fifth, see Not run
   * - ``check-eco4-netlist`` (and ``-bad``)
     - passes: every one of 14,077 registers of the routed netlist has ECO 4's next state and reset in the
       function's mode; with two late count bits' data swapped it fails on them
   * - ``check-eco4-registers-bad``, ``check-eco4-lef-bad``, ``check-eco4-except`` (and ``-bad``),
       ``check-eco4-top-kept`` (and ``-bad``)
     - pass, each bad case failing as it must
   * - ``check-eco4-bench-faults``, ``check-proofs-eco4``
     - pass (the RTL copy only): twelve faults and release 1.4's RTL fail their runs; every proof PASS and every bad
       case FAIL on ECO 4's copy

Not run
=======

- zfeq_core_eco4's sign-off to a verdict (see Sign-off); the run at ``-j 6`` follows.
- The release run of releases 1.4 and 1.5 from a clean checkout (``make signoff``).
- ``.ci/run`` on a clean checkout with ECO 4's steps; those steps (the function items of both configurations, which
  the sign-off runs above hold, ``check-proofs-eco4`` and ``check-eco4-bench-faults``) were run by hand.
- Of ``make eco4-checks`` on the recorded layout: ``check-power-up-bad`` past its fourth case, ``check-power-up-loss``
  and its bad case, and the bad cases of the flat-timing, clock-figure and scan enable checks. The power-up
  simulations, three at a time, were stopped to leave the machine's memory to the sign-off.
- No case of the flood run reaches the limit of three received slots with every one of them holding its estimate
  words; a fault that counted only slots lacking words would go unseen (a weakness found by reasoning).
- That a slot refused for four pending outputs is never the response slot is argued and asserted
  (refused_not_response) in the bench runs; slot_limit leaves rows_done free, where it does not hold, so no proof
  covers it.
- The bench's outcome for two flood slots that the specification leaves undecided (the first slot of case 2 and slot
  C of case 4, each output with undefined symbols or dropped) is accepted either way; the RTL outputs both.
