clock_tree_synthesis -max_skew $top_clock_skew
