include = "signoff/rfc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rfc_top/results/1_synth.v"
odb = "build/rfc_top/results/6_final.odb"
gds = "build/rfc_top/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement; scan_in and scan_out stand in the RTL unconnected"
