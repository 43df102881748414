Trapani-RTD design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. R1 to R12 are
the findings of that review, and C1 to C5 were found by a second reading of
the plan. Every fix is part of the Trapani-RTD specification. Bench runs are
named by their ``+test`` argument, and layout runs by their records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * -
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
     - The north band accepts at most one beat every two cycles a slice, and
       every record leaves at the fixed offset P+5 and P+6. Every beat takes
       11 cycles while ``rec_ready`` is high.
     - ``workload`` and ``burst_group`` (latency figures, order across
       slices), ``make model``
   * - R2
     - Link 5, block 3 expired and the encoder held it. A refresh beat for
       group 12 arrived and issued first, and the held sequence then zeroed
       groups 12 to 15 for a whole refresh period.
     - serious
     - A sequence is committed only when its first clear issues and only if
       its pending bit is still set. A beat wins over a tick at the same edge.
     - ``aging_race``, ``make model``
   * - R3
     - Counters kept advancing after expiry, so eight silent links cost 1,024
       update cycles every four periods (24% at a 1 us period), and after a
       reset 3,072 cycles went to clears.
     - moderate
     - An expired counter stays expired until a beat restarts it, and a core
       reset leaves every counter expired with nothing pending.
     - ``aging_silent`` (clear counter, no clear after reset)
   * - R4
     - Credits come back about 11 cycles after issue, and an eight-entry
       record FIFO gave one update per 2.6 cycles.
     - moderate
     - The FIFO depth follows the 16-edge credit loop: 8 granted records and
       4 held back for clears, 24 beats a slice.
     - ``workload`` (updates per cycle at least 0.5 for every slice)
   * - R5
     - Bank counts had to cross the macro rows: 1,152 count bits and about
       110 control bits against about 1,120 usable tracks in two 25 um gaps.
     - serious
     - The reduction stays in the column of pair channels, and only the 64
       flags cross west.
     - slice global route in run records 004 and 005, with the congestion
       map of the rows (1.3% of the core over before repair, routed clean)
   * - R6
     - The SRAM view is typical only. A 10% derate gives 240 ps, and the
       access at SS is nearer 327 ps.
     - minor
     - We design with 330 ps, read paths keep 90 ps of timer slack, and SRAM
       figures are marked as estimates.
     - run record 003: the read path has +169.7 ps in the timer at placement,
       about +80 ps against the 330 ps estimate
   * - R7
     - The worst spine cut is above the first row's stations, with about 860
       bits against about 980 tracks of a 56 um spine.
     - moderate
     - The spine is sized at that cut: 880 bits, 60 um, 1,094 tracks of M5
       and M7 at a 0.5 adjustment.
     - run record 014 (worst cut map), and run record 017: 51% of the free
       M5 tracks and 30% of M7 at that cut at global route, and the bus-plan
       check on the routed top (``make top-bus-check``) passes 24 of 24 buses
   * - R8
     - A one-cycle ``hresetn`` pulse during a read dropped the request while
       the old acknowledge was still in the synchronizer. Each following read
       returned the previous read's data.
     - serious
     - Each side starts a transfer only from the idle phase it sees.
     - ``ahb_reset`` (pulses of one to four cycles at every handshake phase)
   * - R9
     - ``rec_ready`` held low for four aging periods stalled the input, every
       counter expired, and 1,536 clear beats erased the table after the
       stall.
     - serious
     - Ticks reach a slice only while the north band holds a credit for it
       (see C2, which replaced the first fix).
     - ``backpressure``
   * - R10
     - The spine left reset two cycles before the slices. A credit came back
       from a slice still in reset, a beat was accepted during the SRAM clear,
       and half a record reached the south edge.
     - moderate
     - Every core flop takes its reset from the same register stage, and the
       synchronizer stretches short pulses.
     - ``core_reset`` (short and long pulses in mid-traffic)
   * - R11
     - Pending bits and counters behind closed clock gates got no edge during
       reset, so after a shift or at power-up the slice issued clears that no
       cell had caused.
     - moderate
     - ``rtd_clock_gate`` opens while its domain is in reset.
     - four-state reset simulation, ``core_reset`` on the netlist from a
       random start
   * - R12
     - Six link-enable words hold 192 bits, but ``LINKS`` = 32 needs 256.
     - minor
     - ``LINKS``/4 enable words.
     - ``registers``, elaboration at ``LINKS`` = 16 and 32
   * - C1
     - Clears had no record space kept for them. With ``rec_ready`` low and
       every credit in use, clear records were lost, or the clear waited for
       credits parked in the north band.
     - serious
     - Each slice holds four records back and never grants them, and asks for
       a hole only while all four are free.
     - ``aging_silent`` (clears with ``rec_ready`` low and all credits used),
       ``make model``
   * - C2
     - Under the rule that a tick counts if ``cell_ready`` was high since the
       last one, ticks T2 and T10 of one long record-side stall were both
       applied, and healthy links expired.
     - serious
     - Each slice has its own aging timer, which counts only while the north
       band holds a credit for that slice.
     - ``backpressure``
   * - C3
     - With a beat accepted just before an eight-cycle hole, a clear record
       and the beat's record met at the output register in one of the two
       read phases.
     - serious
     - The marker comes at least two edges after the last accepted beat, and
       the next beat at least eight edges after the marker.
     - ``aging_race`` (both phases), ``make model``
   * - C4
     - An AHB reset during a write reset the held address, data and direction
       while the core side was sampling them, and a configuration register
       took a wrong value.
     - serious
     - The held registers have no reset and change only when a new access is
       loaded. The core acts only on a request edge seen since its own reset.
     - ``ahb_reset``
   * - C5
     - An access in the first cycle after ``hresetn`` rose, while the slave's
       synchronized reset was still low, was lost and answered OKAY.
     - moderate
     - The address phase is captured during the end of the reset, and
       ``hreadyout`` stays low until the access is served or answered with
       ERROR.
     - ``ahb_reset``
