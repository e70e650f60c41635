# Router options of the clock tree
# The router bounds the tree's own skew; the open tools have no such option,
# so the layout script takes it from here.
set clock_tree_options [list -max_skew $clock_max_skew]
