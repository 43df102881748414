014 top: bus lanes and the first clean route
============================================

The top of run 013 was routed with ``make top-route``: global route on M2 to
M7 at a 0.25 adjustment, repair, then detailed routing. Global routing ended
with 118 tracks over the adjusted capacity on 115 gcell edges, all with free
tracks, and timing nearly met, but the detailed router did not converge::

  [INFO DRT-0199]   Number of violations = 284991.
  [INFO DRT-0199]   Number of violations = 110269.
  [INFO DRT-0199]   Number of violations = 69858.
  [INFO DRT-0199]   Number of violations = 195657.
  [INFO DRT-0199]   Number of violations = 186825.

We stopped it after five passes. Of the violations, 13,372 of the last report
were shorts on M5, nearly all within 4 um of the spine's edges between the
south band and row 2. The nets there were the record buses of slices 2, 3, 5
and 6, whose repeaters stood in a line between the output stations at the
spine's edge and the FIFOs in the band. The congestion map of the worst cut
showed the same: every bus of a column ran in a band of tracks about 15 um
wide along the edge, where its stations are, and the middle of the spine was
empty.

Lanes
-----

Each slice now has a lane of 6.97 um across the spine, and every bit of its
buses a column of the lane for its repeaters (the bus plan, Lanes). Four
things were needed before the lanes held.

* The repair steps after placement moved the repeaters back to the straight
  line, so those steps move no cells. The placement's own repair may, and the
  lanes are laid again after it.
* The legal placement pulled 177 of slice 2's 417 record repeaters back to
  the band's and the station's fences, which repair had added them to. A
  repeater that goes into a lane now leaves its fence.
* With the lanes, all cells and record buses on M4-M5 put M5 at 78% of its
  tracks above the south band and left M7 at 5%. The record buses of rows 0
  and 1 moved to M6-M7.
* The first route with lanes stopped with 1,655 violations, all on the pins:
  the north and south pins on M5 and the west pins on M4 were drawn 32 nm
  wide, which their width table does not allow. They are 24 nm now.

.. image:: 014-top-worst-cut.png

The picture is the global route of run 015 over the spine and 10 um of each
slice, from 60 um below the worst cut to 20 um above it, one pixel a gcell of
about 0.57 um: M5 on the left and M7 on the right. The colour is the share of
the gcell's free tracks that the route guides take, white for none and red
for all, and black where the guides take more. Guides are wider than the
wires routed in them, so black marks where they pile up rather than overflow.
The eight lanes are plain, and the guides pile up where the buses leave the
north band at its bottom edge (the horizontal band at the top of each half).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - route
     - gcell edges over 0.75 of their tracks
     - detailed route violations
   * - no lanes, buses by row (run 013's plan)
     - 115
     - 186,825 after five passes, not converging
   * - lanes, but pulled back to the fences; all cells and records on M4-M5
     - 264
     - 210,503 after four passes, not converging
   * - lanes kept, records of rows 0 and 1 on M6-M7
     - 62
     - 1,655, all on the pins
   * - the same, pins 24 nm wide
     - 62
     - 0
