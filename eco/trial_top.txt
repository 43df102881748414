# Metal-only trial on the top with spares (not released)
#
# Net _23215_ runs from AOI211x1 _39969_ to the D pin of u_regs.g_counter[10].u_counter.count[22]
# in the north band (both cells at y = 845 um), and the worst path through it has 308 ps of
# setup slack at SS in sign-off's report of the top with spares. Cluster c31 is the nearest to
# that register: its INV lies 0.8 um from the driver and its NOR2 0.9 um from the register (cell
# centres, Manhattan). The INV and the NOR2's B input go in series into the net, and A stays on
# the tie net, so the register sees NOR2(!x, 0) = x.
#
# How the net is chosen, again on each new database with spares:
#   1. From sign-off's functional SS report (timing/func/SS/sta.tsv, rows "slack max setup"),
#      take the register D pins in the north band (above y = 820.8 um) with at least 300 ps of
#      slack: the bar of 200 ps, plus room for the two cells and the detour.
#   2. Keep the nets with exactly two pins, both in the north band, whose load is such a D pin,
#      so that the endpoint's slack is that of every path through the net.
#   3. For each, take the cluster whose cells' mean centre lies nearest the register.
#   4. Choose the net with the shortest detour (driver to the cluster's INV plus its NOR2 to
#      the register), and take the faster NOR2 input for the signal (B, by the SS Liberty).
# scripts/trial_delay.py then gives the added delay from the SS Liberty and the start DEF.

net trial_c31_inv_y
net trial_c31_nor2_y
connect spare_c31_inv A _23215_ spare_c31_lo
connect spare_c31_inv Y trial_c31_inv_y -
connect spare_c31_nor2 B trial_c31_inv_y spare_c31_lo
connect spare_c31_nor2 Y trial_c31_nor2_y -
connect u_regs.g_counter\[10\].u_counter.count\[22\]$_DFF_P_ D trial_c31_nor2_y _23215_
