Trapani-RTD integration notes
=============================

Trapani-RTD is handed to chip integration as one hardened block, ``rtd_top``,
which contains the spine logic and eight placed copies of the hardened slice
``rtd_slice``. Reachability cells arrive from the link-layer receive blocks on
the north edge, and records leave for the forwarding engine on the south edge.
The registers and scan chains are reached from the west edge. The Trapani-RTD
interface document gives what is seen at the ports and registers, and the
Trapani-RTD specification gives the design.

The views handed off are those of release 1.3, a new layout of both levels
from the sources with the spare cells of release 1.2 added again to each
final database. It mends two faults of release 1.2: a hole whose entry was
refreshed before its marker passed unused, and the core and AHB resets could
reach their first registers an edge apart (run records 028 and 029). Release 1.1 added
a software clear of the counters and a REVISION register to release 1.0
(commit e4514e2, run record 025) as an ECO on the routed top (run record 026),
and release 1.2 added spare cells by ECO on the released databases (run
record 027). The README gives the figures with the runs that made them, and
it keeps the list of open items.

Release 1.3
-----------

For an integrator, release 1.3 differs from release 1.2 as follows:

* Both levels are laid out anew. The outlines, the top's pins and pin order,
  the bump points and the scan chains' ports are as before, but every cell
  and wire may have moved, and the netlists, SPEF, GDS and timing models are
  new.
* The slice has nine more output pins, ``in_entry[8:0]``, on its west edge
  with the other north pins, which the top's input stations take. The slice's
  LEF therefore differs from that of release 1.2.
* The spare clusters are placed again on the new databases, so their number,
  names and places differ. The hand-off's spare inventories list them.
* Software sees REVISION read 0x00000103, and a refresh that races a hole no
  longer closes the cell bus (Trapani-RTD interface, sections Holes and
  Releases). Resets behave as the specification gives them, with the same
  edges at the pins.

* The clock over each station-to-slice hop is within 29.3 ps of its mean at
  SS (47 ps allowed), and the top's worst setup path, the record bus from
  slice 0's output station to the south band, meets its check at SS with
  +0.9 ps in sign-off and in flat timing.

