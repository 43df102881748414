004 slice: scan chains that crossed the gaps
============================================

Run 003 ended global routing with 5,798 tracks of overflow and 9.9% of the
core above what detailed routing can fill, and setup missed by 69.3 ps after
repair. The crowded places were the mouths of the gaps between the SRAM rows,
and none of the placement changes tried in run 003 moved them.

Cause
-----

The chains were stitched by a serpentine through bands of 20 rows, but the
band (5.4 um) was compared with a y in database units, so every flop had a
band of its own. The order then ran by y alone, and each hop jumped across the
slice to the next flop up, through the only horizontal ways it has. The two
chains (2,040 and 2,039 flops) had 21.0 and 13.5 mm of hops. The chains were also stitched after the
first placement, without timing, and the timing-driven placement that followed
moved the flops away from their neighbours in the chain.

Fix
---

The band is now converted to database units, and the chains are stitched
after the timing-driven placement. The chain check prints each chain's hop
length. The same run loads SS and FF together for the repairs after the clock
tree, so hold is repaired at both corners, and calls the detailed router again
while violations are left.

The run is ``make slice-cts slice-route slice-final`` on the committed RTL,
four threads, about one and a half minutes to the final database. Timing is at
SS for setup and at SS and FF for hold, with the sign-off derates and
uncertainty. The last two rows use this flow's own extraction, not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - chain hops (mm)
     - 21.0, 13.5
     - 4.6, 4.5
   * - global route overflow (tracks, gcell edges)
     - 5,798 on 4,261
     - 6 on 6
   * - core above what detailed routing fills
     - 9.9%, up to 133%
     - 1.3%, up to 106%
   * - setup WNS after the global-route repair (ps)
     - -69.3
     - +43.4
   * - TNS after the global-route repair (ps)
     - -399.6
     - 0
   * - detailed route violations
     - 0 after 449 s
     - 0 after two calls, 27 s
   * - setup WNS, final, extracted (ps)
     -
     - +81.7
   * - hold WNS, final, extracted, FF (ps)
     -
     - +2.8

The tightest place left is in the bank channel of the middle row (73.0, 87.8
um). After the first detailed route one short remained on M4 at bank 2's pins
(63.8, 80.6 um), which the second call cleared.

The congestion report after the repair lists 51 gcell edges at or over the
derated capacity, each by one or two tracks, and each with free tracks left.
They lie in the bank channels, none in the gaps:

.. list-table::
   :header-rows: 1

   * - place
     - vertical edges
     - horizontal edges
   * - middle bank channel (x 64 to 94, y 73 to 120 um)
     - 47
     - 2
   * - north bank channel
     -
     - 1
   * - south bank channel
     -
     - 1

The middle channel is where the north and south pair counts arrive on M3 and
M5 and are summed, so vertical demand there is highest by design. A placement
that swelled cells until routes took 90% of the capacity
(``-routability_target_rc_metric 0.9``) moved the hotspot east (109% at 88.9,
87.8 um), raised the overflow to 10 tracks before repair and 56 after it, and
cost 11 ps of setup after the repair, so it was not kept.

Global routing before repair, from the route log::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (73.0, 87.8) (75.2, 90.1) um: 106% of what detailed routing can fill; 1.3% of the die is above 100%.
  route: global setup worst slack 2.2 ps

Worst hold at FF after extraction, at a port register::

  link_usable[5] (in) -> hold3190/Y (BUFx2_ASAP7_75t_R) -> usable[5]$_DFF_P_/D
          2.8   slack (MET)

Not checked
-----------

The shift mode was not repaired on its own. Its clock is the same net at
10 ns with the same uncertainty and hold, and the scan inputs' hold checks are
already repaired in the functional mode, so we expect no new hold miss there.
The SRAM leads came out at 25.0 to 56.1 ps, wider than in run 003, because
bank 2's gate sits lower in this tree.
