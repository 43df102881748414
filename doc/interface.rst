Trapani-RTD interface
=====================

Trapani-RTD keeps the reachability table of one plane of a 192-link fabric
element. Reachability cells arrive on eight north buses, one for each slice,
and each update leaves on the matching south bus as a two-beat record. Sizes
are given for ``LINKS`` = 24 links per slice, the value set in ``rtd_pkg``.
Other values scale as the names show.

Cycles are counted in ``core_clk`` edges. "Accepted at edge e" means that
valid and ready were both high in the cycle that ends at edge e.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``cell_valid``
     - 8
     - in
     - core
     - a beat for slice k is offered
   * - ``cell_ready``
     - 8
     - out
     - core
     - the bus of slice k takes a beat, driven from a register
   * - ``cell_data``
     - 608
     - in
     - core
     - beat for slice k in bits 76k+75 to 76k
   * - ``rec_valid``
     - 8
     - out
     - core
     - a record beat of slice k is offered, driven from a register
   * - ``rec_ready``
     - 8
     - in
     - core
     - the forwarding engine takes slice k's record beat
   * - ``rec_data``
     - 608
     - out
     - core
     - record beat of slice k in bits 76k+75 to 76k, driven from a register
   * - ``link_state``
     - 192
     - in
     - core
     - 1 where chip link j is up, with slice k owning bits 24k+23 to 24k
   * - ``hclk``
     - 1
     - in
     -
     - AHB-Lite clock, asynchronous to ``core_clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - AHB-Lite reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     -
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 25
     - in, out
     -
     - scan chains

The clock periods of each mode are given in the Trapani-RTD specification,
section Clocks and modes, and the assignment of the scan chains in its section
Scan.

Beats and records
-----------------

A beat is 76 bits in both directions.

.. list-table::
   :header-rows: 1

   * - bits
     - cell beat (north)
     - record beat (south)
   * - 63:0
     - destinations 64g to 64g+63 of the link, 1 = reachable
     - the link's new lane in beat 1, the below-threshold flags in beat 2
   * - 69:64
     - group g (4 x block + beat number)
     - group g
   * - 74:70
     - link within the slice
     - link within the slice
   * - 75
     - reserved and ignored, written as 0
     - 1 in both beats of a record made by an aging clear, else 0

A slice's table has 64 groups of 64 destinations for each of its links. A cell
beat replaces the 64 bits of its link and group, and is not ORed into them. The
record for a beat is two beats with the link and group of that beat. Beat 1
carries the new lane, which is bits 63:0 of the cell beat, or zero for an
aging clear. Beat 2 carries flag d = 1 where fewer than ``threshold[k]``
usable links of the slice reach destination 64g+d after the update. A link is
usable when its ``link_state`` bit and its enable bit are both 1. The two
beats of a record leave on consecutive accepted transfers of the slice's south
bus, and records of one slice do not interleave.

A cell beat whose link field is ``LINKS`` or more is accepted, dropped, and
counted in DROPPED[k]. It makes no record and takes no record credit. At
``LINKS`` = 32 the five-bit link field cannot name such a link. No beat is
then dropped, and DROPPED stays 0.

Cell bus
--------

``cell_ready[k]`` is high only when all of these hold:

* the core side is out of reset and its table clear has ended (see the
  Trapani-RTD specification, section Resets)
* the north band holds a record credit for slice k
* no beat was accepted for slice k at the previous edge
* slice k is not in a hole for aging clears

``cell_ready`` may fall while ``cell_valid`` is high, and ``cell_valid`` may
fall and ``cell_data`` change before a beat is taken. A beat is transferred
only when both are high. Accepted beats of one slice are applied in the order
of acceptance.

Record bus and latency
----------------------

While ``rec_ready[k]`` is high, and has been high since the record FIFO of
slice k was last empty, the second beat of each record is accepted exactly
11 edges after its cell beat was accepted, and the first beat one edge before.
This holds for all slices and all traffic patterns. Records therefore leave in
the order in which their beats entered, across all slices.

