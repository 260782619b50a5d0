# ===========================================================================
# taa_slice.toml : sign-off configuration of the resolve slice
# ===========================================================================

include = "signoff/taa_slice.limits.toml"
design  = "designs/taa_slice.json"

[files]
synth = "build/taa_slice/orfs/results/1_2_yosys.v"
odb   = "build/taa_slice/final.odb"
gds   = "build/taa_slice/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/taa_slice.sdc"]
vars = { TAA_MODE = "func" }

[[mode]]
name = "bist"
sdc  = ["flow/sdc/taa_slice.sdc"]
vars = { TAA_MODE = "bist" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/taa_slice.sdc"]
vars = { TAA_MODE = "shift" }

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is registered on both sides, with about 200 um of top-level
# route between. The budget is derived in the partition budgets document.
[[timing.port]]
name       = "*"
modes      = ["func", "bist", "shift"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Slice bench
# ---------------------------------------------------------------------------

# Rules that the system bench can't reach through reprojection and the top:
# every leading-one position of the pack, the fill word wait bound, and a
# row 1 command straight after the frame's first command.
[[extra_bench]]
top      = "taa_slice_ports_tb"
files    = ["tests/unit/taa_slice_ports_tb.sv"]
plusargs = ["+test=pack", "+test=fill_wait", "+test=first_row"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, and the RTL ties the scan outputs low"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[46]"]
reason = "the gather command's band column and last_row serve reprojection, and the slice counts its own columns and rows (specification, gather command)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "scan inside the partition needs only test_scan_en, and test_mode stays on the port list that the top wires to every partition"
