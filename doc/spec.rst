Trapani-RTD specification
=========================

Trapani-RTD holds the reachability table of one plane of a 192-link fabric
element in ASAP7. Each reachability cell updates the bitmap of one link for
256 destinations. It enters on the north edge as four 76-bit beats, one for
each group of 64 destinations, and each beat leaves on the south edge as a
two-beat record for the forwarding engine. The first record beat is the
link's new lane and the second flags the destinations that now have fewer
usable links than a programmed threshold.

The table is split across eight copies of one hardened slice (``rtd_slice``).
Each slice owns ``LINKS`` links and all 4,096 destinations, and keeps its
table in ``LINKS``/4 SRAMs (``fakeram7_64x256``, 64 words of 256 bits), four
links to a macro. The slices stand in two columns of four around a central
spine (``rtd_top``), which carries the input and output buses, the link state,
the aging ticks and the AHB-Lite registers.

``LINKS`` is set once, at the first synthesis, to the allowed value (16 to 32
in steps of four) whose slice comes nearest 25,000 cells. It is not changed
after that to move a cell count. The value is 24 (section Size estimate),
which gives six SRAMs for a slice and 192 links and 48 SRAMs for the chip.
Sizes in this document are for ``LINKS`` = 24.

The ports and registers, and what is seen at them, are specified in the
Trapani-RTD interface document and are not repeated here.

Slice pipeline
--------------

Edges are ``core_clk`` rising edges. E0 is the edge at which the north band
accepts a beat, that is the edge that ends the cycle in which ``cell_valid``
and ``cell_ready`` were both high. P is the edge at which the port register of
the slice captures the beat, and R the edge at which the SRAMs capture its read
address.

An update is an input beat or an aging clear beat, and both take the same
path through the slice.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - edge
     - where
     - what happens
   * - E0
     - north band
     - the port register takes the accepted beat, or a hole marker
   * - E1
     - input station
     - the station beside the slice registers the beat and drives ``in_valid``
       and ``in_data``
   * - E2 = P
     - slice band
     - the port register captures the beat
   * - R = P+1 or P+2
     - SRAMs
     - all SRAMs capture the read address through the issue multiplexer
   * - R+1
     - bank
     - each bank registers its 256-bit word beside its macro, or the forwarded
       word (see below)
   * - R+2
     - bank, pair channel
     - the link's macro writes the merged word, and each pair channel
       registers the masked count of its eight lanes for each of the 64
       destinations
   * - R+3
     - middle pair channel
     - the three pair counts are added, compared with the threshold and
       registered as 64 flags
   * - P+5 = E7
     - slice band
     - the output register holds record beat 1 (the lane)
   * - P+6 = E8
     - slice band
     - the output register holds record beat 2 (the flags)

Because the SRAM is single-port and has no write mask, an update reads its
whole 256-bit word at R and writes it back at R+2. An update may read at R
only if no update read at R−2, because that update writes at R. A beat that
cannot read at P+1 waits in a one-entry skid register and reads at P+2. Two
updates can therefore read on adjacent edges and then write on the next two,
which sustains one update every two cycles.

The merged word is the bank register with the 64-bit lane of the link replaced
by bits 63:0 of the beat, or by zeros for a clear. A pair count runs from 0 to
8 (four bits), and the sum of the three pairs from 0 to 24 (five bits). Flag d
is 1 when the sum for destination 64g+d is less than ``threshold``.

When updates read at R−1 and R, the earlier one writes at R+1, after the later
one has read the old word. If both name the same group, the bank register of
the later update for the written macro takes the merged word of the earlier
update at R+1 instead of the SRAM output. No other pair of updates overlaps,
since an update that read at R−3 or before has written by R−1. The pair counts
are taken from the merged row. The flags of a record therefore include its
update and all updates that arrived before it.

Record offset
~~~~~~~~~~~~~

An update that reads at P+1 has its flags at P+4, and one that reads at P+2
has them at P+5. All records must leave at the same offset. Beat 2 therefore
leaves at P+6, the first edge that suits both cases, and beat 1 one edge
before it at P+5. The lane waits in a record register from the write edge, and
the flag register holds its value until the output register takes it at P+6,
because the next update's flags arrive at P+6 at the earliest. Because the
north band does not send a slice beats on adjacent edges, two records captured
at P and at P+2 or later hold the output register at P+5 and P+6 and at P+7
and P+8, and they do not overlap. A clear beat counts from the slot that it
takes, as if it had been captured there.

Latency
~~~~~~~

Because each station is a plain register and no bus stalls, the latency is
the number of registers on the path. The stations of each slice stand beside
its row (section Stations), which gives all slices the same number.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - beat and its record
   * - E0
     - accepted at the north edge, north band port register
   * - E1
     - input station
   * - E2
     - slice port register (P)
   * - E3 to E7
     - read, bank, write and reduce, as above, with R at E3 or E4
   * - E7, E8
     - slice output register, record beats 1 and 2
   * - E8, E9
     - output station, beats 1 and 2
   * - E9, E10
     - south band, the record FIFO falls through into the ``rec_data``
       register
   * - E10, E11
     - beats 1 and 2 accepted at the south edge while ``rec_ready`` is high

The second record beat is therefore accepted at E11. That is the latency
given in the Trapani-RTD interface document, section Record bus and latency,
and it leaves one cycle to the bound of 12. The spare cycle is kept for a
second station on the longest hop, should the bus plan need one. Such a
station would be added on that hop for all slices alike to keep the latency
equal. It would lengthen the credit loop below by one edge, which then needs a
ninth granted credit and a thirteenth FIFO record.

Record credits
--------------

The south band holds a record FIFO for each slice, and the north band may
accept a beat only with a credit for a free record in it. Credits count records
of two beats. The slice keeps the count of free records (``free_records``), so
that it can hold some back for aging clears.

