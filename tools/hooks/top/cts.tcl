# Clock tree settings of laypnr at the top

# Bound all skew, skew spent on timing included, to half the 60 ps that the
# top's registers may spread, because the tree builder otherwise spends the
# rest on the lanes' capture registers and routing adds to it.
lappend cts_extra_args -max_skew 30
