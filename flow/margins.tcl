# hold margin of the repairs at estimated parasitics
# The margin comes on top of the 8 ps hold uncertainty of the constraints.
# At 15 ps about 10,000 of the 16,208 direct QN-to-SI links of the scan chains
# missed it at the fast corner after the tree (they meet hold with about 14 ps
# to spare at zero skew), and their buffers crowded the router; at 5 ps about
# 3,800 miss it. What extraction moves is repaired by the ECO stage.
set hold_margin 5
