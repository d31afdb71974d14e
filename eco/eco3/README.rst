=====================
ECO 3 on release 1.3
=====================

ECO 3 (release 1.4) mends two faults of zfeq_core. An event count of the status snapshot now stops one short of its
value in the last snapshot, so that 256 events between two snapshots no longer wrap onto it unseen. A slot dropped as
LATE that still lacks estimate words now gives up the response memory, its ring chips and the output scheduler's
discard count. The change is ``rtl.patch``, which applies after the patches of ECO 1 and ECO 2, and it touches the slot
control, the response builder, the row generator, the output scheduler and zfeq_core's own wiring. zfeq_core's ports
and the always-on strip do not change.

The cones of the changed registers are copied from the synthesis of the patched RTL into release 1.3's routed zfeq_core
(ECO 2's), as ECO 1 did on release 1.1. The top keeps release 1.3's routed database and LEF, and only its GDS is
streamed again with the new zfeq_core inside. The figures of the change against the estimate made before the first
run of the stage are in ``estimate.txt``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco3-rtl``
     - ``build/eco3/rtl`` and ``build/eco3/tb``, copies with the three RTL patches and the bench patches of ECO 1,
       ECO 2 and, where it exists, ECO 3
   * - ``make eco3-synth``
     - ``build/eco3/zfeq_core/synth.v``, the frozen synthesis and register renaming on the patched copy
   * - ``make eco3-core``
     - ``build/eco3/zfeq_core/6_final.{odb,def,v,gds,spef}``, the final stage's reports, the three Liberty views,
       the LEF check, ``zfeq_core.lef`` (release 1.3's) and ``reports/eco_counts.txt``
   * - ``make eco3-top-gds``
     - ``build/eco3/zfeq/6_final.gds``, and copies of release 1.3's top database, netlist, parasitics and synthesis
   * - ``make eco3-views``, ``make update-eco3-views``
     - release 1.4's hand-off views in ``build/eco3/views``; the top's LEF and Liberty copied to ``views/eco3``
   * - ``make picture-eco3``
     - zfeq_core as routed and ECO 3's cells alone, in ``build/eco3/zfeq_core/pictures``
   * - ``make check-eco3-netlist`` (and ``-bad``)
     - proof that every register of the routed netlist has the next state and reset of ECO 3's synthesis in the
       function's mode; the bad case swaps the data inputs of two late count bits
   * - ``make check-eco3-registers-bad``, ``make check-eco3-lef-bad``
     - the bad cases of the register cross-check (a list without the response builder's state) and of the LEF
       check, which must fail
   * - ``make eco3-core-except``, ``make check-eco3-except`` (and ``-bad``)
     - the except list of ``signoff/zfeq_core_eco3.toml``'s [frozen] table, written from and held to the cells that
       the stage removed
   * - ``make check-eco3-top-kept`` (and ``-bad``)
     - the top's DEF has release 1.3's hash and its netlist is release 1.3's, since the sign-off's frozen item cannot
       compare a layout with itself

``ECO3_BASE`` (default ``build/eco2/zfeq_core``) and ``ECO3_TOP_BASE`` (default ``build/eco2/zfeq``) name release 1.3's
databases. They are checked against ``base_def.sha256`` and ``base_top_def.sha256`` before anything is edited. The
stage and the synthesis that feeds it run at 8 threads (``ECO3_THREADS``).

Changed registers
-----------------

``cones.py`` runs ``eco/cones.py`` between ECO 1's synthesis and ECO 3's. Release 1.3's routed netlist has ECO 1's next
states in the function's mode, but its inferred clock gates sit behind the clock tree's buffers, where ``eco/cones.py``
would find no gate alike. Two additions were needed for this change:

- The clock gates of the row generator and the output scheduler are instantiated by the RTL and take new enables.
  Every register behind them would differ although its own data does not. Their enable pins are read as one shared
  input in both netlists, and their new enable cones are appended to the patch as ``kept_gate`` lines.
- Many registers differ only where a slot is released or an estimate word is refused, which random words seldom reach,
  while ``eco/cones.py`` names one register for each round of the equivalence checker and stops after 40. Before it
  runs, rounds of a counterexample search (``iprove``) add each counterexample to the words, exactly and in 255
  variants that flip each leaf at a rate of 1/64. ``eco/cones.py`` then separates every changed register by
  simulation and proves the rest equal in one round.

``registers.txt`` lists 262 registers. The change names 54 of them, and the cross-check found the other 208: the
response builder refuses estimate words while its slot is dropped, which reaches its pipeline and memory write
registers, and a refused first word starts no slot and closes no estimate window, which reaches the slot control's
descriptors, ``next_slot_q``, ``in_flight_q`` and ``window_active_q``. Only the six high bits of ``block1_q`` change,
since 704 is a multiple of 64.

Layout steps
------------

The stage ``core.tcl`` follows ECO 1's steps (eco/README.rst) with the prefix ``eco3_``:

- The cones are copied with new names, a changed flop's D pin takes the new data and the scan multiplexer of the flop
  stays as it is. The enables of the changed inferred gates and of the two RTL gates are connected to their new cones.
- ECO 1 held the response builder's 15 read pipeline flops by multiplexers before D in place of two new clock gates,
  and its repairs resized one of them and buffered some of their nets. The two gates of ECO 3's synthesis that clock
  exactly those flops are kept as multiplexers: the new enable goes to their select pins and new data to the
  multiplexer.
- ``late_count_q`` now sits behind a clock gate of its own in synthesis, so each bit keeps its clock and takes a
  ``sg13g2_mux2_1`` before D.
- The three new flops (``outputs_pending_q``) are ``sg13g2_sdfrbpq_1``, each on a clock leaf, a reset net and a scan
  enable net with room within 150 um. Every net of ECO 2's scan enable tree carries the kit's limit of 8 loads but
  three, and so do many clock leaves. Where every net nearby is full, a new buffer of the nearest net's master takes
  the new loads: beside that net's driver where the driver's input net has room, so that the new flops see the depth
  of their neighbours, and else on the full net itself, with its load nearest to the flop moved behind the buffer.
  Nets with room chosen by distance alone lay far from the new flops, and the long scan enable wire then put shapes
  within reach of the top's router.
- Each new flop goes into its chain just ahead of the nearest scan flop, whose scan input it takes over. The flops keep
  their register names, which the sign-off pairs with the RTL, with the escaped brackets that every register of the
  database has. Without them the extractor named the flops apart from the netlist, and their 13 nets had no
  parasitics in a first sign-off run.
- Gates left without a load are removed, with antenna diodes on their nets.
- Every cell of release 1.3 is locked for legalization and kept from the repairs, and so is ECO 2's scan enable tree,
  whose nets the wire length bound of ``repair_design`` would rebuffer on routed wires (run r14). A tree net that a new
  flop joins opens again for antenna diodes after the routed-wire repair.
- Global routing is incremental and stops on any overflow. Antennas are repaired only after a violation on the detailed
  route. Cells and nets that the repairs add take the prefix too.
- The frozen ``finish.tcl`` and ``abstract.tcl`` then write the final database, reports, GDS and views, one corner a
  session.

LEF
---

ECO 3 hands off release 1.3's LEF (ECO 2's). ``eco/lef_diff.py`` compares the LEF written from the new layout with it
outside OBS, and ``eco/lef_cover.py`` checks that no shape added to release 1.3's GDS outside its OBS lies within
reach of the top's router, as for ECO 1. The cover run takes 4 threads.

Records
-------

- ``reports/eco_registers.txt``: the registers that differ, how that was decided, and the rounds of the counterexample
  search.
- ``reports/eco_changes.txt``: cells removed, clock gates and flops reconnected, renamed repair cells.
- ``reports/eco_scan.txt`` and ``scan_chains.txt``: the new flops' places in their chains.
- ``reports/eco3_endpoints.txt``: setup and hold at the changed endpoints on extracted wires.
- ``reports/eco3_*_global_route_{timing,limits,congestion}``, ``eco3_route_drc.txt`` and ``eco3_route_antenna.txt``.
- ``reports/eco_counts.txt`` and ``eco_cells.txt``: ``eco/layout_changes.py`` from release 1.3's final DEF to ECO 3's,
  beside ``estimate.txt``.
- ``reports/eco_lef.txt``: the LEF comparison and the cover check.

Known limits
------------

- The counterexample search and ``eco/cones.py`` prove the rest of the registers equal on the cut netlists. The cut
  itself is checked only by ``make check-eco3-netlist``, which proves the routed netlist against ECO 3's synthesis
  with nothing cut.
- The enable of the output scheduler's gate differs from release 1.3's only where every other term is off, and the
  random words did not reach that. Its cone is taken from the new netlist all the same.
- The LEF check keeps the limits given for ECO 1 in eco/README.rst.
