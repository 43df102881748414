001 slice: first synthesis at every LINKS
=========================================

The slice was synthesized at each allowed ``LINKS`` with the project's
settings, to set ``LINKS`` once at the value whose slice comes nearest 25,000
cells. The run is ``make slice-links``: synthesis at SS with LVT, RVT and SLVT
cells, 941 ps from ``constraints/rtd_slice.func.sdc``, register names and
polarity kept, medium effort, four threads. Each size builds from a scratch
copy of ``rtd_pkg`` in ``build/rtd_slice/links/``, so the committed package
keeps 24. The figures below are those of the committed slice RTL.

Cells count every instance of the synthesized netlist, the SRAMs included,
before the scan swap and layout.

.. list-table::
   :header-rows: 1

   * - LINKS
     - cells
     - flops
     - clock gates
     - SRAMs
     - cell area (um²)
     - SLVT
   * - 16
     - 14,577
     - 2,910
     - 22
     - 4
     - 2,044
     - 0.5%
   * - 20
     - 19,445
     - 3,559
     - 28
     - 5
     - 2,585
     - 1.1%
   * - 24
     - 21,714
     - 4,079
     - 33
     - 6
     - 2,966
     - 0.6%
   * - 28
     - 27,237
     - 4,727
     - 39
     - 7
     - 3,475
     - 0.7%
   * - 32
     - 31,980
     - 5,248
     - 44
     - 8
     - 3,975
     - 0.5%

Every build met 941 ps by the synthesis estimate.

By the synthesized count 28 is nearer 25,000 (2,237 over) than 24 (3,286
under). The requirements count their sizes as placed, however (215,000
standard cells for eight slices and the spine), and placement adds repair
buffers. At 24 the placed slice holds 24,154 standard cells besides its 3,492
taps (run 003), 11% more than synthesis gave, which puts 28 at about 30,300.
By the placed count 24 is nearer (846 under, against about 5,300 over), and
it also keeps the plan's six SRAMs in three facing pairs, where 28 needs seven.

The synthesized count is not steady enough to decide alone. At 24 it moved
between 21,714 and 23,156 cells over the last edits of the RTL before its
first commit and one change of the port budgets (170 ps in and 260 ps out,
then 282 ps both ways), and the order of 24 and 28 by synthesized count
changed twice in that time.
