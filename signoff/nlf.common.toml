# NLF sign-off settings shared by both grades and their ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nlf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlf_shift.sdc"]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Power from the workload's load window, at the typical corner
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_req"]
reason = "request level of the four-phase register handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge level of the four-phase register handshake, back into cfg_clk"

[[crossing]]
scheme = "other"
from = ["u_csr_port.core_wdata"]
to = ["scan_out[15]"]
reason = "chain 15 ends on a cfg_clk flop; scan_out carries data only in shift, where both clocks run in phase"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.core_we", "u_csr_port.core_addr", "u_csr_port.core_wdata"]
reason = "held stable by the handshake while the request is high, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "held stable by the handshake while the acknowledge is high, taken when the synchronized acknowledge rises"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains stitched after global placement and again along the clock tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 15 passes from core_clk to cfg_clk flops"
