# Sign-off configuration of release 1.2: the ECO of the spectra's symmetric
# range on release 1.1's final database, with the patched RTL and bench
include = ["signoff/sdu.limits.toml", "signoff/sdu_common.toml"]
design = "$design"

# make eco-bench-release11 runs the patched bench on release 1.1 with -D
[vars]
design = "build/eco/design.json"
synth = "build/eco/synth/results/asap7/sdu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sdu/eco/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/results/asap7/sdu/eco/6_final.gds"

# Metal only: every cell, pin and clock net of release 1.1 stays as it was.
# The sixteen spare gates in use stay in place too, so no kept key sees
# them change, and an except entry for them would match nothing; they are
# listed in the ECO's run record.
[frozen]
start = "build/flow/results/asap7/sdu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 changes the logic of the four bit-0 result registers with spare gates and metal alone: sixteen spare gates leave their group's tie net for the result nets where they stand, so logic and netlist differ by design and equiv and rtl cover them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# four parts, each with four bit nets and four gate outputs, and the tie nets
# of at most four spare groups
[[goal]]
figure = "nets_rerouted"
max = 36

# the ECO's views and the checksum list of its final DEF, netlist and SPEF
[[rebuilt]]
committed = "eco/views/checksums.txt"
built = "build/eco/views/out/checksums.txt"

[[rebuilt]]
committed = "eco/views/sdu.lef"
built = "build/eco/views/out/sdu.lef"

[[rebuilt]]
committed = "eco/views/sdu_*.lib"
built = "build/eco/views/out/sdu_*.lib"

[[rebuilt]]
committed = "eco/views/sdu_*.sdc"
built = "build/eco/views/out/sdu_*.sdc"

[[rebuilt]]
committed = "eco/views/pins.rst"
built = "build/eco/views/out/pins.rst"
