026 release 1.1: the counter clear as an ECO on the released top
================================================================

Release 1.1 adds a software clear of the 32 counters and a REVISION register
(Trapani-RTD interface, sections Counter clear and Releases). It was made as
an ECO on the routed top of release 1.0 and signed off on its own. This record
covers the patch, the two ECO stages, the release run from a clean checkout
and the own checks on the ECO's database.

The patch
---------

``eco/release_1_1.patch`` holds the RTL, reference model and bench changes,
and make applies it to a copy in ``build/rtd_top_eco/src``. The RTL changes
four files: the register map gains REVISION, the slave's decode accepts
counter writes and maps 0x008, the register block decodes one clear strobe per
counter and reads REVISION, and the counter takes a clear that opens its gate
and gives 0, or 1 with an event on the same edge. The patched top was
synthesized with the top's own script. It has 36,423 cells against 36,232,
and every register keeps its name and flop type, so the netlists pair by
name.

The ECO
-------

The edit stage (``flow/rtd_top/clear_eco.tcl``) starts from release 1.0's
final database and edits named points only:

* the clear decode, from the served-write flag and the access index of the
  register block
* an OR into the enable net of each counter's clock gate, ahead of the buffers
  that feed the gate and the copies that the tree split from it
* the reset pins of each counter's next-value cone, 1,125 pins in all, moved
  to the reset gated with the clear, so that the released incrementer's
  outputs give 0 on a clear
* bit 0 of each counter, which takes the event on the clear's edge
* REVISION on the read multiplexer (bits 0 and 8 at index 2)
* the slave's refused flag, which no longer refuses a counter write or a read
  of REVISION

It added 258 cells at these points, and the repair of the new nets added five
buffers and sized its own cells. Placement then legalized only the new cells,
with every other cell locked. 41 reset buffers were left without a load and
were removed. The 408 nets whose pins changed were routed again
incrementally, with no router violation.

Sign-off's extraction of the edited top then gave the worst setup slack
+12.6 ps and hold -0.7 ps in our timing session. The hold end was release
1.0's worst one, the scan input of ``g_spine[3].u_north.u_port_beat.value[24]``
from ``g_spine[2].u_north_reset.stage[0]``, +0.1 ps at sign-off in run record
025. Its data arrival was unchanged, and its capture clock came 0.7 ps later,
because the north band's clock wires gained coupling from the rerouted nets
beside them. The repair stage (``flow/rtd_top/clear_repair.tcl``) pads every
hold end under 1.0 ps with a buffer in front of its pin, and so put one on
that scan input and one on the scan input of
``g_spine[7].u_in_station.credit_out`` (+1.0 ps). It resizes and moves no
released cell.

The edited databases were byte-equal in the working build and in the clean
checkout below, and so were the final databases of both levels of release
1.0.

.. image:: 026-north-band.png
   :width: 100%
   :alt: the west half of the north band, the cells that the ECO added in green

The picture (``make eco-picture``) shows the west half of the north band with
the added cells in green: the slave's decode at the west edge, the clear
decode beside the register block, and the gating of each counter among its
flops.

The release run
---------------

A clean clone of commit 0f5b477, with an empty build folder and the locked
limits visible, ran::

  make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

It built the slice, signed it off, ran its ECO and signed it off again with
``--release`` (``SIGNOFF PASS rtd_slice: 29 passed``, the lock compared). It
then built release 1.0's top through its flow, the patched copy and its
synthesis, the edit, sign-off's extraction of the edited top, the repair and
the GDS. The final DEFs of the slice, of release 1.0's top, of the edited top
and of the repaired top were byte-equal to those of the working build.

The first attempt had passed ``--release --record`` together, which the
sign-off command refuses: a release compares the figures with the record and
may not write it. The release 1.1 top had no rows yet, so its figures were
recorded by a run of their own on the working build's database, which is
byte-equal to the clean one::

  signoff run signoff/rtd_top_eco.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained

That run took 80 minutes, and its 16 figures were committed (commit 8cc565b).
The clean run was stopped when its sign-off of the ECO began, the clone was
fast-forwarded to 8cc565b, which changes only the record, a picture script
and the hand-off tables' defaults, and the remaining steps of ``make signoff``
ran in the same clone::

  signoff run signoff/rtd_top_eco.toml -j 12 --release --out build/signoff/rtd_top_eco
  make eco-flat eco-bus-check eco-checks eco-bench eco-views handoff-sdc views

Verdicts
--------

::

  SIGNOFF PASS rtd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rtd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice's line is its second run inside ``make signoff``, with the lock
compared. In the clean clone, the steps up to the ECO's sign-off took 55
minutes (both levels' flows, the slice's two sign-off runs and the ECO
stages), the ECO's sign-off 88 minutes and the steps after it 19, which puts
the whole target at about 2 hours 45 minutes. The ECO's run passed its check
``record`` with 18 of 18 items. Flat timing, the bus check, scan shift, the
reset check, the targets, the bench runs outside sign-off, the views and the
hand-off SDC all passed on the ECO's database.

Report excerpts
---------------

