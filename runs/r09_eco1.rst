==============================================
r09: ECO 1 trials on release 1.1's routed core
==============================================

ECO 1 corrects the re-enable fault of release 1.1 (design review, finding 15) without a new flow run. These trials
built the patch, the ECO stage and its checks on a copy of release 1.1's routed zfeq_core, and then on a clean rebuild
of release 1.1 at the commit that adds the ECO (a worktree of the committed files, ``make gds-core THREADS=14``). The
release run that follows is runs/r09_release.rst.

Start check
===========

The clean rebuild gave release 1.1's layout exactly: the DEF hash of zfeq_core, header lines aside, is
``727bdde0...b6b68d9`` in r08 and in the rebuild, and the top's is ``028178d7...0892591a`` in both (the top rebuilt
with 6 threads, so its layout does not follow the thread count). The ECO stage stops before any edit if the hash
differs. Two ECO runs on the two starts gave the same final DEF hash (``567d5a0e...95272176``).

Patch and review
================

The first patch passed the bench's old reenable run, but two readings of it found faults. Working the phases through
the patched RTL for the specification showed that the engine could still start a cut slot after ENABLE had fallen, and
that a drop during a response build left reads in the builder's pipeline, which shifted the restarted slot's responses
by one word. Both were fixed (the start of a slot whose samples are arriving needs ENABLE 1, and the drop clears the
reads in flight). A review of that patch, given only the specification, the plan and the patch, then showed two
faults by simulation (design review, findings 17 and 18): the engine started on a dropped slot in the restart cycle,
and a COMMIT taken at the same edge as data chip 448 or a burst's last chip missed the hold. Both were fixed, and
tests/unit/eco1 holds the cases: 20 runs pass on the patch, and the bad-case targets fail on release 1.1 and on the
reviewed patch. A sweep of the COMMIT's timing around each critical edge, -3 to +3 cycles at K = 1, 4 and 8, at chip
rate and in a burst, passed 291 of 291 cases on the final patch (237 on the reviewed one, 47 on release 1.1).

The patched bench (eco/bench.patch, framing run) passes its twelve runs on the patched copy and fails the framing run
on release 1.1's RTL::

    FAIL framing: slot framing_0: 66 of 66 words wrong or missing; first: sym_valid low at unknown 0
    cut slot dropped at the restart: STATUS bit 8 not 0 after 20 reads
    slot framing_3: 110 of 110 words wrong or missing

Layout
======

eco/cones.py proved 58 registers different between the two syntheses (14,015 proved equal), all on the list in
eco/registers.txt; ``engine_start_q`` was found only by the proof. The stage copied their cones into the database,
moved one register off a clock gate, gave the 15 read-pipeline flops a hold multiplexer each in place of two new
clock gates (a gate would have clocked flops up to 2.7 mm apart), and stitched the new flop into chain 3 at position
1724 of 1760.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Trials
   * - cells added (logic)
     - 423, and up to 40 repair buffers
     - 528 (sign-off's count the same)
   * - cells removed (logic)
     - 290
     - 299
   * - cells moved, resized (logic)
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 200, with neighbours on top
     - 343 of the release's nets by eco/layout_changes.py; 1,170 by the sign-off's count
   * - global-route overflow
     - 0
     - 0 in both rounds
   * - router markers, antenna violations
     - 0
     - 0, 0
   * - setup, hold (flow's final report)
     - release 1.1's
     - +0.558 ns (release +0.559), +0.134 ns (release +0.134)

The first estimate missed the hold multiplexers and 77 repair buffers on the cones' far loads, and it counted nets the
way the project's script does, not the sign-off's, which also counts every net whose wires the router moved. The
goals of the sign-off configuration come from a second estimate written after these trials and before the release run
(eco/estimate.txt), a tenth above the trials.

LEF
===

The abstract written from the ECO's layout differs from release 1.1's only in its obstructions on Metal2 to Metal5.
The top keeps its routed database, so the ECO hands off release 1.1's LEF, and eco/lef_cover.py shows that it still
describes the ECO's layout: 813 new shapes (435 on metal, 787 um2, and 378 cuts) lie outside the LEF's obstructions,
all in closed holes that no router which respects the LEF can reach from the block's edge through any of Metal1 to
Metal5. Its bad cases, a Metal3 wire at the edge and one in a hole reached through Metal4, fail.

Other findings
==============

- SPEF by corner: the kit's minimum, nominal and maximum rule sets read 2.2 to 2.8 times the capacitance of the
  nominal rules that the flow and the sign-off use (zfeq_core of r08: 778.6 pF nominal, 1,736 / 1,970 / 2,199 pF
  min / nom / max). The hand-off keeps the nominal extraction scaled by 1.12 and 0.88, and the views now stop when the
  rule file is missing (before, an empty path extracted with other rules without a word).
- The scan check on the ECO's final netlist fails its trace: the scan enable passes inverter pairs that release 1.1's
  timing repair inserted, which release 1.1's own check does not see because it reads the placed netlist. The shift
  of all ten chains passes. Listed in signoff/pending (scan-enable-final).
- The top's [frozen] item refuses a start equal to the final layout, which is what a kept database gives; a 'tool:'
  row, with make check-eco-top-kept standing in.
- The response builder's two formal proofs were not run on the patched copy: their harness predates the drop input,
  and their survivor is set aside by the sign-off on the ECO's draw. Every other proof passes there with its bad case
  failing.
