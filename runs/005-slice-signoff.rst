005 slice: sign-off, a port buffer and the ECO
==============================================

The slice of run 004 was taken to its final database and GDS and signed off
with ``signoff run signoff/rtd_slice.toml -j 4`` (about 20 to 26 minutes a run
on the shared machine). Between the first and second runs the placement
changed, and between the second and third the ECO ran on the second run's
parasitics. SRAM figures rest on its typical view and are estimates.

.. image:: 005-slice-route.png

The picture is the routed slice after the ECO (``make slice-picture
PICTURE_STAGE=eco``), without fill, supplies and taps.

First run: an input without a buffer
------------------------------------

Timing, routing, DRC, LVS and the static drop passed on the first run. The
electrical check failed on one port::

  FAIL  electrical   12 of 13 items passed, 747 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: aging_tick

``aging_tick`` fed an AND gate straight from its pin. Placement now puts a
BUFx2 at every input pin whose net reaches anything other than a register or
a buffer. That took 16 ports, most of them behind inverters which the
timing-driven placement had added (``link_usable[11]`` to ``[23]``), and the
second run passed the check.

The ECO
-------

``make slice-eco`` read the final database of the second run with that run's
SS and FF parasitics. The flow's timer read them as 86.2 ps of setup slack and
4.1 ps of hold slack, against the 8.2 ps that sign-off gave at FF, because its
delay calculation differs. The ECO repaired with a 10 ps setup and a 5 ps hold
margin. It added 26 hold buffers and resized 102 cells, let only those move,
and routed again from the wires left, with no violation. The final stage then
filled the rows and wrote the views and the GDS again.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - second run, before the ECO
     - third run, after the ECO
   * - setup WNS, func, SS (ps)
     - +86.3
     - +86.3
   * - hold WNS, func, FF (ps)
     - +8.2
     - +10.3
   * - static drop, VDD and VSS
     - 0.252%, 0.253%
     - 0.252%, 0.253%
   * - power, workload at TT (mW)
     - 55.49
     - 55.48
   * - router violations, opens
     - 0, 0
     - 0, 0
   * - cell area (um²)
     - 3,513.9
     - 3,513.7

The worst setup path is still a pair count, from the issue logic's merge
register into the middle pair channel::

  setup/func/SS  0.086317 ns, u_issue.merge_write[8]$_SDFF_PP0_/QN to g_pair[1].u_pair.count[246]$_DFF_P_/D
  hold/func/FF   0.010253 ns, u_issue.merge_write[18]$_SDFF_PP0_/QN to usable[18]$_DFF_P_/SI

Shift mode passes at every corner (setup at least 4.4 ns, hold the same
scan hops as above). Port registers lie within 25.4 ps of the mean clock
arrival at SS (limit 47.05 ps), and the clock pins' slew at TT is at most
32.2 ps (limit 60 ps). The static drop peaks at bank 4's SRAM, 1.76 mV::

  PASS  ir           2 of 2 items passed, 870 s
          note: static, with ideal supplies: VDD over its 72 pin shapes on M5; VSS over its 76 pin shapes on M5

The third run ended::

  SIGNOFF FAIL rtd_slice (not signed off): 25 passed; failed: mutants; open: gatesim

The only failing item of the mutants check was our own pending row for it,
written after the second run, when the bench failed on the RTL as Yosys reads
it. The bench passed there by then, so the row was removed.

Gate-level simulation failed in all 20 runs of the first three, on the
synthesized netlist as on the final one, because the spine's
``credits_in_range`` assertion fired at time 0 from a random or all-ones start,
before any reset. Once the design's assertions waited for the reset, the slice
was built again from synthesis. The layout came out the same, cell for cell,
and so did the ECO (26 hold buffers, 102 cells resized). A fourth run on the
routed layout passed everything but our then stale pending row, and the fifth,
on the ECO's layout with ``--record``, ended::

  PASS  gatesim      20 of 20 items passed, 1277 s
  PASS  mutants      2 of 2 items passed, 1549 s
  SIGNOFF PASS rtd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the third run (setup +86.3 ps, hold +10.3 ps, drop
0.252%, 55.48 mW), and they stand in ``runs/signoff.csv``.

The make rule then still took sign-off's parasitics as a prerequisite of the
ECO, so the next ``make slice-gds`` ran a second round on that run's
parasitics. It added 4 hold buffers and resized 22 cells, and the flow's timer
gave the same slack before and after. The ECO now runs only when
``slice-eco`` asks for it. The GDS of that layout was streamed without
timestamps, so that a new stream of the same DEF gives the same file, and a
last run with ``--record`` passed on it with the same setup, hold and drop,
wire length 225,278 um and cell area 3,513.5 um².

SRAM paths
----------

The specification asks for at least 90 ps of slack in the timer on every SRAM
read path and 20 ps on every path into an SRAM, to cover the SS estimate of
the typical view. On the final layout with sign-off's parasitics, timed in the
flow's own session, the worst read path has 545.1 ps (bank 2, ``rd_out[238]``
to ``bank_word[238]``), the worst setup into an SRAM 128.2 ps (bank 3,
``addr_in[3]``), and the worst hold into one 17.9 ps at FF and 105.0 ps at
SS (bank 2, ``wd_in[94]``), all estimates.

Two checks of the new stages were seen to fail on a bad input. The GDS merge,
given no layout for the SLVT cells, stopped with ``stream: no layout for 40
cells: AND2x2_ASAP7_75t_SL ...``, and the ECO, given the first run's
parasitics against the present database, stopped with ``eco: sign-off's
parasitics are older than the final database``.

Open and not checked
--------------------

* One mutant survives (103, an aging counter bit stuck at 1 in link 11), which
  the check notes but does not fail on.
* The DRC deck ran on 52 of the slice's 260 windows, and 14,528 markers in 8
  rules that stock blocks break as well were not judged.
* Flat timing of the top with these views was not run here.
* The SRAM has no layout in the platform and is an empty cell in the GDS,
  checked by its LEF pins.
