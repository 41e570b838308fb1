include = "signoff/drf_top.limits.toml"
design = "design.json"

# equiv proves the ECO netlist against the base's final netlist, scan chains included
[files]
synth = "build/drf_top/final.v"
odb = "build/eco/drf_top/final.odb"
gds = "build/eco/drf_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "drf_slice"
lef = "build/eco/drf_slice/abstract/drf_slice.lef"
gds = "build/eco/drf_slice/final.gds"
report = "build/signoff/drf_slice_eco/report.json"
lib = { slow = "build/eco/drf_slice/abstract/drf_slice_slow.lib", fast = "build/eco/drf_slice/abstract/drf_slice_fast.lib", typical = "build/eco/drf_slice/abstract/drf_slice_typical.lib" }

[[macro]]
name = "drf_ctrl"
lef = "build/eco/drf_ctrl/abstract/drf_ctrl.lef"
gds = "build/eco/drf_ctrl/final.gds"
report = "build/signoff/drf_ctrl_eco/report.json"
lib = { slow = "build/eco/drf_ctrl/abstract/drf_ctrl_slow.lib", fast = "build/eco/drf_ctrl/abstract/drf_ctrl_fast.lib", typical = "build/eco/drf_ctrl/abstract/drf_ctrl_typical.lib" }

[[mode]]
name = "func"
sdc = ["build/eco/drf_top/constraints/drf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/drf_top/constraints/drf_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement, so the RTL declares the ports with outputs tied low; the base's final netlist holds the chains, and equiv compares them too"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_reg"]
reason = "the register port's request, registered on csr_clk, enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.answered_reg"]
reason = "the answer flag, registered on clk, returns through a two-flop synchronizer on csr_clk"

[[crossing]]
scheme = "qualified"
from = ["csr_write", "csr_addr", "csr_wdata"]
reason = "the requester holds the words from raising csr_req until csr_ack falls, and clk loads them only on an issue that follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.answer_data*"]
reason = "held from the answer until the next access, and loaded on csr_clk only when the synchronized answer rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "each domain's reset enters its own reset synchronizer, which test mode bypasses"

[frozen]
start = "build/drf_top/$base.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
# the top routes signals up to M7, so V7 and above hold only the grid
layers = ["V7", "M8", "V8", "M9"]
reason = "the next stepping changes only margins, so the ECO keeps the outline, pins and logic of the base and may only size, buffer, move and legalise; the clock tree keeps its topology but its cells may be sized and moved to meet the 90 ps limit, which the clock_tree item (cells and places) would refuse, so the project's own freeze check compares each clock net's driver and sinks with the base's"

[vars]
base = "final"
