015 top: hold on the cell ports, the ECO stage and the final database
=====================================================================

The lanes of run 014 routed clean, but the first final databases missed
setup by 20 to 53 ps and hold by up to 19 ps, all on the cell ports of the
north band. The flow was then run as ``make top-final top-gds`` from the clock
tree on, on the slice's final views, with the changes below. Timing is the
flow's own extraction at SS and FF, with the specification's constraints.

Twelve buffers on a port
------------------------

The worst setup paths ran from ``cell_data`` into the north port registers
through nine to twelve BUFx2 that hold repair had added, while the same paths
met hold by 82 ps at FF and 174 ps at SS::

  cell_data[213] (in)                                  1176.7
  hold79957/Y (BUFx2_ASAP7_75t_R)   ... eleven more ... 1543.9
  g_spine[2].u_north.u_port_beat.value[61]$_DFF_P_/D   -10.3 (VIOLATED)

A port's delay counts from the register whose clock arrival is nearest the
mean when the constraints are read. The clock tree and routing stages read
them before any parasitics, so the register chosen was not near the mean once
the wires were there, and every cell port looked short of hold by about
110 ps at SS. The stages now read the constraints again after each change of
the parasitics, and hold is repaired once, after the global route, instead of
after the tree and again after the global route.

The cell ports still need padding, since a port budget gets no credit for the
common trunk: at SS the register at the mean is launched 5% late and a north
band register captures 5% early, about 80 ps apart at an 800 ps tree.

Short and long paths to one counter
-----------------------------------

The credit counters take a beat's link field (``cell_data``, short) and
``cell_valid`` (long) through the same last gates. Repair padded neither, and
two or three counter bits kept missing hold by 15 to 36 ps. The new ECO stage
(``flow/rtd_top/eco.tcl``) repairs the routed database on extracted wires
with the router's own rounds, and then pads each end that still misses hold
at the input nearest it on its short path that has the setup slack for the
pads. It routes and extracts again after each round. The first version took
the slack in picoseconds for seconds and padded nothing useful, and the next
one left a pad at a counter's D pin that cost 33 ps of setup, since a BUFx2
adds about 20 ps at the corner where hold is short and up to 35 ps at SS.

::

  eco: routed setup worst slack -14.0 ps, total -96.8 ps
  eco: routed hold worst slack -16.9 ps
  eco: 2 buffers at _52425_/B for 28.7 ps of hold
  eco: 1 buffers at _52373_/B for 13.0 ps of hold

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - final database
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - hold repaired after the tree and after the global route
     - -20.8
     - -83.6
     - -0.5
   * - hold repaired after the global route only
     - -21.5
     - -862.6
     - 2.5
   * - constraints read again after each change of the parasitics
     - -19.3
     - -107.2
     - -9.0
   * - ECO stage, routed repair only
     - 3.1
     - 0
     - -35.7
   * - ECO stage with the padding of short paths
     - 2.5
     - 0
     - 5.1
   * - the same, lanes laid again after each repair, pads priced at 35 ps
     - 4.2
     - 0
     - 0.5

The last row is the final database of this run, after a change of the AHB
slave's RTL. Its global route is in the bus plan (Routed result), and its
detailed route has no violation. It holds 69,911 standard cells besides
10,672 taps, the eight slices and the fill, in 207,916 um² of design area
with the slices, and its clocks put the top's registers at 791 ps on
average at SS, with every slice's registers within 5 ps of that.

``make top-gds`` merged the slice's GDS into the eight empty cells that the
stream of the final DEF leaves (313 MB). The bus-plan check of this database
is in run 016.

Not run
-------

The flow's figures are its own extraction, not sign-off's. The shift mode was
not timed by the flow, which repairs in the functional mode only.
