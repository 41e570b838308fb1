include = "signoff/drf_ctrl.limits.toml"
design = "designs/drf_ctrl.json"

# equiv proves the ECO netlist against the base's final netlist, scan chains included
[files]
synth = "build/drf_ctrl/final.v"
odb = "build/eco/drf_ctrl/final.odb"
gds = "build/eco/drf_ctrl/final.gds"

# drive and load of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# inputs from the top's issue, release and allocation stages and the register access arrive at 25%
# credits, grant, free count and register answers leave at 30%
[[timing.port]]
name = ["iss_*", "rel_*", "alc_*", "reg_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 70.0]

# write-back reaches the south edge from the top's strip at 55%, and its credit leaves at 30%
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 70.0]

# operand stage ready and reset arrive at 65% from across the die, and the outputs leave at 30%
[[timing.port]]
name = ["opd_*", "rst"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["cmd_*", "fill_*", "disp_*"]
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_256x32"

# the bench builds the whole top, so the other level's memory needs its model too
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["build/eco/drf_ctrl/constraints/drf_ctrl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/drf_ctrl/constraints/drf_ctrl.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["wb_part"]
reason = "control takes the whole write-back stage as the slices do, but the part select only places bytes inside the slices"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement, so the RTL declares the ports with outputs tied low; the base's final netlist holds the chains, and equiv compares them too"

[frozen]
start = "build/drf_ctrl/$base.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the next stepping changes only margins, so the ECO keeps the outline, pins and logic of the base and may only size, buffer, move and legalise; the clock tree keeps its topology but its cells may be sized and moved to meet the 90 ps limit, which the clock_tree item (cells and places) would refuse, so the project's own freeze check compares each clock net's driver and sinks with the base's"

[vars]
base = "final"
