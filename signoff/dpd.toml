include = "signoff/dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dpd/1_synth.v"
odb = "build/dpd/6_final.odb"
gds = "build/dpd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after global placement"

[power]
workload = "test=workload"

# RENAMED REGISTERS
[[retimed]]
registers = ["u_forward.g_stage*", "u_inverse.g_stage*", "bin_real", "bin_imag"]
reason = "synthesis flattens the transforms' exchange buffers and pair registers into bit names of its own, so these are compared by the random runs"
