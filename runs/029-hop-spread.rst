029 release 1.3 layout: the hop spread met, and the record bus's setup margin
==============================================================================

Release 1.3's layout (run record 028) missed one of the specification's
targets: the clock spread over the station-to-slice hops was 63.3 ps at SS
against 47 ps. This run traces the cause, mends the two clock tree stages
that made it, and runs both levels again from the sources. The RTL is that
of release 1.3 and REVISION still reads 0x00000103.

The cause
---------

Flat timing of run 028's final databases (``build/checks_spares/targets``)
gave the hop registers' clock arrivals at SS. Two things were wrong:

- Inside the slice, ``u_record_out.out_data[3]`` was clocked 64 ps after the
  slice's other port registers (759.4 ps against a mean of 695.6 ps on
  ``u_slice_0``), in every slice. The tree builder had hung it on a leaf
  buffer behind another leaf buffer, beside the banks' clock gates and an
  SRAM clock. The ``usable[*]`` registers came about 17 ps late. Sign-off's
  own port skew check of the slice read that register 41.6 ps from the mean,
  within its 47.05 ps, which is why the slice passed.
- At the top, each slice was aimed 55 ps ahead of the mean of the top's
  registers. The outer slices (0, 3, 4 and 7) needed no delay buffer and
  came within 12 ps of their stations, but the inner ones were placed
  32 to 37 ps before theirs. The aim suited an older layout. A calibration
  against run 028's clock tree database gave, for each slice, the placement
  estimate of its own station registers' mean arrival: flat timing read each
  slice 2 to 14 ps later against its stations than that estimate.

The mends (commit 2aaf370)
--------------------------

- Slice clock tree: once the tree is built, a port register more than 12 ps
  from the port registers' mean moves to the clock net of the nearest port
  register within 5 ps of the mean, when both nets come from clock buffers
  and the two stand within 40 um. In this run six registers moved
  (``out_data[3]`` and five ``usable`` bits), and the farthest port register
  came 9.9 ps from the mean at that stage (44.0 ps before).
- Top clock tree: each slice's chain of delay buffers is sized so that the
  slice's registers come 6 ps ahead of the mean of its own station registers
  (the registers across the hop from its ports, 197 a slice) in the placement
  estimate. In this run every slice came within 3.1 ps of that aim.

A working build (slice from its routed database, top to GDS) read the hop
registers within 28.7 ps of their mean at SS before the release run began.

The release run
---------------

A clean clone of commit 2aaf370, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from 08:54 UTC. The slice's stages and sign-off passed::

  SIGNOFF PASS rtd_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's spare stage then stopped at 09:48. With sign-off's parasitics of
the spare-edited top, one path missed setup by 12.6 ps: the record bus from
slice 0's output station to the south band's output register
(``g_spine[0].u_out_station.out_data[16]`` to
``g_spine[0].u_south.u_fifo.u_out.value[16]``). Our extraction gave the same
path +27.4 ps on the top before the edit. Of the 40 ps between them, 34 ps
lie in the six repeater hops of the bus and the rest in the clock. The top's
routed repair aimed 20 ps past the setup check, from a 19 ps gap seen before
on other paths. Commit 1f216c4 makes it aim 45 ps past the check.

The clone was brought to commit 1f216c4 (which adds that change, the new
bench runs and documents; no slice input changed). The stages rerun by
their content keys: the top's ECO, final, GDS and views, and the spare
stage. The ECO then ended at +10.8 ps in our extraction, the record bus off
its 30 worst ends. With sign-off's parasitics the spare-edited top read
+0.6 ps of setup (the same path) and -5.8 ps of hold at FF on a scan input,
which the spare stage padded with one buffer. The remaining steps of
``make signoff`` then ran one by one in the same clone: the slice's sign-off
again with ``--release`` (the bench of 1f216c4), the top's sign-off with
``--record``, and the own checks, which used the parasitics that the top's
sign-off run had written by 12:28.

The verdicts, from the clone's build folder::

  SIGNOFF PASS rtd_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rtd_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rtd_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The first is the slice's run inside ``make signoff`` at 2aaf370 with
