# The router's tree builder takes its slew and skew aims as options of its
# own. Without a skew bound it spends skew on timing.
lappend cts_options -max_slew $cts_max_slew -max_skew $cts_max_skew
