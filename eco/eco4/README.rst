=====================
ECO 4 on release 1.4
=====================

ECO 4 (release 1.5) bounds what a flood of slots can put in flight. A slot whose last data chip comes while three
received slots wait for their rows, or while four slots wait for their output time, is refused at that chip: the
sample ring rewinds its write count to the slot's base, the slot control drops the slot as a restart does and counts
it as LATE, and the output scheduler takes no deadline for it. The row generator's bound on the samples ahead and the
ring's overrun bound move from 2,048 to 3,072 chips, so that rows go on past chips that a flood has overwritten. The
change is ``rtl.patch``, which applies after the patches of ECO 1 to ECO 3, and it touches the sample ring, the slot
control, the row generator and zfeq_core's own wiring. zfeq_core's ports and the always-on strip do not change.

The cones of the changed registers are copied from the synthesis of the patched RTL into release 1.4's routed
zfeq_core (ECO 3's), as ECO 1 did on release 1.1. The top keeps release 1.3's routed database and LEF, as release 1.4
does, and only its GDS is streamed again with the new zfeq_core inside. The figures of the change against the estimate
made before the first run of the stage are in ``estimate.txt``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco4-rtl``
     - ``build/eco4/rtl`` and ``build/eco4/tb``, copies with the four RTL patches and the bench patches of ECO 1 to
       ECO 4
   * - ``make eco4-synth``
     - ``build/eco4/zfeq_core/synth.v``, the frozen synthesis and register renaming on the patched copy
   * - ``make eco4-core``
     - ``build/eco4/zfeq_core/6_final.{odb,def,v,gds,spef}``, the final stage's reports, the three Liberty views,
       the LEF check, ``zfeq_core.lef`` (written from ECO 4's layout) and ``reports/eco_counts.txt``
   * - ``make eco4-top-gds``
     - ``build/eco4/zfeq/6_final.gds``, and copies of release 1.3's top database, netlist, parasitics and synthesis
   * - ``make eco4-views``, ``make update-eco4-views``
     - release 1.5's hand-off views in ``build/eco4/views``; the top's LEF and Liberty copied to ``views/eco4``
   * - ``make picture-eco4``
     - zfeq_core as routed and ECO 4's cells alone, in ``build/eco4/zfeq_core/pictures``
   * - ``make check-eco4-netlist`` (and ``-bad``)
     - proof that every register of the routed netlist has the next state and reset of ECO 4's synthesis in the
       function's mode; the bad case swaps the data inputs of two late count bits
   * - ``make check-eco4-registers-bad``, ``make check-eco4-lef-bad``
     - the bad cases of the register cross-check (a list without the LATE count) and of the LEF check (a changed
       antenna figure, and an OBS rectangle added on the west pin ``smp_data[0]``), which must fail
   * - ``make eco4-core-except``, ``make check-eco4-except`` (and ``-bad``)
     - the except list of ``signoff/zfeq_core_eco4.toml``'s [frozen] table, written from and held to the cells that
       the stage removed
   * - ``make check-eco4-top-kept`` (and ``-bad``)
     - the top's DEF has release 1.3's hash and its netlist is release 1.3's, since the sign-off's frozen item cannot
       compare a layout with itself
   * - ``make check-proofs-eco4``
     - every proof on ECO 4's copy with its bad case, and the proofs event_counts and slot_limit
   * - ``make check-eco4-bench-faults``
     - the flood run fails on release 1.4's RTL, and every fault of ``tests/cases/eco4`` fails the runs it names
   * - ``make eco4-checks``
     - the own checks that read a routed layout, on release 1.5, into ``build/eco4/checks``

``ECO4_BASE`` (default ``build/eco3/zfeq_core``) and ``ECO4_TOP_BASE`` (default ``build/eco2/zfeq``) name release
1.4's databases. They are checked against ``base_def.sha256`` and ``base_top_def.sha256`` before anything is edited.
The stage and the synthesis that feeds it run at 8 threads (``ECO4_THREADS``).

Changed registers
-----------------

``cones.py`` is ECO 3's comparison with its counterexample rounds (eco/eco3/README.rst), run between ECO 3's synthesis
and ECO 4's. The output scheduler's clock gate, which the RTL instantiates, takes a new enable because its last chip
now leaves out a refused slot. Its enable pin is read as a shared input in both netlists, and its new cone goes to the
patch as a ``kept_gate`` line.

``registers.txt`` lists 199 registers. The change names 46 of them, and the cross-check found the other 153: the
output scheduler's deadlines, count and write pointer (69), which a refused slot's missing last chip reaches, and the
row generator's issue state, ``block1_q``, the ring's read addresses and enables and the response memory's enable
(84), which the new bound on the samples ahead reaches. A refused slot is never the response slot, so the slot
control leaves the response memory to a restart's drop alone, and a refused slot's last chip opens an estimate window
and holds a disable as a received one does. Both keep the response builder, the descriptors, the enable hold and the
estimate window out of the change.

Layout steps
------------

The stage ``core.tcl`` is ECO 3's with the prefix ``eco4_`` and two changes in its clock moves. ECO 4's synthesis
takes the ring's slot base and the slot control's ``sample_slot_q`` off the clock gates that the layout gives them.
Where a register stays above an inferred gate that hangs on the free clock, as the slot base does behind its hold
multiplexers, it goes to a free clock leaf with room within the search radius, as a register that synthesis leaves
ungated does, so that no leaf passes the kit's fanout limit of 8. Those moves come after the sweep, so the sweep runs
again after them, and it now also removes an inferred clock gate whose registers have all left it. The gates that
the RTL instantiates stay.

LEF
---

ECO 4's wires leave release 1.4's OBS in free area that the top's router can reach, so ECO 4 hands off the LEF written
from its own layout. ``eco/lef_diff.py`` holds it equal to release 1.4's outside OBS (pins, antenna figures, size),
and ``eco/eco2/top_obs.py``, ECO 2's test, finds no net of the kept top within a micron of the OBS that it adds. The
top keeps its database, which was routed against release 1.3's LEF and is therefore clear of the new OBS. The report
is ``reports/eco_lef.txt``.

Records
-------

The same reports as ECO 3's (eco/eco3/README.rst, section Records), with the prefix ``eco4_``, in
``build/eco4/zfeq_core/reports``.

Known limits
------------

- The counterexample search and ``eco/cones.py`` prove the rest of the registers equal on the cut netlists. The cut
  itself is checked only by ``make check-eco4-netlist``, which proves the routed netlist against ECO 4's synthesis
  with nothing cut.
- The enable of the output scheduler's gate differs from release 1.4's only where a refused slot's last chip comes
  with every other term off, which the random words did not reach. Its cone is taken from the new netlist all the
  same.
- That a refused slot is never the response slot rests on an argument (the engine, the back substitution and the
  reorder buffer hold at most two slots whose rows are done) and on the assertion refused_not_response in the bench
  runs. No proof covers it.
