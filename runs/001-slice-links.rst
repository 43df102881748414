001 slice: first synthesis at every LINKS
=========================================

The slice was synthesized at each allowed ``LINKS`` with the project's
settings, to set ``LINKS`` once at the value whose slice comes nearest 25,000
cells. The run is ``make slice-links``: synthesis at SS with LVT, RVT and SLVT
cells, 941 ps from ``constraints/rtd_slice.func.sdc``, register names and
polarity kept, medium effort, four threads. Each size builds from a scratch
copy of ``rtd_pkg`` in ``build/rtd_slice/links/``, so the committed package
keeps 24. The slice RTL was run as it stood before its first commit.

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
     - 15,424
     - 2,903
     - 22
     - 4
     - 2,063
     - 0.6%
   * - 20
     - 19,418
     - 3,549
     - 28
     - 5
     - 2,558
     - 0.5%
   * - 24
     - 23,156
     - 4,065
     - 33
     - 6
     - 2,997
     - 0.7%
   * - 28
     - 27,382
     - 4,709
     - 39
     - 7
     - 3,505
     - 0.5%
   * - 32
     - 29,279
     - 5,226
     - 44
     - 8
     - 3,881
     - 0.9%

Every build met 941 ps by the synthesis estimate.

24 comes nearest (1,844 under), ahead of 28 (2,382 over). The ranking is
close and moved with the constraints: an earlier run with tighter slice
outputs and looser inputs (170 ps in, 260 ps out) gave 22,573 cells at 24 and
26,514 at 28, which would have made 28 the nearer. With the specification's
budgets, which the committed constraints carry, 24 stands, and it also keeps
the plan's six SRAMs in three facing pairs, where 28 needs seven. The placed
slice at 24 holds about 25,000 standard cells without taps (run 003).