The figures of both levels, from each level's sign-off in the release run of
release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off of release 1.3, run record 029)
     - ``rtd_slice``
     - ``rtd_top``
   * - setup (func, SS), hold (FF)
     - +89.6 ps, +10.0 ps
     - +0.9 ps, +2.2 ps
   * - port registers, farthest from the mean (SS, TT, FF)
     - 28.5, 16.4, 13.5 ps (limit 47.05 ps)
     - 33.2, 27.8, 23.7 ps (limit 47.05 ps)
   * - flat timing of both levels (func SS setup, FF hold)
     -
     - +0.9 ps, +2.2 ps
   * - static drop, VDD and VSS
     - 0.381%, 0.419%
     - 1.89%, 1.79%
   * - power on the workload, TT
     - 54.42 mW
     - 474.6 mW, each slice counted at 54.42 mW
   * - spare clusters, cells, area
     - 19, 266, 34.90 um²
     - 87, 1,218, 159.83 um² (besides the slices' own)
   * - cell area, spares included
     - 3,644.6 um²
     - 12,313 um²

Release 1.2
-----------

For an integrator, release 1.2 differs from release 1.1 as follows:

* Both levels contain clusters of spare cells. Every spare input is tied low
  by its cluster's tie cell and no spare output is connected. Their mix,
  places, counts and use in a metal-only fix are given in the Trapani-RTD
  specification, section Spare cells.
* The GDS, netlists, SPEF and standalone SDC files of both levels are those
  of the levels with spares.
  In the netlists the spares appear as ``spare_c<N>_<kind>``, each cluster's
  tie cell as ``spare_c<N>_tie`` and its tie net as ``spare_c<N>_lo``. The
  top's netlist instantiates ``rtd_slice`` as before, so every slice
  instance carries the slice's own spares. A chip netlist check that reports
  open outputs or unclocked flops will list the spares, and those reports are
  expected.
* The slice's views are written again from the slice with spares. Its LEF is
  byte-equal to that of release 1.0, and its Liberty models at SS, TT and FF
  are extracted again. The top's views and sign-off read them.
* The pins, pin order and outline of both levels are as released, and each
  level's sign-off of release 1.2 holds them in its frozen check. The top's
  bump points are those of release 1.1.
* The hand-off holds a spare inventory for each level,
  ``build/handoff/LEVEL/LEVEL_spares.csv`` (section Hand-off views).
* Software sees no change (Trapani-RTD interface, section Releases), and the
  scan chains are as in release 1.1 (section Scan).

Timing and power of both levels are as released, within the figures below
from each level's sign-off run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off of release 1.2, run record 027)
     - ``rtd_slice``
     - ``rtd_top``
   * - setup (func, SS), hold (FF)
     - +86.3 ps, +10.3 ps
     - +18.7 ps, +3.8 ps
   * - port registers, farthest from the mean (SS, TT, FF)
     -
     - 27.2, 19.5, 15.4 ps (limit 47.05 ps)
   * - flat timing of both levels (func SS setup, FF hold)
     -
     - +5.8 ps, +3.8 ps
   * - static drop, VDD and VSS
     - 0.252%, 0.253%
     - 1.93%, 1.82%
   * - power on the workload, TT
     - 55.48 mW
     - 479.8 mW, each slice counted at 55.48 mW
   * - spare clusters, cells, area
     - 19, 266, 34.90 um²
     - 83, 1,162, 152.48 um² (besides the slices' own)
   * - cell area, spares included
     - 3,548.6 um²
     - 11,808 um²

Against release 1.1, no timing, skew, drop or power figure moved by more
than 1 ps or its last reported digit (run record 027).

Release 1.1
-----------

For an integrator, release 1.1 differs from release 1.0 as follows:

* The top's GDS, netlist, SPEF and Liberty models are those of the edited top.
  Its pins, pin order, outline, abstract, bump points, clock tree and the
  placement of every released cell are unchanged, as sign-off's frozen check
  shows (run record 026). The slice's views are those of release 1.0.
* The SDC of each level is handed off as one file for each mode and corner
  (``LEVEL.MODE.CORNER.sdc``), with the port budgets' reference resolved to
  the register clock pin that sign-off chose at that corner. It needs no file
  from outside. Each file reads in OpenROAD and OpenSTA, but OpenSTA 3.1.0
  must have built its timing graph before the file is read, or its first
  timing update fails on the reference pin. The committed constraints in
  ``constraints/`` are unchanged.
* Software sees the counter clear and REVISION as the Trapani-RTD interface
  document gives them (sections Counter clear and Releases). A write to a
  counter, which release 1.0 answered with ERROR, is now answered OKAY.

Hand-off views
--------------

``make views`` gathers the views of each level into
``build/handoff/rtd_top`` and ``build/handoff/rtd_slice`` and lists their
checksums in ``build/handoff/manifest.sha256``. It builds nothing, and it
stops when a view is missing or is more than a minute older than its level's
final layout. The views of one level therefore come from one database.
``make signoff`` builds them all from a clean checkout. The chip takes the
views of ``rtd_top``. Those of ``rtd_slice`` serve flat timing across both
levels and any rebuild of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - how it was made, and from what
     - what it leaves out
   * - GDS
     - The final layout with spares (``build/rtd_slice_spares/final`` and
       ``build/rtd_top_spares/final``), streamed by KLayout with the kit's
       cell layouts. The top is streamed with each slice as an empty
       cell, and the slice's GDS is then merged in at its eight places.
     - The SRAM (``fakeram7_64x256``) has no layout in the kit and stays an
       empty cell in each slice. The memory layout must be merged in before
       the chip's DRC and LVS. No metal fill is drawn.
   * - LEF
     - The abstract of the final database, written together with the SS
       timing model.
     - Everything inside. Each layer that a level uses is closed over the
       whole outline except at the pins. The closed layers are M1 to M5 over
       a slice and M1 to M9 over the top, whose M8 and M9 carry its grid. No
       chip wire may cross the block.
   * - Liberty, SS, TT and FF
     - A timing model of the final database, made for one corner at a time
       and timed in the functional mode on the flow's extraction. The driving
       cells of the constraints are removed first, because the model would
       otherwise count them into the arcs from the clock pins. The top's
       model uses the slice's model of the same corner.
     - The shift mode, which has no model. The top's model leaves out the
       exceptions of the register handshake, which are set with ``-to`` on
       the synchronizers and hold registers. They apply only between internal
       registers, and no arc at a pin depends on them. The slice has no
       handshake, and its constraints have no path exception for the models
       to leave out. The reset pins keep their bound as a setup arc to their
       clock, with no hold arc.
   * - netlist
     - Written from the final database before extraction. The top's netlist
       instantiates ``rtd_slice``, and the slice's netlist the SRAM.
     - Fill cells and supply connections. Tap cells and spare cells are
       kept.
   * - SPEF, SS, TT and FF
     - Sign-off's extraction of the final layout, with coupling capacitance
       and via resistance. The three corners hold the same values, because
       ASAP7 has one set of RC rules.
     - The top's SPEF covers the nets of the top up to the slice pins, and
       the slice's SPEF the nets of one slice. Flat timing reads both.
   * - SDC, func and shift, SS, TT and FF
     - ``scripts/standalone_sdc.tcl`` writes one file a mode and corner from
       the committed constraints on sign-off's database, with the port
       budgets' reference resolved to the pin that sign-off chose, and times
       every port against the committed constraints (``make handoff-sdc``).
       They are in ps and fF.
     - Nothing of the constraints. The reference pin holds only for the
       database that the file was written from.
   * - spare inventory
     - ``LEVEL_spares.csv``, written by ``scripts/spare_inventory.py`` from
       the final DEF (``make spare-inventory``). One row a spare cell gives
       its name, kind, cell, lower left corner in um, orientation and tie
       net. The script writes no file when an input of a spare is off its
       cluster's tie net.
     - Everything but the spares.

The bus plan is handed over as ``flow/rtd_top/bus_plan.csv``, which the flow
reads, together with the Trapani-RTD bus plan that describes it. Timing that
rests on the SRAM's typical-only view, and the views made from it, are
estimates.

The tables below of clock insertion, power, static drop and the scan enable's
load are generated from the databases. ``python3 scripts/handoff_figures.py``
writes them into ``doc/handoff`` from the views and the last sign-off report
of each level. Each generated file names the reports by the checksum of their
GDS, as ``manifest.sha256`` lists it.

Placement
---------

The block's north edge faces the receive blocks and its south edge the
forwarding engine. Inside the block the slices stand in two columns, with all
slice pins facing the spine.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - instance
     - cell
     - outline
     - place and orientation
   * - the block
     - ``rtd_top``
     - 313.956 by 846.72 um (2.70:1), 265,833 um²
     - center column of the die, R0
   * - ``u_slice_0`` to ``u_slice_3``
     - ``rtd_slice``
     - 126.954 by 192.24 um, 24,406 um²
     - west column, north to south, MY
   * - ``u_slice_4`` to ``u_slice_7``
     - ``rtd_slice``
     - 126.954 by 192.24 um, 24,406 um²
     - east column, R0

The README compares both areas with their limits.

Pins and port budgets
---------------------

Bus k of each edge serves slice k. The bits of each bus are given in the
Trapani-RTD interface document, section Ports, and the pin positions are fixed
in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 10 10 36

   * - edge
     - pins
     - layers
     - func, outside
     - shift, outside
     - register inside
   * - north
     - ``cell_valid[7:0]``, ``cell_data[607:0]`` in
     - M5, M7
     - 470 ps
     - 3.0 ns
     - the port register, credit counter and ``cell_ready`` register of
       slice k's north band (``g_spine[k].u_north``)
   * - north
     - ``cell_ready[7:0]`` out
     - M7
     - 470 ps
     - 3.0 ns
     - ``g_spine[k].u_north.cell_ready``
   * - north
     - ``link_state[191:0]`` in
     - M5, M7
     - 420 ps
     - 3.0 ns
     - ``g_spine[k].u_link_mask.link_usable``, behind the AND with the link
       enables
   * - south
     - ``rec_valid[7:0]``, ``rec_data[607:0]`` out
     - M5, M7
     - 380 ps
     - 3.0 ns
     - output register of slice k's record FIFO (``g_spine[k].u_south.u_fifo``)
   * - south
     - ``rec_ready[7:0]`` in
     - M7
     - 380 ps
     - 3.0 ns
     - the FIFO's output, count and read registers and the credit register
       of slice k's south band (``g_spine[k].u_south``)
   * - west, north end
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready`` in
     - M4
     - 800 ps
     - 3.0 ns
     - AHB slave (``u_ahb``)
   * - west, north end
     - ``hreadyout``, ``hresp``, ``hrdata`` out
     - M4
     - 800 ps
     - 3.0 ns
     - ``u_ahb`` state registers and read word (``u_ahb.u_read``)
   * - west, north end
     - ``hclk`` in
     - M4
     - clock
     - clock
     - the AHB slave's tree
   * - west, north end
     - ``hresetn``, ``core_rst_n`` in
     - M4
     - asynchronous
     - asynchronous
     - reset synchronizers (``u_ahb_reset_sync``, ``u_core_reset_sync``)
   * - west, mid-height
     - ``core_clk`` in
     - M4
     - clock
     - clock
     - the tree of the spine and the slices
   * - west, mid-height
     - ``scan_en`` in
     - M6
     - constant 0
     - constant 1
     - the scan flops and clock gates of both levels
   * - west, beside each row and band
     - ``scan_in[23:0]``, ``scan_out[23:0]``
     - M4, M6
     - 282.3 ps
     - 3.0 ns
     - first and last flop of each chain
   * - west, north end
     - ``scan_in[24]``, ``scan_out[24]``
     - M4
     - 600 ps
     - 3.0 ns
     - first and last flop of the ``hclk`` chain

Each budget is the delay outside the block, counted from the block's mean
clock arrival at its registers, with a minimum of 0. An input's budget must
hold the neighbour's clock-to-output and wire, and an output's budget the wire
and the neighbour's setup. The constraints drive each input with a
``BUFx2_ASAP7_75t_R`` and load each output with 4 fF. All outputs are driven
directly from registers. The scan ports get a functional budget of 30% of
their chain's clock period only to keep the ends of each chain constrained.

Clocks
------

The periods of ``core_clk`` and ``hclk`` in each mode, which are asynchronous
to each other, are given in the Trapani-RTD specification, section Clocks and
modes, and the uncertainties and derates in its section Timing budgets. The
block contains both clock trees. ``core_clk`` reaches the spine, the stations
and the eight slices, and ``hclk`` only the AHB slave at the north end.

The core side runs without ``hclk``, for example during bring-up. With
``hclk`` stopped, traffic runs on the reset values of the configuration
registers (Trapani-RTD interface, section Registers), and ``hclk`` may start
later with an AHB reset.

Because the port budgets count from the mean arrival, the chip's clock tree
must clock the neighbours' registers at the block's mean arrival. The table
gives the insertion delay that the timing models carry from each clock pin at
each corner. It also gives the mean arrival at the registers in the last
sign-off run and the worst distance of a port register from that mean.
Sign-off counts from the input of the driving buffer that the constraints
place at the pin, on the sign-off extraction. Its mean therefore includes that
buffer's delay and can lie above the range of the models.

.. include:: handoff/clocks.rst

Power
-----

The grid is fed at bump landing points on M9, each a 16 um pad over the M9
straps of its rail. The chip's bumps must land on these points, which are
given from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 15 30 30 25

   * - rail
     - x (um)
     - y (um)
     - points
   * - VDD
     - 25 + 50i
     - 25 + 50j
     - 102
   * - VSS
     - 50 + 50i
     - 50 + 50j
     - 96

``make bumps`` (``scripts/bump_sources.py``) writes these feed points from the
top's LEF into ``signoff/rtd_top.bumps.toml``, and sign-off feeds the grid
there.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - level
     - supply wiring
     - highest supply layer
   * - ``rtd_slice``
     - M1 and M2 follow-pin rails, vertical M5 straps at a 5.4 um pitch,
       which are the slice's supply pins and tie the SRAMs' M4 pins
     - M5
   * - ``rtd_top``
     - M1 and M2 rails and M5 straps where the top has rows, M6 over the
       whole outline crossing the slices' M5 straps, M7, then horizontal M8
       and vertical M9 straps 2 um wide at a 6.25 um pitch (the Trapani-RTD
       specification, section Power, gives every layer)
     - M9

The Trapani-RTD specification limits the static drop on each rail, counting
each SRAM at 5 mW and the cells at the activity of the sustained workload.
Because the drops of the two levels add, the limit is shared between them as
the second table shows. The slice's share covers the grid inside the slice,
and the top's share the path from the bumps to the slice supply pins. Each
slice draws its current at its M5 straps through the top's M6.

.. include:: handoff/power.rst

Bus plan and slice budgets
--------------------------

The spine's buses follow the Trapani-RTD bus plan. It gives each bus its
stations, layer pair, repeater spacing and feedthroughs (there are none), and
it records the routed top against the plan in section Routed result.
``make top-bus-check`` holds the final database to the plan.

The slice ports have the budgets below outside the slice. They are counted
like those of the block (section Pins and port budgets), from the slice's mean
clock arrival. The Trapani-RTD specification derives them in section Timing
budgets, Slice ports.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 46

   * - mode
     - slice ports except ``scan_en``, outside
     - ``scan_en``
     - constraints
   * - func
     - 282 ps
     - constant 0
     - ``constraints/rtd_slice.func.sdc``
   * - shift
     - 5.0 ns
     - constant 1
     - ``constraints/rtd_slice.shift.sdc``

Resets
------

``core_rst_n`` and ``hresetn`` are active low and may be asserted at any
time, asynchronously and for any length. Each passes a synchronizer in the
block (Trapani-RTD specification, section Resets). Either may be applied
alone, the AHB reset within the clock ratio that the table gives. The
constraints bound the wire from each pin to its synchronizer by one period of
its clock, without a hold check. The chip needs no timing relation between a
reset and the clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it does alone
     - the first access after it
   * - ``core_rst_n``
     - Resets the spine's core side and all slices on the same edge. The
       beats, records and credits in flight are discarded, and the
       configuration registers and counters return to their reset values.
       Each slice then writes zeros to its whole table (64 cycles).
       ``cell_ready`` and ``rec_valid`` stay low until the first credits after
       the clear have reached the north band.
     - ``cell_ready`` rises 72 ``core_clk`` edges after the first edge that
       sees the pin high (testbench ``+test=core_reset``, and the top's
       sign-off in run record 017), and a beat can be accepted at the next
       edge. The clear ends three edges before ``cell_ready`` rises. A
       register access whose address phase is taken after the core logic has
       entered reset and before the clear ends is answered with ERROR. An
       access taken one ``hclk`` cycle or more after ``cell_ready`` rises is
       answered with OKAY, and one taken in between may get either.
       Thresholds, link enables and the aging period must then be written
       again.
   * - ``hresetn``
     - Resets only the AHB slave and its side of the register handshake. The
       configuration keeps its values, and traffic continues. ``hresetn`` may
       be asserted alone only while the ``core_clk`` period is at most twice
       the ``hclk`` period, as in both modes. With a slower ``core_clk``, an
       access made just after the reset can be completed with the acknowledge
       of an access that the reset cut short.
     - An access whose address phase falls in the first cycles after the pin
       rises, while the slave's synchronized reset is still low, is held with
       ``hreadyout`` low and then carried out or answered with ERROR. It is
       never lost with OKAY.

Scan
----

Scan is full scan with one clock domain to a chain, and each chain stays
inside one level. The chip sees 25 chains. They shift with ``scan_en`` at 1
and both clocks at the shift period, and their shift-mode port budgets are in
the table of section Pins and port budgets. The SRAM enables are held off
while ``scan_en`` is 1, which leaves the table unchanged by a shift. A
functional core reset must follow any shift.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 12 16 22

   * - chains
     - clock
     - flops of
     - length
     - ``scan_out``
     - pins on the west edge
   * - 2k, k = 0 to 7
     - ``core_clk``
     - slice k
     - 2,040
     - as shifted in
     - M6, beside slice k's row
   * - 2k+1, k = 0 to 7
     - ``core_clk``
     - slice k
     - 2,039
     - inverted
     - M6, beside slice k's row
   * - 16 to 22
     - ``core_clk``
     - spine
     - 2,394
     - as shifted in
     - M4, at the south band but for chain 16 and the input of chain 17,
       which are at the north band
   * - 23
     - ``core_clk``
     - spine
     - 2,393
     - inverted
     - M4, at the south band
   * - 24
     - ``hclk``
     - AHB slave
     - 94
     - as shifted in
     - M4, at the north band

The lengths and inversions are those that ``make check-scan`` traced on the
netlists of run record 017 and then saw in a shift simulation through each
chain.

The spare flops (two in each cluster) are on no chain and never
clocked, since their clock, data and scan pins are tied low. A test program's
count of scan flops must leave them out. ``make check-scan`` lists them apart
and checks each one's inputs on its tie net.

``scan_en`` drives the scan flops and clock gates of both levels through a
buffer tree in the block. Sign-off holds that tree within the kit's 320 ps
transition limit at every scan-enable pin (run record 017). The constraints
set ``scan_en`` by case analysis and give it no timed budget. The tester must
leave at least one shift period between a change of ``scan_en`` and the next
clock edge, and the chip must drive the pin's load within the transition that
the models allow.

.. include:: handoff/scan_enable.rst
