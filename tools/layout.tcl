# CLOCK TREE
# The tree builder spends skew on the data paths unless a limit bounds it.
set clock_tree_options [list -max_skew $clock_skew]
