021 checks: the rebuilt top after the AHB reset fix
====================================================

The AHB slave's reset branch was changed after run 020, so that an access
captured during a reset is kept for two reset edges at most instead of for the
whole reset. The top was synthesized and laid out again from that RTL (69,911
cells), and ``make checks`` and ``make views`` were run on it and on the
slice's final database of 24,432 cells.

The first netlist run of the reset check then found a single unknown sample,
``hreadyout`` at 4.37 ns, just after the second ``hclk`` edge of the reset.
From an unknown start the slave now needs three reset edges to settle, two to
empty ``early`` and one to set ``state`` and ``hreadyout``. The synchronizers
guarantee three reset edges to every register, so the bench was wrong to judge
the outputs earlier. It now judges them from the third reset edge that each
domain's logic sees, which for the core logic is the sixth edge after the pin
falls. The same bench still fails the RTL with the reset of ``in_pause``
removed (270 unknown samples), and the fault of run 020 kept the AHB outputs
unknown for the whole run, so it would still fail too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - run 020
     - run 021
   * - scan, both levels
     - 27 chains as traced, pass
     - 27 chains as traced, pass
   * - reset X, netlists
     - 1,094 of 1,721 samples unknown, fail
     - 0 of 494, pass
   * - SLVT, top
     - 13.4% (8,272 of 61,934)
     - 8.8% (6,124 of 69,911)
   * - hop spread, SS, worst
     - 42.9 ps (``u_slice_6``), pass
     - 50.1 ps (``u_slice_6``) and 47.9 ps (``u_slice_1``), fail
   * - hop spread, FF, worst
     - 25.0 ps, pass
     - 27.8 ps, pass
   * - views
     - 7 of 22 missing
     - 7 of 22 missing

The hop spread now fails at SS on two slices, and the output stations'
registers come earliest. Beside ``u_slice_6`` the ``out_credit`` station
register is clocked at 667.4 ps, while the slice's port registers are clocked
at 759.4 to 759.7 ps, and beside ``u_slice_1`` the farthest is the station's
``out_data[12]``. A station clocked that early loses setup time on the
``out_data`` it captures from the slice and adds hold risk to the
``out_credit`` it launches into it. The fix belongs in the top's clock tree,
whose stations are meant to be balanced to the mean arrival at their slice's
port registers. Utilization (53.1%), the channels (2.16 um, empty) and the
slice's SLVT share (3.2%) did not change.

The hop spread and the missing top views stand in ``signoff/pending``, and the
reset row is removed.