The second beat of a record is accepted at edge A. The credit register of the
south band goes high at A, the output station registers it at A+1 and drives
``out_credit``, and the grant register of the slice samples it at A+2, with no
port register in between. At that edge the slice adds the returned record to
``free_records`` and grants one credit if more than four records are free
before the grant. The grant passes the input station at A+3 and reaches the
credit counter of the north band at A+4, and ``cell_ready``, registered from
the same counter, is high in the cycle after. Taking A as E11 of the beat that
used the credit, one credit goes round this loop:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - credit
   * - E0
     - used by an accepted beat
   * - E11
     - its record's second beat accepted, south band credit register set
   * - E12
     - output station, ``out_credit``
   * - E13
     - slice grant register, ``in_credit``
   * - E14
     - input station
   * - E15
     - north band credit counter and ``cell_ready`` register
   * - E16
     - next beat accepted on this credit

A credit therefore carries one beat every 16 edges. At one beat every two
edges the slice needs 16 / 2 = 8 granted credits to stay busy. Four more
records are held back for an aging clear sequence, which makes four records
and must be able to finish with ``rec_ready`` low (section Holes). The FIFO
together with the ``rec_data`` register therefore holds 8 + 4 = 12 records,
or 24 beats, for each slice.

The Trapani-RTD architecture, section Spine, estimated about 11 beats from the
forward latency alone. The credit also spends five edges on its way back, and
the clear reserve adds four records, which together give 24 beats.

After a core reset (section Resets) both ends start again from the counts
above. Once the table clear has ended, ``free_records`` is 12 and the slice
grants eight credits in eight cycles.

Spine
-----

North band
~~~~~~~~~~

The north band holds the port registers of the eight cell buses, one credit
counter, one aging timer and one hole control for each slice, the link-state
registers and mask, the configuration registers and the AHB-Lite slave. It
raises ``cell_ready[k]`` from a register, under the rules of the Trapani-RTD
interface document, section Cell bus.

Link state is masked with the link enables at the pins and registered, and
reaches each slice through its input station as ``link_usable``. Each
threshold is registered in the north band and travels the same way. A change
of link state or configuration therefore reaches all slices on the same edge.

Beats whose link field is out of range are dropped in the north band, as the
interface document gives in section Beats and records.

Stations
~~~~~~~~

Each slice has one input station and one output station in the spine beside
its pins, and the Trapani-RTD bus plan gives the buses that pass through them.
The stations register these signals:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - station
     - on the way down
     - on the way up
   * - input
     - ``in_valid``, ``in_data``, ``link_usable``, ``threshold``,
       ``aging_tick``, ``core_rst_n``
     - ``in_credit``, ``in_pause``, ``in_entry``
   * - output
     - ``out_valid``, ``out_data``
     - ``out_credit``

Stations have no enables and no reset.

South band
~~~~~~~~~~

The south band holds, for each slice, the record FIFO, the ``rec_data``
register and the credit register. A record beat from the output station falls
through an empty FIFO into the ``rec_data`` register at the next edge, and
waits in the FIFO while ``rec_ready`` is low. The depth derived in section
Record credits keeps the FIFO from overflowing.

Register handshake
~~~~~~~~~~~~~~~~~~

The AHB-Lite slave sits at the west end of the north band in the ``hclk``
domain, and the registers themselves are in the ``core_clk`` domain. An access
crosses by a four-phase handshake. The slave loads the address, write data and
direction into holding registers and then raises its request. The core side
serves the access, holds any read data, and raises its acknowledge. The slave
completes the transfer when the synchronized acknowledge arrives, and drops
its request. The request and acknowledge each cross through a two-stage
``rtd_sync``.

Because the holding registers have no reset and change only when a new access
is loaded, a reset of either side cannot change what the other side is
sampling. Each side starts a transfer only from the idle phase it sees. The
slave raises a new request only while its synchronized acknowledge is low,
and the core side acts only on a request edge that it has seen since its
reset ended. After its reset the slave also waits a few cycles before its
first request, so that an acknowledge to a request cut short by the reset has
arrived and been seen first. Because the wait is counted in ``hclk`` cycles,
it covers that acknowledge only within the clock ratio that the Trapani-RTD
integration notes give for an AHB reset (section Resets). A reset of either
side can therefore cut a transfer short, but within that ratio it cannot pair
an old acknowledge with a new request.

Counter clear
~~~~~~~~~~~~~

Release 1.1 lets software clear a counter while traffic runs (Trapani-RTD
interface, section Counter clear) and adds the REVISION register. It is made
as an ECO on the routed top of release 1.0 (section Status), and no
flop, port or clock is added.

The slave's decode accepts writes to the counter addresses and maps 0x008, so
that these accesses pass the handshake like any other. The register block
decodes one clear strobe per counter from the served write, at the edge at
which a configuration write takes effect, and adds REVISION to its read
multiplexer. A counter's clock gate opens on its event or its clear, and the
clear gates its next value as the interface gives it. The incrementer, the
clock gate and the gate copies of the tree are those of release 1.0. Only the
driver of the gate's enable and the gating of the counter's next value
change. A clear and a core reset on the same edge give 0, since the reset
comes first.

Aging
-----

Each slice keeps a two-bit refresh-miss counter and a pending bit for each
link and 256-destination block, ``LINKS`` x 16 entries (384 at 24 links), and
applies the aging rules of the Trapani-RTD interface document, section Aging.
Beats and ticks act on the counters one edge after the port register of the
slice captures them.

The ticks come from the north band, which keeps one period timer for each
slice, and a period of zero holds all timers at zero. The tick takes the same
path as a beat, through the north band register, the input station and the
port register of the slice.

A block expires on the third tick after its last beat, which is between two
and three aging periods of counted time. A link that refreshes each block at
least once in two periods is therefore not cleared, and one that is silent
for three periods always is. With 24 bits in AGING_PERIOD, the longest period
is 2^24 − 1 cycles, or 15.8 ms.

A log-depth priority encoder (``rtd_prio_enc``) registers the lowest pending
entry, by the index link x 16 + block. Each of the four clear beats of an entry
takes an update slot, and one expired block therefore costs four slots.

During a long stall on the record side the north band soon uses up its
credits for the slice. The timer then stops, and the stall ages nothing.

Holes
~~~~~

A hole, as seen at the ports, is specified in the Trapani-RTD interface
document, section Holes. Inside the block it takes these steps:

#. The slice raises ``in_pause`` for one cycle when an entry is pending, four
   record slots are free for the clears, and no hole is outstanding. With the
   pulse it latches the lowest pending entry that the encoder holds, the
   candidate, and drives it on ``in_entry`` until its next request. A hole is
   outstanding from that pulse until the slice commits on the marker, one edge
   after it captures the marker, or until the candidate's pending bit clears
   before the marker. Ending it when the marker is captured would let the
   still-set pending bit raise a second, useless hole.
#. ``in_pause`` and ``in_entry`` pass the input station to the north band,
   which places the marker in its port register in the first slot that the
   interface allows. Its hole control registers the request first. With no
   beat in the way, the marker therefore enters the port register two edges
   after the station has passed the request on.
#. A beat of the candidate's link and block that the north band accepts
   before the marker would refresh the entry, and the marker would then find
   nothing to clear. The north band therefore withdraws the request when its
   port register holds such a beat, or when one of the five port register
   cycles before the request arrived held one. Those five cover the beats that
   the pending bits had not yet seen when the slice latched the candidate. A
   withdrawn request places no marker and leaves ``cell_ready`` to the Cell bus
   rules. The same beat clears the candidate's pending bit in the slice, which
   ends its hole there too, and the slice asks again for whatever is still
   pending.
#. The marker reaches the port register of the slice at P_m like a beat. At
   the next edge the slice commits the candidate, which is still pending
   because no beat of it came before the marker, and the sequence takes four
   from ``free_records``. Every marker therefore carries four clears, and a
   refresh that races a hole costs no update slot.

A tick registered in the north band at edge t acts on the counters at t+3,
in the same way as a beat accepted at t. A block that expires with it is
registered by the encoder at t+4, ``in_pause`` rises at t+5 and the station
passes it at t+6. With no other entry pending and no beat in the way, the
marker is in the port register of the north band at t+8. A beat of that
block accepted from t+1 until the marker withdraws the request. One accepted
at t or earlier acts no later than the tick, so the block does not expire.

The two-edge gap before the marker keeps the record of the first clear apart
from the record of the previous beat, and the eight edges after it make room
for the four clears at one every two edges. For example, under full load with
beats accepted at edges 0, 2 and 4 and a hole requested meanwhile, the marker
takes the next beat's slot:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - north band slot (E0)
     - update
     - second record beat accepted
   * - 0, 2, 4
     - beats
     - 11, 13, 15
   * - 6 (marker), 8, 10, 12
     - clears of groups 4b to 4b+3
     - 17, 19, 21, 23
   * - 14
     - next beat
     - 25

The four reserved records are not granted, and a hole is requested only while
they are free (step 1). The clears can therefore always run, even with
``rec_ready`` low and all granted credits in use, and they do not wait for
credits parked in the north band. After a sequence the slice grants no new
credit until its four records have come back.

Resets
------

``core_rst_n`` and ``hresetn`` each pass an ``rtd_reset_sync`` at the west
end of the north band. Its chain of flops is cleared at once by the pin, and
a plain register takes the last of them. The chain of ``core_rst_n`` has three
flops and that of ``hresetn`` two, so a pulse of any length lasts at least three
and two edges at the output register. All other logic uses synchronous resets,
because ASAP7's scan flops have no asynchronous reset.

The chain's clear falls at any time after the pin, and a register far from it
could take the fall an edge apart from a near one. The output register is
therefore the only register that the chain reaches. The AHB slave's request is
the one exception, described below. The check of reset loads holds the
synthesized and final netlists to this.

The core reset's output register feeds the input station and one slice port
register before the reset reaches the logic of the slice. The core logic of
the spine takes it through a local pipeline of the same two registers. All
core flops therefore enter and leave reset on the same edge, two edges after
the output register takes the pin's fall.

The AHB slave's registers take the reset from its output register directly.
The slave's request also drops while the chain is cleared, because an
``hclk`` that starts during a reset gives one edge from the power-up state
before the output register is cleared. A request dropped an edge early is a
request cut short by the reset, which the handshake already allows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core reset alone
     - The spine's core side and all slices are reset. All beats, records and
       credits in flight are discarded, including the second beat of a record
       whose first beat was accepted. The configuration registers and
       counters take their reset values. When the reset ends, each slice
       writes zeros to all 64 words of all its SRAMs in parallel (64 cycles)
       and only then grants credits. ``cell_ready`` and ``rec_valid`` are low
       from the edge at which the core logic enters reset until the clear has
       ended and credits have arrived. No slice raises ``in_pause`` or
       ``out_valid`` in that time. As a result, no port accepts a transfer.
       The spine's core side counts the same 64 cycles and answers AHB
       accesses with ERROR until they end.
   * - AHB reset alone
     - Only the slave and its side of the handshake are reset. The
       configuration keeps its values and traffic continues. An access whose
       address phase falls in the first cycles after ``hresetn`` rises, while
       the slave's synchronized reset is still low, is captured and held with
       ``hreadyout`` low until it is served or answered with ERROR. It is never
       lost with OKAY.
   * - both
     - Each behaves as above. An access captured while both are in reset is
       answered once the slave's reset has ended, with ERROR while the core
       side is still in reset or clearing its table.

Registers behind a clock gate are reset like all others (section Clock
gating).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 0.941 ns
     - 10 ns
     - the spine's core logic, all stations and all slices
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - the AHB-Lite slave and its side of the handshake

The required 1.0625 GHz is a period of 0.9412 ns. We use 0.941 ns
(1.0627 GHz), just above the required rate. The two clocks are asynchronous in
both modes. In the shift mode ``scan_en`` is 1. Because no chain crosses a
clock domain (section Scan), no shift path runs between the clocks.

Clock tree
~~~~~~~~~~

The ``core_clk`` pin is on the west edge at mid-height, beside the plain
channel between rows 1 and 2. A trunk runs from it to the center of the spine
and then north and south along the spine, and taps it at each row for the two
slice clock pins (at the middle of their spine edges) and the stations of that
row. The slices hang on the tap of their row, behind a short chain of delay
buffers. Clock tree synthesis sizes each chain from the timing view of the
slice, so that its registers come 6 ps ahead of the mean arrival at its own
station registers, those across the hop from its ports, in the placement
estimate. Once routed and extracted, flat timing reads each slice 2 to 14 ps
later against its stations than that estimate (run record 028).