``--record``. The second is the slice's run with ``--release`` at 1f216c4 on
the same database (12:24 to 12:58 UTC): the release bars applied, the record
compared (17 of 17 figures) and nothing pending. The third is the top's run
with ``--record`` (12:24 to 13:56 UTC), whose figures changed with the new
layout, so it recorded them and the release bars were not applied to the
top. A run of the slice with ``--release`` at 2aaf370 (09:30 to 09:52 UTC,
with the bench before the two new runs) had also passed, with 30 checks.
``runs/signoff.csv`` is committed from the clone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rtd_slice``
     - ``rtd_top``
   * - setup (func, SS), hold (FF)
     - +89.6 ps, +10.0 ps
     - +0.9 ps, +2.2 ps
   * - port registers from their mean, SS, TT, FF
     - 28.5, 16.4, 13.5 ps (41.6 at SS in run 028)
     - 33.2, 27.8, 23.7 ps
   * - static drop, VDD and VSS
     - 0.381%, 0.419%
     - 1.89%, 1.79%
   * - power on the workload, TT
     - 54.42 mW
     - 474.6 mW
   * - cell area with spares, cells synthesized, placed
     - 3,644.6 um², 24,041, 27,051
     - 12,313 um², 38,067, 68,519
   * - coverage, lines and branches
     - 100%, 100%
     - 99.0%, 99.3%
   * - mutants, all and control
     - 30 of 30, 19 of 20 (mutant 103 survives, as listed)
     - 30 of 30, 20 of 20
   * - cells added by the spare stage, nets rerouted
     - 266, 70 (bound 120)
     - 1,219 (1,218 spares and one hold buffer), 267 (bound 450)

The top's worst setup path is the record bus named above, now at +0.9 ps in
sign-off and in flat timing: it meets the check with almost nothing in hand.

The own checks, on the final databases with sign-off's parasitics:

- Hop spread: every slice within 29.3 ps of its hop's mean at SS
  (``u_slice_5``) and 17.5 ps at FF (``u_slice_1``), against 47 ps. Run 028
  had 63.3 ps at SS. The stations' and the slice's means now lie 1 to 19 ps
  apart at SS.
- Flat timing: func SS setup +0.9 ps, FF hold +2.2 ps; shift SS setup
  +652.3 ps, hold +15.4 ps; shift FF hold +2.2 ps; 0 of 3,134 drivers
  without parasitics.
- Bus check: 24 of 24 buses match the plan.
- Scan shift: every chain of both levels traced and shifted with 0 wrong;
  38 and 174 spare flops off the chains.
- Reset from an unknown start: 494 samples, 0 unknown, on the RTL and the
  netlists.
- Reset loads on the final top: ``reset_loads: PASS 2 synchronizers``, one
  register behind each synchronizer besides the AHB request.
- Targets: slice utilization 53.6% (53.5% without the spares), channels
  2.16 um, SLVT 2.4% and 12.5%.
- Spares: 19 clusters, 266 cells, reach 28.48 um in the slice; 87 clusters,
  1,218 cells, reach 30.00 um in the top; the reach check on the slice
  without cluster c6 fails as it must.

The hand-off steps then ran in the same clone: the top's views with spares,
the hand-off SDC, the spare inventories and the views.

- Hand-off SDC: 12 standalone files, each timing every port as the
  committed constraints do (worst difference 0.000 ps).
- Spare inventories: 19 clusters and 266 cells in the slice, 87 clusters and
  1,218 cells in the top, every input on its tie net.
- Views: 33 views of both levels gathered into ``build/handoff``.

These steps ended at 13:59 UTC. Every step of ``make signoff`` has now
passed on the databases of this run.

``.ci/run`` on a clean clone of commit 5c22df3, with an empty HOME, passed
in 10 minutes 40 seconds (13:44 to 13:54 UTC), with the two new bench runs
of ``make bench-extra``.

Pictures: ``runs/029-slice-spares.png`` and ``runs/029-top-spares.png``
(``make spares-picture``), and the README's routed top
(``make top-picture-routed``), drawn from the clone's databases.

Not run or not checked
----------------------

- ``make signoff`` did not run to its end as one command: it stopped in the
  top's spare stage (above), and after the fix its remaining steps ran one
  by one in the same clone. The slice's stages and the top's stages before
  the ECO were not run again after the clone moved to 1f216c4; their content
  keys did not change.
- The release bars were applied to the slice only. The top's run recorded
  its figures, and a second top sign-off with ``--release`` (about 1.5
  hours) was not run.
- The own checks (flat timing, bus check, scan, reset, reset loads,
  targets, spares) ran on the parasitics that the top's sign-off had written
  by 12:28, while the rest of that run went on; the database they read is
  the one signed off.
- The setup margin of the record bus from slice 0's output station to the
  south band is +0.9 ps at SS. Our extraction still reads that bus about
  40 ps faster than sign-off's, and the repair's margin of 45 ps was not
  reached on it; no run traced why the extractions differ there.
- ``make model`` did not run in this session.
