017 top: slice clock aim, bus hops, port hold and the top's views
==================================================================

Run 016 left the top with four misses of its own besides the sign-off
configuration: two hops whose clock spread was over 47 ps at SS, flat timing
6 ps short on the credit counters, four buses with a wire over the plan's
spacing, and one cell port 2.4 ps short of hold at FF in a timing-only run.
This run changed the flow in four places and rebuilt the top with
``make top-gds THREADS=8`` twice, from placement on (the bus plan's script is
read there too, so the placement key changed, and the placement and clock
tree came out as before, to the picosecond).

Slices behind their stations
----------------------------

The clock tree stage balances each slice's registers to the mean of the top's
registers, with the slice's insertion from its timing view and the wires
estimated from the placement. A flat timing run of run 016's signed-off top
showed how far that estimate was from the extracted wires::

  arr top       19154 mean 679.8 min 657.7 max 720.9
  arr u_slice_0  4085 mean 748.5 min 704.4 max 775.7
  arr u_slice_1  4085 mean 729.6 min 685.4 max 756.7
  arr u_slice_5  4085 mean 749.4 min 705.2 max 776.5

Every slice's registers came 48 to 70 ps after the top's. On the same
database the placement estimate, the global route estimate and the flow's
extraction gave these arrivals at SS (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - parasitics
     - top registers, mean
     - slice pins, outer rows
     - slice pins, inner rows
   * - placement estimate (clock tree stage)
     - 785.3
     - 454 to 455
     - 463 to 465
   * - global route estimate
     - 748.7
     - 423 to 443
     - 449 to 452
   * - extracted (final database)
     - 676.0
     - 367 to 380
     - 398 to 401

The estimates put the trees below the taps too slow, and the delay chains of
the inner rows' slices (four buffers each) hardly at all, so the slices
behind a chain lost the most. Late slices put their port registers 50 ps from
their stations, and in flat timing they moved the mean over all registers,
from which the port budgets count, 36 ps later than the top's own. The clock
tree stage now aims every slice 55 ps ahead of the top's mean in its estimate.
The inner rows got two delay buffers each in place of four, and the outer
rows, which hang on their tap with no chain, stayed as they were.

Bus hops over their spacing
---------------------------

The four long wires of run 016 came from the setup repair, which took out a
repeater next to a station. The route stage now gives a repeater to every
hop net whose pins span more than 0.9 times its bus's spacing after the
repair (222 of them), and holds the new nets to the bus's layer pair. That
left two buses over the limit (first database)::

  cells        2 M4-M5     830     99.6%       112.4  FAIL: net net64818 runs 112.4 um between repeaters, over 100 um
  records      7 M4-M5     584     99.0%       110.3  FAIL: net bus_repeater98726 runs 110.3 um between repeaters, over 100 um

``net64818`` spans 68.8 um from its driver to its load and was routed 112 um
long, around the congestion of the spine. The ECO's hold rounds therefore also
split every routed hop net longer than the spacing and route it again (10, 1
and 2 nets in the three rounds).

Port hold
---------

The ECO asked for the worst 5,000 hold ends under the port margin. The scan
paths of the top's 19,000 registers fill that list, so the cell port that
missed hold at sign-off was never looked at. The ECO now asks for the paths
from the inputs on their own and aims them 25 ps past the check.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 016
     - first database
     - second database
   * - setup, flow's extraction, SS
     - +14.2 ps
     - +5.2 ps
     - +6.3 ps
   * - hold, flow's extraction, SS and FF
     - +5.2 ps
     - +5.0 ps
     - +5.0 ps
   * - ends padded for hold in the ECO
     - 70 (its next database)
     - 647
     - 646
   * - buses matching the plan (``top-bus-check``)
     - 20 of 24
     - 22 of 24
     - 24 of 24
   * - hop spread at SS, worst (``check-targets``)
     - 50.1 ps
     - 31.2 ps
     - 31.2 ps

The worst setup path of both databases is a credit counter fed from
``cell_valid`` (``g_spine[3].u_north.credits[3]``), 11 ps ahead of the next.

On the second database the slices of the inner rows are clocked within 6 ps
of their stations at SS, and those of the outer rows, which have no chain to
shorten, 33 to 36 ps after them::

  targets: ok   SS u_slice_7 hop registers within 31.2 ps of their mean 687.0 ps (at most 47); stations 668.7, slice 705.1
  targets: ok   SS u_slice_2 hop registers within 14.0 ps of their mean 676.4 ps (at most 47); stations 675.9, slice 676.9

The scan shift (25 top chains of at most 2,394 flops, and both slice chains)
and the four-state reset check (494 samples, none unknown, on the RTL and on
both netlists) pass on the second database, and so do utilization (53.1%),
the channels (2.16 um, empty) and SLVT (3.2% in the slice, 13.2% in the top).

Flat timing
-----------

``make top-flat`` on the second database's sign-off netlist and parasitics and
the slice's passing run meets every mode and corner. The credit counters that
missed by 9.6 ps in run 016 now meet by 8.2 ps, since the mean over all
registers now lies within a few picoseconds of the top's own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - across a slice's edge, worst setup / hold (ps)
   * - func SS
     - 8.2
     - 0
     - 6.5
     - 54.8 / 67.1
   * - func FF
     - 206.7
     - 0
     - 2.8
     - not judged / 22.3
   * - shift SS
     - 624.8
     - 0
     - 6.5
     - not judged / 67.1
   * - shift FF
     - 790.0
     - 0
     - 2.8
     - not judged / 22.3

Every driver that reaches a load has its parasitics. The worst hold ends are
scan inputs of the north port and south FIFO registers at FF.

Views
-----

The top's abstract and its three timing models were written from the second
database, one corner a session (``flow/rtd_top/views.tcl``). The minimum clock
tree path of the models is 297 ps at FF, 382 ps at TT and 525 ps at SS, so
each corner's model keeps its own delays. ``make views`` then gathered all 22
views of both levels. The timer warned that the model leaves out the path
exceptions of the register handshake, which only makes its arcs tighter.

The slice's whole run was repeated under sign-off 1.6d on the same GDS and
passed: ``SIGNOFF PASS rtd_slice: 28 passed``, with setup +86.3 ps and hold
+10.3 ps as recorded.

Static IR drop at the bumps
---------------------------

The plan feeds the top's grid at bump landing points on M9, 50 um apart for
each rail, each the size of a pad, so that the drop is a real figure. Sign-off
feeds a grid over all of its pins unless it is given sources, and the top's
pins are its whole M9 straps, so run 016's 1.99% came from a grid fed along
every M9 strap. ``scripts/bump_sources.py`` now writes the plan's feed points
from the top's abstract (``make bumps``) into ``signoff/rtd_top.bumps.toml``,
which the sign-off configuration includes: 102 VDD and 96 VSS landing points,
each fed along the M9 straps of its rail under the 16 um pad. A first try with
one point a pad (``--only power,ir`` on the second database) gave 5.16% on VDD
and 3.84% on VSS, and the pads' full length gave the whole run's figures::

  fail drop/VDD: 2.8303 % (at most 2), 19.8 mV at u_slice_7 (213.791, 141.48)
  fail drop/VSS: 3.0049 % (at most 2), 21 mV at u_slice_2 (100.574, 335.88)

The worst points are the slices' supply pins. Fed along every strap, the grid
below M9 alone took 1.99%, so strengthening M8 and M9 cannot close the gap by
itself: the top's M6 and M7 straps over the slices and the vias down to the
slices' M5 straps must carry the slices' current with less drop too, and M6
and M7 also carry the buses. That redesign of the top's grid is the next work,
and the miss stands in ``signoff/pending``.

Whole sign-off runs
-------------------

A whole run was started on the first database and stopped after its grid
check, once the second database was ready. The run on the second database
(``-j 12``) passed slack in all 42 items, setup +8.8 ps and hold +1.1 ps at
SS, but failed electrical only on the two pending rows of run 016's scan
enable slew, which no longer failed. It was stopped, the rows were removed, a
third run was stopped once the drop at the bumps had been measured, and the
database was signed off with the bumps in the configuration, by
``signoff run signoff/rtd_top.toml -j 12 --record``::

  SIGNOFF FAIL rtd_top (not signed off): 27 passed; failed: clocks; open: ir
  fail port_skew/func/SS/core_clk: 0.048785 ns (at most 0.04705), g_spine[3].u_link_mask.link_usable[14]$_DFF_P_/CLK at 0.6862, mean 0.6374; 5 of 1558 port registers over
  fail drop/VDD: 2.8303 % (at most 2), 19.8 mV at u_slice_7 (213.791, 141.48)
  fail drop/VSS: 3.0049 % (at most 2), 21 mV at u_slice_2 (100.574, 335.88)

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure and cause
   * - slack
     - pass
     - 42 of 42 items: setup +8.8 ps (an output station's record bit into
       the south FIFO of row 0) and hold +1.1 ps (a cell port at SS), both
       modes at SS, TT and FF
   * - electrical
     - pass
     - the scan enable's tree repaired without its case analysis; worst slew
       205 ps against 320 at SS
   * - structure, crossings
     - pass
     - the reserved inputs and the five crossings listed in the configuration
   * - clocks
     - fail
     - port skew 48.8 ps against 47.05 at SS on 5 of 1,558 port registers, the
       link state registers of the north band, which the trunk reaches last;
       mean arrival 637.4 ps, skew 67.4 ps, TT and FF within the limit
   * - ir
     - open
     - 2.83% on VDD and 3.00% on VSS at the bumps, against 2%
   * - power
     - pass
     - 480.3 mW on the workload, 443.8 mW of it the eight slices' own runs
   * - drc, lvs, routing, grid, placement, macros
     - pass
     - no marker outside the stock blocks' classes, 63,169 placed cells,
       11,716 um2 of cells, 1.15 m of signal wire, no router violation
   * - equiv, rtl, gatesim, bench, coverage, mutants, design, size, sdc,
       constrained, exceptions, corners, parasitics, goals, lock
     - pass
     - latency 11 cycles, spread 0, 0.5 updates a cycle

The port skew was 36.9 ps in run 016. The link state registers stand in the
north band, whose tap is the last on the trunk, and came out about 12 ps
further from the mean on this database. Below the north band's tap the tree
builder used BUFx4 at every level, and the two upper ones take about 70 ps
each at SS::

  clock_tap_north_band/Y (BUFx12_ASAP7_75t_R)                     42.0
  clkbuf_1_0_0_clock_tap_north_band_net/Y (BUFx4_ASAP7_75t_R)     72.5
  clkbuf_4_7__f_clock_tap_north_band_net/Y (BUFx4_ASAP7_75t_R)    71.1
  clkbuf_leaf_30_clock_tap_north_band_net/Y (BUFx4_ASAP7_75t_R)   52.6
  clkbuf_leaf_93_clock_tap_north_band_net/Y (BUFx4_ASAP7_75t_R)   43.2
  g_spine[3].u_link_mask.link_usable[14]$_DFF_P_/CLK

The miss stands in ``signoff/pending`` with the drop. Larger buffers at the
upper levels of the north band's tree would bring its registers nearer the
mean, and take some of the hold padding off the cell ports too. That is the
next work on the clock tree, and the whole run must be repeated with it.
