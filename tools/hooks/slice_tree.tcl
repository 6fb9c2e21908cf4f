# The builder would spend skew on timing without a bound.
clock_tree_synthesis -max_skew $slice_clock_skew
