=======================================
r07: zfeq_core's last track of overflow
=======================================

r06 left one track over the adjusted capacity on one gcell of zfeq_core's global route, beside the band-side west
corner of fin1 in the north-east stack, and the gate lets that one through (runs/r06_global_route.rst). Its report::

    violation type: Horizontal congestion
            comment: capacity:17 usage:18 congestion:1
            bbox = (2203.2000, 1324.8000) - (2210.4000, 1332.0000) on Layer -

The gcell lies at the west mouth of the fin0/fin1 pin channel, on its bottom row, whose gcells east of the mouth are
partly under fin1 (fin1's top edge at y = 1,328.34 um falls inside the row 1,324.8 to 1,332.0). Four variants were
judged at global route in scratch folders (``make route-core``, whose gate stops before detailed routing), each from a
reason in the report:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (tracks on gcells)
     - Where
   * - r06 and r07 layout
     - 1 on 1, horizontal, capacity 17
     - (2203.2, 1324.8), the channel's west mouth beside fin1's top corner
   * - each channel's far edge moved out onto the 7.2 um gcell grid (fin1 3.5 um lower, the south stacks' inner
       memories up to 7 um higher), so that no gcell row of a channel lies partly under a memory
     - 1 on 1, vertical
     - (2203.2, 1188.0), beside fin1's other west corner, at the band
   * - pin channels of 88 um instead of 80, one more gcell row at each mouth
     - 2 on 2, vertical
     - (2210.4, 1195.2) under fin1's bottom-west corner, capacity 4; and (1123.2, 813.6) in the band
   * - both outer columns one TopMetal1 strap pitch further in (edge gap 87.08 um), which puts fin1's west edge
       0.12 um off a gcell line
     - 2 on 2, vertical
     - fin1's corner clear; (2347.2, 511.2) and (2361.6, 511.2), beside the reorder memory's band-side corner
   * - the east column alone one strap pitch further in
     - 7 on 7
     - the fin0/fin1 channel's west mouth and fin1's bottom-west corner

Each variant moved the track to another memory's band-side corner, or added some, so none was kept. What they share
is the corner where a memory's own pin wires turn toward the centre channel and meet the wires that leave its pin
channel, on a gcell that a memory edge may cut down to 4 tracks. Removing it needs the demand at those corners
lowered (the corner's nets given another way round the memory, or their logic placed away from the corner),
which was not tried. The row stays in signoff/pending under route-overflow.
