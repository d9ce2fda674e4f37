# The skew limit keeps the tree builder from spending skew on timing.
clock_tree_synthesis {*}$clock_tree_options -max_skew $clock_tree_skew
