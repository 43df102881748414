Trapani-RTD integration notes
=============================

Trapani-RTD is delivered as one hardened block, ``rtd_top``, which contains the
spine logic and eight placed copies of the hardened slice ``rtd_slice``. It
takes reachability cells from the link-layer receive blocks on its north edge
and sends records to the forwarding engine on its south edge. Registers and
scan are reached from the west edge. Its behaviour at the ports and registers
is given in the Trapani-RTD interface document, and its design in the
Trapani-RTD specification.

Placement
---------

The block stands in the die's center column, tall, at about 310 by 848 um
(2.7:1). This outline is derived from estimates and will be set again from
the first synthesis. It is placed unmirrored (R0), so that the north edge
faces the receive blocks and the south edge the forwarding engine.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so no
chip signal may be routed across it.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - pins
     - layers
   * - north
     - ``cell_valid``, ``cell_ready``, ``cell_data``, ``link_state``, spread
       over the whole edge
     - M5, M7
   * - south
     - ``rec_valid``, ``rec_ready``, ``rec_data``, spread over the whole edge
     - M5, M7
   * - west, north end
     - AHB-Lite, ``hclk``, ``hresetn``, ``core_rst_n``
     - M4, M6
   * - west, mid-height
     - ``core_clk``, ``scan_en``
     - M4, M6
   * - west, beside each row and band
     - ``scan_in`` and ``scan_out`` of the chains that run there
     - M4, M6

Bus k of each side serves slice k, whose bits are given in the interface
document (Ports). Pin positions are fixed in the block's LEF.

Clocks
------

``core_clk`` (0.941 ns, 1.0627 GHz) and ``hclk`` (2.0 ns, 500 MHz) are
asynchronous to each other, and the block makes no assumption about their
phase. In the shift mode both run at 10 ns with ``scan_en`` at 1. The block
contains its own clock trees. The chip's tree must deliver ``core_clk`` to the
neighbours' port registers at the arrival time that the block's timing view
gives for its own port registers, because the port budgets count from that
mean arrival.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and may be asserted and released
at any time, asynchronously, for any length. Each is synchronized inside the
block, and either may be applied alone.

After a core reset the block clears its table for 64 cycles. ``cell_ready``
stays low until the clear has ended and the first record credits have reached
the north band, about 75 ``core_clk`` cycles after ``core_rst_n`` rises.
Register accesses are answered with ERROR until then. An AHB reset alone
leaves the configuration and the traffic as they were.

A functional core reset must follow any scan shift.

Port timing
-----------

The port budgets of both modes are listed in the Trapani-RTD specification
(Timing budgets, Top ports). Each is the time available outside the block,
counted from the mean clock arrival at the block's port registers, so a
neighbour's clock-to-output and wire must fit in an input's budget, and its
wire and setup in an output's. ``cell_ready``, ``rec_valid`` and
``rec_data`` are driven from registers.

Power
-----

The block's grid is fed at bump landing points on M9, 50 um apart for each
rail, each a 16 um pad. VDD bumps stand at x = 25 + 50i and y = 25 + 50j um
from the block's origin, and VSS bumps 25 um further in both directions
(``signoff/rtd_top.bumps.toml`` lists the points). The chip's bumps must land
on them. The specification allows a static IR drop from those points of 3% of
the supply on each rail, of which 1% is spent inside the slices and 2% in the
top. Each of the 48 SRAMs is counted at 5 mW, 240 mW in all, and the cells
with the activity of the block's sustained workload. The slices meet their
share, but the top's grid does not yet meet its own (run record 017).

Scan
----

The block has 25 full-scan chains on ``scan_in[24:0]`` and ``scan_out[24:0]``,
each of at most 2,500 flops and one clock domain. Chains 0 to 23 are clocked by
``core_clk`` and chain 24 by ``hclk``. Shifting runs at 100 MHz with ``scan_en``
at 1, and leaves the SRAM contents untouched.

Hand-off views
--------------

``make views`` gathers the views of both levels into ``build/handoff``, with a
checksum file, once the flows and sign-off runs have made them, and refuses a
view older than its level's final layout. ``make signoff`` makes them all from
a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - source
     - note
   * - GDS
     - final layout, the top with the eight slices merged
     - kit cells streamed from their own GDS
   * - LEF
     - abstract of the final layout
     - every routing layer of the block is closed but for its pins: M1 to M5
       over a slice, M1 to M7 over the top. The top's supplies are its M9
       straps.
   * - Liberty, SS, TT and FF
     - timing model of the final layout, one corner a session
     - written from the functional constraints without their driving cells
   * - netlist
     - final layout
     - with the tap cells, without fill or decap cells
   * - SPEF, SS, TT and FF
     - sign-off's extraction
     - one set of RC rules serves every corner
   * - SDC, func and shift
     - ``constraints/``
     - the specification's budgets, in ps and fF
   * - bus plan
     - ``flow/rtd_top/bus_plan.csv``
     - described in the Trapani-RTD bus plan
   * - slice port budgets
     - ``constraints/rtd_slice.func.sdc``
     - derived in the specification (Timing budgets, Slice ports)

The top's timing model leaves out the path exceptions of the register
handshake between ``hclk`` and ``core_clk``, which only makes its arcs
tighter.

Timing figures that rest on the SRAM's typical-only view, and every view made
from them, are estimates.
