Trapani-RTD bus plan
====================

Every bus between the spine's bands and a slice runs vertically down the
spine, between the two slice columns, and turns into the slice pins at that
slice's stations. Each bus has one station register at its slice's row. The
long hop, from the north band to an input station or from an output station
to the south band, is therefore a single cycle. No bus passes through a slice,
and there are no feedthroughs. The flow reads the plan from
``flow/rtd_top/bus_plan.csv``, which has one row for each bus of each slice.
It applies the plan to the placed top and checks the routed top against it.

Buses
-----

A slice has three buses. The layer pair and the repeater spacing depend on
the bus and, for the records, on the slice's row r, counted from the north
(slices r and r+4 share row r).

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 17 17

   * - bus
     - slice pins
     - stations
     - layers
     - repeaters
   * - cells
     - ``in_valid``, ``in_data`` (77 bits, down)
     - north port register, input station
     - M4-M5
     - 100 um
   * - control
     - ``link_usable``, ``threshold``, ``aging_tick``, ``core_rst_n`` (31 bits,
       down), ``in_credit``, ``in_pause``, ``in_entry`` (11 bits, up)
     - north band register, input station
     - M6-M7
     - 150 um
   * - records
     - ``out_valid``, ``out_data`` (77 bits, down), ``out_credit`` (1 bit, up)
     - output station, south band FIFO
     - M6-M7 for rows 0 and 1, M4-M5 for rows 2 and 3
     - 150 um on M6-M7, 100 um on M4-M5

The counter events (two bits per slice, from the south band to the register
block), the scan chains and the clock trunk are not in the plan. They may
take any layer, and the routed cut counts in section Routed result include
them.

The flow finds each bus from the slice pins. From each pin it follows the
netlist through repeaters to the station register, and from there to the
register or logic at the far end. Each net on that path gets the bus's layer
pair as a routing preference, which new buffers inherit. The flow then inserts
repeaters in two passes, the wider spacing first, holding the buses that are
done, and uses no buffer weaker than BUFx4 for them.

The setup repairs after the clock tree and at global route may take out a
repeater, and the lanes move the rest. After the repair at global route, a hop
net whose pins span more than 0.9 times the spacing therefore gets a repeater
halfway between its driver and its loads. The ECO does the same on the routed
wires. There a hop net longer than the spacing itself gets a repeater and is
routed again, because detours in the spine made some wires 60% longer than the
span of their pins.

Lanes
-----

Left alone, the repeaters of a hop stand on the straight line between its
two registers, and both ends of each hop are at a station beside the edge of
the spine. When the top of run record 013 was first routed (run record 014),
all buses of a column ran in a band of tracks about 15 um wide along each
edge, and the middle of the spine was empty. The router stopped after five
passes with 186,825 violations, 13,372 of them shorts on M5 along those edges.

The buses of each slice therefore run in a lane of their own. The spine, less
2.16 um at each slice edge, is cut into eight lanes of 6.97 um. The slices of
the west column take the west half and those of the east column the east half,
in the order of their pins on the north edge (slices 0, 1, 2, 3, 7, 6, 5, 4
from west to east). The input buses of a slice end at its row and its record
bus starts there. The two do not share a height and can therefore share the
lane. Each bit of a lane has a separate column, 0.54 um wide, and its
repeaters stand in that column, which spreads the wires over the tracks of
the lane. The bits of a bus also stand one row apart for each twelve of them,
which keeps the legal placement inside the lane. The repair steps after
placement move no cells, because they would draw the repeaters back onto the
straight line.

A lane of 6.97 um holds about 137 free M5 tracks and 96 free M7 tracks after
the straps, and it carries the buses of its slice as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 12 26

   * - part of the lane
     - bus
     - layer
     - bits
     - share of free tracks
   * - above the slice's row
     - cells
     - M5
     - 77
     - 56%
   * - above the slice's row
     - control
     - M7
     - 33
     - 34%
   * - below the row, rows 0 and 1
     - records
     - M7
     - 78
     - 81%
   * - below the row, rows 2 and 3
     - records
     - M5
     - 78
     - 57%

Where a record bus of row 0 or 1 runs on M7, the lanes of rows 2 and 3 beside
it are free on M7.

Worst cut
---------

