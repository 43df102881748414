Trapani-RTD design review
=========================

The Trapani-RTD plan was reviewed against the requirements before design work
began. Concrete cases were worked through the plan and its budgets were
recomputed, and each finding below is a case that failed or a budget that did
not hold. R1 to R12 came from that review and C1 to C5 from a second reading
of the plan. Each fix is now part of the Trapani-RTD specification or the
Trapani-RTD interface document, in the section named. Testbench tests are
named by their ``+test`` argument, and layout runs by their run records.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Updates could read on adjacent edges, but each record needs the one
       output port for two cycles. A four-beat cell accepted at one beat a
       cycle left with latencies of 11 to 14 cycles, and a beat entering
       another slice four cycles later overtook it.
     - serious
     - Beats for a slice are paced to one every two cycles, and all records
       leave at a fixed offset, which gives all beats the same latency
       (specification, sections Record offset and Latency).
     - ``workload`` and ``burst_group`` (latency figures, order across
       slices), ``make model``
   * - R2
     - Link 5, block 3 expired and the encoder held it. A refresh beat for
       group 12 arrived and issued first, and the held sequence then zeroed
       groups 12 to 15 for a whole refresh period.
     - serious
     - The commit moved to the first clear beat and checks the pending bit
       there, and a beat now wins a tie with a tick (interface document,
       section Aging).
     - ``aging_race``, ``make model``
   * - R3
     - Because counters kept advancing after expiry, eight silent links cost
       1,024 update cycles every four periods (24% at a 1 us period), and
       after a reset 3,072 cycles went to clears.
     - moderate
     - Expired counters stop, and a core reset leaves them expired with
       nothing pending (interface document, section Aging).
     - ``aging_silent`` (clear counter, no clear after reset)
   * - R4
     - Credits come back about 11 cycles after issue, and an eight-entry
       record FIFO gave one update per 2.6 cycles.
     - moderate
     - The FIFO depth follows the credit loop and the reserve for clears
       (specification, section Record credits).
     - ``workload`` (updates per cycle at least 0.5 for every slice)
   * - R5
     - Bank counts had to cross the macro rows, with 1,152 count bits and
       about 110 control bits against about 1,120 usable tracks in two 25 um
       gaps.
     - serious
     - The reduction stays in the column of pair channels, and only the flags
       cross west (specification, section Floorplan, Slice).
     - slice global route in run records 004 and 005, with the congestion
       map of the rows (1.3% of the core over before repair, routed clean)
   * - R6
     - The SRAM view is typical only. A 10% derate gives 240 ps, and the
       access at SS is nearer 327 ps.
     - minor
     - We design with an SS estimate of the access, read paths keep a margin
       of slack for it, and SRAM figures are marked as estimates
       (specification, section SRAM access).
     - The read path has +169.7 ps in static timing at placement (run record
       003), about +80 ps against the estimate
   * - R7
     - The worst spine cut is above the first row's stations, with about 860
       bits against about 980 tracks of a 56 um spine.
     - moderate
     - The spine is sized at that cut (specification, section Floorplan,
       Top).
     - The worst-cut map of run record 014, and the cut at global route and
       the routed bus-plan check (``make top-bus-check``) of run records 017
       and 025 (Trapani-RTD bus plan, section Routed result)
   * - R8
     - A one-cycle ``hresetn`` pulse during a read dropped the request while
       the old acknowledge was still in the synchronizer. Each following read
       returned the previous read's data.
     - serious
     - Each side starts a transfer only from the idle phase it sees
       (specification, section Register handshake).
     - ``ahb_reset`` (pulses of one to four cycles at every handshake phase)
   * - R9
     - ``rec_ready`` held low for four aging periods stalled the input, every
       counter expired, and 1,536 clear beats erased the table after the
       stall.
     - serious
     - Ticks are gated by the credits of the slice in the north band, in the
       form given in C2, which replaced the first fix.
     - ``backpressure``
   * - R10
     - The spine left reset two cycles before the slices. A credit came back
       from a slice still in reset, a beat was accepted during the SRAM clear,
       and half a record reached the south edge.
     - moderate
     - Every core flop takes its reset from the same register stage, and the
       synchronizer stretches short pulses (specification, section Resets).
     - ``core_reset`` (short and long pulses in mid-traffic)
   * - R11
     - Pending bits and counters behind closed clock gates got no edge during
       reset, so after a shift or at power-up the slice issued clears that no
       cell had caused.
     - moderate
     - ``rtd_clock_gate`` opens while its domain is in reset (specification,
       section Clock gating).
     - four-state reset simulation, ``core_reset`` on the netlist from a
       random start
   * - R12
     - Six link-enable words hold 192 bits, but ``LINKS`` = 32 needs 256.
     - minor
     - The number of link-enable words follows ``LINKS`` (interface
       document, section Registers).
     - ``registers``, elaboration at ``LINKS`` = 16 and 32
   * - C1
     - Clears had no record space kept for them. With ``rec_ready`` low and
       every credit in use, clear records were lost, or the clear waited for
       credits parked in the north band.
     - serious
     - Each slice keeps a reserve of records for its clears, never grants it,
       and asks for a hole only while it is free (specification, sections
       Record credits and Holes).
     - ``aging_silent`` (clears with ``rec_ready`` low and all credits used),
       ``make model``
   * - C2
     - Under the rule that a tick counts if ``cell_ready`` was high since the
       last one, ticks T2 and T10 of one long record-side stall were both
       applied, and healthy links expired.
     - serious
     - The north band got one aging timer for each slice, gated by its
       credits for that slice (interface document, section Aging).
     - ``backpressure``
   * - C3
     - With a beat accepted just before an eight-cycle hole, a clear record
       and the beat's record met at the output register in one of the two
       read phases.
     - serious
     - The north band leaves a gap before the marker and after it, which
       keeps the records of clears and beats apart (interface document,
       section Holes).
     - ``aging_race`` (both phases), ``make model``
   * - C4
     - An AHB reset during a write reset the held address, data and direction
       while the core side was sampling them, and a configuration register
       took a wrong value.
     - serious
     - The holding registers lost their reset, and the core side ignores a
       request edge from before its reset (specification, section Register
       handshake).
     - ``ahb_reset``
   * - C5
     - An access in the first cycle after ``hresetn`` rose, while the slave's
       synchronized reset was still low, was lost and answered OKAY.
     - moderate
     - Such an access is now captured and held until it is answered
       (specification, section Resets).
     - ``ahb_reset``

