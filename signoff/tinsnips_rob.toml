# Top level with four hardened slices
include = "signoff/tinsnips_rob.limits.toml"
design = "design.json"
# Four slices and 66,000 cells of its own: every tool gets four times its time-out
patience = 4

[files]
synth = "build/tinsnips_rob/synth.v"
odb = "build/tinsnips_rob/final.odb"
gds = "build/tinsnips_rob/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tinsnips_rob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tinsnips_rob.shift.sdc"]

# The slice, by its abstract; its SRAMs need an entry at both levels
[[macro]]
name = "rob_slice"
lef = "build/rob_slice/abstract/rob_slice.lef"
gds = "build/rob_slice/final.gds"
lib = { slow = "build/rob_slice/abstract/rob_slice_slow.lib", typical = "build/rob_slice/abstract/rob_slice_typical.lib", fast = "build/rob_slice/abstract/rob_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# The kit's model of the register file has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches chains 8 to 11 after placement"
