020 checks: scan shift, reset X, targets and hand-off views
=============================================================

These are the project's own checks of what sign-off does not measure. Each was
run on the final databases of both levels as they stood when this record was
written (the slice's final netlist of 24,428 cells and the first routed top of
61,934 cells), and each was run once on an input spoiled for it, to see it fail.
The spoiled inputs were made by ``sed`` in ``build/checks/spoiled/`` from the
final files, and none of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - make target
     - what it does
     - time
   * - ``check-scan``
     - traces every chain of both final netlists from ``scan_in`` to
       ``scan_out``, holds them to the scan targets, then shifts alternating
       bits, zeros and a walking one through each chain in the simulator and
       compares the delay and polarity with the trace
     - 25 s
   * - ``check-reset-x``
     - applies both resets to the top from an unknown start, as RTL and as the
       final netlists, and looks at every control output on every cycle after
       the resets have acted
     - 15 s
   * - ``check-targets``
     - slice utilization, channels between slice rows, SLVT share of each
       level, and the spread of clock arrivals across every station-to-slice
       hop, timed flat at SS and FF
     - 9 min
   * - ``views``
     - gathers the GDS, LEF, Liberty per corner, netlist, SPEF per corner and
       SDC per mode of both levels into ``build/handoff/``
     - 5 s
   * - ``checks``
     - runs the first three and fails at the end if any failed
     -

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - check
     - figure
     - verdict
   * - scan, slice
     - 2 chains of 2,040 and 2,039 flops on ``core_clk``. Every flop inverts
       and no inverter stands between them, so chain 0 passes the pattern
       unchanged and chain 1 inverts it. The shift took exactly as many edges
       as the trace, with no wrong or unknown bit.
     - pass
   * - scan, top
     - 25 chains. Chains 0 to 15 run through the slices (2,040 and 2,039
       flops), 16 to 22 hold 2,394 spine flops and 23 holds 2,393, all on
       ``core_clk``, and chain 24 holds 93 ``hclk`` flops. Every chain shifted
       in its traced length and polarity. The three synchronizer first stages
       (``u_ahb.u_core_sync.stage1[1:0]``, ``u_regs.u_request_sync.stage1``)
       end no chain, and only the six flops of the two reset synchronizers are
       outside the chains.
     - pass
   * - reset X, RTL
     - 497 samples of the control outputs, none unknown
     - pass
   * - reset X, netlists
     - 1,094 of 1,721 samples unknown, all of them ``hreadyout`` and ``hresp``
     - fail
   * - slice utilization
     - 53.1% (3,615.5 um² of cells with taps, 9,336.6 um² of SRAMs, core
       24,405.6 um²)
     - pass
   * - channels
     - 2.16 um between every pair of rows in both columns, with no cell in them
     - pass
   * - SLVT
     - slice 3.2% (793 of 24,428 cells), top 13.4% (8,272 of 61,934)
     - pass
   * - hop spread
     - at SS every hop register within 42.9 ps of its hop's mean (worst
       ``u_slice_6``), at FF within 25.0 ps, against 47 ps
     - pass
   * - views
     - the slice's 11 views are gathered. The top has no abstract, timing
       views or sign-off parasitics yet, so 7 of 22 views are missing.
     - fail

The unknown AHB outputs come from the slave's reset branch. While its reset is
asserted it keeps an access captured during the reset, by the condition
``address_phase || (early && state == CAPTURED)``. Neither ``early`` nor
``state`` has a value before the first reset, so in the netlists the condition
stays unknown, ``early`` holds itself unknown through the whole reset, and
``state`` is never set. The RTL run passes because an unknown ``if`` condition
takes the ``else`` branch in simulation. A two-state run of the RTL with a
random start in ``rtd_ahb_slave`` shows the same fault as a wrong value: with
seed 2 of 12 the slave stood in ``CAPTURED`` with ``hreadyout`` low while its own
reset was asserted and no transfer was on the bus.
The fix belongs in the RTL, for example a flag that the first reset edge clears
and that qualifies the hold-over. Both failures stand in ``signoff/pending``.

