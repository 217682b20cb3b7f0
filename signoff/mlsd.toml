# MLSD sign-off configuration; the targets are in the locked limits file
include = ["signoff/mlsd.limits.toml", "signoff/mlsd.bumps.toml"]
design = "design.json"

[files]
synth = "build/mlsd/synth.v"
odb = "build/mlsd/final.odb"
gds = "build/mlsd/final.gds"

# Power and IR drop over the sustained window of the workload run
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL leaves the scan ports open"

# Modes: functional, and scan shift with both test inputs high
[[mode]]
name = "func"
sdc = ["constraints/mlsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_shift.sdc"]
