Trapani-RTD bus plan
====================

Every bus between the spine's bands and a slice runs vertically down the
spine, between the two slice columns, and turns into the slice pins at that
slice's stations. Each bus has one station register at its slice's row, so the
long hop is a single cycle from the north band to an input station, or from an
output station to the south band. No bus passes through a slice, so there are
no feedthroughs. The flow reads the plan from ``flow/rtd_top/bus_plan.csv``,
one row for each bus of each slice, and applies it to the placed top.

Buses
-----

A slice has three buses. The layer pair and the repeater spacing depend on
the slice's row r, counted from the north (slices r and r+4 share row r).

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
     - rows 0, 1: M4-M5; rows 2, 3: M6-M7
     - 100 um on M4-M5, 150 um on M6-M7
   * - control
     - ``link_usable``, ``threshold``, ``aging_tick``, ``core_rst_n`` (31 bits,
       down), ``in_credit``, ``in_pause`` (2 bits, up)
     - north band register, input station
     - rows 0 to 2: M4-M5; row 3: M6-M7
     - as above
   * - records
     - ``out_valid``, ``out_data`` (77 bits, down), ``out_credit`` (1 bit, up)
     - output station, south band FIFO
     - rows 0 to 2: M4-M5; row 3: M6-M7
     - as above

The counter events (two bits a slice, from the south band to the register
block) and the scan chains are not in the plan. They take any layer, and the
cut counts below include the events.

The flow finds each bus from the slice pins. From every pin it follows the
netlist through repeaters to the station register, and from there to the
register at the far end. Every net on that way gets the bus's layer pair, as a
routing preference that new buffers inherit. The flow then inserts repeaters
in two passes, the wider spacing first, holding the buses that are done, and
uses no buffer weaker than BUFx4 for them.

Worst cut
---------

The worst horizontal cut is just above the first row's stations, where all
eight cells and control buses still run together, 8 x 110 = 880 bits, with
16 event bits going north. Below the first row the output buses join and the
input buses leave, and the cut shrinks.

The spine is 60.08 um wide. M5 and M7 give 1,251 and 938 tracks across it,
and the power straps take 65 and 111 of them, which leaves 1,186 and 827. At a
0.5 adjustment that is 593 bits on M5 and 413 on M7. The plan splits the
buses so that neither layer is over 91% of that at any cut. M6-M7 carries the
far rows' cells buses, which have the longest way, and the buses of the last
row, where M4-M5 is fullest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - cut
     - M6-M7 bits (of 413)
     - M4-M5 bits (of 593)
   * - above row 0
     - 374 (91%)
     - 522 (88%)
   * - between rows 0 and 1
     - 374 (91%)
     - 458 (77%)
   * - between rows 1 and 2
     - 374 (91%)
     - 394 (66%)
   * - between rows 2 and 3
     - 220 (53%)
     - 484 (82%)
   * - above the south band
     - 156 (38%)
     - 484 (82%)

Repeater spacing
----------------

A repeated wire is fastest at a spacing of sqrt(2 t / (r c)), where t is the
repeater's own delay and r and c the wire's resistance and capacitance per
micron. BUFx4 at SS has about 30 ps of its own, and the wire values of the
kit's RC set are 19.3 ohm and 0.172 fF a micron on M5 and 12.5 ohm and
0.147 fF on M7. That gives 134 um on M5 and 181 um on M7. The delay per
micron hardly changes near the optimum, so the plan takes 100 and 150 um,
about three quarters of it, which costs about 3% of the delay and keeps the
slew at each repeater input low. A hop of 700 um then takes about 0.75 ps a
micron on M5 and 0.6 on M7, 420 to 530 ps of a 941 ps cycle.

Placed result
-------------

The placed top of run 012 (placement on a placeholder slice abstract) routes
globally with every horizontal cut of the spine inside its tracks. The router
keeps to the layer preferences where it can and moves the rest, so about 100
of the planned M6-M7 bits at the first cut run on M5 and M3. The cut above the
south band passes through the lower end of the last row's output stations, so
part of that row's record bus ends below it. Whether the routed design keeps
to the plan is checked after detailed routing, which has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - cut (run 012)
     - M3 nets
     - M5 nets (use at 0.5)
     - M7 nets (use at 0.5)
   * - above row 0
     - 146
     - 463 (78%)
     - 272 (66%)
   * - between rows 0 and 1
     - 196
     - 444 (75%)
     - 301 (73%)
   * - between rows 1 and 2
     - 133
     - 409 (69%)
     - 292 (71%)
   * - between rows 2 and 3
     - 77
     - 437 (74%)
     - 212 (51%)
   * - above the south band
     - 156
     - 392 (66%)
     - 57 (14%)
