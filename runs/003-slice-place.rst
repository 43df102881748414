003 slice: first placement, clock tree and routing
==================================================

The committed slice RTL (``LINKS`` = 24) was taken through the whole flow
with ``make slice-ci slice-route slice-picture``, on four threads, in 8
minutes: synthesis, floorplan, global placement with the CI checks, the
equivalence check, repair and legal placement, the clock tree, global and
detailed routing. Timing is at SS with 5% derates on cells and nets, 10% on
the SRAMs, 28 ps setup and 8 ps hold uncertainty, and the specification's
282 ps port budgets. Before the tree the clocks are ideal, and every figure
uses placement or global-route estimates, not extraction. SRAM figures rest on
its typical view and are estimates.

.. image:: 003-slice-place.png

The picture (``make slice-picture`` after placement, rows, supplies and taps
hidden) shows the six SRAMs flush with the east, north and south edges, the
bank channel between the facing pairs and the pins along the west edge.

Outline
-------

The core is 126.954 by 192.24 um (2,351 sites by 712 rows, 24,406 um², 1.51
to 1). The height puts the three SRAM rows flush with the north and south
edges and 25.92 um apart, which keeps every SRAM pin on an M4 track and the
core a whole number of rows. The width follows from the measured cell area:
(9,337 + 3,565) / 24,406 gives 52.9% after placement, against the 53% target.
The east SRAMs stand at x = 93.704 (R0) and the west ones at x = 30.454 (MY),
30 um apart, at y = 145.44, 72.72 and 0. Rows keep 2 um from every SRAM edge
that faces cells, and the band at the pins is 28.45 um wide.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - synthesis (estimate)
     - 14
     - 0
     -
     - 21,714
   * - global placement
     - -190.6
     - -190.6
     -
     - 23,985 and 3,492 taps
   * - placement, after repair
     - 68.4
     - 0
     -
     - 24,154 and 3,492 taps
   * - clock tree, after repair
     - 31.2
     - 0
     - 14.4
     -
   * - global route, after repair
     - -69.3
     - -399.6
     - 25.0
     -

Placement gives 2.4 to 4.8% SLVT cells (4.8% in this run). Detailed routing
ended with no violation after 449 s. The two chains hold 2,040 and 2,039
flops.

The ten worst endpoints after placement are pair counts and one aging
counter, from 68.4 to 104.9 ps::

  g_pair[2].u_pair.count[98]$_DFF_P_/D                 865.7  797.3   68.4 (MET)
  g_pair[1].u_pair.count[154]$_DFF_P_/D                870.7  801.5   69.1 (MET)
  g_pair[1].u_pair.count[26]$_DFF_P_/D                 871.6  791.8   79.8 (MET)
  u_aging.g_link[7].miss_count[21]$_SDFFE_PP1P_/D      871.8  780.5   91.4 (MET)

SRAM read path
--------------

The worst read path runs from bank 2's read data through the forwarding
multiplexer to its bank register::

    0.0 ^ g_bank[2].u_bank.u_sram.u_macro/clk (fakeram7_64x256)
  239.8 ^ g_bank[2].u_bank.u_sram.u_macro/rd_out[109] (fakeram7_64x256)
  258.7 v remap3821/Y (AOI22x1_ASAP7_75t_R)
  351.1 ^ remap3822/Y (INVx1_ASAP7_75t_R)
  426.9 ^ rebuffer3120/Y (BUFx2_ASAP7_75t_R)
  427.0 ^ g_bank[2].u_bank.bank_word[109]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        169.7 slack (MET)

The timer sees the 218 ps access with the 10% derate, 239.8 ps. At the 330 ps
design estimate for SS the slack is about 80 ps with ideal clocks. After the
tree and its repair the same path has 507.9 ps in the timer (about 418 ps at
the estimate), since repair rebuilt the multiplexer and the SRAM clock leads.
Into the SRAMs the worst setup slack after the tree is 104.9 ps (bank 1) and
the worst hold slack 64.2 ps (bank 0), against the 20 ps that the SS setup
estimate asks for.

SRAM clock lead
---------------

The tree is built with the SRAM clock pins off the net, and each SRAM clock
then joins the net in front of its bank's clock gate. In the first tree the
middle pair came out 74.2 and 85.6 ps ahead of their bank registers, against
41.2, 40.4, 51.0 and 47.3 ps for the others, because their gates hang higher in
the tree. A buffer at such an SRAM's clock pin, sized to come nearest 40 ps,
was added. In this run the leads are 44.8, 40.2, 45.7, 44.0, 45.1 and 38.2 ps.
The tree's latency is 393.7 to 399.2 ps, with 5.5 ps of skew, and hold repair
added 231 buffers.

Routing in the gaps
-------------------

The gaps between the SRAM rows are the only horizontal ways through the
slice, since the SRAMs block M1 to M4. Global routing at a 0.25 adjustment
left 5,798 tracks of overflow on 4,261 gcell edges, with 9.9% of the core
above what detailed routing can fill. The tightest place is at the mouth of
the north gap beside the west SRAM's control pins (58.1, 117.4 um). Changes to
the placement were tried on earlier versions of the RTL, each judged by
global routing after repair, with the layers allowed to overflow:

.. list-table::
   :header-rows: 1

   * - placement
     - core over 100%
     - gcell edges short of tracks
     - setup WNS (ps)
   * - as committed (density 0.6)
     - under 5%
     - 0
     - -55.2
   * - soft blockages over the west half of the gaps
     - 24%
     - 3,575
     - -148.4
   * - density 0.4
     - 11%
     - 2,490
     - -133.4
   * - routability-driven, density 0.5
     - 9%
     - 7
     - -147.4
   * - aging registers fenced into the band at the pins
     - 24%
     - 16,908
     - -233.8
   * - as committed, on a later RTL
     - 8%
     - 0
     - -101.4
   * - the same with 3 um blockages along every SRAM pin edge
     - 10%
     - 0
     - -143.9

The fence pulled the aging registers west but left their logic at the
channel, so every counter's wires crossed the gaps. None of the changes
helped, so the placement stays as committed. Detailed routing has cleared the
overflow in three runs out of four. One run, on the RTL before its first
commit, ended with 41 violations (16 shorts and 16 end-of-line keep-outs on M2
and M4) in the north gap beside bank 0's pins.

Not run or not met
------------------

* Setup after global routing misses by 69.3 ps in this run. On successive
  versions of the RTL the same scripts gave from -69.3 to +31.4 ps there.
  Nothing is extracted yet.
* Hold is repaired and checked at SS only. The fast corner is not loaded yet.
* The shift mode was read and checked for unconstrained endpoints but not
  repaired.
* Static IR drop, the power grid's current and the sign-off checks beyond the
  early run were not run.
