=======================================================
r19: ECO 3 in zfeq_core and release 1.4's sign-off
=======================================================

ECO 3 (eco/eco3/README.rst) mends two faults of release 1.3 at the ports (design review, findings 24 and 25): status
flags lost when a multiple of 256 events fell between two snapshots, and a slot dropped as LATE without its estimate
words, which kept the response memory, its ring chips and its hold on a disable, so that every later slot was lost
until a datapath reset. The RTL change (eco/eco3/rtl.patch) is in zfeq_core alone, so the cones of its changed
registers went into release 1.3's routed zfeq_core and the top kept release 1.3's database. These runs were made in
the working tree on a machine whose build folder started empty.

Releases 1.1 to 1.3 rebuilt
===========================

``make eco2-core eco2-top eco2-views`` and then the release 1.1 top targets as well (``THREADS=14``) rebuilt releases
1.1 to 1.3 from the files of 49d392e between 05:11 and 05:35. Every DEF hash, header lines aside, is as recorded:
``727bdde0...`` and ``028178d7...`` (release 1.1), ``567d5a0e...`` (ECO 1), ``568bf670...`` and ``2f73ea40...``
(ECO 2).

RTL and bench
=============

The bench cases were written from the specification, without the RTL change, and failed on release 1.3's RTL as the
faults give. On the first version of the change, estimate_loss still failed: every slot after a released one was
dropped as LATE. The output scheduler's discard count was decremented by the release in a cycle in which its clock
gate was closed, so the decrement was lost and the next slot's results were discarded; the release now opens the
gate. The run's other cases passed on that version. The case of the release edge (a word at the 46,654th edge after
the last chip belongs to the next slot, one at the 46,653rd is discarded) fails on a release one edge later or
earlier, made in scratch copies. Six planted faults each fail their run (``make check-eco3-bench-faults``, passed by
hand), and the proof event_counts holds on ECO 3's copy and fails on release 1.3's (``make check-proofs-eco3``, every
proof PASS and every bad case FAIL, by hand).

The row generator's skip of a released slot's chips first took priority over its issue branch, which changed the next
state of 26 issue registers that the release never meets; it was moved after that branch before the first layout run,
so that only ``block1_q`` changes.

Layout
======

The cone comparison of ECO 1's synthesis and ECO 3's found 262 changed registers (54 named by the change, 208 more
where a refused estimate word or a refused first word reaches) and 3 new ones. The stage copied 1,350 cells of their
cones, took out 781 cells left without a load, and added two buffers for the new flops' clock and scan enable:

