====================
ECO 1 on release 1.1
====================

ECO 1 puts the RTL change of ``rtl.patch`` into the routed zfeq_core of release 1.1. The frozen flow and ``rtl/`` are not
touched: the patched RTL is synthesized with the frozen settings, and the fan-in cones of the changed registers are
copied from that netlist into release 1.1's routed database. Every other cell keeps its place. The top keeps its
release 1.1 database, and only its GDS is streamed again with the new zfeq_core inside.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-rtl``
     - ``build/eco1/rtl`` and ``build/eco1/tb``, copies with ``rtl.patch`` and ``bench.patch`` applied
   * - ``make eco-synth``
     - ``build/eco1/zfeq_core/synth.v``, the frozen synthesis and register renaming on the patched copy
   * - ``make eco-core``
     - ``build/eco1/zfeq_core/6_final.{odb,def,v,gds,spef}``, the reports of the final stage, the three Liberty views, the LEF check and ``reports/eco_counts.txt``
   * - ``make eco-top-gds``
     - ``build/eco1/zfeq/6_final.gds``
   * - ``make check-eco-netlist``
     - proof that the routed ECO netlist has the next state and reset of the ECO's synthesis, register by register
   * - ``make check-eco-netlist-bad``, ``make check-eco-registers-bad``
     - the bad cases of that proof and of the register cross-check, which must fail
   * - ``make check-eco-lef-bad``
     - the bad cases of the LEF check, which must fail
   * - ``make eco-synth-top``, ``make eco-abstract-top``
     - the top synthesized again from the patched copy, and its Liberty views against the ECO's zfeq_core views
   * - ``make eco-views``, ``make update-eco-views``
     - release 1.2's hand-off views in ``build/eco1/views``; the top's LEF and Liberty copied to ``views/eco1``
   * - ``make check-eco-except`` (and ``-bad``)
     - the except list of ``signoff/zfeq_core_eco1.toml``'s [frozen] table holds exactly the cells that the stage
       removed; ``frozen_except.py`` writes that list from ``reports/eco_cells.txt``
   * - ``make check-eco-top-kept`` (and ``-bad``)
     - the top's DEF and netlist are release 1.1's, since the sign-off's frozen item cannot compare a layout with itself
   * - ``make check-proofs-eco1``
     - the formal proofs behind the top's mutant survivors, on the patched copy
   * - ``make eco-checks``
     - the own checks that read a routed layout, on the top with the ECO's zfeq_core, into ``build/eco1/checks``

``ECO_BASE`` (default ``build/zfeq_core``) and ``ECO_TOP_BASE`` (default ``build/zfeq``) name the release databases. Both are
checked against the hashes in ``release_def.sha256`` and ``release_top_def.sha256`` before anything is edited.

Release hash
------------

The hash is the SHA-256 of the DEF without its header statements (``VERSION``, ``DIVIDERCHAR``, ``BUSBITCHARS``, ``DESIGN``,
``UNITS``) and without comment lines, where a writer would put its name or a date (``def_hash.py``). Every other line
counts as written, so a moved cell, a changed wire or a renamed net changes the hash.

Changed registers
-----------------

``cones.py`` compares the release's synthesized netlist with the ECO's. Both are cut at register outputs, ports, memory
outputs and clock-gate outputs. A register's next state is its D function where its clock gates are open and its own
output elsewhere, so that gates regrouped by synthesis do not count as a change. Random words separate the registers
that differ. The rest are proved equal by the combinational equivalence checker, round by round: each round that fails
names one more register that differs. The script stops if a register outside ``registers.txt`` differs, or if a proof
is undecided.

The list in ``registers.txt`` is longer than the patch's own description. The patch holds the read pipeline of the
response builder (``read_first_q``, ``read_last_q``, ``read_negative_q``, ``read_turns_q``) while a drop clears ``read_valid_q``,
and the cross-check found those registers.

