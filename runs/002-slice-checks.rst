002 slice: the CI checks on spoiled inputs
==========================================

The checks at the end of global placement (``flow/lib/checks.tcl``, called by
``flow/rtd_slice/global_place.tcl``) were each run once on an input spoiled
for it, to see them fail. The spoiled inputs were made by scratch scripts in
``build/rtd_slice/checks/`` from the floorplan and global placement of run
003, and nothing of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - spoiled input
     - message, exit 1
   * - constraints read without a warning
     - ``in_date[*]`` in place of ``in_data[*]`` in the constraints
     - ``[WARNING STA-0366] port 'in_date[*]' not found``, then
       ``check: 1 messages while reading``
   * - no unconstrained endpoint
     - ``out_data`` left out of the output delays
     - ``76 output ports missing set_output_delay``, ``76 unconstrained
       endpoints``
   * - legal macros
     - bank 2 moved onto bank 0
     - ``check: macros g_bank[2]... and g_bank[0]... overlap``
   * - every supply pin connected
     - one scan flop's VDD pin taken off its net
     - ``check: g_bank[0].u_bank.bank_word[0]$_DFF_P_/VDD has no supply``
   * - utilization from 50 to 56%
     - core cut to 90% of its height
     - ``check: utilization 58.6% outside 50 to 56%``
   * - pins on the west edge on M4
     - ``in_valid`` moved to the north edge on M5
     - ``check: pin in_valid is not on the west edge on M4``
   * - rows clear of the SRAM keep-outs
     - a keep-out of 3 um checked against rows cut at 2 um
     - ``check: 1684 keep-out or layer faults``
   * - nothing above M5
     - a VDD strap added on M6
     - ``check: supply VDD has a wire on M6``
   * - two whole scan chains
     - one flop's SI pin left open
     - ``check: chain 0 branches or stops after 747 flops``
   * - a mean hop of at most 4 um in each chain
     - the placement of run 004 stitched again with bands of 0.001 um
     - ``check: chain 0 hops 28.6 um a flop on average, over 4.0 um``

The slice's equivalence check (the last step of ``make slice-ci``) was run once on its netlist
with one gate changed (``_24415_``, an AND2 made an OR2, in the address logic
of bank 0). It reported the two netlists different, with exit status 1, at
``g_bank[0].u_bank.u_sram.u_macro.addr_in[5]``. The make rule passes that
status on, so the target fails.

The grid check (``check_power_grid`` on every supply net) was seen to fail
while the flow was written, when it was run on cells that were not yet legal:
``[ERROR PSM-0069] Check connectivity failed on VDD``. Before legal placement
it now checks the grid alone.
