# Metal-only trial on the slice with spares (not released)
#
# Net _23412_ runs from AND3x1 _41006_ to the D pin of u_aging.g_link[11].link_pending[0], and
# the worst path through it has 354 ps of setup slack at SS in sign-off's report of the slice
# with spares. Cluster c4 is the nearest to that register: its INV lies 1.1 um from the driver
# and its NOR2 0.4 um from the register (cell centres, Manhattan). The INV and the NOR2's B
# input go in series into the net, and A stays on the tie net, so the register sees
# NOR2(!x, 0) = x.
#
# How the net is chosen, again on each new database with spares:
#   1. From sign-off's functional SS report (timing/func/SS/sta.tsv, rows "slack max setup"),
#      take the register D pins with at least 300 ps of slack: the bar of 200 ps, plus room
#      for the two cells and the detour.
#   2. Keep the nets with exactly two pins whose load is such a D pin, so that the endpoint's
#      slack is that of every path through the net.
#   3. For each, take the cluster whose cells' mean centre lies nearest the register.
#   4. Choose the net with the shortest detour (driver to the cluster's INV plus its NOR2 to
#      the register), and take the faster NOR2 input for the signal (B, by the SS Liberty).
# scripts/trial_delay.py then gives the added delay from the SS Liberty and the start DEF.

net trial_c4_inv_y
net trial_c4_nor2_y
connect spare_c4_inv A _23412_ spare_c4_lo
connect spare_c4_inv Y trial_c4_inv_y -
connect spare_c4_nor2 B trial_c4_inv_y spare_c4_lo
connect spare_c4_nor2 Y trial_c4_nor2_y -
connect u_aging.g_link\[11\].link_pending\[0\]$_SDFFE_PP0P_ D trial_c4_nor2_y _23412_
