=====================
ECO 2 on release 1.2
=====================

ECO 2 (release 1.3) corrects the power controller's reading of ``pwr_ack`` (design review, finding 16) in the always-on
strip and rebuilds zfeq_core's scan enable tree (finding 19). Both routed databases are opened: ECO 1's zfeq_core and
release 1.1's top. The frozen RTL, the frozen flow and ECO 1 stay as they are. ``rtl.patch`` applies after ECO 1's
patch, ``bench.patch`` after ECO 1's bench patch, and ``make eco2-rtl`` writes both copies under ``build/eco2``.
zfeq_core's RTL does not change. The figures of each change against the estimate made before its first run are in
``estimate.txt``.

zfeq_core
---------

ECO 2 leaves zfeq_core's RTL as ECO 1 has it and rebuilds its scan enable tree. The tree of ECO 1 is release 1.1's,
which the clock tree stage's setup repair filled with inverter pairs (design review, finding 19), so the scan check's
trace refuses it. A scripted stage on ECO 1's routed zfeq_core takes that tree out and builds it again with the
placement stage's procedure. Every other cell keeps its place and its master. The hand-off LEF is the one written
from the new layout, since the scan_en pin's antenna figures change with the tree.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-core``
     - ``build/eco2/zfeq_core/6_final.{odb,def,v,gds,spef}``, the final stage's reports, the three Liberty views, the
       LEF comparison, ``zfeq_core.lef`` and ``reports/eco_counts.txt``
   * - ``make check-eco2-lef`` (and ``-bad``)
     - the written LEF against ECO 1's outside OBS; the bad cases also feed the record of added shapes a cover run cut
       short and one with a shape on TopMetal1
   * - ``make eco2-core-except``
     - writes the except list of the [frozen] table in ``ECO2_SIGNOFF`` (default ``signoff/zfeq_core_eco2.toml``)
       from ``reports/eco_cells.txt``
   * - ``make check-eco2-except`` (and ``-bad``)
     - that list holds exactly the cells that the stage removed
   * - ``make check-eco2-netlist``
     - proof that every register of the routed netlist has the next state and reset of ECO 1's synthesis, in function
       mode, as ``check-eco-netlist`` does for ECO 1
   * - ``make eco2-core-checks``
     - the scan check and the scan enable measurement on ECO 2's zfeq_core in release 1.1's top, into
       ``build/eco2/checks_core``