A cycle with ``rec_ready`` low delays the records behind it until the backlog
has drained. Meanwhile the records wait in the record FIFO of slice k, whose
depth the Trapani-RTD specification derives in section Record credits. The
credit scheme keeps the FIFO from overflowing, and ``cell_ready`` falls once
the north band has no credit left.

Throughput
----------

Each slice sustains one update (an accepted beat or an aging clear beat)
every two cycles while ``cell_valid`` is high and ``rec_ready`` is high.

Aging
-----

Each slice keeps a two-bit refresh-miss counter and a pending bit for each of
its links and 256-destination blocks (block = group / 4). Values 0 to 2 count
missed aging ticks and 3 means expired.

* The ticks of a slice come from a period timer for that slice in the north
  band. It counts a ``core_clk`` cycle when the north band's credit counter
  for the slice holds at least one record credit during that cycle, as the
  counter stands after the edge that begins the cycle. The timer gives a tick
  and starts again after AGING_PERIOD counted cycles. A nonzero period written
  at or below the count already reached gives a tick at the next counted
  cycle. A tick acts on the counters like a cell beat accepted at the edge at
  which the north band registers the tick. AGING_PERIOD = 0 stops the timers.
* A tick advances every counter that is not expired. A counter that reaches 3
  sets its pending bit.
* A cell beat of a link and block sets the counter to 0 and clears the
  pending bit. When a beat and a tick act at the same edge, the beat wins.
* A pending entry is cleared by four clear beats, for groups 4b to 4b+3 in
  that order, which zero the link's lanes and make four records. The
  sequence is committed when its first clear beat enters the slice's
  pipeline, and only if the pending bit is still set then. Committing
  clears the pending bit and leaves the counter expired. A silent link is
  therefore cleared once.
* A cell beat accepted before the hole is applied before the clears, and one
  accepted after it is applied after them. A beat of the cleared link and
  block that follows the hole restarts its counter as usual.

A core reset leaves all counters expired with no pending bit, because the
table is cleared anyway.

Holes
~~~~~

Clear beats take update slots that no accepted beat claims. The slice asks
the north band for a hole, and the north band holds ``cell_ready[k]`` low for
the length of the hole and sends a marker down the beat path in the first
slot of the hole. The marker reaches the slice in the same way as a beat
accepted at that edge. The first clear beat takes the slot of the marker, and
the other three follow two, four and six edges later. The north band accepts
no beat for the slice in the eight edges from that of the marker, and the next
beat therefore arrives at least eight edges after the marker. The marker
takes a slot at least two edges after the last accepted beat and at least
eight edges after the previous marker. Under full load a hole therefore costs
no update slot.

The slice asks for a hole for one pending entry, the lowest pending when it
asks. When a beat of that entry's link and block is accepted before the
marker, the request is withdrawn. No marker is sent for it, ``cell_ready``
follows the Cell bus rules alone, and the slice asks again for whatever is
still pending. Every marker is therefore followed by four clear beats, and a
refresh that races a hole costs no update slot.

Seen at the pins, a hole whose marker enters the north band port register at
edge m holds ``cell_ready[k]`` low in exactly the eight cycles that end at
edges m to m+7. In the cycles that end at m−1 and m+8 it follows the Cell bus
rules alone, because the request arrives too late to lower it at m−1.

A slice keeps four record credits back for its clears and does not grant them
to the north band. It grants one credit a cycle while more than four record
slots are free before the grant, which lets eight credits circulate. When the
slice asks for a hole, and how the reserve lets a clear sequence finish with
``rec_ready`` low, is given in the Trapani-RTD specification, section Holes.

Registers
---------

The registers are 32 bits wide and are reached through the AHB-Lite slave.
Only word accesses (``hsize`` = 2) to word-aligned addresses are allowed.
ERROR is answered for:

