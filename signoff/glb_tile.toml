include = "signoff/glb_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/glb_tile.v"
def = "build/flow/results/asap7/glb_tile/base/6_final.def"
gds = "build/flow/results/asap7/glb_tile/base/6_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/glb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glb_tile.shift.sdc"]

# Memories from the kit, with the testbench's models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 8 chains after global placement"

# The one chain that changes clock does so through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the fabric clock to the core clock"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.write_gray", "u_cdc.read_gray", "u_cdc.response_toggle"]
reason = "Gray-coded FIFO pointers and the read response flag, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.entries"]
reason = "FIFO words are written before their pointer crosses and read only when the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_hold"]
reason = "the read response is held before its flag toggles and taken only after the synchronized flag changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through reset_sync in each domain"

# AHB-Lite sequential transfers
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] is read"
