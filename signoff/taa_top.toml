# ===========================================================================
# taa_top.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/taa_top.limits.toml"
design  = "designs/taa_top.json"

# DRC over the merged layout took about 4.5 hours on 13 cores, well past
# the checks' own time-outs
patience = 6

[files]
synth = "build/taa_top/orfs/results/1_2_yosys.v"
odb   = "build/taa_top/final.odb"
gds   = "build/taa_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/taa_top.sdc"]
vars = { TAA_MODE = "func" }

[[mode]]
name = "bist"
sdc  = ["flow/sdc/taa_top.sdc"]
vars = { TAA_MODE = "bist" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/taa_top.sdc"]
vars = { TAA_MODE = "shift" }

# ---------------------------------------------------------------------------
# Macros and hardened partitions
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Views written from each partition's own database, one corner a session
[[macro]]
name = "taa_slice"
lef  = "build/taa_slice/views/taa_slice.lef"
gds  = "build/taa_slice/final.gds"
lib  = { slow = "build/taa_slice/views/taa_slice_slow.lib", typical = "build/taa_slice/views/taa_slice_typical.lib", fast = "build/taa_slice/views/taa_slice_fast.lib" }

[[macro]]
name = "taa_reproj"
lef  = "build/taa_reproj/views/taa_reproj.lef"
gds  = "build/taa_reproj/final.gds"
lib  = { slow = "build/taa_reproj/views/taa_reproj_slow.lib", typical = "build/taa_reproj/views/taa_reproj_typical.lib", fast = "build/taa_reproj/views/taa_reproj_fast.lib" }

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "outside pin, asserted at any time; reaches only the core and APB-side reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "outside pin, asserted at any time; reaches only the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.commit_req*", "u_apb.enable*", "u_apb.bist_req*", "u_apb.status_ack*"]
reason = "APB-side request, enable and acknowledge levels, each through a two-flop taa_sync in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.commit_ack*", "u_bist.bist_ack*", "u_status.status_req*"]
reason = "core-side acknowledge and request levels, each through a two-flop taa_sync in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.set_*"]
reason = "configuration set, held while the commit request is high and loaded into the waiting set under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status.hold_frames*", "u_status.hold_fill_stalls*", "u_status.hold_flags*", "u_status.hold_events*", "u_status.hold_bist_done*", "u_status.hold_bist_fail*"]
reason = "status snapshot, held while the status request is high and copied under the synchronized request"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast"]
reason = "fixed burst fields of the AXI ports (interface specification, top-level ports)"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "read addresses are 64-byte aligned and write addresses 32-byte aligned (interface specification, top-level ports)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded (interface specification, registers)"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp", "axi_rlast", "axi_bresp"]
reason = "read and write responses are not used (interface specification, top-level ports)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped for scan flops and stitched after synthesis, and the RTL ties the top's scan outputs low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# SoC bumps under 16 um pads at 40 um for each rail, fed at three points
# on every M9 strap that lies under a pad (flow/scripts/top_bumps.tcl)
[power]
sources.VDD = [
    ["M9", 21.540, 16.000],
    ["M9", 21.540, 20.000],
    ["M9", 21.540, 24.000],
    ["M9", 13.540, 16.000],
    ["M9", 13.540, 20.000],
    ["M9", 13.540, 24.000],
    ["M9", 21.540, 56.000],
    ["M9", 21.540, 60.000],
    ["M9", 21.540, 64.000],
    ["M9", 13.540, 56.000],
    ["M9", 13.540, 60.000],
    ["M9", 13.540, 64.000],
    ["M9", 21.540, 96.000],
    ["M9", 21.540, 100.000],
    ["M9", 21.540, 104.000],
    ["M9", 13.540, 96.000],
    ["M9", 13.540, 100.000],
    ["M9", 13.540, 104.000],
    ["M9", 21.540, 136.000],
    ["M9", 21.540, 140.000],
    ["M9", 21.540, 144.000],
    ["M9", 13.540, 136.000],
    ["M9", 13.540, 140.000],
    ["M9", 13.540, 144.000],
    ["M9", 21.540, 176.000],
    ["M9", 21.540, 180.000],
    ["M9", 21.540, 184.000],
    ["M9", 13.540, 176.000],
    ["M9", 13.540, 180.000],
    ["M9", 13.540, 184.000],
    ["M9", 21.540, 216.000],
    ["M9", 21.540, 220.000],
    ["M9", 21.540, 224.000],
    ["M9", 13.540, 216.000],
    ["M9", 13.540, 220.000],
    ["M9", 13.540, 224.000],
    ["M9", 21.540, 256.000],
    ["M9", 21.540, 260.000],
    ["M9", 21.540, 264.000],
    ["M9", 13.540, 256.000],
    ["M9", 13.540, 260.000],
    ["M9", 13.540, 264.000],
    ["M9", 61.540, 16.000],
    ["M9", 61.540, 20.000],
    ["M9", 61.540, 24.000],
    ["M9", 53.540, 16.000],
    ["M9", 53.540, 20.000],
    ["M9", 53.540, 24.000],
    ["M9", 61.540, 56.000],
    ["M9", 61.540, 60.000],
    ["M9", 61.540, 64.000],
    ["M9", 53.540, 56.000],
    ["M9", 53.540, 60.000],
    ["M9", 53.540, 64.000],
    ["M9", 61.540, 96.000],
    ["M9", 61.540, 100.000],
    ["M9", 61.540, 104.000],
    ["M9", 53.540, 96.000],
    ["M9", 53.540, 100.000],
    ["M9", 53.540, 104.000],
    ["M9", 61.540, 136.000],
    ["M9", 61.540, 140.000],
    ["M9", 61.540, 144.000],
    ["M9", 53.540, 136.000],
    ["M9", 53.540, 140.000],
    ["M9", 53.540, 144.000],
    ["M9", 61.540, 176.000],
    ["M9", 61.540, 180.000],
    ["M9", 61.540, 184.000],
    ["M9", 53.540, 176.000],
    ["M9", 53.540, 180.000],
    ["M9", 53.540, 184.000],
    ["M9", 61.540, 216.000],
    ["M9", 61.540, 220.000],
    ["M9", 61.540, 224.000],
    ["M9", 53.540, 216.000],
    ["M9", 53.540, 220.000],
    ["M9", 53.540, 224.000],
    ["M9", 61.540, 256.000],
    ["M9", 61.540, 260.000],
    ["M9", 61.540, 264.000],
    ["M9", 53.540, 256.000],
    ["M9", 53.540, 260.000],
    ["M9", 53.540, 264.000],
    ["M9", 101.540, 16.000],
    ["M9", 101.540, 20.000],
    ["M9", 101.540, 24.000],
    ["M9", 93.540, 16.000],
    ["M9", 93.540, 20.000],
    ["M9", 93.540, 24.000],
    ["M9", 101.540, 56.000],
    ["M9", 101.540, 60.000],
    ["M9", 101.540, 64.000],
    ["M9", 93.540, 56.000],
    ["M9", 93.540, 60.000],
    ["M9", 93.540, 64.000],
    ["M9", 101.540, 96.000],
    ["M9", 101.540, 100.000],
    ["M9", 101.540, 104.000],
    ["M9", 93.540, 96.000],
    ["M9", 93.540, 100.000],
    ["M9", 93.540, 104.000],
    ["M9", 101.540, 136.000],
    ["M9", 101.540, 140.000],
    ["M9", 101.540, 144.000],
    ["M9", 93.540, 136.000],
    ["M9", 93.540, 140.000],
    ["M9", 93.540, 144.000],
    ["M9", 101.540, 176.000],
    ["M9", 101.540, 180.000],
    ["M9", 101.540, 184.000],
    ["M9", 93.540, 176.000],
    ["M9", 93.540, 180.000],
    ["M9", 93.540, 184.000],
    ["M9", 101.540, 216.000],
    ["M9", 101.540, 220.000],
    ["M9", 101.540, 224.000],
    ["M9", 93.540, 216.000],
    ["M9", 93.540, 220.000],
    ["M9", 93.540, 224.000],
    ["M9", 101.540, 256.000],
    ["M9", 101.540, 260.000],
    ["M9", 101.540, 264.000],
    ["M9", 93.540, 256.000],
    ["M9", 93.540, 260.000],
    ["M9", 93.540, 264.000],
    ["M9", 141.540, 16.000],
    ["M9", 141.540, 20.000],
    ["M9", 141.540, 24.000],
    ["M9", 133.540, 16.000],
    ["M9", 133.540, 20.000],
    ["M9", 133.540, 24.000],
    ["M9", 141.540, 56.000],
    ["M9", 141.540, 60.000],
    ["M9", 141.540, 64.000],
    ["M9", 133.540, 56.000],
    ["M9", 133.540, 60.000],
    ["M9", 133.540, 64.000],
    ["M9", 141.540, 96.000],
    ["M9", 141.540, 100.000],
    ["M9", 141.540, 104.000],
    ["M9", 133.540, 96.000],
    ["M9", 133.540, 100.000],
    ["M9", 133.540, 104.000],
    ["M9", 141.540, 136.000],
    ["M9", 141.540, 140.000],
    ["M9", 141.540, 144.000],
    ["M9", 133.540, 136.000],
    ["M9", 133.540, 140.000],
    ["M9", 133.540, 144.000],
    ["M9", 141.540, 176.000],
    ["M9", 141.540, 180.000],
    ["M9", 141.540, 184.000],
    ["M9", 133.540, 176.000],
    ["M9", 133.540, 180.000],
    ["M9", 133.540, 184.000],
    ["M9", 141.540, 216.000],
    ["M9", 141.540, 220.000],
    ["M9", 141.540, 224.000],
    ["M9", 133.540, 216.000],
    ["M9", 133.540, 220.000],
    ["M9", 133.540, 224.000],
    ["M9", 141.540, 256.000],
    ["M9", 141.540, 260.000],
    ["M9", 141.540, 264.000],
    ["M9", 133.540, 256.000],
    ["M9", 133.540, 260.000],
    ["M9", 133.540, 264.000],
    ["M9", 181.540, 16.000],
    ["M9", 181.540, 20.000],
    ["M9", 181.540, 24.000],
    ["M9", 173.540, 16.000],
    ["M9", 173.540, 20.000],
    ["M9", 173.540, 24.000],
    ["M9", 181.540, 56.000],
    ["M9", 181.540, 60.000],
    ["M9", 181.540, 64.000],
    ["M9", 173.540, 56.000],
    ["M9", 173.540, 60.000],
    ["M9", 173.540, 64.000],
    ["M9", 181.540, 96.000],
    ["M9", 181.540, 100.000],
    ["M9", 181.540, 104.000],
    ["M9", 173.540, 96.000],
    ["M9", 173.540, 100.000],
    ["M9", 173.540, 104.000],
    ["M9", 181.540, 136.000],
    ["M9", 181.540, 140.000],
    ["M9", 181.540, 144.000],
    ["M9", 173.540, 136.000],
    ["M9", 173.540, 140.000],
    ["M9", 173.540, 144.000],
    ["M9", 181.540, 176.000],
    ["M9", 181.540, 180.000],
    ["M9", 181.540, 184.000],
    ["M9", 173.540, 176.000],
    ["M9", 173.540, 180.000],
    ["M9", 173.540, 184.000],
    ["M9", 181.540, 216.000],
    ["M9", 181.540, 220.000],
    ["M9", 181.540, 224.000],
    ["M9", 173.540, 216.000],
    ["M9", 173.540, 220.000],
    ["M9", 173.540, 224.000],
    ["M9", 181.540, 256.000],
    ["M9", 181.540, 260.000],
    ["M9", 181.540, 264.000],
    ["M9", 173.540, 256.000],
    ["M9", 173.540, 260.000],
    ["M9", 173.540, 264.000],
    ["M9", 221.540, 16.000],
    ["M9", 221.540, 20.000],
    ["M9", 221.540, 24.000],
    ["M9", 213.540, 16.000],
    ["M9", 213.540, 20.000],
    ["M9", 213.540, 24.000],
    ["M9", 221.540, 56.000],
    ["M9", 221.540, 60.000],
    ["M9", 221.540, 64.000],
    ["M9", 213.540, 56.000],
    ["M9", 213.540, 60.000],
    ["M9", 213.540, 64.000],
    ["M9", 221.540, 96.000],
    ["M9", 221.540, 100.000],
    ["M9", 221.540, 104.000],
    ["M9", 213.540, 96.000],
    ["M9", 213.540, 100.000],
    ["M9", 213.540, 104.000],
    ["M9", 221.540, 136.000],
    ["M9", 221.540, 140.000],
    ["M9", 221.540, 144.000],
    ["M9", 213.540, 136.000],
    ["M9", 213.540, 140.000],
    ["M9", 213.540, 144.000],
    ["M9", 221.540, 176.000],
    ["M9", 221.540, 180.000],
    ["M9", 221.540, 184.000],
    ["M9", 213.540, 176.000],
    ["M9", 213.540, 180.000],
    ["M9", 213.540, 184.000],
    ["M9", 221.540, 216.000],
    ["M9", 221.540, 220.000],
    ["M9", 221.540, 224.000],
    ["M9", 213.540, 216.000],
    ["M9", 213.540, 220.000],
    ["M9", 213.540, 224.000],
    ["M9", 221.540, 256.000],
    ["M9", 221.540, 260.000],
    ["M9", 221.540, 264.000],
    ["M9", 213.540, 256.000],
    ["M9", 213.540, 260.000],
    ["M9", 213.540, 264.000],
    ["M9", 261.540, 16.000],
    ["M9", 261.540, 20.000],
    ["M9", 261.540, 24.000],
    ["M9", 253.540, 16.000],
    ["M9", 253.540, 20.000],
    ["M9", 253.540, 24.000],
    ["M9", 261.540, 56.000],
    ["M9", 261.540, 60.000],
    ["M9", 261.540, 64.000],
    ["M9", 253.540, 56.000],
    ["M9", 253.540, 60.000],
    ["M9", 253.540, 64.000],
    ["M9", 261.540, 96.000],
    ["M9", 261.540, 100.000],
    ["M9", 261.540, 104.000],
    ["M9", 253.540, 96.000],
    ["M9", 253.540, 100.000],
    ["M9", 253.540, 104.000],
    ["M9", 261.540, 136.000],
    ["M9", 261.540, 140.000],
    ["M9", 261.540, 144.000],
    ["M9", 253.540, 136.000],
    ["M9", 253.540, 140.000],
    ["M9", 253.540, 144.000],
    ["M9", 261.540, 176.000],
    ["M9", 261.540, 180.000],
    ["M9", 261.540, 184.000],
    ["M9", 253.540, 176.000],
    ["M9", 253.540, 180.000],
    ["M9", 253.540, 184.000],
    ["M9", 261.540, 216.000],
    ["M9", 261.540, 220.000],
    ["M9", 261.540, 224.000],
    ["M9", 253.540, 216.000],
    ["M9", 253.540, 220.000],
    ["M9", 253.540, 224.000],
    ["M9", 261.540, 256.000],
    ["M9", 261.540, 260.000],
    ["M9", 261.540, 264.000],
    ["M9", 253.540, 256.000],
    ["M9", 253.540, 260.000],
    ["M9", 253.540, 264.000],
    ["M9", 301.540, 16.000],
    ["M9", 301.540, 20.000],
    ["M9", 301.540, 24.000],
    ["M9", 293.540, 16.000],
    ["M9", 293.540, 20.000],
    ["M9", 293.540, 24.000],
    ["M9", 301.540, 56.000],
    ["M9", 301.540, 60.000],
    ["M9", 301.540, 64.000],
    ["M9", 293.540, 56.000],
    ["M9", 293.540, 60.000],
    ["M9", 293.540, 64.000],
    ["M9", 301.540, 96.000],
    ["M9", 301.540, 100.000],
    ["M9", 301.540, 104.000],
    ["M9", 293.540, 96.000],
    ["M9", 293.540, 100.000],
    ["M9", 293.540, 104.000],
    ["M9", 301.540, 136.000],
    ["M9", 301.540, 140.000],
    ["M9", 301.540, 144.000],
    ["M9", 293.540, 136.000],
    ["M9", 293.540, 140.000],
    ["M9", 293.540, 144.000],
    ["M9", 301.540, 176.000],
    ["M9", 301.540, 180.000],
    ["M9", 301.540, 184.000],
    ["M9", 293.540, 176.000],
    ["M9", 293.540, 180.000],
    ["M9", 293.540, 184.000],
    ["M9", 301.540, 216.000],
    ["M9", 301.540, 220.000],
    ["M9", 301.540, 224.000],
    ["M9", 293.540, 216.000],
    ["M9", 293.540, 220.000],
    ["M9", 293.540, 224.000],
    ["M9", 301.540, 256.000],
    ["M9", 301.540, 260.000],
    ["M9", 301.540, 264.000],
    ["M9", 293.540, 256.000],
    ["M9", 293.540, 260.000],
    ["M9", 293.540, 264.000],
    ["M9", 341.540, 16.000],
    ["M9", 341.540, 20.000],
    ["M9", 341.540, 24.000],
    ["M9", 333.540, 16.000],
    ["M9", 333.540, 20.000],
    ["M9", 333.540, 24.000],
    ["M9", 341.540, 56.000],
    ["M9", 341.540, 60.000],
    ["M9", 341.540, 64.000],
    ["M9", 333.540, 56.000],
    ["M9", 333.540, 60.000],
    ["M9", 333.540, 64.000],
    ["M9", 341.540, 96.000],
    ["M9", 341.540, 100.000],
    ["M9", 341.540, 104.000],
    ["M9", 333.540, 96.000],
    ["M9", 333.540, 100.000],
    ["M9", 333.540, 104.000],
    ["M9", 341.540, 136.000],
    ["M9", 341.540, 140.000],
    ["M9", 341.540, 144.000],
    ["M9", 333.540, 136.000],
    ["M9", 333.540, 140.000],
    ["M9", 333.540, 144.000],
    ["M9", 341.540, 176.000],
    ["M9", 341.540, 180.000],
    ["M9", 341.540, 184.000],
    ["M9", 333.540, 176.000],
    ["M9", 333.540, 180.000],
    ["M9", 333.540, 184.000],
    ["M9", 341.540, 216.000],
    ["M9", 341.540, 220.000],
    ["M9", 341.540, 224.000],
    ["M9", 333.540, 216.000],
    ["M9", 333.540, 220.000],
    ["M9", 333.540, 224.000],
    ["M9", 341.540, 256.000],
    ["M9", 341.540, 260.000],
    ["M9", 341.540, 264.000],
    ["M9", 333.540, 256.000],
    ["M9", 333.540, 260.000],
    ["M9", 333.540, 264.000],
    ["M9", 381.540, 16.000],
    ["M9", 381.540, 20.000],
    ["M9", 381.540, 24.000],
    ["M9", 373.540, 16.000],
    ["M9", 373.540, 20.000],
    ["M9", 373.540, 24.000],
    ["M9", 381.540, 56.000],
    ["M9", 381.540, 60.000],
    ["M9", 381.540, 64.000],
    ["M9", 373.540, 56.000],
    ["M9", 373.540, 60.000],
    ["M9", 373.540, 64.000],
    ["M9", 381.540, 96.000],
    ["M9", 381.540, 100.000],
    ["M9", 381.540, 104.000],
    ["M9", 373.540, 96.000],
    ["M9", 373.540, 100.000],
    ["M9", 373.540, 104.000],
    ["M9", 381.540, 136.000],
    ["M9", 381.540, 140.000],
    ["M9", 381.540, 144.000],
    ["M9", 373.540, 136.000],
    ["M9", 373.540, 140.000],
    ["M9", 373.540, 144.000],
    ["M9", 381.540, 176.000],
    ["M9", 381.540, 180.000],
    ["M9", 381.540, 184.000],
    ["M9", 373.540, 176.000],
    ["M9", 373.540, 180.000],
    ["M9", 373.540, 184.000],
    ["M9", 381.540, 216.000],
    ["M9", 381.540, 220.000],
    ["M9", 381.540, 224.000],
    ["M9", 373.540, 216.000],
    ["M9", 373.540, 220.000],
    ["M9", 373.540, 224.000],
    ["M9", 381.540, 256.000],
    ["M9", 381.540, 260.000],
    ["M9", 381.540, 264.000],
    ["M9", 373.540, 256.000],
    ["M9", 373.540, 260.000],
    ["M9", 373.540, 264.000],
    ["M9", 421.540, 16.000],
    ["M9", 421.540, 20.000],
    ["M9", 421.540, 24.000],
    ["M9", 413.540, 16.000],
    ["M9", 413.540, 20.000],
    ["M9", 413.540, 24.000],
    ["M9", 421.540, 56.000],
    ["M9", 421.540, 60.000],
    ["M9", 421.540, 64.000],
    ["M9", 413.540, 56.000],
    ["M9", 413.540, 60.000],
    ["M9", 413.540, 64.000],
    ["M9", 421.540, 96.000],
    ["M9", 421.540, 100.000],
    ["M9", 421.540, 104.000],
    ["M9", 413.540, 96.000],
    ["M9", 413.540, 100.000],
    ["M9", 413.540, 104.000],
    ["M9", 461.540, 16.000],
    ["M9", 461.540, 20.000],
    ["M9", 461.540, 24.000],
    ["M9", 453.540, 16.000],
    ["M9", 453.540, 20.000],
    ["M9", 453.540, 24.000],
    ["M9", 461.540, 56.000],
    ["M9", 461.540, 60.000],
    ["M9", 461.540, 64.000],
    ["M9", 453.540, 56.000],
    ["M9", 453.540, 60.000],
    ["M9", 453.540, 64.000],
    ["M9", 461.540, 96.000],
    ["M9", 461.540, 100.000],
    ["M9", 461.540, 104.000],
    ["M9", 453.540, 96.000],
    ["M9", 453.540, 100.000],
    ["M9", 453.540, 104.000],
    ["M9", 501.540, 16.000],
    ["M9", 501.540, 20.000],
    ["M9", 501.540, 24.000],
    ["M9", 493.540, 16.000],
    ["M9", 493.540, 20.000],
    ["M9", 493.540, 24.000],
    ["M9", 501.540, 56.000],
    ["M9", 501.540, 60.000],
    ["M9", 501.540, 64.000],
    ["M9", 493.540, 56.000],
    ["M9", 493.540, 60.000],
    ["M9", 493.540, 64.000],
    ["M9", 501.540, 96.000],
    ["M9", 501.540, 100.000],
    ["M9", 501.540, 104.000],
    ["M9", 493.540, 96.000],
    ["M9", 493.540, 100.000],
    ["M9", 493.540, 104.000],
    ["M9", 541.540, 16.000],
    ["M9", 541.540, 20.000],
    ["M9", 541.540, 24.000],
    ["M9", 533.540, 16.000],
    ["M9", 533.540, 20.000],
    ["M9", 533.540, 24.000],
    ["M9", 541.540, 56.000],
    ["M9", 541.540, 60.000],
    ["M9", 541.540, 64.000],
    ["M9", 533.540, 56.000],
    ["M9", 533.540, 60.000],
    ["M9", 533.540, 64.000],
    ["M9", 541.540, 96.000],
    ["M9", 541.540, 100.000],
    ["M9", 541.540, 104.000],
    ["M9", 533.540, 96.000],
    ["M9", 533.540, 100.000],
    ["M9", 533.540, 104.000],
    ["M9", 581.540, 16.000],
    ["M9", 581.540, 20.000],
    ["M9", 581.540, 24.000],
    ["M9", 573.540, 16.000],
    ["M9", 573.540, 20.000],
    ["M9", 573.540, 24.000],
    ["M9", 581.540, 56.000],
    ["M9", 581.540, 60.000],
    ["M9", 581.540, 64.000],
    ["M9", 573.540, 56.000],
    ["M9", 573.540, 60.000],
    ["M9", 573.540, 64.000],
    ["M9", 581.540, 96.000],
    ["M9", 581.540, 100.000],
    ["M9", 581.540, 104.000],
    ["M9", 573.540, 96.000],
    ["M9", 573.540, 100.000],
    ["M9", 573.540, 104.000],
    ["M9", 621.540, 16.000],
    ["M9", 621.540, 20.000],
    ["M9", 621.540, 24.000],
    ["M9", 613.540, 16.000],
    ["M9", 613.540, 20.000],
    ["M9", 613.540, 24.000],
    ["M9", 621.540, 56.000],
    ["M9", 621.540, 60.000],
    ["M9", 621.540, 64.000],
    ["M9", 613.540, 56.000],
    ["M9", 613.540, 60.000],
    ["M9", 613.540, 64.000],
    ["M9", 621.540, 96.000],
    ["M9", 621.540, 100.000],
    ["M9", 621.540, 104.000],
    ["M9", 613.540, 96.000],
    ["M9", 613.540, 100.000],
    ["M9", 613.540, 104.000],
    ["M9", 661.540, 16.000],
    ["M9", 661.540, 20.000],
    ["M9", 661.540, 24.000],
    ["M9", 653.540, 16.000],
    ["M9", 653.540, 20.000],
    ["M9", 653.540, 24.000],
    ["M9", 661.540, 56.000],
    ["M9", 661.540, 60.000],
    ["M9", 661.540, 64.000],
    ["M9", 653.540, 56.000],
    ["M9", 653.540, 60.000],
    ["M9", 653.540, 64.000],
    ["M9", 661.540, 96.000],
    ["M9", 661.540, 100.000],
    ["M9", 661.540, 104.000],
    ["M9", 653.540, 96.000],
    ["M9", 653.540, 100.000],
    ["M9", 653.540, 104.000],
    ["M9", 701.540, 16.000],
    ["M9", 701.540, 20.000],
    ["M9", 701.540, 24.000],
    ["M9", 693.540, 16.000],
    ["M9", 693.540, 20.000],
    ["M9", 693.540, 24.000],
    ["M9", 701.540, 56.000],
    ["M9", 701.540, 60.000],
    ["M9", 701.540, 64.000],
    ["M9", 693.540, 56.000],
    ["M9", 693.540, 60.000],
    ["M9", 693.540, 64.000],
    ["M9", 701.540, 96.000],
    ["M9", 701.540, 100.000],
    ["M9", 701.540, 104.000],
    ["M9", 693.540, 96.000],
    ["M9", 693.540, 100.000],
    ["M9", 693.540, 104.000],
    ["M9", 741.540, 16.000],
    ["M9", 741.540, 20.000],
    ["M9", 741.540, 24.000],
    ["M9", 733.540, 16.000],
    ["M9", 733.540, 20.000],
    ["M9", 733.540, 24.000],
    ["M9", 741.540, 56.000],
    ["M9", 741.540, 60.000],
    ["M9", 741.540, 64.000],
    ["M9", 733.540, 56.000],
    ["M9", 733.540, 60.000],
    ["M9", 733.540, 64.000],
    ["M9", 741.540, 96.000],
    ["M9", 741.540, 100.000],
    ["M9", 741.540, 104.000],
    ["M9", 733.540, 96.000],
    ["M9", 733.540, 100.000],
    ["M9", 733.540, 104.000],
    ["M9", 781.540, 16.000],
    ["M9", 781.540, 20.000],
    ["M9", 781.540, 24.000],
    ["M9", 773.540, 16.000],
    ["M9", 773.540, 20.000],
    ["M9", 773.540, 24.000],
    ["M9", 781.540, 56.000],
    ["M9", 781.540, 60.000],
    ["M9", 781.540, 64.000],
    ["M9", 773.540, 56.000],
    ["M9", 773.540, 60.000],
    ["M9", 773.540, 64.000],
    ["M9", 781.540, 96.000],
    ["M9", 781.540, 100.000],
    ["M9", 781.540, 104.000],
    ["M9", 773.540, 96.000],
    ["M9", 773.540, 100.000],
    ["M9", 773.540, 104.000]
]
sources.VSS = [
    ["M9", 41.540, 36.000],
    ["M9", 41.540, 40.000],
    ["M9", 41.540, 44.000],
    ["M9", 33.540, 36.000],
    ["M9", 33.540, 40.000],
    ["M9", 33.540, 44.000],
    ["M9", 41.540, 76.000],
    ["M9", 41.540, 80.000],
    ["M9", 41.540, 84.000],
    ["M9", 33.540, 76.000],
    ["M9", 33.540, 80.000],
    ["M9", 33.540, 84.000],
    ["M9", 41.540, 116.000],
    ["M9", 41.540, 120.000],
    ["M9", 41.540, 124.000],
    ["M9", 33.540, 116.000],
    ["M9", 33.540, 120.000],
    ["M9", 33.540, 124.000],
    ["M9", 41.540, 156.000],
    ["M9", 41.540, 160.000],
    ["M9", 41.540, 164.000],
    ["M9", 33.540, 156.000],
    ["M9", 33.540, 160.000],
    ["M9", 33.540, 164.000],
    ["M9", 41.540, 196.000],
    ["M9", 41.540, 200.000],
    ["M9", 41.540, 204.000],
    ["M9", 33.540, 196.000],
    ["M9", 33.540, 200.000],
    ["M9", 33.540, 204.000],
    ["M9", 41.540, 236.000],
    ["M9", 41.540, 240.000],
    ["M9", 41.540, 244.000],
    ["M9", 33.540, 236.000],
    ["M9", 33.540, 240.000],
    ["M9", 33.540, 244.000],
    ["M9", 41.540, 276.000],
    ["M9", 41.540, 280.000],
    ["M9", 41.540, 284.000],
    ["M9", 33.540, 276.000],
    ["M9", 33.540, 280.000],
    ["M9", 33.540, 284.000],
    ["M9", 81.540, 36.000],
    ["M9", 81.540, 40.000],
    ["M9", 81.540, 44.000],
    ["M9", 73.540, 36.000],
    ["M9", 73.540, 40.000],
    ["M9", 73.540, 44.000],
    ["M9", 81.540, 76.000],
    ["M9", 81.540, 80.000],
    ["M9", 81.540, 84.000],
    ["M9", 73.540, 76.000],
    ["M9", 73.540, 80.000],
    ["M9", 73.540, 84.000],
    ["M9", 81.540, 116.000],
    ["M9", 81.540, 120.000],
    ["M9", 81.540, 124.000],
    ["M9", 73.540, 116.000],
    ["M9", 73.540, 120.000],
    ["M9", 73.540, 124.000],
    ["M9", 81.540, 156.000],
    ["M9", 81.540, 160.000],
    ["M9", 81.540, 164.000],
    ["M9", 73.540, 156.000],
    ["M9", 73.540, 160.000],
    ["M9", 73.540, 164.000],
    ["M9", 81.540, 196.000],
    ["M9", 81.540, 200.000],
    ["M9", 81.540, 204.000],
    ["M9", 73.540, 196.000],
    ["M9", 73.540, 200.000],
    ["M9", 73.540, 204.000],
    ["M9", 81.540, 236.000],
    ["M9", 81.540, 240.000],
    ["M9", 81.540, 244.000],
    ["M9", 73.540, 236.000],
    ["M9", 73.540, 240.000],
    ["M9", 73.540, 244.000],
    ["M9", 81.540, 276.000],
    ["M9", 81.540, 280.000],
    ["M9", 81.540, 284.000],
    ["M9", 73.540, 276.000],
    ["M9", 73.540, 280.000],
    ["M9", 73.540, 284.000],
    ["M9", 121.540, 36.000],
    ["M9", 121.540, 40.000],
    ["M9", 121.540, 44.000],
    ["M9", 113.540, 36.000],
    ["M9", 113.540, 40.000],
    ["M9", 113.540, 44.000],
    ["M9", 121.540, 76.000],
    ["M9", 121.540, 80.000],
    ["M9", 121.540, 84.000],
    ["M9", 113.540, 76.000],
    ["M9", 113.540, 80.000],
    ["M9", 113.540, 84.000],
    ["M9", 121.540, 116.000],
    ["M9", 121.540, 120.000],
    ["M9", 121.540, 124.000],
    ["M9", 113.540, 116.000],
    ["M9", 113.540, 120.000],
    ["M9", 113.540, 124.000],
    ["M9", 121.540, 156.000],
    ["M9", 121.540, 160.000],
    ["M9", 121.540, 164.000],
    ["M9", 113.540, 156.000],
    ["M9", 113.540, 160.000],
    ["M9", 113.540, 164.000],
    ["M9", 121.540, 196.000],
    ["M9", 121.540, 200.000],
    ["M9", 121.540, 204.000],
    ["M9", 113.540, 196.000],
    ["M9", 113.540, 200.000],
    ["M9", 113.540, 204.000],
    ["M9", 121.540, 236.000],
    ["M9", 121.540, 240.000],
    ["M9", 121.540, 244.000],
    ["M9", 113.540, 236.000],
    ["M9", 113.540, 240.000],
    ["M9", 113.540, 244.000],
    ["M9", 121.540, 276.000],
    ["M9", 121.540, 280.000],
    ["M9", 121.540, 284.000],
    ["M9", 113.540, 276.000],
    ["M9", 113.540, 280.000],
    ["M9", 113.540, 284.000],
    ["M9", 161.540, 36.000],
    ["M9", 161.540, 40.000],
    ["M9", 161.540, 44.000],
    ["M9", 153.540, 36.000],
    ["M9", 153.540, 40.000],
    ["M9", 153.540, 44.000],
    ["M9", 161.540, 76.000],
    ["M9", 161.540, 80.000],
    ["M9", 161.540, 84.000],
    ["M9", 153.540, 76.000],
    ["M9", 153.540, 80.000],
    ["M9", 153.540, 84.000],
    ["M9", 161.540, 116.000],
    ["M9", 161.540, 120.000],
    ["M9", 161.540, 124.000],
    ["M9", 153.540, 116.000],
    ["M9", 153.540, 120.000],
    ["M9", 153.540, 124.000],
    ["M9", 161.540, 156.000],
    ["M9", 161.540, 160.000],
    ["M9", 161.540, 164.000],
    ["M9", 153.540, 156.000],
    ["M9", 153.540, 160.000],
    ["M9", 153.540, 164.000],
    ["M9", 161.540, 196.000],
    ["M9", 161.540, 200.000],
    ["M9", 161.540, 204.000],
    ["M9", 153.540, 196.000],
    ["M9", 153.540, 200.000],
    ["M9", 153.540, 204.000],
    ["M9", 161.540, 236.000],
    ["M9", 161.540, 240.000],
    ["M9", 161.540, 244.000],
    ["M9", 153.540, 236.000],
    ["M9", 153.540, 240.000],
    ["M9", 153.540, 244.000],
    ["M9", 161.540, 276.000],
    ["M9", 161.540, 280.000],
    ["M9", 161.540, 284.000],
    ["M9", 153.540, 276.000],
    ["M9", 153.540, 280.000],
    ["M9", 153.540, 284.000],
    ["M9", 201.540, 36.000],
    ["M9", 201.540, 40.000],
    ["M9", 201.540, 44.000],
    ["M9", 193.540, 36.000],
    ["M9", 193.540, 40.000],
    ["M9", 193.540, 44.000],
    ["M9", 201.540, 76.000],
    ["M9", 201.540, 80.000],
    ["M9", 201.540, 84.000],
    ["M9", 193.540, 76.000],
    ["M9", 193.540, 80.000],
    ["M9", 193.540, 84.000],
    ["M9", 201.540, 116.000],
    ["M9", 201.540, 120.000],
    ["M9", 201.540, 124.000],
    ["M9", 193.540, 116.000],
    ["M9", 193.540, 120.000],
    ["M9", 193.540, 124.000],
    ["M9", 201.540, 156.000],
    ["M9", 201.540, 160.000],
    ["M9", 201.540, 164.000],
    ["M9", 193.540, 156.000],
    ["M9", 193.540, 160.000],
    ["M9", 193.540, 164.000],
    ["M9", 201.540, 196.000],
    ["M9", 201.540, 200.000],
    ["M9", 201.540, 204.000],
    ["M9", 193.540, 196.000],
    ["M9", 193.540, 200.000],
    ["M9", 193.540, 204.000],
    ["M9", 201.540, 236.000],
    ["M9", 201.540, 240.000],
    ["M9", 201.540, 244.000],
    ["M9", 193.540, 236.000],
    ["M9", 193.540, 240.000],
    ["M9", 193.540, 244.000],
    ["M9", 201.540, 276.000],
    ["M9", 201.540, 280.000],
    ["M9", 201.540, 284.000],
    ["M9", 193.540, 276.000],
    ["M9", 193.540, 280.000],
    ["M9", 193.540, 284.000],
    ["M9", 241.540, 36.000],
    ["M9", 241.540, 40.000],
    ["M9", 241.540, 44.000],
    ["M9", 233.540, 36.000],
    ["M9", 233.540, 40.000],
    ["M9", 233.540, 44.000],
    ["M9", 241.540, 76.000],
    ["M9", 241.540, 80.000],
    ["M9", 241.540, 84.000],
    ["M9", 233.540, 76.000],
    ["M9", 233.540, 80.000],
    ["M9", 233.540, 84.000],
    ["M9", 241.540, 116.000],
    ["M9", 241.540, 120.000],
    ["M9", 241.540, 124.000],
    ["M9", 233.540, 116.000],
    ["M9", 233.540, 120.000],
    ["M9", 233.540, 124.000],
    ["M9", 241.540, 156.000],
    ["M9", 241.540, 160.000],
    ["M9", 241.540, 164.000],
    ["M9", 233.540, 156.000],
    ["M9", 233.540, 160.000],
    ["M9", 233.540, 164.000],
    ["M9", 241.540, 196.000],
    ["M9", 241.540, 200.000],
    ["M9", 241.540, 204.000],
    ["M9", 233.540, 196.000],
    ["M9", 233.540, 200.000],
    ["M9", 233.540, 204.000],
    ["M9", 241.540, 236.000],
    ["M9", 241.540, 240.000],
    ["M9", 241.540, 244.000],
    ["M9", 233.540, 236.000],
    ["M9", 233.540, 240.000],
    ["M9", 233.540, 244.000],
    ["M9", 241.540, 276.000],
    ["M9", 241.540, 280.000],
    ["M9", 241.540, 284.000],
    ["M9", 233.540, 276.000],
    ["M9", 233.540, 280.000],
    ["M9", 233.540, 284.000],
    ["M9", 281.540, 36.000],
    ["M9", 281.540, 40.000],
    ["M9", 281.540, 44.000],
    ["M9", 273.540, 36.000],
    ["M9", 273.540, 40.000],
    ["M9", 273.540, 44.000],
    ["M9", 281.540, 76.000],
    ["M9", 281.540, 80.000],
    ["M9", 281.540, 84.000],
    ["M9", 273.540, 76.000],
    ["M9", 273.540, 80.000],
    ["M9", 273.540, 84.000],
    ["M9", 281.540, 116.000],
    ["M9", 281.540, 120.000],
    ["M9", 281.540, 124.000],
    ["M9", 273.540, 116.000],
    ["M9", 273.540, 120.000],
    ["M9", 273.540, 124.000],
    ["M9", 281.540, 156.000],
    ["M9", 281.540, 160.000],
    ["M9", 281.540, 164.000],
    ["M9", 273.540, 156.000],
    ["M9", 273.540, 160.000],
    ["M9", 273.540, 164.000],
    ["M9", 281.540, 196.000],
    ["M9", 281.540, 200.000],
    ["M9", 281.540, 204.000],
    ["M9", 273.540, 196.000],
    ["M9", 273.540, 200.000],
    ["M9", 273.540, 204.000],
    ["M9", 281.540, 236.000],
    ["M9", 281.540, 240.000],
    ["M9", 281.540, 244.000],
    ["M9", 273.540, 236.000],
    ["M9", 273.540, 240.000],
    ["M9", 273.540, 244.000],
    ["M9", 281.540, 276.000],
    ["M9", 281.540, 280.000],
    ["M9", 281.540, 284.000],
    ["M9", 273.540, 276.000],
    ["M9", 273.540, 280.000],
    ["M9", 273.540, 284.000],
    ["M9", 321.540, 36.000],
    ["M9", 321.540, 40.000],
    ["M9", 321.540, 44.000],
    ["M9", 313.540, 36.000],
    ["M9", 313.540, 40.000],
    ["M9", 313.540, 44.000],
    ["M9", 321.540, 76.000],
    ["M9", 321.540, 80.000],
    ["M9", 321.540, 84.000],
    ["M9", 313.540, 76.000],
    ["M9", 313.540, 80.000],
    ["M9", 313.540, 84.000],
    ["M9", 321.540, 116.000],
    ["M9", 321.540, 120.000],
    ["M9", 321.540, 124.000],
    ["M9", 313.540, 116.000],
    ["M9", 313.540, 120.000],
    ["M9", 313.540, 124.000],
    ["M9", 321.540, 156.000],
    ["M9", 321.540, 160.000],
    ["M9", 321.540, 164.000],
    ["M9", 313.540, 156.000],
    ["M9", 313.540, 160.000],
    ["M9", 313.540, 164.000],
    ["M9", 321.540, 196.000],
    ["M9", 321.540, 200.000],
    ["M9", 321.540, 204.000],
    ["M9", 313.540, 196.000],
    ["M9", 313.540, 200.000],
    ["M9", 313.540, 204.000],
    ["M9", 321.540, 236.000],
    ["M9", 321.540, 240.000],
    ["M9", 321.540, 244.000],
    ["M9", 313.540, 236.000],
    ["M9", 313.540, 240.000],
    ["M9", 313.540, 244.000],
    ["M9", 321.540, 276.000],
    ["M9", 321.540, 280.000],
    ["M9", 321.540, 284.000],
    ["M9", 313.540, 276.000],
    ["M9", 313.540, 280.000],
    ["M9", 313.540, 284.000],
    ["M9", 361.540, 36.000],
    ["M9", 361.540, 40.000],
    ["M9", 361.540, 44.000],
    ["M9", 353.540, 36.000],
    ["M9", 353.540, 40.000],
    ["M9", 353.540, 44.000],
    ["M9", 361.540, 76.000],
    ["M9", 361.540, 80.000],
    ["M9", 361.540, 84.000],
    ["M9", 353.540, 76.000],
    ["M9", 353.540, 80.000],
    ["M9", 353.540, 84.000],
    ["M9", 361.540, 116.000],
    ["M9", 361.540, 120.000],
    ["M9", 361.540, 124.000],
    ["M9", 353.540, 116.000],
    ["M9", 353.540, 120.000],
    ["M9", 353.540, 124.000],
    ["M9", 361.540, 156.000],
    ["M9", 361.540, 160.000],
    ["M9", 361.540, 164.000],
    ["M9", 353.540, 156.000],
    ["M9", 353.540, 160.000],
    ["M9", 353.540, 164.000],
    ["M9", 361.540, 196.000],
    ["M9", 361.540, 200.000],
    ["M9", 361.540, 204.000],
    ["M9", 353.540, 196.000],
    ["M9", 353.540, 200.000],
    ["M9", 353.540, 204.000],
    ["M9", 361.540, 236.000],
    ["M9", 361.540, 240.000],
    ["M9", 361.540, 244.000],
    ["M9", 353.540, 236.000],
    ["M9", 353.540, 240.000],
    ["M9", 353.540, 244.000],
    ["M9", 361.540, 276.000],
    ["M9", 361.540, 280.000],
    ["M9", 361.540, 284.000],
    ["M9", 353.540, 276.000],
    ["M9", 353.540, 280.000],
    ["M9", 353.540, 284.000],
    ["M9", 401.540, 36.000],
    ["M9", 401.540, 40.000],
    ["M9", 401.540, 44.000],
    ["M9", 393.540, 36.000],
    ["M9", 393.540, 40.000],
    ["M9", 393.540, 44.000],
    ["M9", 401.540, 76.000],
    ["M9", 401.540, 80.000],
    ["M9", 401.540, 84.000],
    ["M9", 393.540, 76.000],
    ["M9", 393.540, 80.000],
    ["M9", 393.540, 84.000],
    ["M9", 401.540, 116.000],
    ["M9", 401.540, 120.000],
    ["M9", 401.540, 124.000],
    ["M9", 393.540, 116.000],
    ["M9", 393.540, 120.000],
    ["M9", 393.540, 124.000],
    ["M9", 441.540, 36.000],
    ["M9", 441.540, 40.000],
    ["M9", 441.540, 44.000],
    ["M9", 433.540, 36.000],
    ["M9", 433.540, 40.000],
    ["M9", 433.540, 44.000],
    ["M9", 441.540, 76.000],
    ["M9", 441.540, 80.000],
    ["M9", 441.540, 84.000],
    ["M9", 433.540, 76.000],
    ["M9", 433.540, 80.000],
    ["M9", 433.540, 84.000],
    ["M9", 441.540, 116.000],
    ["M9", 441.540, 120.000],
    ["M9", 441.540, 124.000],
    ["M9", 433.540, 116.000],
    ["M9", 433.540, 120.000],
    ["M9", 433.540, 124.000],
    ["M9", 481.540, 36.000],
    ["M9", 481.540, 40.000],
    ["M9", 481.540, 44.000],
    ["M9", 473.540, 36.000],
    ["M9", 473.540, 40.000],
    ["M9", 473.540, 44.000],
    ["M9", 481.540, 76.000],
    ["M9", 481.540, 80.000],
    ["M9", 481.540, 84.000],
    ["M9", 473.540, 76.000],
    ["M9", 473.540, 80.000],
    ["M9", 473.540, 84.000],
    ["M9", 481.540, 116.000],
    ["M9", 481.540, 120.000],
    ["M9", 481.540, 124.000],
    ["M9", 473.540, 116.000],
    ["M9", 473.540, 120.000],
    ["M9", 473.540, 124.000],
    ["M9", 521.540, 36.000],
    ["M9", 521.540, 40.000],
    ["M9", 521.540, 44.000],
    ["M9", 513.540, 36.000],
    ["M9", 513.540, 40.000],
    ["M9", 513.540, 44.000],
    ["M9", 521.540, 76.000],
    ["M9", 521.540, 80.000],
    ["M9", 521.540, 84.000],
    ["M9", 513.540, 76.000],
    ["M9", 513.540, 80.000],
    ["M9", 513.540, 84.000],
    ["M9", 521.540, 116.000],
    ["M9", 521.540, 120.000],
    ["M9", 521.540, 124.000],
    ["M9", 513.540, 116.000],
    ["M9", 513.540, 120.000],
    ["M9", 513.540, 124.000],
    ["M9", 561.540, 36.000],
    ["M9", 561.540, 40.000],
    ["M9", 561.540, 44.000],
    ["M9", 553.540, 36.000],
    ["M9", 553.540, 40.000],
    ["M9", 553.540, 44.000],
    ["M9", 561.540, 76.000],
    ["M9", 561.540, 80.000],
    ["M9", 561.540, 84.000],
    ["M9", 553.540, 76.000],
    ["M9", 553.540, 80.000],
    ["M9", 553.540, 84.000],
    ["M9", 561.540, 116.000],
    ["M9", 561.540, 120.000],
    ["M9", 561.540, 124.000],
    ["M9", 553.540, 116.000],
    ["M9", 553.540, 120.000],
    ["M9", 553.540, 124.000],
    ["M9", 601.540, 36.000],
    ["M9", 601.540, 40.000],
    ["M9", 601.540, 44.000],
    ["M9", 593.540, 36.000],
    ["M9", 593.540, 40.000],
    ["M9", 593.540, 44.000],
    ["M9", 601.540, 76.000],
    ["M9", 601.540, 80.000],
    ["M9", 601.540, 84.000],
    ["M9", 593.540, 76.000],
    ["M9", 593.540, 80.000],
    ["M9", 593.540, 84.000],
    ["M9", 601.540, 116.000],
    ["M9", 601.540, 120.000],
    ["M9", 601.540, 124.000],
    ["M9", 593.540, 116.000],
    ["M9", 593.540, 120.000],
    ["M9", 593.540, 124.000],
    ["M9", 641.540, 36.000],
    ["M9", 641.540, 40.000],
    ["M9", 641.540, 44.000],
    ["M9", 633.540, 36.000],
    ["M9", 633.540, 40.000],
    ["M9", 633.540, 44.000],
    ["M9", 641.540, 76.000],
    ["M9", 641.540, 80.000],
    ["M9", 641.540, 84.000],
    ["M9", 633.540, 76.000],
    ["M9", 633.540, 80.000],
    ["M9", 633.540, 84.000],
    ["M9", 641.540, 116.000],
    ["M9", 641.540, 120.000],
    ["M9", 641.540, 124.000],
    ["M9", 633.540, 116.000],
    ["M9", 633.540, 120.000],
    ["M9", 633.540, 124.000],
    ["M9", 681.540, 36.000],
    ["M9", 681.540, 40.000],
    ["M9", 681.540, 44.000],
    ["M9", 673.540, 36.000],
    ["M9", 673.540, 40.000],
    ["M9", 673.540, 44.000],
    ["M9", 681.540, 76.000],
    ["M9", 681.540, 80.000],
    ["M9", 681.540, 84.000],
    ["M9", 673.540, 76.000],
    ["M9", 673.540, 80.000],
    ["M9", 673.540, 84.000],
    ["M9", 681.540, 116.000],
    ["M9", 681.540, 120.000],
    ["M9", 681.540, 124.000],
    ["M9", 673.540, 116.000],
    ["M9", 673.540, 120.000],
    ["M9", 673.540, 124.000],
    ["M9", 721.540, 36.000],
    ["M9", 721.540, 40.000],
    ["M9", 721.540, 44.000],
    ["M9", 713.540, 36.000],
    ["M9", 713.540, 40.000],
    ["M9", 713.540, 44.000],
    ["M9", 721.540, 76.000],
    ["M9", 721.540, 80.000],
    ["M9", 721.540, 84.000],
    ["M9", 713.540, 76.000],
    ["M9", 713.540, 80.000],
    ["M9", 713.540, 84.000],
    ["M9", 721.540, 116.000],
    ["M9", 721.540, 120.000],
    ["M9", 721.540, 124.000],
    ["M9", 713.540, 116.000],
    ["M9", 713.540, 120.000],
    ["M9", 713.540, 124.000],
    ["M9", 761.540, 36.000],
    ["M9", 761.540, 40.000],
    ["M9", 761.540, 44.000],
    ["M9", 753.540, 36.000],
    ["M9", 753.540, 40.000],
    ["M9", 753.540, 44.000],
    ["M9", 761.540, 76.000],
    ["M9", 761.540, 80.000],
    ["M9", 761.540, 84.000],
    ["M9", 753.540, 76.000],
    ["M9", 753.540, 80.000],
    ["M9", 753.540, 84.000],
    ["M9", 761.540, 116.000],
    ["M9", 761.540, 120.000],
    ["M9", 761.540, 124.000],
    ["M9", 753.540, 116.000],
    ["M9", 753.540, 120.000],
    ["M9", 753.540, 124.000]
]

[[allow]]
what   = "latch"
names  = ["u_*.lockup"]
reason = "DLLx1 lockup latch where the APB-domain scan flops hand over to a core-domain chain (specification, scan section)"
