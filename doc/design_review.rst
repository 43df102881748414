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
