# the returned mask of a 64-lane build at every lane count: the 32-lane build then counts parity
# errors of pixels that it reads but does not return
s/if (LANES < 64) begin : g_first_lanes/if (LANES < 0) begin : g_first_lanes/