The ECO's frozen check, against release 1.0's final DEF::

  frozen | ports | 0 changes
  frozen | pins | 0 changes
  frozen | pin_order | 0 changes
  frozen | outline | 0 changes
  frozen | clock_tree | 0 changes
  frozen | placement | 0 changes
  frozen | listed | 0 frozen.except names that match no change
  cells_added=265 cells_removed=41 cells_resized=0 cells_moved=0 nets_rerouted=1788

Equivalence with the patched RTL's netlist::

  equiv | outputs | 658 of 658 outputs proved equal to the synthesised netlist
  equiv | registers | 19251 of 19251 registers' next states proved equal to the synthesised netlist
  equiv | clocks | 19251 of 19251 registers' clocks and edges proved equal to the synthesised netlist
  equiv | macros | 904 of 904 macro inputs proved equal to the synthesised netlist

The ``rtl`` check proved the final netlist against the patched RTL as well
(6 of 6 items). The goals bound the change from the netlist difference: at
most 400 cells added, 60 removed, none resized or moved, and 2,500 nets
rerouted. The router moved about three neighbours for each net that the ECO
edited.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure of the top
     - release 1.0 (run record 025)
     - release 1.1
   * - setup, worst (func, SS)
     - +19.4 ps
     - +18.1 ps, the same path (``rec_ready[3]`` to
       ``g_spine[3].u_south.u_fifo.stored[3]``)
   * - hold, worst (func and shift, FF)
     - +0.1 ps, at the scan input of
       ``g_spine[3].u_north.u_port_beat.value[24]``
     - +3.8 ps, at the scan input of
       ``g_spine[5].u_south.u_fifo.g_entry[12].u_entry.value[60]``
   * - port registers, farthest from the mean (SS, TT, FF; limit 47.05 ps)
     - 26.9, 19.2, 15.2 ps
     - 27.2, 19.5, 15.4 ps
   * - flat timing of both levels (func SS setup, FF hold)
     - +6.1 ps, +0.1 ps
     - +5.7 ps, +3.8 ps
   * - hop clock spread (SS, FF; limit 47 ps)
     - 29.4, 16.2 ps
     - 30.2, 16.5 ps
   * - static drop, VDD and VSS (limit 2.5%)
     - 1.93%, 1.82%
     - 1.93%, 1.82%
   * - power on the workload, TT
     - 479.7 mW
     - 479.8 mW
   * - cells synthesized, placed
     - 36,224; 62,865
     - 36,423; 63,089
   * - cell area, wire length
     - 11,632 um², 1.153 m
     - 11,655 um², 1.163 m
   * - DRC outside the stock classes, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - bench lines and branches, mutants (all, control)
     - 98.9%, 99.3%; 30 of 30, 20 of 20
     - 98.9%, 99.3%; 30 of 30, 20 of 20

The setup end lost 1.3 ps through its port budget, which counts from the
register clock pin nearest the mean arrival at the port registers. The
north band's clocks moved the mean at SS from 645.8 to 645.9 ps, and sign-off
took another register as the reference
(``g_spine[1].u_south.u_fifo.g_entry[0].u_entry.value[73]`` in place of
``g_spine[6].u_south.u_fifo.g_entry[15].u_entry.value[39]``). No margin was
given to one class of check to close another.

Hand-off SDC
------------

``make handoff-sdc`` wrote the SDC of both levels from their sign-off runs,
one file a mode and corner, and timed every port with it and with the
committed constraints in separate sessions::

  standalone_sdc: func SS ports 1569, worst difference 0.000 ps
  standalone_sdc: func TT ports 1569, worst difference 0.000 ps
  standalone_sdc: func FF ports 1569, worst difference 0.000 ps
  standalone_sdc: shift SS ports 1569, worst difference 0.000 ps
  standalone_sdc: shift TT ports 1569, worst difference 0.000 ps
  standalone_sdc: shift FF ports 1569, worst difference 0.000 ps
  standalone_sdc: rtd_slice func SS ports 192, worst difference 0.000 ps
  ...
  standalone_sdc: rtd_slice shift FF ports 192, worst difference 0.000 ps

The comparison was seen to fail on hand-edited files: a wrong reference pin
gave a worst difference of 31.6 ps on the top and 4.0 ps on the slice, a
``link_state`` budget moved by 1 ps gave 1.000 ps, and a missing sign-off
timing record stopped the write step.

What failed or went unchecked
-----------------------------

* The first release attempt passed ``--release --record`` together, and the
  sign-off command refused it with ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``. The slice's second
  run in that attempt therefore did not run, and the attempt was stopped.
* The release 1.1 top's recorded figures come from a recording run on the
  working build's database, which is byte-equal to the clean one. The clean
  ``make signoff`` was stopped as its ECO sign-off began, and that sign-off
  and the steps after it ran by hand in the same clone, as listed above.
* The DRC deck ran on 544 of the die's 2,720 windows, as sign-off samples a
  top, so not every window of the north band that the ECO changed was
  checked by the deck. The router and the routing check covered the whole
  die.
* The sign-off bench cannot tell a clear that loses the event on its own edge
  from a correct one, because the edge lies where the window at the ports
  allows either outcome. The wrap bench catches it.
* Release 1.0's own sign-off (``make signoff-release-1.0``) did not run in
  this record. Its final DEFs were byte-equal to those of run record 025.