Release 1.1 counter clear
-------------------------

The plan for release 1.1 (a software clear of the counters and a REVISION
register, made as an ECO on the released top) was reviewed in the same way
before the change was specified, which gave E1 to E4. The change as the
Trapani-RTD interface document and the Trapani-RTD specification give it was
then reviewed again, from the requirements and those two documents alone,
before the patch was written, which gave D1 to D8. Run record 026 is the ECO
and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Taking the changed registers' cones at their D pins left each
       counter's gate enable as the event alone, so a write to 0x080 with
       BEATS[0] at 1000 and no beat was answered OKAY and left 1000. Taking
       whole D cones reached back through the incrementers and replaced about
       3,000 cells in the north band, whose hold had 0.1 ps to spare.
     - moderate
     - The ECO edits named points: the enable driver of each counter's gate,
       the reset pins of each counter's next-value cone, the clear decode,
       the slave's decode and the read multiplexer (specification, section
       Counter clear).
     - ``counters`` (clears at rest, counters read 0 afterwards), the wrap
       bench (a clear landing on FFFFFFFF with and without an event), and
       sign-off's equivalence of the ECO's netlist with the patched RTL (run
       record 026)
   * - E2
     - A read of BEATS[0] and a write to 0x080 back to back are at least 14
       core cycles apart at the counter, and at full rate seven beats of a
       slice fell in neither window.
     - moderate
     - The interface says so, and that exact windows come from the
       difference of two reads (interface document, section Counter clear).
     - ``counters`` (read, clear and read in mid-traffic)
   * - E3
     - The frozen table's exceptions named the new cells, which are no start
       cells, while the removed dead gates and the fill would have failed
       the placement item, and nothing held the clock tree.
     - moderate
     - The exceptions name the removed reset buffers and the fill, each with
       a reason, and the clock tree is kept.
     - sign-off's frozen check of the ECO (run record 026)
   * - E4
     - The clear's edge is inside the block and moves by a cycle with the
       synchronizer, so the rule for an event on the clear's edge could not be
       checked at the ports.
     - minor
     - The interface gives a bound at the ports and the event offsets once
       (interface document, section Counter clear).
     - ``counters`` (events before, during and after a clear)
   * - D1
     - A write to 0x080 whose transfer an AHB reset cut short could clear
       BEATS[0] or not, depending on when ``hresetn`` fell, and no outcome
       was stated.
     - moderate
     - Either outcome is allowed, and software must not rely on one
       (interface document, section Counter clear).
     - ``random`` (clears under AHB resets, judged with either outcome),
       ``ahb_reset``
   * - D2
     - With both resets ending together, a write captured after the AHB reset
       was said to be served and to clear its counter, while the specification
       said that the access waits for the core side.
     - moderate
     - One outcome is given: ERROR while the core side is in reset or
       clearing its table, and a clear once it runs (interface document,
       section Counter clear; specification, section Resets).
     - ``core_reset``, ``ahb_reset``
   * - D3
     - A clear between two reads of BEATS[2] made their difference modulo
       2^32 wrong, and the rule was stated without that condition.
     - moderate
     - The rule holds only with no write to that counter served between the
       two reads, and a counter read by difference should not be cleared.
     - documents only
   * - D4
     - A read after a clear had no window at the ports, so a testbench could
       bound the clear but not the read.
     - moderate
     - A read is given a window at the ports like the clear (interface
       document, section Counter clear).
     - ``counters``
   * - D5
     - A driver that probes 0x008 during the table clear after a core reset
       gets ERROR and takes release 1.1 for release 1.0.
     - minor
     - Software reads ID first, and only an ERROR from 0x008 after an OKAY
       from ID means release 1.0 (interface document, section Releases).
     - ``core_reset`` (ERROR during the table clear), ``registers``
       (REVISION reads the release's value)
   * - D6
     - A register test that writes a counter and reads it back expected its
       data, since the counters were marked RW.
     - minor
     - The counters are marked read-only with a clear on any write.
     - ``registers`` (counter writes read back as cleared)
   * - D7
     - The gap between a read and a following clear was given as about 14
       cycles without saying what it is made of.
     - minor
     - The gap is given as a lower bound with its cause (interface document,
       section Counter clear).
     - ``counters`` (read, clear and read)
   * - D8
     - The order of a read and a clear of one counter stood only in the
       specification, the rule for an event on the clear's edge stood in both
       documents, and the list of edit points left out the clear decode.
     - minor
     - Each rule stands once, in the interface document, and the
       specification's section Status names the clear decode.
     - documents only

Release 1.2 spare cells
-----------------------

The plan for release 1.2 (spare cells at both levels, added as an ECO on the
released databases with no function change) was reviewed in the same way
before the change was specified, which gave S1 to S5. Run record 027 is the
change and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop of the scan flop type on no chain failed the slice's scan
       trace as an off-chain flop, and the top's trace stopped on the slice
       about four hours into ``make signoff``.
     - serious
     - The spare flops are the only scan flops on no chain. The scan check
       lists every ``spare_*`` flop apart and checks that its inputs are on
       its cluster's tie net (specification, section Spare cells).
     - the scan shift check on both 1.2 databases, and the negative scan test
       in mk/checks.mk on a spare flop whose D is off its tie net, which
       failed as it must (run record 027)
   * - S2
     - Release 1.1 edited only the north band, yet the top's worst setup fell
       1.3 ps through the port budget's reference register, so a 1 ps budget
       on every figure fails release 1.2, which edits both bands, the spine
       and the slice's views.
     - moderate
     - The bars are the locked limits and the specification's: slack not
       negative, port register skew within 47.05 ps, hop spread within 47 ps
       and hold at least 1 ps at FF at each level and flat (specification,
       section Spare cells). The run record gives each figure beside release
       1.1's with the cause of every shift over 1 ps.
     - the 1.2 sign-off runs of both levels, flat timing and the hop spread
       and skew checks, in the run record's before-and-after table; no
       figure moved by more than 1 ps (run record 027)
   * - S3
     - A hold buffer from the repair, like release 1.1's on a scan input,
       changes that flop's driver and adds a cell that ``spare_*`` does not
       match, so a frozen netlist and a goal of exactly the spare count both
       fail.
     - serious
     - The frozen table keeps logic instead of netlist, with only ``spare_*``
       under except, and the cells added run from the spare count to that
       count plus the repair's buffers, which the run record lists
       (``signoff/rtd_slice_spares.toml``, ``signoff/rtd_top_spares.toml``).
     - the frozen check and goals of each level's 1.2 sign-off run; the
       repair added no buffer, and the cells added equal the spare count
       (run record 027)
   * - S4
     - With one INV a cluster, the trial's two inverters came from clusters
       about 34 um apart in the north band, and their SS delays and the
       detour added about 140 ps, so a path with 100 ps of slack ended near
       −40 ps.
     - moderate
     - The trial takes one cluster's INV and NOR2, with the NOR2's other
       input on the tie, on a path with at least 200 ps of setup slack, and
       the added delay is computed beforehand from the SS Liberty
       (specification, section Spare cells).
     - the delay from ``scripts/trial_delay.py`` beside the one that the
       trial stage's timing measures: 31.9 and 33.5 ps in the slice, 40.0
       and 44.5 ps in the top, whose slack check passed (run record 027)
   * - S5
     - About 80 tie nets in the top hold about 3,000 pins, and at release
       1.1's rate of neighbours moved for each changed pin the router
       reroutes about 2,000 nets, against a bound of about 350.
     - moderate
     - The bound on rerouted nets is set from ``signoff run --only frozen``
       on each edited database, with the figure in a comment beside the
       goal.
     - the goals check of each level's 1.2 sign-off run: 78 nets rerouted
       (at most 120) and 335 (at most 450) (run record 027)

Release 1.3 holes and resets
----------------------------

Release 1.3 mends two faults of release 1.2 in a new layout of both levels.
N1 and N3 are those faults, each with the case that shows it. N2 and N4 are
cases that failed while the mends were worked out, and N5 and N6 are misses
of the first layout of those sources. Run record 029 is the layout and its
sign-off, and run record 028 the first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - With every slice at full load, block 0 of link 0 expired at edge 283
       and the slice asked for a hole. A beat of that block was accepted at
       286, the marker entered the north band at 288, and the slice found
       nothing pending. ``cell_ready[0]`` was low from 288 to 295 with no clear
       beat, four update slots lost, and at aging periods of 4 to 11 slice 0
       made 0.37 updates a cycle.
     - serious
     - The slice asks for a hole for one entry and names it on ``in_entry``.
       The north band withdraws the request when it accepts a beat of that
       entry before the marker, and the slice ends its hole on the same beat,
       so every marker carries four clears (specification, section Holes).
     - ``hole_race`` and ``workload`` (updates per cycle at least 0.5 on every
       slice), ``aging_race``, ``second_entry`` in ``make bench-extra``,
       ``make model``
   * - N2
     - The slice latches its candidate from the registered encoder. A beat of
       the candidate accepted between the encoder's last look and the
       request's arrival at the north band refreshed it, a north band that
       compared only the beats from the arrival on placed the marker, and the
       hole passed unused.
     - serious
     - The north band also compares the candidate with the five port register
       cycles before the request arrived (specification, section Holes).
     - ``make model`` and its mutants
   * - N3
     - ``core_rst_n`` fell just before an edge. The synchronizer's cleared
       output reached the register block's first reset stage before the edge
       and slice k's south band pipeline only after it, so the south band took
       a record beat at N+3 while the rest of the core was in reset, and
       RECORDS[k] read 1 after the reset. The output fed 25 first stages, and
       the AHB one fed 11 of the slave's registers.
     - serious
     - Each synchronizer ends in a plain register, the only register that its
       cleared chain reaches, and the core pipelines behind it are one stage
       shorter, so the pins see the same edges (specification, section
       Resets).
     - ``make check-reset-loads`` on the synthesized and final tops, and
       ``make check-reset-loads-bad``
   * - N4
     - With the AHB output register, an ``hclk`` that starts while
       ``hresetn`` is low gives one edge from the power-up state before that
       register is cleared. A request raised there would reach the running
       core side as a new access with the held registers' power-up contents.
     - serious
     - The slave's request also drops while the chain is cleared
       (specification, section Resets).
     - ``make check-reset-loads``, which lists the request as the one other
       register that the chain reaches, and ``make bench-ahb-clock``, which
       starts ``hclk`` during a reset and fails on a slave without the drop
   * - N5
     - The first layout of the mended sources put slice 0's station-to-slice
       hop registers 63.3 ps from their mean at SS, against 47 ps. Inside
       every slice ``u_record_out.out_data[3]`` hung on a leaf buffer behind
       another, 64 ps after the other port registers, and the inner slices
       were aimed 55 ps ahead of the top's mean, 32 to 37 ps before their
       stations.
     - serious
     - A slice port register far from the port registers' mean moves to a
       leaf near the mean after the tree is built, and each slice is aimed
       at the mean of its own station registers (specification, section
       Clock tree).
     - the own targets check on the final databases of both levels: 29.3 ps
       at SS and 17.5 ps at FF at most (run record 029)
   * - N6
     - With sign-off's parasitics, the record bus from slice 0's output
       station to the south band's output register missed setup by 12.6 ps,
       where our extraction gave +27.4 ps: the repeater hops of that bus read
       34 ps slower there.
     - serious
     - The top's routed repair aims 45 ps past the setup check, no longer
       20 ps.
     - the spare stage's check with sign-off's parasitics (+0.6 ps), the
       top's sign-off and flat timing (+0.9 ps at SS) (run record 029); the
       margin left on that bus is thin