``ECO2_BASE`` (default ``build/eco1/zfeq_core``) names ECO 1's routed zfeq_core. Its DEF must have the hash in
``core_def.sha256`` (``567d5a0e...``, ECO 1's final DEF in r09, r11 and r13) before anything is edited. The stage runs
at 8 threads (``ECO2_THREADS``).

Layout steps
~~~~~~~~~~~~

- Every buffer and inverter below ``scan_en`` goes. The stage stops if a load of the tree is anything but the SCE pin
  of a scan flop or of a clock gate, if a tree net has another driver or a port, or if a tree cell is not ECO 1's.
- ``build_scan_enable_tree`` (``flow/common.tcl``) groups the 15,163 pins by region at the kit's fanout limit of 8, with
  ``sg13g2_buf_2``, ``buf_4`` and ``buf_8`` by level. The procedure leaves the port driving the four top buffers
  across the block (0.45 pF on the pin, which the top's one-drive buffer on ``scan_en`` drove at 3.05 ns of slew in a
  first run), so an ``sg13g2_buf_8`` goes at the pin ahead of them, as every other port that switches has its own. Its buffers and nets are renamed ``eco2_scan_enable_*``, and the
  stage stops unless the new tree reaches exactly the pins of the old one.
- Every cell of ECO 1 is locked for legalization, and every cell and net, the new tree included, is kept from the
  repairs. scan_en is held by case analysis in every mode, so the repairs have nothing to do but report.
- Global routing is incremental and stops on any overflow. Antennas are not repaired on global routes. The tree's nets
  are opened for diodes after the repair on routed wires, and a repair follows only a violation after the detailed
  route, for at most three rounds.
- Cells and nets that a repair adds take the prefix ``eco2_`` too. Fill keeps the names of its row and site.
- ``scan_chains.txt`` is ECO 1's, since no chain changes.
- The frozen ``finish.tcl`` and ``abstract.tcl`` then write the final database, reports, GDS and views, one corner a
  session.

LEF
~~~

ECO 2 hands off the LEF written from its layout (``zfeq_core_written.lef``, copied to ``zfeq_core.lef`` once the
comparison passes). ``lef_change.py`` compares it with ECO 1's hand-off LEF, which is release 1.1's. Outside OBS every
line must be equal and in the same order, except the antenna statements of the pins listed in ``lef_change.txt``,
which must be exactly the lines given there. Only ``scan_en`` is listed.

.. list-table::
   :header-rows: 1

   * - scan_en
     - ECO 1
     - ECO 2
   * - ANTENNAGATEAREA
     - 0.4836 um2 (Metal5)
     - 0.7254 um2 (Metal3)
   * - ANTENNAPARTIALMETALAREA
     - 0.0799 / 0.1449 / 60.368 um2 on Metal3 / 4 / 5
     - 4.293 um2 on Metal3
   * - ANTENNAMAXAREACAR
     - 127.28 (Metal5)
     - 8.49 (Metal3)

``lef_cover.py`` then compares the new GDS with ECO 1's against ECO 1's LEF, as for ECO 1. Its own verdict fails on
any added shape that the top's router can reach, which here is expected, because the top is routed again against the
new LEF. ``lef_reach.py`` runs it with every shape listed and writes each added shape outside ECO 1's OBS to
``build/eco2/zfeq_core/lef_reach.json`` (layer, box in um, area, reachable or not), for the top's stage to keep its
nets clear of them. It fails only on a shape above Metal5 or on a cover run that does not end with its summary.
``reports/eco_lef.txt`` holds both parts and ``reports/lef_cover_full.txt`` the whole cover output.

Records
~~~~~~~

- ``reports/eco_changes.txt``: the tree removed and added, cell by cell, the new buffers that legalization moved, the
  antenna diodes and any renamed repair cells.
- ``reports/eco2_*_global_route_{timing,limits,congestion}``, ``eco2_route_drc.txt`` and ``eco2_route_antenna.txt``.
- ``reports/eco_counts.txt`` and ``eco_cells.txt``: ``layout_changes.py`` from ECO 1's final DEF to ECO 2's, beside
  the zfeq_core section of ``estimate.txt``.

Known limits
~~~~~~~~~~~~

- On a routed layout, ``repair_design`` with the flow's ``-slew_margin 35`` and ``-max_wire_length 600`` rebuffers
  about 380 of the tree's nets and counts them as fanout violations (RSZ-0035), although every net has eight loads or
  fewer and the timer lists no fanout violation. The tree is therefore kept from the repairs (run r14).
- Fill is removed before the change and placed again after it. In the gaps that new buffers took or removed cells
  left, 10,420 fill cells were added, 9,930 removed and 2,356 kept their name at another width, where the estimate had
  3,000 in all.
- The reach test of ``lef_cover.py`` keeps the limits given for ECO 1 above.

The top level
-------------

ECO 2 changes the always-on strip's power controller and register port (``rtl.patch``). Its stage in the top puts the
fan-in cones of the changed strip registers into release 1.1's routed top, which then reads ECO 2's zfeq_core views.
Every cell of the release keeps its place. The strip has no spare cells, so this is an all-layer ECO: new cells go into
free sites of the strip's rows, and the router may change any signal layer.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-synth-top``
     - ``build/eco2/zfeq/synth.v``, the frozen synthesis of the patched top (``rtl.mk``)
   * - ``make eco2-top``
     - ``build/eco2/zfeq/6_final.{odb,def,v,spef,gds}``, the final stage's reports, ``zfeq.lef``, the three Liberty
       views and ``reports/eco_counts.txt``

``ECO2_TOP_BASE`` (default ``build/zfeq``) names release 1.1's top, which is checked against
``eco/release_top_def.sha256`` before anything is edited. ``ECO2_CORE_VIEWS`` (default ``build/eco2/zfeq_core``) names
the folder of ECO 2's zfeq_core LEF, Liberty and GDS, and ``ECO2_CORE_LEF`` its LEF where that has another name. The
stage reads them through links in ``build/eco2/zfeq/block_views``. It runs at 4 threads (``ECO2_TOP_THREADS``).

Changed registers
~~~~~~~~~~~~~~~~~

``eco/cones.py`` compares release 1.1's top synthesis with ECO 2's, as for ECO 1. Two compatible options let it read
the top. zfeq_core's Liberty is given, and a cell that its Liberty marks ``is_macro_cell`` is cut like a memory.
``--clock`` names the clock ports that a changed register may take, since the strip's registers run on ``reg_clk``.
The list in ``top_registers.txt`` holds exact names or a stem with ``[*]``: the script matches no wildcard, so a
pattern such as ``u_regs.*`` matches nothing and the script stops at once.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_power_ctrl.state_q[2:0]``, ``count_q[5:0]``
     - a lost supply in SETTLE, RELEASE or ON goes to CLOSE with its count
   * - ``u_power_ctrl.open_q``, ``release_q``
     - follow the new next state
   * - ``u_power_ctrl.lost_q``
     - new, one cycle on a lost supply
   * - ``u_regs.request_q``
     - cleared by a lost supply, which wins over a POWER write
   * - ``u_regs.sticky_q[4]``
     - new, STATUS.SUPPLY_LOST
   * - ``u_regs.rdata_q[4]``
     - reads STATUS bit 4; found only by proof, since the random words seldom meet the STATUS address

Layout steps
~~~~~~~~~~~~

- The release's DEF is read, not its database: the database carries release 1.1's zfeq_core master, and the
  place-and-route tool keeps the first of two masters of one name for DEF files and repairs. The floorplan's core
  area, the supply rules and the VDD_EQ port, which a DEF does not hold as the flow made them, are set again. The
  database must then write a DEF with the release's hash before anything changes.
- The cones are copied with new names (``eco2_*``). A changed flop's D pin takes the new data; leaves are register
  outputs and the port buffers' outputs.
- Each new flop is a ``sg13g2_sdfrbpq_1``, the scan twin of synthesis's ``sg13g2_dfrbpq_1``, as nearly every flop of
  chain 8 on ``reg_clk`` is. It takes the clock leaf of the
  nearest chain-8 flop with room, a reset net of a register that shares its reset in the new netlist, and a scan
  enable net with room. It goes into chain 8 just ahead of the nearest flop of that chain, so no chain end moves, and
  the stage stops if a chain ends on a synchronizer's first stage.
- Gates left without a load are removed, with antenna diodes on their nets.
- New cells start at the mean of their strip neighbours (zfeq_core is no neighbour), within the strip's rows, and are
  legalized with every cell of the release locked. The stage stops if a new cell lies outside the rows.
- Wires go from the nets whose pins changed, from the net on zfeq_core's ``scan_en`` pin, whose antenna figures are
  new, and from every net within 1 um of obstructions that ECO 2's LEF adds (``top_obs.py``, report
  ``reports/eco_obs.txt``). Global routing is incremental and must end without overflow.
