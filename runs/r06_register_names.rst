=====================================================
r06: register names against the sign-off's RTL reading
=====================================================

r05's signoff/zfeq_core.toml listed ``u_givens_control.*`` and ``u_back_substitution.u_datapath.*`` under
[[retimed]], although synthesis moved none of their registers: the sign-off reads the RTL with Yosys and slang, which
names a bit of an array with one index over the whole array unless the array stays a memory, while synthesis named it
by element. 6,446 flops of array registers found no partner, and 5,643 of them sat in the two listed units, whose
comparison then rested on random runs.

Fix
===

- Synthesis writes a register record with declared bit names (tools/synth.tcl).
- flow/rtl_registers.py lists every name of every flop output bit in a Yosys reading of the RTL (slang, kept
  hierarchy flattened, memories mapped; the kit's cells and memories as black boxes from their models).
- flow/register_names.py renames each flop of the synthesized netlist to the first of its element, flat or memory
  name that the reading has. Elements of an unpacked array count down from the first, as in a packed vector of them,
  and a memory keeps its first index (both checked on small cases and on the pending bank, whose element 0 is the
  top word of its row). It writes the map of old and new names.
- The equivalence job's copy of a netlist takes the map backwards, since the job's hints name the flops as synthesis
  did (tools/tools.mk).

Runs
====

Each on the r06 layout of zfeq_core, built in a scratch folder from the flow of the commits named.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - renaming (ba66424)
     - 14,073 kept flops, 6,446 renamed, none without a name of the reading
   * - ``signoff run --only equiv``
     - PASS, 6 of 6 items
   * - ``signoff run --only rtl``, no [[retimed]] entry
     - FAIL: 7,201 of 14,061 registers' next states differ, all in u_givens_control, and 9 macro inputs (the window
       memories' enables); 2 registers of next_pivot_q left without partner
   * - the same, with next_pivot_q and next_rslot_q listed
     - FAIL: 7,087 differ; 14 registers of the vectoring unit's stage 0 left without partner instead
   * - the same, the same build synthesized without clock gating
     - FAIL: 7,193 differ, so inferred gating is not the cause
   * - the same, with ``u_givens_control.*`` listed (kept)
     - PASS, 7 of 7 items; 707 of 45,940 compare points (in u_back_substitution.u_datapath) rest on 20,000 random
       cycles
   * - ``make equiv-final`` (6263c16)
     - EQUIVALENT from reset, exit 0

The back substitution's datapath, the response builder, the slot control and every other unit are now compared
register by register. The Givens control is not: with every name met, the check still reports next-state
differences from matching start states throughout it, and which registers it leaves without a partner moves when the
list changes, so the cause was not traced. The random runs from reset find no difference, and the equivalence check
proves the routed netlist equal to the RTL from reset, which suggests differences only in states that no reset
reaches. The entry now names the Givens control alone, with that reason, and stays an open item in the README.
