# Layout options beyond OpenROAD's

# Bound the clock tree's skew
# The tree builder spends skew on data paths unless a limit bounds it.
lappend clock_tree_options -max_skew $clock_max_skew

# Stop a detailed route that does not converge
# The route ends after this time whatever its state, and leaves its
# violations in the report.
lappend detailed_route_options -droute_time_limit $route_time_limit
