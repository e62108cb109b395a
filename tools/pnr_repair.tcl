# the router's own price of speed in timing repair: at its default a path
# that misses by under a nanosecond keeps chains of small buffers on the
# cross-band wires, since each step is weighed against 1 % of area
set_opt_config -area_per_period 10
