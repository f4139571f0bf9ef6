include = "signoff/dic.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/synth/dic.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN OUTPUTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional use nothing
# outside reads the chain ends, and they take the 0.5 ns budget of the core's other outputs
# so that no path is left untimed.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# SRAM MACROS
# The kit's models OR a write into the old word or are empty, so the project's plain-write models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/ram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/ram/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with an error, so HRESP is always OKAY"

[[allow]]
what = "constant_output"
names = ["miss_addr[0]", "miss_addr[1]", "miss_addr[2]", "miss_addr[3]", "miss_addr[4]", "pkt_addr[0]", "pkt_addr[1]", "pkt_addr[2]", "pkt_addr[3]", "pkt_addr[4]"]
reason = "addresses are of 32-byte bundles, so bits 4 to 0 of every address output are zero"

[[allow]]
what = "constant_output"
names = ["pkt_slot_valid[0]"]
reason = "a packet holds at least one instruction, so slot 0 is always valid"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "redir_addr[0]", "redir_addr[1]", "redir_addr[2]", "redir_addr[3]", "redir_addr[4]", "upd_branch[0]", "upd_branch[1]", "upd_branch[2]", "upd_branch[3]", "upd_branch[4]", "upd_target[0]", "upd_target[1]", "upd_target[2]", "upd_target[3]", "upd_target[4]"]
reason = "addresses are of 32-byte bundles, and the interface ignores bits 4 to 0 of every address input"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register access is a word access, so the byte address and size are not checked, only HTRANS[1] tells an active transfer from IDLE or BUSY, and only write-data bits 1 and 0 hold register fields"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each raw reset reaches only two-flop chains: its own domain's reset synchroniser and the synchroniser that gives the other domain its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_value[*]_reg"]
reason = "CTRL enable levels, one chain per bit, each bit used on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.core_ready_launch_reg"]
reason = "core_ready level launched from a core flip-flop into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.inv_request_reg", "u_csr_sync.count_request_reg"]
reason = "four-phase request levels held until acknowledged; either reset clears the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.inv_acknowledge_reg", "u_csr_sync.count_acknowledge_reg"]
reason = "four-phase acknowledge levels; either reset clears the chain"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.count_index[*]_reg"]
to = ["u_counters.snapshot_value[*]_reg"]
reason = "counter index, stable while count_request is up; loaded into the snapshot only by snapshot_capture, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value[*]_reg"]
to = ["u_csr_sync.count_value[*]_reg"]
reason = "holding register, stable while count_acknowledge is up; loaded only when the synchronised acknowledge shows it"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held constant in each mode"
