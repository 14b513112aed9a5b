# Placement settings of laypnr

# Turn off laypnr's crosstalk cures, which buffer nets that no limit of the
# specification asks for and cost cells.
set_signoff_parts -noise_cures 0
