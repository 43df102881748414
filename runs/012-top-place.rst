012 top: placement on a placeholder slice
==========================================

The top was synthesized, floorplanned and placed with ``make top-synth
top-floorplan top-place``, and its global route and cut counts were taken with
``make top-congestion``, on the committed spine RTL and the placeholder slice
abstract of run 011. Every figure here rests on that placeholder: the slice's
arcs are fixed numbers, not a timing view of a placed slice. Timing is at SS
with 5% derates, 28 ps setup uncertainty and ideal clocks, four threads.

Synthesis and outline
---------------------

Synthesis gave 36,233 cells, the eight slices among them, so the spine is
36,225 cells, with 19,250 flops and 276 clock gates. That is above the
30,000 cells of the top's limits file. The record FIFOs alone are 13,984
entry flops and their read multiplexers.

The outline is 314.064 by 846.72 um (2.70:1): a 25.92 um north band, four rows
of 192.24 um slices with 2.16 um plain channels, and a 45.36 um south band.
The spine is 60.08 um wide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fence
     - cells (um²)
     - use of the fence
   * - north band
     - 1,587
     - 19.5%
   * - each FIFO in the south band
     - 852 to 855
     - 47.8% to 48.0%
   * - each station
     - 29 to 50
     - 4.5% to 7.2%

Placement
---------

Placement gave 44,030 standard cells besides the taps, 9,749 um², with 7,767
repair buffers and 10.8% SLVT cells. The spine's chains hold 2,394 flops
each (chains 16 to 23) and 93 (chain 24, ``hclk``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - goal
   * - setup WNS, core_clk
     - +80.6 ps
     - -47 ps or better
   * - setup TNS
     - 0
     -
   * - setup WNS, hclk
     - +829.9 ps
     -
   * - hold WNS, before any tree
     - -68.2 ps
     - not judged here
   * - global route, gcell edges over 0.75 of their tracks
     - 182, all with free tracks
     -

The ten worst ``core_clk`` endpoints are counters and credit counters in the
north band, whose paths run from the north ports, through the check of a
beat's link field, to the counter's adder::

  g_spine[4].u_north.credits[3]$_DFF_P_/D  873.74  793.13   80.61 (MET)
  g_spine[5].u_north.credits[3]$_DFF_P_/D  872.33  791.07   81.26 (MET)
  u_regs.g_counter[5].u_counter.count[31]$_DFF_P_/D  871.13  786.38   84.75 (MET)
  u_regs.g_counter[26].u_counter.count[31]$_DFF_P_/D  872.65  786.75   85.90 (MET)

The long hops of the bus plan have more in hand: 137.7 ps from the north band
to the input stations, 212.4 ps from the output stations into the FIFOs and
206.8 ps on the credits back to the output stations. The hold misses are at
the slice inputs, where the placeholder asks for 150 ps of hold against an
ideal clock. They belong to the clock tree stage.

The horizontal cuts through the spine are given in the bus plan document
(Placed result). The worst, above the first row's stations, carries 892 nets,
470 on M5 (79% of its tracks at a 0.5 adjustment) and 263 on M7 (64%).

The picture in ``doc/rtd_top_place.png`` comes from ``make top-picture`` on
this placement. It shows the cell density over the outline.

Checks on spoiled inputs
------------------------

The flow's own checks were each run once on a spoiled input, by a scratch
script in ``build/rtd_top/checks/`` on this run's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - spoiled input
     - message
   * - a bus plan row with a column missing
     - ``bus plan: cannot read 'cells,0,0,...'``
   * - a bus plan row naming a pin that no slice has
     - ``bus plan: cells of slice 0 has no nets``
   * - ``u_slice_2/in_data[5]`` moved to a net without a driver
     - ``slice pin u_slice_2/in_data[5] meets no station register``

Not run
-------

The clock tree, routing, extraction, hold repair, the shift mode, the fast
corner, flat timing with the slices, the IR drop and the routed check of the
bus plan have not been run. No slice abstract exists yet, so none of this has
been done with the slice's own views.
