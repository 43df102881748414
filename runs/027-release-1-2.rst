027 release 1.2: spare cells in both levels, and a metal-only trial
===================================================================

Release 1.2 adds clusters of spare cells to the slice and to the top, so
that a later fix can be made in metal only, and changes no function
(Trapani-RTD specification, section Spare cells). Each level's spares were
added by a scripted ECO on its released database: the slice of release 1.0
and the top of release 1.1. This record covers the spare stages, the
sign-off of both levels, the release run from a clean checkout, the own
checks on the 1.2 databases and the metal-only trial on scratch copies.

The release run
---------------

The figures of release 1.2 were first written by recording runs of their own
on a working build and committed (commit 2044e83). A clean clone of commit
2044e83, with an empty build folder and the locked limits visible, then ran
once, uninterrupted::

  make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It started at 11:23 and ended at 14:27 UTC with ``signoff: every step
passed``, 3 hours 4 minutes in all. The steps up to the top's spare stage
took about 70 minutes (both levels' flows, release 1.1's ECO, the slice's
spare stage and its sign-off of about 7 minutes, and the top's spare stage
with its own parasitics run), the top's sign-off about 90 minutes (its
routing check alone 5,414 s), and the own checks the last 21. Both sign-off runs
compared their figures with the record (``record`` passed, 17 of 17 items
for the slice, 18 of 18 for the top). The verdicts::

  SIGNOFF PASS rtd_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rtd_top_spares: 31 passed; not applicable: antenna, rebuilt, faults

The spare plan as built
-----------------------

Both stages place clusters of 14 cells (one tie cell, INV, BUFx2, BUFx4,
NAND2, NOR2, AND2, OR2, AO21, OA21, XOR2, AO22 and two scan flops, all RVT)
on a lattice of pitch 26 um with i + j even, measure the reach after
legalization with every released cell locked, add a cluster at each cell
still beyond 30 um and drop clusters that others cover. From the stage logs
of the release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rtd_slice``
     - ``rtd_top``
   * - standard cells served
     - 24,428
     - 63,089
   * - lattice points that serve them
     - 19
     - 107
   * - first measurement
     - 14 cells beyond 30 um, reach 36.21 um
     - 1 cell beyond 30 um, reach 30.08 um
   * - clusters added, then dropped
     - 3 (c19 to c21), then 3 (c4, c15, c14)
     - 1 (c107), then 25
   * - clusters, spare cells
     - 19, 266
     - 83, 1,162
   * - spare cell area
     - 34.90 um²
     - 152.48 um²
   * - reach as built (bound 30 um)
     - 29.35 um, at ``_28993_`` from c11
     - 29.94 um, at ``load_slew115034`` from c18
   * - utilization with spares (without)
     - 53.21% (53.07%)
     - 78.01% (77.95%)
   * - tie nets routed, router violations
     - 19, 0
     - 83, 0
   * - hold buffers added by the repair
     - none
     - none

The repair stage of each level read sign-off's parasitics of the edited
database and found nothing to repair: the slice had setup +86.2 ps and hold
+10.3 ps, the top setup +12.2 ps and hold +2.1 ps in the stage's own timing
session, with no hold end under 1.0 ps. No buffer was added, so the cells
added equal the spare count at both levels. The slice's LEF written from the
slice with spares is byte-equal to release 1.0's (``cmp`` in the release
clone).

The spare reach check (``make spares-checks``) measured the final layouts
again::

  spares: rtd_slice 19 clusters, 266 cells, 34.90 um2, 24428 standard cells served
  spares: rtd_slice reach 29.35 um at _28993_ from cluster c11 (bound 30.0 um)
  spares: rtd_top 83 clusters, 1162 cells, 152.48 um2, 63089 standard cells served
  spares: rtd_top reach 29.94 um at load_slew115034 from cluster c18 (bound 30.0 um)

and failed, as it must, on a copy of the slice with c11 taken out::

  spares: FAIL rtd_slice reach 42.44 um at _38143_ is beyond the bound of 30.0 um

.. image:: 027-slice-spares.png
   :width: 45%
   :alt: the slice with its spare clusters highlighted

.. image:: 027-top-spares.png
   :width: 45%
   :alt: the top with its spare clusters highlighted

The pictures (``flow/rtd_slice/spares_picture.tcl`` and
``flow/rtd_top/spares_picture.tcl``) show each level with its spare clusters
highlighted. They were drawn from the working build's final layouts, whose
sign-off figures the release run compared equal.

Frozen logic and equivalence
----------------------------

