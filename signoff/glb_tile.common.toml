# Settings that every build shares: the frozen build, the ECO, the 1.2 GHz grade, its metal-only
# ECO and the wide derivative
# Each build names its own modes, since the grade's functional constraints have their own period,
# and its own memories (signoff/glb_tile.macros.toml or signoff/glb_tile_wide.macros.toml).

# Power at full clock activity, fed as the accelerator feeds the tile
# The bumps stand on a 43.2 x 34.2 um checkerboard, rows alternating between the rails, so
# each rail has a bump every 43.2 um along a row and every 68.4 um between its rows. Each bump
# feeds the M9 straps of its rail under a 15 um pad, at three points along each strap.
[power]
sources.VDD = [
    ["M9", 13.88, 9.60], ["M9", 13.88, 17.10], ["M9", 13.88, 24.60], ["M9", 21.08, 9.60], ["M9", 21.08, 17.10], ["M9", 21.08, 24.60],
    ["M9", 57.08, 9.60], ["M9", 57.08, 17.10], ["M9", 57.08, 24.60], ["M9", 64.28, 9.60], ["M9", 64.28, 17.10], ["M9", 64.28, 24.60],
    ["M9", 100.28, 9.60], ["M9", 100.28, 17.10], ["M9", 100.28, 24.60], ["M9", 107.48, 9.60], ["M9", 107.48, 17.10], ["M9", 107.48, 24.60],
    ["M9", 143.48, 9.60], ["M9", 143.48, 17.10], ["M9", 143.48, 24.60], ["M9", 150.68, 9.60], ["M9", 150.68, 17.10], ["M9", 150.68, 24.60],
    ["M9", 186.68, 9.60], ["M9", 186.68, 17.10], ["M9", 186.68, 24.60], ["M9", 193.88, 9.60], ["M9", 193.88, 17.10], ["M9", 193.88, 24.60],
    ["M9", 13.88, 78.00], ["M9", 13.88, 85.50], ["M9", 13.88, 93.00], ["M9", 21.08, 78.00], ["M9", 21.08, 85.50], ["M9", 21.08, 93.00],
    ["M9", 57.08, 78.00], ["M9", 57.08, 85.50], ["M9", 57.08, 93.00], ["M9", 64.28, 78.00], ["M9", 64.28, 85.50], ["M9", 64.28, 93.00],
    ["M9", 100.28, 78.00], ["M9", 100.28, 85.50], ["M9", 100.28, 93.00], ["M9", 107.48, 78.00], ["M9", 107.48, 85.50], ["M9", 107.48, 93.00],
    ["M9", 143.48, 78.00], ["M9", 143.48, 85.50], ["M9", 143.48, 93.00], ["M9", 150.68, 78.00], ["M9", 150.68, 85.50], ["M9", 150.68, 93.00],
    ["M9", 186.68, 78.00], ["M9", 186.68, 85.50], ["M9", 186.68, 93.00], ["M9", 193.88, 78.00], ["M9", 193.88, 85.50], ["M9", 193.88, 93.00],
]
sources.VSS = [
    ["M9", 24.68, 43.80], ["M9", 24.68, 51.30], ["M9", 24.68, 58.80], ["M9", 31.88, 43.80], ["M9", 31.88, 51.30], ["M9", 31.88, 58.80],
    ["M9", 67.88, 43.80], ["M9", 67.88, 51.30], ["M9", 67.88, 58.80], ["M9", 75.08, 43.80], ["M9", 75.08, 51.30], ["M9", 75.08, 58.80],
    ["M9", 111.08, 43.80], ["M9", 111.08, 51.30], ["M9", 111.08, 58.80], ["M9", 118.28, 43.80], ["M9", 118.28, 51.30], ["M9", 118.28, 58.80],
    ["M9", 154.28, 43.80], ["M9", 154.28, 51.30], ["M9", 154.28, 58.80], ["M9", 161.48, 43.80], ["M9", 161.48, 51.30], ["M9", 161.48, 58.80],
    ["M9", 197.48, 43.80], ["M9", 197.48, 51.30], ["M9", 197.48, 58.80],
    ["M9", 24.68, 112.20], ["M9", 24.68, 119.70], ["M9", 24.68, 127.20], ["M9", 31.88, 112.20], ["M9", 31.88, 119.70], ["M9", 31.88, 127.20],
    ["M9", 67.88, 112.20], ["M9", 67.88, 119.70], ["M9", 67.88, 127.20], ["M9", 75.08, 112.20], ["M9", 75.08, 119.70], ["M9", 75.08, 127.20],
    ["M9", 111.08, 112.20], ["M9", 111.08, 119.70], ["M9", 111.08, 127.20], ["M9", 118.28, 112.20], ["M9", 118.28, 119.70], ["M9", 118.28, 127.20],
    ["M9", 154.28, 112.20], ["M9", 154.28, 119.70], ["M9", 154.28, 127.20], ["M9", 161.48, 112.20], ["M9", 161.48, 119.70], ["M9", 161.48, 127.20],
    ["M9", 197.48, 112.20], ["M9", 197.48, 119.70], ["M9", 197.48, 127.20],
]

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 8 chains after global placement"

# Scan chains pass between clocks and between clock gates through lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the fabric clock to the core clock, or from one clock gate's flops to another's"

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
reason = "each reset pin feeds only the first flop of one reset_sync in each clock domain, which retimes assertion and release, and every reset of a domain, the crossing side included, is formed from those outputs"

# AHB-Lite sequential transfers
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] is read"

# Write data bits that no register field holds
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in bits 7:6 or 31:20, and the register map ignores writes to bits that no field holds"

# Core registers across a fabric reset taken with the crossing's pointers at every position
[[extra_bench]]
top = "fab_reset_registers_tb"
files = ["tests/fab_reset/fab_reset_registers_tb.sv"]
plusargs = ["+seed=1"]