::

    figure (layout_changes.py, release 1.3 to 1.4)   logic    fill    estimate / goal
    cells added                                     1,675   2,467    1,600 / 1,760
    cells removed                                     781   2,977      680
    cells resized, moved                            0, 0      507      0
    nets rerouted (wiring differs), new               848   1,675    3,500 / 3,850 (sign-off's count)

Global routing ended with zero overflow at both of its runs, the detailed route with no marker, and no antenna
violation needed a repair. The final stage's own timing gives setup +0.438 ns and hold +0.135 ns.

A first layout hung the new flops on the nearest clock leaf and scan enable net with room, up to 1.1 mm away, and a
Metal4 wire and via of that scan enable net lay within reach of the top's router, so the LEF check failed. The stage
now takes a net with room within 150 um or a new buffer beside the nearest one; the LEF written from the layout then
equals release 1.3's outside OBS, and none of its 1,743 added shapes is within reach.

The first sign-off run of zfeq_core_eco3 failed its parasitics item: 13 nets of the three new flops had no
parasitics, since the flops were named without the escaped brackets that every register of the database has, and
the extractor's names and the netlist's differed. That run was stopped, the stage now escapes the names, and the
layout was built again (09:18 to 09:22, 247 s with the top's GDS, views and pictures). Its final DEF hash is
``20012487...``; the top's DEF is release 1.3's (``2f73ea40...``).

Sign-off
========

``signoff run signoff/zfeq_core_eco3.toml -j 10 --record`` (signoff 1.6d, the locked limits), from 09:27, with the own
checks beside; memory in use, read once a minute, peaked at 31 GB of 47::

    SIGNOFF PASS zfeq_core_eco3: 31 passed; not applicable: rebuilt, levels, record

It took 5,259 s, 4,723 of them in DRC's one-thread deck of extra rules. Figures against release 1.3 (r18):

::

    figure                       zfeq_core 1.3 (r18)     zfeq_core 1.4 (r19)
    setup, func slow             +0.505 ns               +0.452 ns
    setup, scan_shift slow       +1.133 ns               +1.055 ns
    hold, fast                   +0.129 ns               +0.126 ns
    DRC, LVS                     0, clean                0, clean
    power, IR drop               60.04 mW, 0.229%        60.13 mW, 0.229%
    coverage, lines / branches   98.5% / 97.3%           98.5% / 97.3%
    mutants, all / control       27 of 30 / 17 of 20     27 of 30 / 17 of 20
    faults                       5                       8 (3 of them ECO 3's)
    cells added, nets (goals)                            1,675 (1,760), 3,304 (3,850)

--record wrote zfeq_core_eco3's fifteen figures to runs/signoff.csv. The top's configuration, zfeq_eco3, ran after it:

``signoff run signoff/zfeq_eco3.toml -j 10 --record``, from 10:55, took 1,491 s::

    SIGNOFF OPEN zfeq_eco3 (not signed off): 29 passed; open: mutants, frozen, electrical, goals; not applicable: record

Every open item is a row of signoff/pending: mutants 23 of 30 with release 1.3's survivors (23 of 27 with those proved
equivalent set aside), the port-buffer item that reads zfeq_core's pins as logic, and the frozen item, which stops
with "frozen.start is the final layout itself" on the kept top, with the two goals that take their figures from it
('tool:' rows, as for release 1.2's kept top). Figures against release 1.3 (r18):

::

    figure                       zfeq 1.3 (r18)          zfeq 1.4 (r19)
    setup, func slow             +0.964 ns               +1.009 ns
    setup, scan_shift slow       +2.902 ns               +2.867 ns
    hold, fast                   +0.107 ns               +0.107 ns
    DRC, LVS                     0, clean                0, clean
    power, IR drop               61.13 mW, 0.088%        61.22 mW, 0.088%
    coverage, lines / branches   98.7% / 97.7%           98.7% / 97.7%
    mutants, all / control       23 of 30 / 17 of 20     23 of 30 / 17 of 20
    faults                       3                       6 (release 1.3's RTL, ECO 2's three, two of ECO 3's)

Own checks
==========

Run by hand on release 1.4's layouts (ECO 3's zfeq_core in release 1.3's top), into build/eco3/checks and
build/eco3/checks_b, beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift`` (ECO 3's netlist and chain report)
     - passes: 8 chains, 14,077 flops
   * - ``check-scan-top``
     - passes: 10 chains, 5,395 steps; 14,077 of 14,077 zfeq_core scan flops and 379 of 379 strip flops take
       ``scan_en`` through buffers alone
   * - ``measure-scan-enable``
     - latest ``scan_en`` arrival 4.317 ns at slow, 1.923 ns at fast (release 1.3: 4.321 ns)
   * - ``check-clock-figures``
     - passes: clk skew 0.322 ns at slow across both levels' flops (limit 0.35 ns), memory clock leads 0.77 to 1.0 ns
   * - ``check-flat-timing``
     - passes: setup +0.560 ns, hold +0.050 ns (func, fast), every mode and corner, no unannotated net
   * - ``check-west-ports``, ``check-domain-layout``
     - pass: 74 ports, 0 faults; rails, clamps and overlap of both levels
   * - ``check-power-up``
     - passes: seeds 1 to 3, 2 slots of 22 symbols bit-exact at 46,656 cycles with a power-down in mid-slot, and
       the routed-delay runs at slow and fast
   * - ``check-eco3-netlist`` (and ``-bad``), ``check-eco3-registers-bad``, ``check-eco3-lef-bad``,
       ``check-eco3-except`` (and ``-bad``), ``check-eco3-top-kept`` (and ``-bad``)
     - pass, each bad case failing, run on the layout before the escape fix and not again on the final layout
   * - ``check-eco3-bench-faults``, ``check-proofs-eco3``
     - pass (the RTL copy only)


Not run
=======

- The release run of release 1.4 from a clean checkout (``make signoff`` of all eight configurations).
- ``.ci/run`` on a clean checkout with ECO 3's steps; those steps were run by hand in the working tree.
- Of ``make eco3-checks``, the bad cases of the scan, flat-timing, clock-figure, domain-layout and west-port checks, the
  scan enable measurement's bad case and ``check-power-up-loss`` had not run when this record was written; the
  sequential ``make -k eco3-checks`` was still at the power-up check's bad cases.
- The LEF bad cases and the netlist proof on the final layout (after the escape fix).
