# Sign-off configuration of sdu, the flat block
include = ["signoff/sdu.limits.toml", "signoff/sdu_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/sdu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sdu/base/6_final.odb"
gds = "build/flow/results/asap7/sdu/base/6_final.gds"

# hand-off views, written again from the final database by make views
[[rebuilt]]
committed = "views/sdu.lef"
built = "build/views/out/sdu.lef"

[[rebuilt]]
committed = "views/sdu_*.lib"
built = "build/views/out/sdu_*.lib"

[[rebuilt]]
committed = "views/sdu_*.sdc"
built = "build/views/out/sdu_*.sdc"

[[rebuilt]]
committed = "views/pins.rst"
built = "build/views/out/pins.rst"
