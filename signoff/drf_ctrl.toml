include = "signoff/drf_ctrl.limits.toml"
design = "designs/drf_ctrl.json"

[files]
synth = "build/drf_ctrl/1_synth.v"
odb = "build/drf_ctrl/final.odb"
gds = "build/drf_ctrl/final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/drf_ctrl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drf_ctrl.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"
