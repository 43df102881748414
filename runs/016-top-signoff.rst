016 top: sign-off, flat timing and the routed bus plan
=====================================================

The top was signed off with ``signoff run signoff/rtd_top.toml -j 4 --record
--out build/signoff/rtd_top`` on the final database of the flow as committed
after run 015, with the ports buffered and the ECO aiming 20 ps past setup
(flow figures: setup +14.2 ps, hold +5.2 ps). The slice's own whole run had
passed on the same slice GDS before it. A timing-only run on run 015's final
database (``--only parasitics,slack,clocks,electrical,...``) came first and
decided three changes to the flow.

Timing-only run on run 015
--------------------------

::

  fail setup/func/SS: -0.014551 ns, g_spine[0].u_out_station.out_valid$_DFF_P_/QN to
       g_spine[0].u_south.u_fifo.stored[2]$_DFF_P_/D; 6 of 40438 endpoints miss
  fail hold/func/FF: -0.012675 ns, cell_valid[6] to g_spine[6].u_north.credits[3]$_DFF_P_/D;
       9 of 40364 endpoints miss
  fail slew/func/SS: 252 pins over; worst ...g_entry[22].u_entry.value[12]$_DFF_P_/SE 0.3915 ns
  fail port_buffers: 74 ports meet logic with no buffer or pad between

Sign-off's extraction found setup about 19 ps and hold about 13 ps shorter
than the flow's own, on the same paths. The ECO now aims 20 ps past setup and
20 ps past hold on paths from the ports. The placement's removal of the
synthesis buffers had also taken the port buffers, so every switching port
gets one again (``buffer_ports``). The scan enable's tree was left to repair,
which sees no slew on a net under case analysis.

Whole run
---------

::

  SIGNOFF FAIL rtd_top (not signed off): 26 passed; failed: structure, crossings, electrical
  figures: ... setup_slack_ns=0.021442 hold_slack_ns=0.003652 ... power_mw=482.23 ...

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - result
     - figure and cause
   * - slack
     - pass
     - 42 of 42 items: setup +21.4 ps and hold +3.7 ps, both modes at SS, TT
       and FF
   * - clocks
     - pass
     - mean arrival at the top's registers 635 ps at SS, skew 55.8 ps, port
       skew 36.9 ps, clock slew 34 ps
   * - electrical
     - fail
     - 151 scan enables at up to 0.370 ns against 0.32 at SS in both modes;
       the flow repaired the scan enable's tree under its case analysis
   * - structure
     - fail
     - 9 unread inputs with no ``[[allow]]``: bit 75 of each slice's beat,
       reserved by the interface, and ``htrans[0]``
   * - crossings
     - fail
     - 80 crossings with no ``[[crossing]]`` entry: the two reset
       synchronizers, the request, acknowledge and running synchronizers,
       and the held access and read words of the register handshake
   * - ir
     - pass
     - 1.99% static drop (13.9 mV) against the top's 2%, fed at the M9 pins
   * - power
     - pass
     - 482 mW on the workload, 444 mW of it the eight slices' own runs
   * - drc
     - pass
     - no marker outside the 15 rules that stock blocks break too (356,658
       there), on 544 of the die's 2,720 windows
   * - lvs, routing, grid, placement, macros, levels
     - pass
     - 67,717 placed cells, 12,360 um² of cells, 78.2% utilization with the
       slices, 1.16 m of signal wire, no router violation
   * - equiv, rtl, gatesim, bench, coverage, mutants, design, size, sdc,
       constrained, exceptions, corners, parasitics, goals, lock
     - pass
     - 36,244 cells synthesized; latency 11 cycles, spread 0, 0.5 updates a
       cycle

The structure and crossings items ask for entries in the sign-off
configuration, which the flow cannot give. A timing-only run on the next
final database, with the scan enable's tree repaired without its case
analysis (``--only parasitics,slack,electrical`` on a scratch copy of the
configuration), passed electrical with setup +23.9 ps, and missed hold by
2.4 ps at one cell port at FF (``cell_data[355]`` to a port register of slice
4). That database was not signed off whole.

Flat timing
-----------

``make top-flat`` read both levels' sign-off netlists and parasitics, linked
the top with the eight slices and timed every mode at SS and FF in sta. The
first run, on run 015's database (the timing-only run's files), missed setup
by 17.4 ps (822 ps in all) on the north band's cell ports and counted 27
drivers without parasitics, all of unread inputs and unused adder outputs.
The script now counts only drivers that reach a load. On the signed-off
database and the slice's passing run:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - across a slice's edge, worst setup / hold (ps)
   * - func SS
     - -9.6
     - -21.4
     - 9.8
     - 91.7 / 107.2
   * - func FF
     - 199.5
     - 0
     - 5.1
     - not judged / 37.6
   * - shift SS
     - 649.0
     - 0
     - 9.8
     - not judged / 107.2
   * - shift FF
     - 799.8
     - 0
     - 5.1
     - not judged / 37.6

Every path across a slice's edge meets setup and hold by 37 ps or more, and
every driver that reaches a load has its parasitics. The six misses are credit
counters of the north band, fed from ``cell_valid``::

  g_spine[5].u_north.credits[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1500.4 1510.0   -9.6 (VIOLATED)
  g_spine[0].u_north.credits[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1503.7 1508.2   -4.5 (VIOLATED)

Flat, a port budget counts from the mean clock arrival over the slices'
registers as well as the top's, so the reference register is not the
hierarchical run's, and these paths, which pass there, lose up to 10 ps. The
script was seen to fail on a slice folder without parasitics
(``flat: no .../parasitics/SS.spef``).

Routed bus plan
---------------

``make top-bus-check`` on the signed-off database::

  cells        3 M4-M5     935     99.7%       128.1  FAIL: net net67767 runs 128.1 um between repeaters, over 100 um
  records      3 M4-M5     573     99.0%       111.8  FAIL: net net80198 runs 111.8 um between repeaters, over 100 um
  cells        7 M4-M5     854     99.7%       127.8  FAIL: net net68000 runs 127.8 um between repeaters, over 100 um
  records      7 M4-M5     592     99.0%       112.2  FAIL: net net86035 runs 112.2 um between repeaters, over 100 um
  bus check: 20 of 24 buses match the plan

Every bus keeps its stations and 97.4% to 99.7% of its wire on its layer
pair. Four row-3 buses each have one wire over the spacing: from the last
repeater in the lane to the station beside the slice, 104 um down and 23 um
across. A repeater of those hops was taken out by the setup repair. Repairs
that keep every buffer (``-skip_buffer_removal``) left setup 100 ps short at
the final database, and a spacing a quarter under the plan cured none of the
four, so the flow keeps the repair as it was. On
``tests/cases/bus_plan_spoiled.csv`` the check failed its three spoiled rows:
the wrong pins (no station register), the wrong layer pair (0.4% of the wire
on M2-M3) and a spacing of 20 um.