- Repairs see only the new cells and the nets whose pins changed. Antennas are repaired only after a violation on the
  detailed route.
- The frozen ``finish.tcl`` and ``abstract.tcl`` write the final database, reports, GDS (with ECO 2's zfeq_core GDS)
  and the Liberty views, one corner a session.

Records
~~~~~~~

- ``reports/eco_registers.txt``: the registers that differ and how that was decided.
- ``reports/eco_obs.txt``: the OBS growth by layer and the nets near it.
- ``reports/eco2_changes.txt``: cells added and removed, the new flops' clock, reset and scan enable nets, and the
  nets drawn anew.
- ``reports/eco2_scan.txt`` and ``scan_chains.txt``: the new flops' places in chain 8.
- ``reports/eco2_endpoints.txt``: setup and hold at the changed endpoints on extracted wires.
- ``reports/eco_counts.txt`` and ``eco_cells.txt``: ``layout_changes.py`` from release 1.1's top DEF to ECO 2's, beside
  ``estimate.txt``. The cells listed as ``removed logic`` form the except list of the [frozen] table.

Known limits
~~~~~~~~~~~~

- The growth test reads LEF OBS rectangles and the top's DEF wiring, with wires taken as 0.4 um wide and vias as
  points on both metals. It does not read the other stage's list of reachable added shapes.
- Global routes of the release's nets are not in a DEF, so the timing at the two global routes sees no wire
  parasitics on them; the final stage's timing is on extracted wires.
