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

# Registers are 32-bit words, so the byte offset is not decoded. The APB slave
# starts an access on psel while pready is low and answers with a registered
# pready in the access phase, so penable is not read.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "32-bit registers leave the byte offset undecoded, and the slave starts on psel with a registered pready, so penable is not read"

# Clock crossings: the APB registers' four-phase handshake with the core half,
# the core's quiet flag, and the two reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.quiet_release", "u_apb_regs.acknowledge", "u_apb_regs.quiet"]
reason = "request and release levels from pclk to clk, acknowledge and quiet levels from clk to pclk, each into a two-stage synchronizer (rob_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_word", "u_apb_regs.request_write", "u_apb_regs.request_data"]
reason = "request fields, loaded on the pclk edge on which the request rises and held until it falls, taken in clk two edges after the synchronizer sees the request, within the 1111 ps bound"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.answer_data", "u_apb_regs.answer_error"]
reason = "answer, held by the core half while acknowledge is high, taken in pclk when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset reaches its reset synchronizer and, as the core-running level, a pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "the APB reset reaches its reset synchronizer"