Layout steps
------------

- The cones of the changed registers, and the enables of inferred clock gates whose enable changed, are copied into the
  database with new names (``eco1_*``). Leaves are found by the driving instance's name, ports behind their input buffer.
- A changed flop's D pin takes the new data; the scan multiplexer of the flop stays as it is.
- A register that synthesis now puts behind a clock gate unlike any of the release keeps its clock, and a
  ``sg13g2_mux2_1`` before D holds it while the enable is low. Such a gate would clock registers up to 2.7 mm apart.
- A register that synthesis no longer gates moves to the nearest ungated clock leaf with room for one more load.
- The new flop (``disable_pending_q``) is a ``sg13g2_sdfrbpq_1`` on a nearby clock leaf, reset net and scan enable net. It
  goes into its chain just ahead of the nearest scan flop, whose scan input it takes over. ``reports/eco_scan.txt``
  records where, and ``scan_chains.txt`` is the release's chain report with the flop inserted.
- Gates left without a load are removed, with antenna diodes on their nets.
- New cells start at the mean of their neighbours and are legalized with every cell of the release locked. Repairs see
  only the new cells and the nets whose pins changed, with a setup margin of 0.3 ns for the far loads of the cones.
- Antennas are not repaired on global routes, where the repair put jumpers on 262 nets of the release and changed a
  pin's antenna figures in the LEF. The detailed route cures the new nets, and a repair follows only a violation.
- Global routing is incremental and must end without overflow. Nets whose pins changed lose their wires before it.
- The frozen ``finish.tcl`` and ``abstract.tcl`` then write the final database, reports, GDS and views.

Records
-------

- ``reports/eco_registers.txt``: the registers that differ and how that was decided.
- ``reports/eco_changes.txt``: cells removed, clock gates and flops reconnected.
- ``reports/eco_endpoints.txt``: setup and hold at the changed endpoints.
- ``reports/eco_counts.txt``: cells added, removed, resized and moved, and nets rerouted, counted by ``layout_changes.py``
  from the release's DEF and the final one, beside ``estimate.txt``.
- ``reports/eco_lef.txt``: the LEF written from the ECO's layout compared with release 1.1's outside OBS, then the
  shapes that the ECO adds, per layer, with those outside release 1.1's OBS and those of them that the top's router
  can reach (``lef_cover.py``). The top reads zfeq_core through release 1.1's LEF, so that LEF must still describe the
  ECO's layout for any router that respects it. Outside OBS, the free area of each layer from Metal1 to Metal5 is
  what the LEF leaves open. Free areas of neighbouring layers are linked where they overlap, because a via could be
  dropped there, and the area linked to the block's edge or a pin counts as reachable. An added shape outside OBS
  must not touch that area on its layer (on either metal, for a cut).

Known limits
------------

- The ECO hands off release 1.1's LEF, although the LEF written from its layout has other obstructions on Metal2 to
  Metal5, which follow the wires. Pins, antenna figures and size are equal. In the run of ``lef_cover.py`` on the
  ECO's ``6_final.gds``, 813 added shapes lie outside release 1.1's OBS (435 metal shapes of 787 um2 and 378 cuts),
  all within x 219 to 3049 um and y 584 to 993 um. Each lies in a closed hole of the OBS that no free area links to
  the edge or a pin, so none is reachable and the check passes.
- The reach test leaves out via size and spacing, which can only make more free area reachable. It reads the LEF
  alone and assumes that the top's router keeps its spacing to OBS.
- TopMetal1 and TopMetal2 are not counted as routing layers over the block, because the top's TopMetal1 there
  carries power straps only and TopMetal2 belongs to the chip. Any shape that the ECO adds on them, or on TopVia1
  and TopVia2, fails the check.
- Fill cells in the gaps that new cells take are removed and placed again. Their names follow row and site, so fill
  that stays keeps its name, and fill in a narrower gap counts as resized.
