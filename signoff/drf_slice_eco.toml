include = "signoff/drf_slice.limits.toml"
design = "designs/drf_slice.json"

# equiv proves the ECO netlist against the base's final netlist, scan chains included
[files]
synth = "build/drf_slice/final.v"
odb = "build/eco/drf_slice/final.odb"
gds = "build/eco/drf_slice/final.gds"

# drive and load of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# control's commands and the top's write-back, operand stage ready and reset arrive at 65% from across the die
[[timing.port]]
name = ["cmd_*", "fill_*", "disp_*", "wb_*", "opd_stage_ready", "rst"]
modes = ["func"]
input_pct = [0.0, 65.0]

# operands leave at 55%, after the collector select
[[timing.port]]
name = ["opd_a", "opd_b", "opd_c"]
modes = ["func"]
output_pct = [0.0, 45.0]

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
name = "fakeram_256x128"

# the bench builds the whole top, so the other level's memory needs its model too
[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["build/eco/drf_slice/constraints/drf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/drf_slice/constraints/drf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement, so the RTL declares the ports with outputs tied low; the base's final netlist holds the chains, and equiv compares them too"

[frozen]
start = "build/drf_slice/$base.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the next stepping changes only margins, so the ECO keeps the outline, pins and logic of the base and may only size, buffer, move and legalise; the clock tree keeps its topology but its cells may be sized and moved to meet the 90 ps limit, which the clock_tree item (cells and places) would refuse, so the project's own freeze check compares each clock net's driver and sinks with the base's"

[vars]
base = "final"