* another size
* an unmapped address
* a write to a read-only register (ID and REVISION)
* any access while the core side is in reset or clearing its table (see the
  Trapani-RTD specification, section Resets). An access whose address phase
  is taken three ``hclk`` cycles or more after the core logic has entered
  reset, and before the clear ends, is answered with ERROR after one wait
  state.

Unused bits read 0 and are ignored on writes. The slave holds ``hreadyout``
high whenever no transfer to it is in its data phase.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x52540818
     - 31:16 = 0x5254, 15:8 = slices (8), 7:0 = ``LINKS``
   * - 0x004
     - AGING_PERIOD
     - RW
     - 0
     - 23:0 = counted core cycles between ticks (section Aging)
   * - 0x008
     - REVISION
     - RO
     - 0x00000103
     - 15:8 = major release (1), 7:0 = minor release (3) of the behaviour
       at the ports and registers (section Releases)
   * - 0x020 + 4k
     - THRESHOLD[k], k = 0 to 7
     - RW
     - 1
     - 4:0 = threshold of slice k (``$clog2(LINKS+1)`` bits)
   * - 0x040 + 4w
     - LINK_ENABLE[w], w = 0 to LINKS/4-1
     - RW
     - 0
     - bit i enables chip link 32w+i
   * - 0x080 + 16k
     - BEATS[k]
     - RO, write clears
     - 0
     - beats accepted for slice k with a valid link
   * - 0x084 + 16k
     - RECORDS[k]
     - RO, write clears
     - 0
     - records whose second beat was accepted
   * - 0x088 + 16k
     - CLEARS[k]
     - RO, write clears
     - 0
     - aging clear beats of slice k (four for each cleared block)
   * - 0x08C + 16k
     - DROPPED[k]
     - RO, write clears
     - 0
     - beats dropped for a link field of ``LINKS`` or more

The counters wrap at 2^32. A read returns a snapshot taken when the core side
serves the access. A write to a counter clears it (section Counter clear), and
its data is ignored.

A change of ``link_state`` and a configuration change reach the slices
through the same registers. An update in flight at that moment may use the old
or the new value. Which one is not specified, and all later updates use the
new one.

Counter clear
-------------

A write to BEATS[k], RECORDS[k], CLEARS[k] or DROPPED[k] sets that counter to
0 and is answered OKAY. The other counters are not touched, and a read of a
counter is the same as before. The clear is applied at the core edge at which
the register block serves the write, the same edge at which a write to a
configuration register takes effect. An event counted at that edge is kept, so
the counter then holds 1.

Each counter counts an event a fixed number of edges after its cause at the
ports:

.. list-table::
   :header-rows: 1

   * - counter
     - counted at
   * - BEATS[k], DROPPED[k]
     - one edge after ``cell_valid[k]`` and ``cell_ready[k]`` accept the beat
   * - RECORDS[k], CLEARS[k]
     - three edges after ``rec_valid[k]`` and ``rec_ready[k]`` accept the
       second beat of the record

Seen at the ports, a read and a clear are both windows, because the serving
edge moves by a cycle or two with the synchronizers of the register
handshake:

* A clear clears the events accepted before the write's address phase begins
  and leaves those accepted after the clock edge at which its OKAY response
  ends the transfer to be counted.
* A read includes the events accepted before its address phase begins and
  excludes those accepted after the clock edge at which its response ends.

An event accepted in between may fall either way, and software must not rely
on either. Accesses are served one at a time in the order in which the slave
receives them, so a read and a clear of one counter never overlap.

A read of a counter followed by a write to it does not give an exact window.
The two accesses are served at least 14 core cycles apart, because the read
must cross the handshake back to the slave and the write must cross it again
to the core side, and the events counted in between are in neither window.
At full rate that is at least seven beats of a slice. Exact windows come from
the difference of two reads modulo 2^32, as in release 1.0, provided that no
write to that counter is served between the two reads. A counter that
software reads by difference should therefore not also be cleared.

