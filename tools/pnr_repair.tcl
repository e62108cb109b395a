# the router's own price of speed in timing repair: at its default a path
# that misses by under a nanosecond keeps chains of small buffers on the
# cross-band wires, since each step is weighed against 1 % of area
set_opt_config -area_per_period 10

# no cures of nets that switching neighbours could throw: no limit of the
# sign-off asks for them, and at the top they put 46,000 buffers on the wires
# into and over the partitions, more than the rows hold
set_signoff_parts -noise_cures 0
