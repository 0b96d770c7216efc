# Clock tree settings, sourced ahead of clock_tree_synthesis
# The platform estimates clock wires at 51 ohm/um, while the trunk and
# branches run on M5 and above at 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5
