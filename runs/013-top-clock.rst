013 top: the slice's own views and the planned clock tree
=========================================================

The top was synthesized against the slice's SS Liberty and placed on its
abstract (126.954 by 192.24 um) with ``make top-cts``, on the committed spine
RTL and the slice's views from its final database. Synthesis gave 36,229 cells,
19,250 of them registers. The outline stayed 313.956 by 846.72 um (2.70:1), with
a 60.05 um spine, a 25.92 um north band, a 45.36 um south band and 2.16 um plain
channels between the rows, so no channel is wider than 10 um. Timing is at SS
for setup and at SS and FF for hold, with 5% derates, the specification's
uncertainties and port budgets, and placement estimates of the wires.

Trunk and taps
--------------

The stage builds the trunk of the plan by hand: a buffer where the pin's wire
from the west edge meets the spine, one at the spine's centre, and BUFx16f
repeaters at most 150 um apart north and south along the spine, with a BUFx12
tap level with each row's slice clock pins and one in the middle of each band.
Every ``core_clk`` sink goes to the tap of its band or of its nearest row, the
trunk is held, and the tree builder builds the trees below the taps. It counts
the slices' clock tree paths from their timing view, so it clocks each slice
pin about one insertion delay ahead of the top's registers.

Three things decided the script.

* With the band and station fences still in the database, the builder put the
  south band's buffers in the spine above the band, with leaf nets up to
  290 um long, 553 ps of slew at registers and 863 ps of skew. It treats a
  fence as full. The fences have placed their cells by then, so the stage
  removes them first. The same stock tree then had 31 ps of skew.
* The builder left the slices of rows 1 and 2 early, since their taps are one
  trunk repeater nearer the pin. A chain of BUFx4 at each of those slice pins,
  the last sized to the nearest, brings the mean arrival at the slice's
  registers to within a few picoseconds of the top's.
* The slice's insertion delay is read from its Liberty, as the midpoint of
  its earliest and latest clock tree paths at the slew seen at its pin, which
  is how a port budget counts the mean arrival. On the final views at SS that
  is 318 to 321 ps, with the latest path at 355 to 360 ps. Both are below the
  394 to 399 ps estimated from the slice's placement.

::

  cts: u_slice_0 clock pin 454.8 ps, 0 delay buffers, registers -10.3 ps from the top's mean
  cts: u_slice_1 clock pin 469.5 ps, 4 delay buffers, registers -1.0 ps from the top's mean
  cts: top registers at 789.8 ps on average

The mean arrival at the top's registers is about 800 ps, set by the rows 0
and 3 taps (about 450 ps) and the slice's own insertion. At 5% derates that
costs about 80 ps on every port path, since a port budget counts from a
register at the mean arrival and gets no credit for the common trunk.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clock tree
     - setup WNS (ps)
     - hold WNS (ps)
     - spread of the top's registers (ps)
     - largest register slew (ps)
   * - stock tree, fences kept
     - -474
     - -534
     - 863
     - 553
   * - stock tree, fences removed
     - -109
     - -110
     - 403
     - 38
   * - trunk and taps, slice pins not delayed
     - -97
     - -113
     - 96
     - 38
   * - trunk and taps, slice pins delayed, final views
     - -14.1
     - 1.5
     - not taken
     - 38

The first three rows were taken on a timing view that we wrote from the
slice's clock tree database of the time, and the last on the slice's final
views. The spread is the builder's own figure for the stock trees (slices
included) and the range of the mean arrival over the taps for the trunk.