Before the tree is built, each clock gate of the top whose registers spread
wider than 40 um is split into copies, one at the middle of each group of its
registers. The tree then reaches each copy about as late as a register, and the
enable of a gate keeps the cycle that the port budgets leave it. The beat
gates of the north ports take their enable from the cell ports (run record
023). After routing, the ECO brings the clocks of the port registers toward
their mean, by sizing the buffers and gates of the tree and by delay buffers
in front of early branches (run record 019).

Inside a slice the tree runs from the clock pin to the band, the banks and the
pair channels. The SRAM clock pins are tapped about 40 ps ahead of their bank
registers. That meets the SRAMs' 50 ps input hold by skew, with no delay cells
on the 256-bit write buses, and gives the read path 40 ps more. The paths into
the SRAMs lose the same 40 ps, and the budgets below allow for it. Once the
tree is built, a port register whose clock comes more than 12 ps from the mean
of the slice's port registers moves to the leaf net of the nearest port
register within 5 ps of that mean, so that the slice's side of each hop stays
within the hop's spread. The tree builder balances gated and free branches
only coarsely, and without this step it left one port register 64 ps after
the others at SS (run record 028).

``hclk`` enters beside the AHB pins at the north end of the west edge and
clocks only the slave at the west end of the north band.

Clock gating
~~~~~~~~~~~~

Wide registers that load on a shared enable are clock-gated through
``rtd_clock_gate``. Among them are the bank registers, the pair counts and
flags, the record register, the aging counters of each link, each record FIFO
entry, the configuration registers and the counters. Because a synchronous
reset needs clock edges, the gate opens while its domain is in reset as well
as on its enable (section Resets). Registers behind a gate are therefore reset
like all others. The SE pin of the gate is tied to ``scan_en`` so that all
flops shift.

Timing exceptions
~~~~~~~~~~~~~~~~~

All exceptions are listed here with their reasons. There are no multicycle
paths.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - paths
     - exception and reason
   * - handshake crossings, ``hclk`` to ``core_clk`` and back
     - ``set_max_delay`` of 0.941 ns, without clock latency, and no hold
       check. Held address, data and read data, and the request and
       acknowledge, then settle within one core period, while the receiving
       side looks at the data only two synchronizer stages after the request
       or acknowledge.
   * - ``core_rst_n``, ``hresetn`` to their synchronizers
     - ``set_max_delay`` of one period of their own clock, without clock
       latency, and no hold check. The pins are asynchronous, and the chain
       retimes the release.
   * - ``scan_en``
     - case analysis, 0 in func and 1 in shift. Its change between shift and
       capture is not timed, because the tester leaves at least one shift
       period after it.
   * - ``scan_in``, ``scan_out`` in func
     - 30% of the chain's clock period as input and output delay (section
       Top ports), as a slice hop gets. A false path would leave the first flop of each chain without a
       constrained endpoint.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, and power is
estimated at TT. Setup uncertainty is 28 ps and hold uncertainty 8 ps on both
clocks in both modes. Cells and nets are derated by 5% early and late, and
cells that have only a typical view, the SRAMs among them, by 10%. At most 25%
of the cells of each level are SLVT.

Port budgets are given as the delay outside the level. They count from the
mean clock arrival at the level's port registers, since the neighbours share
the same clock, and the minimum outside delay is 0. Each port of both levels
is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. Because the
budgets count from the mean, the clock must reach each port register within 5%
of the period of that mean (47.05 ps for ``core_clk``).

SRAM access
~~~~~~~~~~~

The SRAM's only timing view is typical (0.7 V, 25 C), with a 218 ps access and
a 50 ps setup and hold. We design with an SS estimate. The PDK's cells are
about 1.43 times slower at SS than at TT, and with 5% added the access is
218 x 1.43 x 1.05 = 327 ps, about 330 ps. This figure, and all figures that
rest on the SRAM view, are estimates.

Static timing sees 218 x 1.1 = 240 ps, which is about 90 ps short. Each SRAM
read path must therefore show at least 90 ps of slack in static timing.
Likewise the setup at SS is about 50 x 1.43 x 1.05 = 75 ps against the 55 ps
that static timing uses. Paths into the SRAMs (address, write data, enables)
therefore keep at least 20 ps of slack.

Top ports
~~~~~~~~~

The top's functional budgets come from the requirements.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - func, outside
     - shift, outside
   * - ``cell_valid``, ``cell_data`` in, ``cell_ready`` out
     - 470 ps
     - 3.0 ns
   * - ``link_state``
     - 420 ps
     - 3.0 ns
   * - ``rec_ready`` in, ``rec_valid``, ``rec_data`` out
     - 380 ps
     - 3.0 ns
   * - AHB-Lite, every port but ``hclk``
     - 800 ps
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` of the ``core_clk`` chains
     - 282 ps
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` of the ``hclk`` chain
     - 600 ps
     - 3.0 ns
   * - ``scan_en``
     - constant 0
     - constant 1
   * - ``core_rst_n``, ``hresetn``
     - asynchronous (section Timing exceptions)
     - asynchronous (section Timing exceptions)

Slice ports
~~~~~~~~~~~

Each slice input is driven by a station register in the spine beside the
slice's pins and captured by a port register in the slice's band, and each
output is driven by a slice register and captured by a station register. The
hop is one cycle, 941 − 28 = 913 ps after uncertainty, and we split it between
the levels.

For an input, the outside part holds the station's clock-to-output (about
115 ps at SS for ``SDFHx1_ASAP7_75t_R`` with a 40 ps clock slew and 6 fF, from
the PDK's library tables), a buffered wire between the station and the pin,
and the skew between the station and the slice's port registers. For an
output it holds the same wire and skew and the station's setup (about 45 ps).
We give each side 30% of the period, 282 ps. That leaves the slice 631 ps
between its pins and its registers, which stand in the band beside the pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - slice ports
     - func, outside
     - shift, outside
   * - ``in_valid``, ``in_data``, ``out_credit``, ``link_usable``,
       ``threshold``, ``aging_tick``, ``core_rst_n`` in
     - 282 ps
     - 5.0 ns
   * - ``in_credit``, ``in_pause``, ``in_entry``, ``out_valid``, ``out_data``
       out
     - 282 ps
     - 5.0 ns
   * - ``scan_in``, ``scan_out``
     - 282 ps
     - 5.0 ns
   * - ``scan_en``
     - constant 0
     - constant 1

