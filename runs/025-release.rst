025 release 1.0: both levels from a clean checkout with the release bars
=========================================================================

Release 1.0 is commit e4514e2. A clean clone of that commit, with an empty
build folder, ran::

  make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It built the slice, ran its sign-off, its ECO and its sign-off again with
``--release``, built the top and ran the top's sign-off with ``--release``,
then flat timing, the bus check, the own checks and the hand-off views. Every
step passed and the target ended with ``signoff: every step passed``.

The clone stood where the sign-off command found no locked limits to compare,
so the slice's run inside ``make signoff`` read the lock as not applicable.
The locked limits were then made visible to the clone, the top's run compared
them, and the slice's sign-off ran once more on the same database with
``--release`` and its own output folder::

  signoff run signoff/rtd_slice.toml -j 8 --release --out build/signoff/rtd_slice_release

Verdicts
--------

::

  SIGNOFF PASS rtd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rtd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rtd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first line is the slice's run inside ``make signoff``, the second its run
with the lock compared, and the third the top's. The check ``record`` passed
in all three: every recorded figure of ``runs/signoff.csv`` (17 of the slice,
18 of the top) came out within its margin.

Figures
-------

Every figure below equals the one that the README gave before the release
(run record 024). The final DEFs of both levels were byte-equal to the ones
signed off there, as the pinned thread counts lead us to expect.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - rtd_slice
     - rtd_top
   * - setup, worst (func, SS)
     - +86.3 ps
     - +19.4 ps, ``rec_ready[3]`` to ``g_spine[3].u_south.u_fifo.stored[3]``
   * - hold, worst (func, FF)
     - +10.3 ps
     - +0.1 ps, ``g_spine[2].u_north_reset.stage[0]`` to
       ``g_spine[3].u_north.u_port_beat.value[24]/SI``
   * - port registers, farthest from the mean clock (SS, TT, FF; limit 47.05 ps)
     - 25.4, 15.1, 11.5 ps
     - 26.9 ps (mean 645.8 ps), 19.2 ps, 15.2 ps, over 1,560 registers
   * - static drop, VDD and VSS (limit 0.5% slice, 2.5% top)
     - 0.252%, 0.253%
     - 1.93% (13.5 mV at ``u_slice_7``), 1.82% (12.7 mV at ``u_slice_0``)
   * - power on the workload, TT
     - 55.48 mW
     - 479.7 mW
   * - outline (goal)
     - 24,406 um² (at most 24,500)
     - 265,833 um², 313.956 by 846.72 um (at most 266,000)
   * - cells synthesized, placed
     - 21,708; 24,428
     - 36,224; 62,865
   * - DRC outside the stock classes, router violations
     - 0, 0
     - 0, 0
   * - bench lines and branches
     - 100%, 100%
     - 98.9%, 99.3%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

Report excerpts
---------------

The top's run, check by check::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  structure    7 of 7 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 185 s
  PASS  bench        16 of 16 items passed, 189 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 225 s
  PASS  coverage     3 of 3 items passed, 232 s
  PASS  gatesim      24 of 24 items passed, 430 s
  PASS  placement    4 of 4 items passed, 493 s
  PASS  mutants      2 of 2 items passed, 676 s
  PASS  grid         7 of 7 items passed, 788 s
  PASS  crossings    7 of 7 items passed, 852 s
  PASS  macros       7 of 7 items passed, 1363 s
  PASS  lvs          7 of 7 items passed, 3285 s
  PASS  power        4 of 4 items passed, 3659 s
  PASS  electrical   13 of 13 items passed, 3970 s
  PASS  parasitics   3 of 3 items passed, 3973 s
  PASS  corners      11 of 11 items passed, 3976 s
  PASS  slack        42 of 42 items passed, 3977 s
  PASS  drc          3 of 3 items passed, 4548 s
  PASS  exceptions   3 of 3 items passed, 6212 s
  PASS  constrained  19 of 19 items passed, 6212 s
  PASS  clocks       16 of 16 items passed, 6212 s
  PASS  sdc          21 of 21 items passed, 6214 s
  PASS  ir           2 of 2 items passed, 7247 s
  PASS  routing      6 of 6 items passed, 8205 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

Its deciding items::

  drop/VDD: 1.9286 % (at most 2.5), 13.5 mV at u_slice_7 (213.791, 141.48)
  drop/VSS: 1.8199 % (at most 2.5), 12.7 mV at u_slice_0 (100.574, 724.68)
  setup/func/SS: 0.01941 ns (at least 0), rec_ready[3] to g_spine[3].u_south.u_fifo.stored[3]$_DFF_P_/D
  hold/func/FF: 0.000132 ns (at least 0), g_spine[2].u_north_reset.stage[0]$_DFF_P_/QN to g_spine[3].u_north.u_port_beat.value[24]$_DFF_P_/SI
  port_skew/func/SS/core_clk: 0.026872 ns (at most 0.04705), g_spine[6].u_north.u_port_beat.value[68]$_DFF_P_/CLK at 0.6727, mean 0.6458; 0 of 1560 port registers over
  die_area_um2: 2.6583e+05, recorded as 2.6583e+05 (within 5.32e+03)