The worst horizontal cut is the one at which the Trapani-RTD specification
sizes the spine (section Floorplan, Top), just above the first row's stations.
All eight cells and control buses still run together there, with 16 event
bits going north. Below the first row the record buses join, the input buses
leave, and the cut shrinks.

The laid-out spine is 60.05 um wide (run record 013). M5 and M7 give 1,251 and
938 tracks across it, of which the power straps take 66 and 110, leaving 1,185
and 828. The table gives the planned bits at each cut, without the 16 event
bits. The split between the layers is uneven at the worst cut because each
lane carries both input buses of its slice, and there the lane's M5 is the
tighter of the two.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - cut
     - M4-M5 bits (of 1,185)
     - M6-M7 bits (of 828)
   * - above row 0
     - 616 (52%)
     - 264 (32%)
   * - between rows 0 and 1
     - 462 (39%)
     - 354 (43%)
   * - between rows 1 and 2
     - 308 (26%)
     - 444 (54%)
   * - between rows 2 and 3
     - 310 (26%)
     - 378 (46%)
   * - above the south band
     - 312 (26%)
     - 312 (38%)

Repeater spacing
----------------

A repeated wire is fastest at a spacing of sqrt(2 t / (r c)), where t is the
repeater's intrinsic delay and r and c are the wire's resistance and
capacitance per micron. BUFx4 has an intrinsic delay of about 30 ps at SS, and
the PDK's RC set gives 19.3 ohm and 0.172 fF per micron on M5 and 12.5 ohm
and 0.147 fF on M7. The optimum is then 134 um on M5 and 181 um on M7. Because
the delay per micron changes little near the optimum, the plan takes 100 and
150 um, about three quarters of it. That costs about 3% of the delay and keeps
the slew at each repeater input low. A hop of 700 um then takes about 0.75 ps
per micron on M5 and 0.6 ps on M7, which is 420 to 530 ps of the 941 ps cycle.

Routed check
------------

``make top-bus-check`` reads the final database and holds each row of the
plan to three rules.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rule
     - what is checked
   * - stations
     - Each slice pin of the bus meets, through buffers and inverters only,
       one register of that slice's station (the input station for cells and
       control, the output station for records). The station stands within
       the slice's height, and the other side of its hop reaches, again
       through buffers and inverters only, cells in the band that the plan
       names and nowhere else.
   * - layer pair
     - At least 90% of the routed wire of the bus's long hops lies on its two
       layers. The rest is the way into pins and the vias between the pair's
       tracks.
   * - repeater spacing
     - No net of the long hops is longer, as routed, than 1.1 times the
       planned spacing. The margin is for the router's detours.

A row that breaks a rule fails, and so does a row that names a pin or layer
that does not exist, a slice that is not there or a net without wires. The
check was seen to fail on ``tests/cases/bus_plan_spoiled.csv``, in which one
row names the wrong pins, one the wrong layer pair and one a spacing of 20 um.

Routed result
-------------

The top of run record 017 routes without a violation. Its global route ends
with 147 gcell edges over 0.75 of their tracks, all with free tracks left, and
none of them at the worst cut is over its capacity. Most lie in the north
band, where the buses run to their lanes (see the picture in run record 014).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - cut (run record 017, global route)
     - M3 nets
     - M5 nets (use of free tracks)
     - M7 nets (use of free tracks)
   * - above row 0
     - 112
     - 610 (51%)
     - 250 (30%)
   * - between rows 0 and 1
     - 39
     - 473 (40%)
     - 355 (43%)
   * - between rows 1 and 2
     - 40
     - 320 (27%)
     - 424 (51%)
   * - between rows 2 and 3
     - 32
     - 320 (27%)
     - 359 (43%)
   * - above the south band
     - 211
     - 400 (34%)
     - 217 (26%)

The routed check passes all 24 buses of the same top (run record 017) and of
the released top (run record 025), whose results are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rule
     - result, run record 025
   * - stations
     - all stations in place
   * - layer pair
     - between 97.5% and 99.7% of each bus's wire on its pair
   * - repeater spacing
     - longest hop wire 99.4 um on the buses planned at 100 um (the cells of
       slice 6) and 126.8 um on those planned at 150 um (the records of
       slice 0)

In run record 016 four buses had a wire of 112 to 128 um, where the setup
repair took out a repeater next to a station. The flow now gives those hops a
repeater again, 222 at global route and 13 in the ECO (run record 017).