The requirements give no shift budgets, and we set them here. The tester gets
30% of the 10 ns period at the top's pins. The scan ports of a slice are wired
straight to top pins, and the outside part of the slice is therefore the
3.0 ns of the tester plus up to 2.0 ns of wire across the top, 5.0 ns. Because
each chain stays inside one level (section Scan), these pin connections are
the only shift paths that cross a level boundary.

Flat timing of the top with all eight slices, with extracted parasitics of
both levels, must meet the same clocks, uncertainties and derates in both
modes and at the same corners.

Floorplan
---------

Slice
~~~~~

We describe the slice in its frame (R0), in which the pins are on the west
edge. The instances of the east column use it as it is, and those of the west
column are mirrored about the vertical axis (MY), so that the pins of all
slices face the spine.

The six macros stand in three rows of facing pairs in the east part of the
slice. Pair p (macros 2p and 2p+1) is in row p from the north, and the middle
pair channel is therefore in row 1. In each row the odd macro is flush with
the east edge in R0, with its pins facing west, and the even macro is mirrored
(MY) so that its pins face east. Both pin edges then face a shared bank
channel, which holds both bank units and the pair's count logic. The rows are
flush with the north and south edges. The band next to the pins, along the
whole west edge, holds the port registers, the skid register, the issue logic,
aging, the credits and the record output.

The macro is 33.25 by 46.8 um, 1,556.1 um², and the six come to 9,336.6 um².
Utilization is the standard-cell area (taps and buffers included, fill and
decap left out) plus the macro area, over the core area. We derive the outline
from an estimate of the cell area, and the layout derives it again in the same
way from the measured area, at a 1.5:1 aspect. The laid-out figures are from
run record 003 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 24 34 21 21

   * - slice outline
     - derivation
     - estimate
     - laid out
   * - standard-cell area
     - macros at three quarters of the placed area, 9,336.6 / 3
     - 3,112 um² (0.124 um² a cell at 25,000)
     - 3,565 um² at first placement
   * - core area
     - (9,336.6 + 3,112) / 0.53
     - 23,488 um²
     - 24,406 um²
   * - height
     - √(1.5 x 23,488), up to a whole row of 0.27 um
     - 187.92 um (696 rows)
     - 192.24 um (712 rows)
   * - width
     - height / 1.5, up to a whole site of 0.054 um
     - 125.17 um
     - 126.954 um (2,351 sites)
   * - gaps between macro rows
     - (height − 3 x 46.8) / 2
     - 23.76 um
     - 25.92 um
   * - bank channel
     - see below
     - 30.0 um
     - 30 um
   * - band at the pins
     - width − 2 x 33.25 − 30
     - 28.67 um
     - 28.45 um to the macros' keep-out
   * - utilization
     - cells and macros over the core area
     - 52.9%
     - 53.1% (run record 020)

In the layout the macro rows stand a whole number of rows apart, which keeps
all SRAM pins on M4 tracks.

Each macro has its 256 read pins and 256 write pins on consecutive M4 tracks
of its pin edge, the write pins 19.5 um above the read pins. Each bit runs
from its read pin to the bank register and back to its write pin. The half of
the channel beside each macro therefore carries at least 256 vertical wires
over that distance. A 15 um half has 416 M3 and 312 M5 tracks, 364 at a 0.5
adjustment, which leaves room for the lane, address and count wires. A 24 um
channel would give 291 tracks per half and leave almost nothing. The channel
is therefore 30 um, and the bank channel is the first thing judged at global
route.

The three bank channels form one column, free of macros from north to south.
Each pair channel counts its eight lanes, the north and south pair counts run
to the middle channel, and only the 64 flags run west to the band. The
address, the write lane and control run east through the gaps. Because the
macros block M1 to M4, the gaps are the only horizontal paths through the
slice. The farthest macro is about one slice width from the pins, and its
read path stays inside its channel.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - macros
     - row
     - x (R0)
     - y
     - orientation
   * - 0, 1
     - 0 (north)
     - 28.67, 91.92
     - 141.12
     - MY, R0
   * - 2, 3
     - 1
     - 28.67, 91.92
     - 70.56
     - MY, R0
   * - 4, 5
     - 2 (south)
     - 28.67, 91.92
     - 0
     - MY, R0

Positions are the lower left corners at the estimated outline, and follow the
outline when it is derived again. Each macro has a 2 um keep-out on each edge
that faces standard cells and none on an edge flush with the slice's boundary.
Each strip of rows beside a macro (band, channel and gaps) is at least 14 um
wide, so that its rows get well taps.

All slice pins are on M4 on the spine-facing edge. The beat, link-state,
configuration and credit pins are in the north half, the record pins in the
south half, and the clock pin at the middle, where the spine's tap meets it.

Top
~~~

From north to south the top has a full-width north band, four rows of slice
pairs with plain channels between the rows, and a full-width south band. The
spine runs down the middle between the slice columns, and the stations of each
row sit in it beside the slice pins of that row. Row r holds ``u_slice_r`` in
the west column (MY) and ``u_slice_{r+4}`` in the east column (R0).

The worst horizontal cut through the spine is just above the first row's
stations, where all downward buses still run together.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - signals at the worst cut
     - bits
   * - eight input buses, ``in_valid`` and ``in_data``
     - 8 x 77 = 616
   * - link state, ``link_usable``
     - 8 x 24 = 192
   * - thresholds
     - 8 x 5 = 40
   * - aging ticks
     - 8
   * - ``in_credit``, ``in_pause`` and ``in_entry``, upward
     - 8 x 11 = 88
   * - core reset, one for each slice
     - 8
   * - total
     - 952 (1,024 at ``LINKS`` = 32)

The buses run on M5 and M7, whose pitches are 0.048 and 0.064 um. At a 0.5
adjustment they give 10.4 + 7.8 = 18.2 tracks per micron, and the cut
therefore needs at least 952 / 18.2 = 52 um. We make the spine 60 um wide,
1,094 tracks, so that the cut uses 87% of them (94% at ``LINKS`` = 32) and the
rest serves the M5 power straps and the stations' pin access. The spine is
sized before any bus is routed over a slice.

