# Placement settings of laypnr

# Turn off laypnr's crosstalk cures, which buffer nets that no limit of the
# specification asks for and cost cells.
set_signoff_parts -noise_cures 0

# Keep every port's own buffer. Setup repair otherwise folds an input's
# buffer into the logic behind it (win_stop once reached an AND gate
# straight from its pin), which the sign-off's port check refuses.
set_opt_config -keep_port_buffers 1