The slice's run with the lock compared::

  drop/VDD: 0.252 % (at most 0.5), 1.76 mV at g_bank[4].u_bank.u_sram.u_macro (47.079, 23.472)
  drop/VSS: 0.25286 % (at most 0.5), 1.77 mV at g_bank[4].u_bank.u_sram.u_macro (47.079, 23.088)
  setup/func/SS: 0.086317 ns (at least 0), u_issue.merge_write[8]$_SDFF_PP0_/QN to g_pair[1].u_pair.count[246]$_DFF_P_/D
  hold/func/FF: 0.010253 ns (at least 0), u_issue.merge_write[18]$_SDFF_PP0_/QN to usable[18]$_DFF_P_/SI

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make top-flat`` (sign-off's netlists and parasitics of both levels)
     - func SS setup +6.1 ps, hold +13.1 ps; func FF hold +0.1 ps; shift SS
       setup +670.4 ps, hold +13.1 ps; shift FF hold +0.1 ps; 0 of 25
       drivers without parasitics reach a load
   * - ``make top-bus-check``
     - 24 of 24 buses match the plan (table below)
   * - ``make checks``
     - 27 scan chains traced and shifted (two a slice, 25 in the top), none
       wrong; reset: 494 samples, 0 unknown in the RTL and the netlists; hop
       clock spread within 29.4 ps of its mean at SS and 16.2 ps at FF (at
       most 47); slice utilization 53.1%; channels 2.16 um; SLVT 3.2% of the
       slice's cells and 12.8% of the top's
   * - ``make views``
     - 23 views of both levels gathered into ``build/handoff``

The bus check on the released top::

  bus      slice layers   nets   on pair  longest um  result
  cells        0 M4-M5     307     99.0%        77.2  pass
  control      0 M6-M7     102     97.6%        83.2  pass
  records      0 M6-M7     769     98.2%       126.8  pass
  cells        1 M4-M5     589     99.5%        86.2  pass
  control      1 M6-M7     182     98.7%       120.2  pass
  records      1 M6-M7     676     98.0%       115.0  pass
  cells        2 M4-M5     859     99.6%        97.1  pass
  control      2 M6-M7     281     98.9%       110.5  pass
  records      2 M4-M5     686     98.9%        97.5  pass
  cells        3 M4-M5     981     99.7%        99.0  pass
  control      3 M6-M7     339     99.1%       117.6  pass
  records      3 M4-M5     579     99.0%        90.8  pass
  cells        4 M4-M5     289     98.9%        76.9  pass
  control      4 M6-M7     104     97.5%        65.9  pass
  records      4 M6-M7     808     98.2%       113.9  pass
  cells        5 M4-M5     576     99.5%        87.7  pass
  control      5 M6-M7     187     98.7%       106.8  pass
  records      5 M6-M7     662     97.9%       118.4  pass
  cells        6 M4-M5     881     99.6%        99.4  pass
  control      6 M6-M7     288     98.9%       108.7  pass
  records      6 M4-M5     682     98.9%        96.0  pass
  cells        7 M4-M5     947     99.7%        91.7  pass
  control      7 M6-M7     341     99.1%       116.6  pass
  records      7 M4-M5     579     99.0%        99.2  pass
  bus check: 24 of 24 buses match the plan

The hand-off tables of the integration notes were generated again from this
run's views and reports. Their figures did not change, and only the top's GDS
checksum in their headers did: the top's GDS has the same size as that of run
record 024 and differs in 1,386 bytes, all of them in the time stamps of its
library and structure records.

Stage times
-----------

On 15 cores, in whole minutes as read from the log's times.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - stage
     - minutes
   * - slice synthesis to GDS and views (four threads)
     - 2
   * - slice sign-off, first run (for the ECO's parasitics)
     - 10
   * - slice ECO, GDS and views
     - 1
   * - slice sign-off with ``--release``
     - 9
   * - top synthesis to GDS, views and bump points (eight threads)
     - 17
   * - top sign-off with ``--release``
     - 137
   * - flat timing, four runs
     - 17
   * - ``make top-bus-check``, ``make checks`` and ``make views``
     - 6
   * - whole ``make signoff``
     - 198
   * - slice sign-off with ``--release`` and the lock compared, beside the
       top's sign-off and outside ``make signoff``
     - 15

What failed or went unchecked
-----------------------------

Nothing failed. The slice's run inside ``make signoff`` did not compare the
lock, for the reason above, and its second run did. No ``[[fault]]`` is listed
for either level, so the check ``faults`` was not applicable. The top's worst
hold, +0.1 ps at FF, meets the limit with no margin, as in run record 024.