The hop spread is measured on the registers found by structure: for each slice
port, the station register that drives or captures it in the top, and the port
register behind it in the slice (191 in each slice, 188 stations beside each
slice). Their clock pins' late arrivals come from a flat timing run with the
top's functional constraints and each level's final parasitics. The limit is
sign-off's rule for port registers on ASAP7, read as the wider of 5% of the
period and 30 ps. At SS the slice's port registers are clocked 39 to 60 ps
after their stations on average, and at FF 19 to 35 ps.

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - spoiled input
     - message, exit 2 from make
   * - scan
     - the SE pin of one flop of slice chain 0 tied to 0
     - ``chain 0 shifted in 1932 edges with invert 0 (0 wrong, 1024
       unknown), traced 2040 and 0``
   * - scan
     - the SI pin of one slice flop tied to 0
     - ``chain 0: after u_aging.g_link[3].miss_count[9]$_SDFFE_PP1P_ the
       scan path reaches nothing``, and every flop after it ``is on no chain``
   * - scan
     - one ``hclk`` flop of chain 24 clocked from a ``core_clk`` leaf
     - ``chain 24 mixes clocks: {'hclk': 92, 'core_clk': 1}``, while the shift
       itself passed
   * - scan
     - chain 24 cut after ``u_ahb.u_core_sync.stage1[1]``, whose output then
       drove ``scan_out[24]``
     - ``chain 24 ends on the synchronizer first stage
       u_ahb.u_core_sync.stage1[1]$_DFF_P_``
   * - scan
     - chain 17 hung behind chain 16, with ``scan_out[16]`` taken from the end
       of chain 17
     - ``chain 16 holds 4788 flops, over 2500``, ``chain 17 holds no flop``
   * - reset X
     - the RTL's reset of ``in_pause`` in ``rtd_slice_credit`` removed
     - ``272 samples with an unknown control output`` (``in_pause`` 15,
       ``cell_ready`` 257)
   * - targets
     - ``u_slice_1`` moved 10 um south in the top's DEF
     - ``channel between u_slice_0 and u_slice_1 12.16 um``, ``channel
       between u_slice_1 and u_slice_2 -7.84 um``
   * - targets
     - one row of the slice's DEF made 151 um long
     - ``slice utilization 44.6% (target 53%, accepted 50 to 56%)``
   * - targets
     - every RVT cell of the slice's netlist renamed to SLVT
     - ``rtd_slice SLVT 22689 of 24402 cells, 93.0%``, and at SS four hops
       over the limit (``u_slice_3`` at 51.6 ps), since the slice's faster tree
       clocks its port registers early
   * - views
     - the top's views absent (the current design)
     - ``views: FAIL 7 of 22 views missing``
   * - views
     - a scratch copy of the slice's views with a newer final DEF
     - ``views: FAIL 9 views older than their level's final layout``

What is not checked
-------------------

The first try of the synchronizer rule passed its spoiled netlist. The first
stage was recognised by its readers, which must all be data pins of flops on
its own clock, and the ``scan_out`` port that the spoiled chain hung on it
counted as a reader, so it no longer looked like a first stage. The scan path
is now left out of the readers, and the rule then failed as shown above, while
the real netlist still passes.

The shift runs at zero delay on the kit's cell models without their timing, so
it proves the chains' connections, enables and polarity, and not their shift
timing, which sign-off times in the shift mode. Both clocks share one waveform
in the shift bench. The reset
bench holds every data input at 0, applies both resets together only, and does
not try each reset alone, which the testbench does. The hop spread rests on the
flow's own extraction of each level and on a reading of sign-off's limit; with
30 ps as the limit every hop at SS would fail. The hand-off SDCs source
sign-off's helper script, which a receiving team does not have.
