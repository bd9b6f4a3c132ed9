# laypnr's tree builder spends skew on data paths unless it is bounded
lappend tree_options -max_skew $max_clock_skew -max_slew $clock_slew_limit
