011 top: band fences, FIFO fences and chain order
=================================================

The top was placed repeatedly with ``make top-place`` while its placement
script took shape, on the spine RTL as it stood before and at its first
commit and on a placeholder abstract of the slice (126.994 by 192.24 um, the
slice floorplan's outline and pin order, with fixed arcs: 240 ps clock to
output, -60 ps setup and 150 ps hold at SS). The placeholder lives in the build
folder only. Timing is at SS with 5% derates, the uncertainty and ideal clocks.
Four causes decided the script.

FIFOs in the spine
------------------

Without fences the record FIFOs, about 7,000 um² of cells, settled in the
spine between the third and fourth rows and along its bottom, half way
between their output stations and their pins, and the south band stayed
almost empty. The record paths then crossed the die twice::

  rec_data[367] (output)                533.00  944.29 -411.29 (VIOLATED)
  g_spine[5].u_south.u_fifo.stored[4]$_DFF_P_/D  879.78 1233.93 -354.14 (VIOLATED)

The same run used the platform's HB1xp67 as repeaters, because the layout
stage had no list of barred cells. The bands now get fences, found by the
instance names of their registers, which also take the logic in front of the
registers, and the layout bars the same cells as synthesis.

The placer's own buffers
------------------------

With the fences, timing-driven placement still left chains of up to eight
inverters and long detours, which it had built for places that its cells left
later (WNS -108 ps). The placer now runs without its own repairs
(``-keep_resize_below_overflow 0``), synthesis's buffers are removed, and
the repeaters are built on the final places by the bus plan.

One FIFO among eight
--------------------

In one south band fence the eight FIFOs spread over the whole band, each over
about 180 um, and every record bit crossed the band to its pin. The inverters
behind the ``rec_data`` registers were outside the fence and stood in a row
above the band. The global route then found 5,777 gcell edges over its
adjusted capacity, all in the band. Each slice now has its own fence in the
south band, above its eighth of the south edge, and the fences take the logic
behind their output ports too.

Chain order
-----------

The first stitch cut the serpentine into bands of 5.4 database units instead
of 5.4 um, so every flop was its own band and the chains ran back and forth
across the whole band. Repair then cut those long scan nets with a buffer
each, 13,523 of them, and stood them in the spine above the band, where they
filled every cut. With bands of 5.4 um the chains are short and the repair
adds 5,434 buffers. The same unit mistake is in the slice's stitching
(``flow/lib/scan.tcl``). The chains are also stitched on the final global
placement now, since an order taken from an earlier one left long hops.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - placement
     - WNS (ps)
     - TNS (ps)
     - repair buffers
     - edges over capacity
   * - no band fences, no barred cells
     - -411
     - -23,478
     - 1,418
     - not routed
   * - one south band fence with its output logic, misordered chains
     - +36
     - 0
     - not kept
     - 5,777
   * - a fence for each FIFO, misordered chains
     - -2
     - -2
     - 19,465
     - not counted
   * - the same, chains stitched on the final placement
     - -112
     - -237
     - 21,386
     - not counted
   * - the same, chains in 5.4 um bands, south band 56.16 um
     - +69
     - 0
     - 7,754
     - 333
   * - the same, south band 45.36 um
     - +81
     - 0
     - 7,767
     - 182

Edges over capacity count the global route's gcell edges above 0.75 of their
tracks. Every one of them still had free tracks. These runs gave the scan
ports no outside delay in the functional mode, and run 012 gives them 30% of
the period. The south band
went back to 45.36 um once the FIFOs stood apart, since the narrower band
routed better than the taller one had with the FIFOs mixed.