A write to a counter while the core side is in reset or clearing its table is
answered ERROR, as any access then, and clears nothing. A core reset clears
every counter, whether or not a clear is under way, so a write that the reset
cuts short leaves its counter at 0 either way.

A write captured in the first cycles after an AHB reset is held and served
like any other write (Trapani-RTD specification, section Resets). It clears
its counter and is answered OKAY if the core side is running, and it is
answered ERROR and clears nothing if the core side is still in reset or
clearing its table. A write whose transfer an AHB reset cuts short gets no
response, and it may or may not have cleared its counter. Software must not
rely on either.

Releases
--------

This document describes release 1.3. It differs from releases 1.1 and 1.2 at
the ports in one point of behaviour. In the earlier releases a hole whose
entry was refreshed before its marker still came and passed unused, with
``cell_ready`` low for eight cycles and no clear beat. In release 1.3 such a
request is withdrawn (section Holes). REVISION gives the release of the
behaviour at the ports and registers, not of the layout, and reads 0x00000103
in release 1.3 and 0x00000101 in releases 1.1 and 1.2.

Releases 1.1 and 1.2 are the same at the ports and registers. Release 1.2 adds
spare cells inside both levels for later metal-only fixes (Trapani-RTD
specification, section Spare cells), which release 1.3 keeps. They are tied
off and connected to nothing that software or a port can see.

Release 1.0 differs from release 1.1 in two points only. In release 1.0 the
counters are read-only, so a write to one of them is answered ERROR and clears
nothing, and address 0x008 is unmapped, so a read of REVISION is answered
ERROR. All ports, timing and other registers are the same in releases 1.0 to
1.2.

A read of 0x008 therefore tells release 1.0 from the later ones, but only
while the core side is running, because every access is answered ERROR during
a core reset and the table clear. Software should first read ID. If that is
answered OKAY, an ERROR from 0x008 means release 1.0.

Resets
------

What a core reset, an AHB reset and both together do, including the state of
the ports while they last and the first access after them, is specified in
the Trapani-RTD specification, section Resets. The register handshake that
carries an access across the clocks is described in its section Register
handshake.

Slice ports (``rtd_slice``)
---------------------------

All slice pins are on the edge that faces the spine. Each slice input is
driven by a register in one of its stations, and each output by a register of
the slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - core reset, already synchronized and pipelined, active low
   * - ``in_valid``, ``in_data[75:0]``
     - in
     - a beat, one every two cycles at most, or with ``in_valid`` low and
       ``in_data[75]`` = 1 the hole marker
   * - ``in_credit``
     - out
     - one record credit granted to the north band per cycle that it is high
   * - ``in_pause``
     - out
     - one-cycle hole request
   * - ``in_entry[8:0]``
     - out
     - the link (8:4) and block (3:0) that the hole request is for, held
       until the next request
   * - ``out_valid``, ``out_data[75:0]``
     - out
     - record beats, never stalled
   * - ``out_credit``
     - in
     - one record slot freed in the south band per cycle that it is high
   * - ``link_usable[23:0]``
     - in
     - link state masked with the enables
   * - ``threshold[4:0]``
     - in
     - the slice's threshold
   * - ``aging_tick``
     - in
     - one-cycle tick
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan, with the chains stitched in layout

A record leaves the slice at a fixed offset from the edge at which the slice
port register captured its beat. The Trapani-RTD specification derives the
offset, and how a clear beat counts, in section Record offset. It gives the
credit loop in section Record credits and the edges of the spine's stations
in section Latency.

Testbench figures
-----------------

The testbench prints these lines, which the sign-off goals read.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE updates_per_cycle X``
     - least over the slices of (accepted beats + aging clear beats) per cycle,
       over the workload's busy window, where one update every two cycles
       gives 0.5
   * - ``FIGURE latency_cycles N``
     - largest over all beats of all slices, from the accept of the cell beat
       to the accept of the second beat of its record
   * - ``FIGURE latency_spread_cycles N``
     - largest minus smallest latency over the same beats
