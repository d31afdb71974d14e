=============================================================
r08: the Givens control's registers and the [[retimed]] entry
=============================================================

After r06 signoff/zfeq_core.toml still listed ``u_givens_control.*`` under [[retimed]]: with every flop carrying a
name of the sign-off's RTL reading, its rtl check reported next-state differences from matching start states for
7,201 registers of the Givens control, and the cause had not been traced (runs/r06_register_names.rst).

Cause
=====

The rtl check was run on r07's layout with a copy of the configuration without the entry, outside signoff/::

    FAIL  rtl  4 of 6 items
          7201 of 14061 registers' next states differ (all in u_givens_control)
          8 of 3334 macro inputs differ (A_MEN, A_REN, B_MEN, B_WEN of u_win0 and u_win1)

The differing registers traced back to the 61 flops of four unpacked arrays of single bits, 58 of which carried the
name of another element (each array's middle element was right):

.. list-table::
   :header-rows: 1

   * - Register
     - Name the flop got for element e
     - The reading's name for element e
   * - u_vectoring.valid_q (logic valid_q [13])
     - [e]
     - [12-e]
   * - u_lane0/1.valid_q (logic valid_q [17])
     - [e]
     - [16-e]
   * - release_valid_q (logic release_valid_q [2][6]) at [l][d]
     - [(1-l)*6+d]
     - [(1-l)*6+5-d]
   * - window_write_enable_q (logic window_write_enable_q [2])
     - [e]
     - [1-e]

The reading flattens these arrays into one vector with element 0 in the top bit. Synthesis names ``logic v [13]``
and ``logic [12:0] v`` alike, so flow/register_names.py took the last index for a bit of a packed element and counted
it up. For a one-index array it kept the name as synthesis gave it, which the reading has too, but for another
element. The check then compared each flag with the wrong register, and every register that reads a flag differed
(the pending store, the retire buffers, the diagonal slots and the engine control). The vectoring unit's
``quadrant_q`` and ``retire_q`` are single-bit arrays too, but the reading keeps them as memory words, named by
element, and they were right. Renaming only those flops in a copy of r07's DEF made the same check pass, 7 of 7.

Fix
===

flow/rtl_registers.py now also lists, from the elaborated declarations (slang's AST), every variable of single-bit
elements in unpacked dimensions that the reading flattens into a vector, and flow/register_names.py counts the last
index of those down like the others. The [[retimed]] entry is gone (commit 6a96f89). zfeq_core's layout changed with
the names, so both levels were built again and the top's committed views refreshed (89de85f).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - flops renamed after the reading
     - 6,446; 58 flops under another element's name
     - 6,492, every flop under its own element's name
   * - [[retimed]] entries
     - u_givens_control.*
     - none
   * - rtl check, zfeq_core
     - PASS with the entry (Givens control on random runs)
     - PASS, 7 of 7, no exception: 13,877 of 14,074 registers proved, 197 compare points on random runs
