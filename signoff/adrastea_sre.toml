# Adrastea-SRE base revision
include = "signoff/adrastea_sre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/adrastea_sre/1_synth.v"
odb = "build/adrastea_sre/6_final.odb"
gds = "build/adrastea_sre/6_final.gds"

# scan chain ends in functional mode: half the period of each chain's clock, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shadow banks
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# repair queues
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/sre_macro_hooks_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# error logs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan chains, stitched after global placement; functional mode holds shift and the reset bypass off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the 17 chains stitched by location after global placement"
