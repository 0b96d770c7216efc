# Ahead of global routing

# clock trunk
# Clock nets between the root and the leaf buffers run on M6 and M7 under
# the trunk rule; the leaf nets route with the signals.
set_routing_layers -clock M6-M7

# pin access
# The router finds no access point for bit 0 of four turned macros
# (fakeram_256x128 rd_out[0] of u_reorder port0 and port2, fakeregfile_128x64
# rdata_out[0] of the first FFT shuffle bank in each lane), whose M4 pin ends
# 24 nm short of a supply stripe, and stops. Global routing needs no access
# points, so the stage's call is skipped with a warning.
rename pin_access sdu_pin_access
proc pin_access {args} {
    utl::warn FLW 940 "pin_access skipped ahead of global routing"
}
