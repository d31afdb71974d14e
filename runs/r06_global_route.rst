=====================================
r06: zfeq_core's global-route overflow
=====================================

r05's global route left 10 tracks over the adjusted capacity on 8 gcells, and the flow's gate let up to 16 through to
the detailed router, against the rule of routing only with no overflow. Each variant below was built in a scratch
folder (``make route-core CORE=...``) and judged by the global route's congestion report (5_1_congestion.rpt)
before detailed routing.

Cause
=====

r05's report put the overflow in three places::

    Vertical   (3045.6, 511.2) - (3058.1, 518.4)  capacity 25, usage 28   scan_in[0], scan_in[1], scan_out[0], capture nets
    Vertical   (3031.2, 511.2) ... (3045.6, 518.4)  capacity 17, usage 18  (two more gcells beside it)
    Horizontal (2232.0, 1324.8) - (2239.2, 1332.0)  capacity 17, usage 18  at the mouth of the fin1/fin0 channel
    Vertical   (626.4, 396.0) - (633.6, 403.2)    capacity 14, usage 15   at the mouth of the ring2/resp channel

- The east column stood 25.92 um from the core edge, which left a 31 um gap beside the reorder memory. The wires of
  the south-east pin channels that leave by their east end, and the scan chains' ends at the east-edge scan pins,
  all pass north through it.
- At the channel mouths the density cap covered only the last 40 um inside the channel. The wires turn just outside
  the mouth, where the placer still packed logic.

Fix
===

- The outer columns stand one TopMetal1 strap pitch further in, 56.50 um from the core edge, so their edges still
  fall between the straps of a pair.
- Each mouth's cap reaches 40 um outside the channel as well as inside.

That left one track. Four more variants were judged at global route, each from a reason in the report, and none
removed it, so none was kept:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (tracks on gcells)
     - Where
   * - r05
     - 10 on 8
     - east edge beside reorder; channel mouths
   * - edge gap 56.50 um, mouth caps both sides (kept)
     - 1 on 1
     - beside the band-side corner of fin1 (north-east stack)
   * - plus caps on the band-side corners of every stack
     - 4 on 4
     - the corner gcells and their neighbours
   * - plus Metal5 straps cut out along the pin channels
     - 3 on 3
     - corner of fin1; west of reorder
   * - east column edge on the 7.2 um gcell grid (58.40 um, then 72.80 um)
     - 4 on 4, then 1 on 1
     - the gcell beside the same corner
   * - more rounds of rip-up (200) and no timing weight in the router
     - 1 on 1
     - unchanged

The last track sits in the gcell beside fin1's band-side corner, where the wires of the fin1/fin0 channel come down
past fin1 and meet fin1's own pin wires turning west; a partly covered gcell there has as few as 4 tracks. The gate
in flow/zfeq_core/settings.tcl now lets 1 track through instead of 16 and stops on anything more. The detailed
router clears it (0 markers). The miss stays listed under the project's own key in signoff/pending.
