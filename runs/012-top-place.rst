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
     - 1,581
     - 19.4%
   * - each FIFO in the south band
     - 851 to 854
     - 47.8% to 48.0%
   * - each station
     - 32 to 50
     - 4.8% to 7.2%

Placement
---------

Placement gave 44,025 standard cells besides the taps, 9,694 um², with 7,763
repair buffers and 11.1% SLVT cells. The spine's chains hold 2,394 flops
each (chains 16 to 23) and 93 (chain 24, ``hclk``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - goal
   * - setup WNS, core_clk
     - +58.3 ps
     - -47 ps or better
   * - setup TNS
     - 0
     -
   * - setup WNS, hclk
     - +831.6 ps
     -
   * - hold WNS, before any tree
     - -67.7 ps
     - not judged here
   * - global route, gcell edges over 0.75 of their tracks
     - 186, all with free tracks
     -

The worst ``core_clk`` path runs from slice 5's output station down the spine
to the south band, where ``out_valid`` goes through the FIFO's occupancy
adder. The next are the aging timers and the credit and event counters of the
north band, whose paths start at the north ports and end in an adder::

  g_spine[5].u_south.u_fifo.stored[4]$_DFF_P_/D  882.36  824.02   58.34 (MET)
  g_spine[6].u_north.elapsed[23]$_DFF_P_/D  871.95  807.11   64.84 (MET)
  g_spine[0].u_north.credits[3]$_DFF_P_/D  872.41  798.64   73.77 (MET)
  g_spine[4].u_north.credits[3]$_DFF_P_/D  872.11  794.89   77.23 (MET)
  u_regs.g_counter[5].u_counter.count[31]$_DFF_P_/D  871.17  784.98   86.20 (MET)

The long hops of the bus plan have more in hand: 204.4 ps from the north band
to the input stations, 239.0 ps from the output stations into the FIFO
entries, 163.8 ps on the credits back to the output stations and 159.2 ps on
the event pipes. The hold misses are at
the slice inputs, where the placeholder asks for 150 ps of hold against an
ideal clock. They belong to the clock tree stage.

The horizontal cuts through the spine are given in the bus plan document
(Placed result). The worst, above the first row's stations, carries 881 nets,
463 on M5 (78% of its tracks at a 0.5 adjustment) and 272 on M7 (66%).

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