The laid-out figures in the table are those of run records 012 to 015.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - top outline
     - derivation
     - estimate
     - laid out
   * - spine
     - the worst cut, above
     - 60 um
     - 60.05 um
   * - width
     - 2 x 125.17 + 60
     - 310.3 um
     - 313.956 um
   * - north band
     - see below
     - 25 um
     - 25.92 um
   * - plain channels between rows
     - three, no cells
     - 10 um each
     - 2.16 um each
   * - south band
     - record FIFOs, see below
     - 41 um
     - 45.36 um
   * - height
     - 25 + 4 x 187.92 + 3 x 10 + 41
     - 847.7 um
     - 846.72 um
   * - aspect
     - height / width
     - 2.73:1
     - 2.70:1

The 10 um channels are an upper bound, and the layout places the slices
closer. The south band grew to the area that the measured FIFOs needed.

The flops of the north band (section Size estimate), the AHB slave and its
registers among them, fill about a quarter of its area with their logic. Its
height is set by its wiring rather than its cells. About 440 bits arrive from
the pins on each side of the spine, and 25 um of M4 and M6 gives 456 tracks at
a 0.5 adjustment, which is too tight once the wiring of the band itself is
added. Because the slices leave M6 and M7 free, the buses from the outer pins
run over the slices of the top row on M6 and M7 instead of widening the band.

The south band holds the eight record FIFOs of section Record credits. Their
flops (section Size estimate) take 5,319 um² as ``SDFHx1_ASAP7_75t_R``. With
read multiplexers and write enables estimated at a quarter of that again,
6,650 um² at 53% across 310.3 um needs a band of 41 um. The height of the band
is set again from the first synthesis of the top.

The longest hops are from the north band to the stations of the fourth row and
from the stations of the first row to the south band, each about 700 um along
the spine plus up to 150 um across a band, in one cycle. The Trapani-RTD bus
plan gives each spine bus its stations, layer pair, repeater spacing and any
feedthroughs.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - pins
     - place
   * - cell buses, link state
     - north edge, spread over the whole edge
   * - records
     - south edge, spread over the whole edge
   * - AHB-Lite, ``hclk``, ``hresetn``, ``core_rst_n``
     - north end of the west edge, beside the AHB slave
   * - ``core_clk``, ``scan_en``
     - west edge, mid-height
   * - scan pins of the chains of slice k
     - west edge, at the height of the row of slice k
   * - scan pins of the chains of the spine
     - west edge, near the bands

The north and south pins are on M5 and M7, and the west edge pins on M4 and
M6.

Power
-----

Static IR drop is at most 3% of the supply on each rail, shared as 0.5% inside
a slice and 2.5% in the top, because the drops of the two levels add. Each
SRAM counts at 5 mW, 30 mW per slice and 240 mW in all, and the cells count
with the workload's activity. Supply wiring stays at or below M5 in the slice
and M9 in the top.

A slice has M1 and M2 follow-pin rails and vertical M5 straps over its whole
area, 0.12 um wide at a 5.4 um pitch for each rail. Over the macros the straps
also tie the SRAMs' M4 power pins. The M5 straps are the slice's power pins.

The top has its own rails and M5 straps in the bands and the spine. Its
horizontal M6 straps cross the whole outline and take vias down to each slice
strap that they cross. Vertical M7, horizontal M8 and vertical M9 straps stand
above them. The straps are:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - layer
     - width of each rail's strap
     - pitch of a VDD and VSS pair
     - where
   * - M6
     - 0.288 um
     - 5.4 um, 1.8 um over the slices of rows 1 and 2
     - whole outline
   * - M7
     - 0.544 um
     - 10.8 um, 3.6 um over the slices of rows 1 and 2
     - whole outline
   * - M8
     - 2 um
     - 6.25 um
     - whole outline
   * - M9
     - 2 um
     - 6.25 um
     - whole outline

The top routes about ten nets on M6 and M7 over each slice of rows 1 and 2,
and 70 to 130 over the slices of rows 0 and 3, where the bands' wires climb
over them. M6 and M7 are therefore three times as dense over the inner rows
only.

The grid is fed at bump landing points on M9, 50 um apart for each rail, each
a 16 um pad that feeds the M9 under it. The grid is not fed along all its
straps, which keeps the computed drop realistic. With 1.6 um M8 and M9 straps
at a 12.5 um pitch, half of the top's drop was lost between the bumps and the
slices, 10 to 15 mV (run record 018), which set the widths above.

Routing layers
--------------

Slices route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry only
power. Inside a slice the reduction runs vertically on M3 and M5 in the
channel column, and the gaps carry the horizontal wires on M2 and M4. In the
top the spine's buses take the layer pairs of the Trapani-RTD bus plan, and
wires cross over slices on M6 and M7 only.

Scan
----

