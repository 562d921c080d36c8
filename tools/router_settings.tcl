# The router's repair also buffers nets against crosstalk, which no limit of
# this design asks for, so that is turned off from the clock tree on.
set_signoff_parts -noise_cures 0
