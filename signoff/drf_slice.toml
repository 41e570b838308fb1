include = "signoff/drf_slice.limits.toml"
design = "designs/drf_slice.json"

[files]
synth = "build/drf_slice/1_synth.v"
odb = "build/drf_slice/final.odb"
gds = "build/drf_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/drf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"
