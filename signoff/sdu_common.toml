# Sign-off settings shared by sdu (release 1.1) and sdu_eco (release 1.2)

# outline fixed at RTL freeze: core 515.862 x 85.86 um, 52% utilization of the placed design
[[goal]]
figure = "core_area_um2"
max = 44300.0

# modes
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# clock mux: on flags into the other sources' domains
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_mux.on_a*", "u_clock.u_mux.on_b*"]
reason = "on_a and on_b each reach the other two source domains through a two-stage synchronizer. on_scan is not searched, since the case analysis on the clk_cfg select holds its net in every mode, yet it is live: it reaches clk_a and clk_b through the same synchronizers, and the divider registers on clk_core directly, where the functional SDCs bound it as a crossing because it changes only while every gate of the mux is closed"

# clock requests
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel[0]"]
reason = "outside pin from the chip clock controller, synchronized in the clk_a and clk_b domains"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
modes = ["func_a", "func_b"]
reason = "outside pin from the chip clock controller, synchronized in the clk_a, clk_b and scan_clk domains. In shift it is held at 1, since it also makes the reset pins drive the registers"

# resets in the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func_a", "func_b"]
reason = "outside pins, brought into each domain that they reset by two plain registers"

# resets in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode the pins drive the synchronized resets directly, held steady by the test controller while scan_clk shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["clk_sel[1]"]
reason = "reserved request bit, ignored by the clock mux"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"