Scan is full scan with SDFH flops. Each chain holds the flops of one clock
domain and of one level, holds at most 2,500 flops, and does not end on
the first stage of a synchronizer. The two reset synchronizers keep their
asynchronous clear and stay out of the chains, and so do the spare flops
(section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - chains
     - flops
     - flops per chain, estimate
   * - 0 to 15
     - slice k on chains 2k and 2k+1
     - about 2,150
   * - 16 to 23
     - the spine's ``core_clk`` flops
     - about 2,340
   * - 24
     - the spine's ``hclk`` flops
     - a few hundred

The estimates per chain divide the flop counts of section Size estimate, and
the Trapani-RTD integration notes, section Scan, give the chains as laid out. The
scan flops are swapped in after the floorplan and the chains stitched by
location after global placement. The SRAMs' ``ce_in`` and ``we_in`` are held
off while ``scan_en`` is 1, which keeps the table unchanged during a shift. A
functional reset must follow any shift.

Spare cells
-----------

Both levels hold spare cells, so that a later fix can be made in metal only.
A spare stage adds them to each level's final database, with every cell of
that database locked and only the tie nets routed anew. Release 1.2 added them
as an ECO on the released databases, and release 1.3 adds them to its new
layout in the same way. Every spare input is tied low and no spare output is
connected, so the spares change no function.

Clusters
~~~~~~~~

The spares come in clusters, each with one cell of each kind in the table
below. The mix covers what a small fix needs and what release 1.1's ECO used
(AND2 to AND5, NOR2 and NOR3, OR2, NAND2, AO21 and INV). A complex gate with
some inputs left on the tie acts as a smaller gate, which lets one cluster
build the wider functions. AO21 with B low, OA21 with A2 low and AO22 with B1
and B2 low are each an AND2, so the AND2, AO21, OA21 and AO22 of one cluster
in a chain make an AND5. The OR2 into the NOR2 makes a NOR3. All spares are
RVT, which adds nothing to the SLVT share and keeps their leakage low, at
drive x1 or x2 but for one BUFx4 kept for a repeater on a long wire.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 48

   * - kind
     - cell
     - inputs on the tie
     - use in a fix
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - none, it drives the tie net
     - holds every input of the cluster low
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 1
     - inversion, and the select of ``ao22`` as a multiplexer
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - buffer, hold delay
   * - ``rbuf``
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - repeater on a long wire
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - NAND2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - NOR2, NOR3 behind ``or2``, or an inverter with one input low
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 2
     - AND2, and up to AND5 with ``ao21``, ``oa21`` and ``ao22``
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 2
     - OR2
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - 3
     - AO21, or AND2 with B low
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_R``
     - 3
     - OA21, or AND2 with A2 low
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 2
     - compare and parity, XNOR2 with ``inv``
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 4
     - two-input multiplexer with ``inv`` on the select, or AND2
   * - ``dff0``, ``dff1``
     - ``SDFHx1_ASAP7_75t_R``, the levels' scan flop
     - 4 each (CLK, D, SE, SI)
     - a register bit or a pipeline stage
   * - cluster
     - 14 cells, 1.84 um²
     - 31
     -

The tie cell holds every input of its cluster low, the flops' clock, data and
scan pins included, so that no spare switches and no input floats. The flops'
QN and all other outputs are left open, and the spare flops are on no chain
and no clock net. The tie pins of a cluster load its tie net with about
19.8 fF at SS, the sum of their input capacitances in the SS Liberty. The
kit's Liberty gives ``TIELOx1_ASAP7_75t_R`` no ``max_capacitance``, so no
limit applies to that load, and one tie cell serves a whole cluster. A tie net never switches,
so its load costs neither power nor timing.

The names say what a cell is:

* ``spare_c<N>_<kind>`` for a spare, with the kind of the table
  (``spare_c4_nor2``)
* ``spare_c<N>_tie`` for the cluster's tie cell
* ``spare_c<N>_lo`` for its tie net

Clusters are numbered from ``c0`` along the lattice below, south to north and
west to east, with the clusters that the reach adds after them.

Placement and reach
~~~~~~~~~~~~~~~~~~~

Every standard cell of a level must have a whole cluster within 30 um. The
reach of a cell is the Manhattan distance from its centre to the centre of
the farthest cell of its nearest cluster, where the nearest cluster is the
one for which that distance is least. Fill, taps and the spares themselves
are not served. The bound keeps the detour of a fix short. An INV and a NOR2
in series, at a cluster 30 um away, add up to about 60 ps at SS (estimate).

Clusters are placed on a lattice of points (26i, 26j) um with i + j even.
This is a square lattice turned by 45 degrees, and the Manhattan discs of
radius 26 um around its points tile the plane, so every place lies within
26 um of a point. Once legalized, the cells of a cluster spread about 2 um
from where they were put, which leaves a reach of about 28 um under the bound
of 30 um. A pitch of 28 um would leave nothing for the spread, and a smaller
pitch adds clusters roughly as the inverse square of the pitch.

A point whose disc holds no standard cell gets no cluster. A served point's
cluster goes to the standard cell nearest to the point, so that it lands in
the rows. Where that cell lies more than a few microns from the point, as for
a point over a macro or past the edge of a band, the reach can exceed 30 um.
The stage therefore measures the reach after legalization, with every
released cell locked, the fill out and the taps kept, and gives each cell
still beyond 30 um a cluster of its own. It then drops each cluster whose
served cells all have another cluster within 30 um, those that serve the
fewest cells first, and numbers the rest again. The project's own checks
measure the reach once more on each level's final layout
(``scripts/spare_reach.py``), and they fail on any cell beyond 30 um.

Counts
~~~~~~

A disc of the lattice covers 2 x 26² = 1,352 um². The rows of both levels are
strips not much wider than a disc (the slice's band, bank channels and gaps,
and the top's bands and spine), and a strip meets about twice as many discs
as its area would fill. The clusters therefore follow from how the rows lie
on the lattice rather than from their area. The table gives both, with the
rest of the figures as each level's spare stage reported them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - ``rtd_slice``
     - ``rtd_top``
   * - rows served
     - band, bank channels and gaps beside the six macros
     - north band, south band and spine (the slices' area has no rows)
   * - area of those rows, from the layout
     - about 13,600 um²
     - about 66,000 um²
   * - discs that area would fill
     - 10
     - 49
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
     - 3, then 3
     - 1, then 25
   * - clusters
     - 19
     - 83
   * - spare cells
     - 266
     - 1,162
   * - spare cell area
     - 34.90 um²
     - 152.48 um²
   * - spares against the cells served
     - 1.1%
     - 1.8%
   * - reach as built
     - 29.35 um
     - 29.94 um
   * - utilization with spares (without)
     - 53.21% (53.07%)
     - 78.01% (77.95%)

Utilization counts the spares, because they take rows like any other cell,
and the slice's figure still rounds to the 53% of section Floorplan. In the
top the slices count as macros. Elsewhere the spares are counted apart. The
size figures (cells synthesized and placed, section Size estimate) and the
SLVT share (section Timing budgets) name the design's own cells, and the
checks give the spare count beside them.

The spare flops are the only scan flops on no chain. The scan shift check
lists every ``spare_*`` flop apart, and it fails unless the flop's CLK, D, SE
and SI are on its cluster's tie net and that net is driven by the cluster's
tie cell. Any other scan flop on no chain still fails the check.

How they are added
~~~~~~~~~~~~~~~~~~

A stage for each level reads the released database, takes the fill out,
places the clusters as above with every released cell locked, routes the tie
nets incrementally and fills again. No released cell is moved, resized or
removed. The slice's views are written again from the slice with spares, and
the top's stage reads them.

The router also moves neighbouring wires to reach the tie pins, which changes
coupling. In release 1.1 such moves shifted a hold end by 0.7 ps. Each level
is therefore repaired for hold on sign-off's parasitics of the edited
database, with the spares held, and the repair may only add buffers in front
of released pins. Hold must keep at least 1 ps at FF at each level and in flat
timing, more than that shift.

Metal-only change
~~~~~~~~~~~~~~~~~

A fix made with spares changes only wires and vias. It takes these steps:

#. Take the cells from the cluster nearest the fix. The spare inventory of the
   hand-off gives the place of every spare.
#. Write the change as a list of reconnections, one to a line. ``net NAME``
   makes a new net, and ``connect INSTANCE PIN NET`` moves a pin onto a net.
   A spare's inputs move from its tie net to the nets of the fix, its output
   goes onto a new net, and each load pin moves from its old net onto that
   one. Inputs that the fix does not use stay on the tie.
#. The stage (``flow/lib/spare_trial.tcl``) moves the pins, destroys the
   wires of every touched net (the old net of each moved pin and each net
   named in the list) and routes only those nets again. No cell is placed,
   moved or removed, and the fill stays, so the base layers are unchanged.
#. Sign-off holds the base layers and every cell against the database with
   spares, and checks equivalence with the fix's RTL, the routing and the
   timing.

A fix that clocks a spare flop leaves that flop on no chain, and the scan
check must then be told of it, because the check expects every spare flop's
inputs on the tie.

Release 1.2 proved these steps on a scratch copy of each level's database,
which was not released (run record 027). One cluster's INV and NOR2 go in series into a net,
with the NOR2's other input left on the tie, so the load sees
NOR2(¬x, 0) = x and the function is unchanged. The net is on a path with at
least 200 ps of setup slack at SS, and the delay that the two cells and the
detour add is computed beforehand from the SS Liberty and the layout
(``scripts/trial_delay.py``). For a net ``x`` that drives the D pin of a
register ``u_reg``, with cluster ``c4`` nearest, the list reads:

.. code-block:: text

   net trial_c4_inv_y
   net trial_c4_nor2_y
   connect spare_c4_inv A x
   connect spare_c4_inv Y trial_c4_inv_y
   connect spare_c4_nor2 B trial_c4_inv_y
   connect spare_c4_nor2 Y trial_c4_nor2_y
   connect u_reg D trial_c4_nor2_y

The trial passes when sign-off's frozen, equivalence, routing and slack
checks pass on it. Run record 027 gives the computed and the measured delay.

Size estimate
-------------

These counts come from the register widths above and are estimates until the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - part
     - flops
     - note
   * - slice banks, 6 x 256
     - 1,536
     - bank registers
   * - slice pair counts and flags
     - 832
     - 3 x 64 x 4 and 64
   * - slice aging, 384 x 3
     - 1,152
     - counters and pending bits
   * - slice band, other
     - about 800
     - ports, skid, pipeline control, record register, credits
   * - south band FIFOs
     - 14,592
     - 24 beats x 76 x 8
   * - north band
     - about 2,600
     - ports, credits, timers, link state, registers, counters
   * - stations
     - about 1,500
     - 8 x about 190

The slice comes to about 4,300 flops, in line with the planned 25,000 cells.
The spine comes to about 18,700 flops and, with the FIFOs' read multiplexers,
about twice its planned 15,000 cells. Most of that is the 24-beat record FIFO.

The first synthesis of the slice at every allowed ``LINKS`` value (run record
001) did not separate 24 from 28, because their order changed twice with the
port budgets and the last RTL edits. The 25,000 cells of the requirements are
counted as placed (215,000 = 8 x 25,000 + 15,000), and we therefore compare
the placed counts below, which put 24 nearer. We keep 24, which also keeps six
SRAMs in three facing pairs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LINKS``
     - synthesized, committed RTL (run record 001)
     - synthesized, one RTL revision earlier (run record 001)
     - placed standard cells without taps
   * - 24
     - 21,714
     - 23,156
     - 24,154 (run record 003)
   * - 28
     - 27,237
     - 27,382
     - about 30,300, expected

Model check
-----------

The message protocol between the spine and one slice (beats, markers, credits,
holes and records) and the slice's update pipeline are model-checked with
``make model``, cycle by cycle as above. The models check these properties:

* Record slots are conserved.
* The north band never holds the clear reserve.
* Records leave in update order.
* No FIFO overflows.
* No beat falls in a hole or collides with a clear.
* A pending entry is committed, and an offered beat accepted, within a
  bounded time while ``rec_ready`` is high.
* No update slot is lost under sustained load.

Both models pass, and each deliberately broken variant ends in an error
trace. The runs, what each model leaves out and what it found are recorded in
the Trapani-RTD model checking document.

Two rules of this specification were settled by the models. They are how long
a hole stays outstanding (section Holes) and the grant rule that lets eight
credits circulate (section Record credits). The models also show that the
record FIFO fills to its full depth, which leaves the depth no slack.

Status
------

The RTL is frozen at commit 6024ea6 (the last change keeps an access captured
during the AHB reset for two edges at most). A later functional change is made
as an ECO, with a patch under ``eco/`` that make applies to a copy and a
sign-off configuration of its own, so that make still rebuilds the frozen
design. Release 1.1 (section Counter clear) is the first such change. Its
patch changes the AHB slave, the register block and the counter, and the
ECO edits the routed top of release 1.0 at named points: the clear-strobe
decode of the register block, the counters' next value behind the kept
incrementers, the 32 enable drivers of the counters' clock gates, the slave's
decode and the read multiplexer.

Release 1.2 (section Spare cells) was made the same way but changed no
function, so it had no patch. Release 1.3 takes release 1.1's changes into
the sources and is a new layout of both levels. The ECOs of releases 1.1 and
1.2 and the builds that sign off releases 1.0 and 1.1 run at commit 26f7efe.

The outlines and band heights above were derived before layout and are
estimates. The SRAM timing and the figures that rest on it remain estimates
after layout (section SRAM access). Measured figures are kept in the run
records, each with the run that made it.
