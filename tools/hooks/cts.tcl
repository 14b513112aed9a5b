# Clock tree settings of laypnr

# Bound the skew that the tree builder may spend on timing, which it
# otherwise takes beyond the partition's 60 ps limit.
lappend cts_extra_args -max_skew 50
