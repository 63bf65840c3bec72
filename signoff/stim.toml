# stim.toml -- sign-off configuration of the stim block

include = "signoff/stim.limits.toml"
design  = "design.json"

# A 4.2 mm2 die with six SRAMs: the decks and extraction take several times a small block's time.
patience = 4

[files]
synth = "build/flow/results/sky130hd/stim/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/stim/base/6_final.odb"
gds   = "build/flow/results/sky130hd/stim/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stim_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stim_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The flow's copies of the kit's LEFs add ANTENNAGATEAREA to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The Liberty of these pins allows 40 ps of transition, which no approved cell meets at
# ss. They are held to the SDC's 0.5 ns instead.
[[timing.macro_pin]]
name = [
  "u_row_buffer.u_low.u_macro/addr0*",  "u_row_buffer.u_low.u_macro/addr1*",  "u_row_buffer.u_low.u_macro/wmask0*",
  "u_row_buffer.u_high.u_macro/addr0*", "u_row_buffer.u_high.u_macro/addr1*", "u_row_buffer.u_high.u_macro/wmask0*",
  "u_waveform_table.u_macro/addr0*",    "u_waveform_table.u_macro/addr1*",    "u_waveform_table.u_macro/wmask0*",
  "u_trim_low.u_macro/addr0*",          "u_trim_low.u_macro/addr1*",          "u_trim_low.u_macro/wmask0*",
  "u_trim_high.u_macro/addr0*",         "u_trim_high.u_macro/addr1*",         "u_trim_high.u_macro/wmask0*",
  "u_history.u_macro/addr0*",           "u_history.u_macro/addr1*",           "u_history.u_macro/wmask0*",
]
reason = "SRAM address and write-mask pins carry a 40 ps transition limit that no approved cell meets at ss"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Test modes come first: scan_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "static"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode hands both reset ports to every register, and the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and releases through a reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["web_enc_a", "web_enc_b", "web_splice"]
reason = "encoder and splice inputs are asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stages*", "u_apb_reset.stages*"]
reason = "each domain's synchronized reset reaches the other domain as a level"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.req_toggle_reg"]
stages   = 3
gated_by = ["u_apb_bridge.u_apb_level.*"]
reason   = "APB request toggle into clk, cleared while the APB side is in reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.commit_toggle_reg"]
stages   = 3
gated_by = ["u_apb_bridge.u_apb_level_held.*"]
reason   = "table write commit toggle into clk, cleared while the APB side is in reset but not by a core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_file.ack_toggle_reg"]
stages   = 3
gated_by = ["u_apb_bridge.u_core_level.*"]
reason   = "core acknowledge toggle into pclk, cleared while the core is in reset"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_bridge.req_write_reg", "u_apb_bridge.req_addr*_reg", "u_apb_bridge.req_wdata*_reg", "u_apb_bridge.req_strb*_reg"]
gated_by = ["u_register_file.u_req_sync.*"]
reason   = "access held in pclk registers until the core has seen the request toggle"

[[crossing]]
scheme   = "qualified"
from     = ["u_register_file.ack_rdata*_reg", "u_register_file.ack_error_reg", "u_register_file.ack_commit_reg"]
gated_by = ["u_apb_bridge.u_ack_sync.*"]
reason   = "read data, error and commit request held in clk registers until the APB side has seen the acknowledge toggle"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The chain that passes from pclk to clk flops holds its data for half a cycle
# in a lockup latch.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain changes clock, added by the scan stitching after global placement"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan, so the synthesized netlist has none"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
