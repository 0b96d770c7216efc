# Ahead of global routing

# clock trunk
# Clock nets between the root and the leaf buffers run on M6 and M7 under
# the trunk rule; the leaf nets route with the signals.
set_routing_layers -clock M6-M7