Each sign-off configuration holds its level against its start database (the
released slice, release 1.1's final top), with ``spare_*`` alone under
except. From the release run::

  frozen | ports | pass | 0 changes                      (both levels)
  frozen | pins | pass | 0 changes
  frozen | pin_order | pass | 0 changes
  frozen | outline | pass | 0 changes
  frozen | clock_tree | pass | 0 changes                 (except allows 38 slice, 166 top)
  frozen | placement | pass | 0 changes
  frozen | logic | pass | 0 changes                      (except allows 38 slice, 166 top)
  frozen | listed | pass | 0 frozen.except names that match no change

  slice: cells_added=266 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=78
  top:   cells_added=1162 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=335

The goals passed: cells added 266 (at least 266, at most 280) and 1,162 (at
least 1,162, at most 1,180), none removed, resized or moved, and nets
rerouted 78 (at most 120) and 335 (at most 450). The bounds on rerouted
nets come from a ``signoff run --only frozen`` on each edited database,
which gave these same counts.

Equivalence of the top with its synthesized netlist::

  equiv | outputs | pass | 658 of 658 outputs proved equal to the synthesised netlist
  equiv | registers | pass | 19251 of 19251 registers' next states proved equal to the synthesised netlist
  equiv | clocks | pass | 19251 of 19251 registers' clocks and edges proved equal to the synthesised netlist
  equiv | resets | pass | 19251 of 19251 registers' resets and sets proved equal to the synthesised netlist
  equiv | macros | pass | 904 of 904 macro inputs proved equal to the synthesised netlist

The slice's ``equiv`` passed 6 of 6 items: 79 of 79 outputs, 4,079 of
4,079 registers and 1,590 of 1,590 macro inputs. Both
compare with scan_en at 0, and the scan outputs are not compared.

Before and after
----------------

Figures of release 1.1 are from run record 026 (the top) and 025 (the
slice); those of release 1.2 from the release run above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - slice setup (func, SS), hold (FF)
     - +86.3 ps, +10.3 ps
     - +86.3 ps, +10.3 ps (the same ends)
   * - slice static drop, VDD and VSS (limit 0.5%)
     - 0.252%, 0.253%
     - 0.252%, 0.253%
   * - slice power on the workload, TT; cell area
     - 55.48 mW; 3,514 um²
     - 55.48 mW; 3,548.6 um² (34.9 um² of spares)
   * - top setup, worst (func, SS)
     - +18.1 ps, ``rec_ready[3]`` to
       ``g_spine[3].u_south.u_fifo.stored[3]``
     - +18.7 ps, the same path
   * - top hold, worst (func and shift, FF)
     - +3.8 ps, at the scan input of
       ``g_spine[5].u_south.u_fifo.g_entry[12].u_entry.value[60]``
     - +3.8 ps (3.789), the same end
   * - port registers, farthest from the mean (SS, TT, FF; limit 47.05 ps)
     - 27.2, 19.5, 15.4 ps
     - 27.2, 19.5, 15.4 ps
   * - flat timing of both levels (func SS setup, FF hold)
     - +5.7 ps, +3.8 ps
     - +5.8 ps, +3.8 ps
   * - hop clock spread, worst hop (SS, FF; limit 47 ps)
     - 30.2, 16.5 ps
     - 30.2, 16.5 ps
   * - top static drop, VDD and VSS (limit 2.5%)
     - 1.93%, 1.82%
     - 1.93%, 1.82%
   * - top power on the workload, TT
     - 479.8 mW
     - 479.8 mW
   * - top cells synthesized, placed (spares apart)
     - 36,423; 63,089
     - 36,423; 63,089, with 1,162 spares beside them
   * - top cell area, wire length
     - 11,655 um², 1.163 m
     - 11,808 um², 1.1634 m
   * - SLVT share, slice and top
     - 3.2%, 12.8%
     - 3.2%, 12.8% (spares counted apart)
   * - DRC outside the stock classes, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

No figure moved by more than 1 ps. The top's cell area grew by 153 um²,
which is the spares' 152.48 um² and the rounding of the reported figures.
The stage's own timing session with sign-off's parasitics read the top's hold
at +2.1 ps, 1.7 ps less than sign-off's +3.8 ps on the same database; the
stage's session is only a screen for the repair, and the hold figure above
is sign-off's. No margin was given to one class of check to close another.

Own checks on the 1.2 databases
-------------------------------

All ran inside the release run::

  flat: func SS setup worst 5.8 ps total 0.0 ps, hold worst 13.1 ps total 0.0 ps
  flat: func FF setup worst 215.4 ps total 0.0 ps, hold worst 3.8 ps total 0.0 ps
  flat: shift SS setup worst 670.4 ps total 0.0 ps, hold worst 13.1 ps total 0.0 ps
  flat: shift FF setup worst 812.3 ps total 0.0 ps, hold worst 3.8 ps total 0.0 ps
  bus check: 24 of 24 buses match the plan
  scan: rtd_slice 38 spare flops off the chains
  scan: rtd_top block rtd_slice holds 38 spare flops, every input on its tie net
  scan: rtd_top flops outside the chains: 6 with asynchronous clear, 166 spare
  reset-x: netlists: 494 samples, 0 unknown, 341 core and 161 AHB edges
  targets: ok   slice utilization 53.2% (target 53%, accepted 50 to 56%); 53.1% without the 266 spare cells
  targets: ok   rtd_slice SLVT 793 of 24428 cells, 3.2% (at most 25%); 266 spare cells apart
  targets: ok   rtd_top SLVT 8056 of 63089 cells, 12.8% (at most 25%); 1162 spare cells apart
  spare inventory: rtd_slice 19 clusters, 266 cells, every input on its tie net
  spare inventory: rtd_top 83 clusters, 1162 cells, every input on its tie net
  views: 33 views of rtd_slice rtd_top, release 1.2

Every chain traced and measured its full length, with no wrong or unknown
bit. The negative scan test put the D pin of ``spare_c0_dff0`` on scan_en,
and the check failed as it must::

  scan: FAIL spare flop spare_c0_dff0 D is on scan_en, not its tie net spare_c0_lo

The hand-off SDC of both levels, one file a mode and corner, timed every port
as the committed constraints do (worst difference 0.000 ps on 1,569 top ports
and 192 slice ports in each mode and corner).

The metal-only trial
--------------------

On scratch copies of each level's 1.2 database, one cluster's INV and NOR2
(its other input on the tie) were put in series into one net, by the lists
``eco/trial_slice.txt`` and ``eco/trial_top.txt``. It ran in the release
clone after the release run, with ``make trial-delay trial-signoff
SIGNOFF_JOBS=12`` (42 minutes in all).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``rtd_slice``
     - ``rtd_top`` (north band)
   * - net, load
     - ``_23412_`` into
       ``u_aging.g_link[11].link_pending[0]`` D
     - ``_23215_`` into ``u_regs.g_counter[10].u_counter.count[22]`` D
   * - spares
     - ``spare_c4_inv``, ``spare_c4_nor2``
     - ``spare_c31_inv``, ``spare_c31_nor2``
   * - setup slack of the path at SS, sign-off of 1.2
     - +354.5 ps
     - +308.5 ps
   * - added delay computed beforehand (``make trial-delay``)
     - 31.9 ps
     - 40.0 ps
   * - INV and NOR2 delays on the path, trial stage's timing at SS
     - 16.8 + 16.7 = 33.5 ps
     - 25.9 + 18.6 = 44.5 ps
   * - path slack after, trial stage's timing at SS
     - +315.3 ps
     - +251.8 ps
   * - reconnections, nets touched, router violations
     - 7, 4, 0
     - 7, 4, 0
   * - stage run time
     - 4 s
     - 39 s

The computed delay includes the driver's lighter load and the change of the
register's setup time, which the cells' delays leave out. At the top the
driver's input transition is 136 ps, since the path comes through the clear
decode of release 1.1, and the INV switches more slowly than the computation
took for it, 4.5 ps apart. The slack after is from the trial stage's own
extraction, and the slack before from sign-off's, so their difference is not
a measure of the added delay; sign-off's trial run keeps no table of slack
by end.

The sign-off of each scratch copy held the base layers against the 1.2
database (the top also V7 to M9), and passed every group that judges the
trial::

  PASS  equiv        6 of 6 items passed        (both levels)
  PASS  frozen       1 of 1 items passed        (slice: base_layers, 0 changes)
  PASS  frozen       5 of 5 items passed        (top: base_layers, V7, M8, V8, M9, 0 changes each)
  PASS  slack        36 of 36 items passed      (slice; setup +86.3 ps, hold +10.3 ps)
  PASS  slack        42 of 42 items passed      (top; setup +18.7 ps, hold +3.8 ps)
  PASS  routing      6 of 6 items passed        (both levels; 0 opens, 0 violations, 0 shorts)
  SIGNOFF PARTIAL rtd_slice_trial (not signed off): 4 passed
  SIGNOFF PARTIAL rtd_top_trial (not signed off): 4 passed

The frozen check counted 0 cells added, removed, resized or moved, and 4
nets rerouted in the slice and 6 in the top. PARTIAL is the verdict of any
run with ``--only``; the trial is not released.

What failed or went unchecked
-----------------------------

* The DRC deck ran on 544 of the top's 2,720 windows, as sign-off samples a
  top, so not every window holding a spare cluster was checked by the deck.
  The router and the routing check covered the whole die.
* Release 1.1's own top sign-off (``make signoff-release-1.1``) and release
  1.0's (``make signoff-release-1.0``) did not run in this record.
* The measured delay of the trial rests on the trial stage's own extraction;
  sign-off's trial run judged the slack but gave no figure for the path. The
  trial is not released, and its databases are scratch copies.
* The pictures were drawn from the working build, not from the release
  clone.
