==============================
r15: ECO 2's stage in the top
==============================

ECO 2 changes the strip's power controller and register port: a supply that is no longer acknowledged from SETTLE to
ON closes the clamps, clears REQUEST and sets STATUS.SUPPLY_LOST. These runs put that change into release 1.1's routed
top with the new stage (eco/eco2/README.rst, section The top level) and read the result. The first runs read trial
views of ECO 2's zfeq_core (from r12's database), given by ``ECO2_CORE_VIEWS`` and ``ECO2_CORE_LEF``; the last ones read
the views of ECO 2's own zfeq_core stage (r14), first without and then with the buffer at its ``scan_en`` pin. The cell
and net figures came out the same on all three sets of views.

Set-up
======

``make eco2-top THREADS=4``, first with the trial views on the working tree after 57e9b2a, where the estimate was
committed before the first run of the stage (last section of eco/eco2/estimate.txt), and last on the tree of commit
ca38f31 with ECO 2's zfeq_core views. Release 1.1's top and ECO 2's top synthesis (1,435 cells, 379 registers) were taken as they
stood in build/; the run remade neither. The start check passed on hash ``028178d7...``, and the database read from
that DEF wrote the same hash again.

The strip has no spare cells, so the ECO is an all-layer one: every new cell takes free sites in the strip's rows, and
every signal layer may change.

Cause of the first trial's faults
=================================

The first try of eco/cones.py with a pattern ``u_regs.*`` stopped at once: the script compares a pattern with the
whole register name, its stem or the stem with ``[*]``, and matches no wildcard. With exact names it then stopped on
zfeq_core's outputs, which its Liberty reads as logic with no function, and on ``reg_clk``, since it took only ``clk``
as a root. A cell that Liberty marks ``is_macro_cell`` is now cut like a memory, and ``--clock`` names the roots;
neither changes ECO 1's use, whose Liberty files mark no cell so and whose default root stays ``clk``.

The first two runs of the stage wrote layouts with two faults, both from reading the release's DEF in place of its
database (the database carries release 1.1's zfeq_core master, which the tool keeps over ECO 2's). The core area
became the rows' outline, so every fill cell got a new name (9,495 added, 9,514 removed), and the supply rules were
missing, so new cells reached no rail. The stage now sets the floorplan's core area and the grid stage's rules again,
and makes the VDD_EQ port again as a plain port, which the DEF reader had made special. The figures below are from the
third run.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Run
   * - registers changed, added
     - 13, 2
     - 13 (12 by random words, ``u_regs.rdata_q[4]`` by proof), 2; 364 proved equal
   * - cells added, removed (logic)
     - 105, 36
     - 106 (97 copied, 2 flops, 7 fanout buffers from repair), 34
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - fill added, removed, resized
     - 250 in all
     - 326, 345, 52
   * - nets rerouted, sign-off's count
     - 250 (goal 275)
     - 230
   * - nets rerouted, new, removed (layout_changes.py)
     -
     - 90, 106, 34
   * - nets near the grown OBS
     - 0
     - 0
   * - global route overflow, both rounds
     - 0
     - 0
   * - router markers, antenna violations
     -
     - 0, 0

On ECO 2's own views, the sign-off's count (``signoff run signoff/zfeq_eco2.toml --only
electrical,frozen,goals,placement,routing,antenna``) read 106 cells added and 230 nets rerouted, and its frozen,
placement, routing and antenna items passed.

The new flops went into chain 8: ``u_power_ctrl.lost_q`` ahead of ``u_regs.slot_count_q[12]`` (position 170 of 319)
and ``u_regs.sticky_q[4]`` ahead of ``u_regs.est_early_count_q[7]`` (position 224 of 320), on ``reg_clk`` leaves 42 and
45. Against release 1.1's LEF, ECO 2's LEF adds 186, 543, 309 and 232 OBS shapes on Metal2 to Metal5 (14,355 to
43,947 um2 a layer), and no wire of the top lies within 1 um of them (reports/eco_obs.txt). zfeq_core's ``scan_en`` net lost its wires and was
routed again without antenna violation.

Timing on extracted wires with the trial views, from one session on each final database (``report_checks`` and the
worst slack by scene); the sign-off's figures on ECO 2's own views are in r16:

.. list-table::
   :header-rows: 1

   * - Scene
     - Release 1.1 top
     - ECO 2 top
   * - func, slow, setup
     - +1.126 ns
     - +1.142 ns
   * - func, fast, hold
     - +0.097 ns
     - +0.097 ns
   * - scan_shift, slow, setup
     - +3.473 ns
     - +3.458 ns

At the changed endpoints, setup has 19.70 ns or more (``u_regs.rdata_q[4]``) and hold 0.158 ns or more
(reports/eco2_endpoints.txt). These are the stage's own extraction, not the sign-off's, whose figures for release 1.1
were +0.946 ns and +0.108 ns.

Checks
======

- ``make check-domain-layout`` with the final top DEF and the trial zfeq_core DEF and LEF: PASS; 11,686 standard cells
  of the top on the Metal1 rails of VDD and VSS, 148 of 148 crossings clamped.
- ``signoff run build/eco2/trial_top/zfeq_eco2.toml --only placement,routing,frozen,antenna,goals --out
  build/eco2/trial_top/so_1 -j 4``, a trial configuration modelled on signoff/zfeq_eco1.toml with the 34 removed cells
  as [frozen] except: placement, routing, frozen and antenna pass. Goals read 106 cells added (goal 116) and 230 nets
  rerouted (goal 275), but the item fails because the two bench figures of the limits file were not measured in a run
  with ``--only``.
- Bad cases, each seen to fail: the stage on a copy of the release DEF with one component moved stops at its start
  check; eco/cones.py with ``u_regs.rdata_q[4]`` taken off the list stops naming it; eco/eco2/top_obs.py with a margin
  of 30 um in place of 1 um names 15 nets of the top that lie that near the growth.
- check_placement passed in the stage and in the final stage.
- ECO 1's use of eco/cones.py, run again with the extended script on the netlists of its rule
  (build/eco2/trial_top/eco1_cones), wrote a patch and report equal byte for byte to ECO 1's.

The sign-off's electrical item on the top with ECO 2's first zfeq_core views failed: the top's ``scan_enable_0_15``
(``sg13g2_buf_1``, kept from repair) drove zfeq_core's ``scan_en`` pin, whose Liberty capacitance had grown from
0.041 to 0.445 pF with the rebuilt tree, at 3.05 ns of slew (limit 2.09 ns at the pin). The fix went into the core's
stage, a buffer at the pin (r14), which brings the pin to 0.013 pF, and the item then failed only on the 74 west ports
of the 'tool:' row.

Not run
=======

- The sign-off's drc, lvs, slack, equivalence, rtl and crossings items and the bench on this top, which the release
  run r16 runs.
