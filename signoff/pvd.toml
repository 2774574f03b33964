include = "signoff/pvd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/pvd/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pvd/base/6_final.odb"
gds = "build/flow/results/sky130hd/pvd/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: our own simulation models, written from the macros' datasheet timing
# The layout is made with run-time copies of the kit's LEFs that give each
# input pin a gate area for antenna repair (flow/macro_views.py).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
mode = "func"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the flow; functional mode holds scan_en and test_mode low"

# Ports the specification leaves open: scan in functional mode, every port in shift
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM address and mask pins carry a 0.04 ns slew limit in the kit's
# Liberty, which no cell meets; they are held to the SDC's limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is met by no driver"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte address bits are not decoded"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_buffer.rd_gray_q", "g_lane[*].u_buffer.wr_bin_q", "g_lane[*].u_buffer.wr_gray_q"]
reason = "elastic buffer Gray pointers; wr_bin_q[5] is the Gray MSB that synthesis merged"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_buffer.wr_overflow_q", "g_lane[*].u_rx.locked"]
reason = "sticky overflow and lock status, level signals into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack_q", "u_regs.core_ready_q", "u_regs.request_q"]
reason = "APB bridge request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_buffer.storage_q"]
to = ["g_lane[*].u_buffer.rd_data"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_q", "u_regs.hold_wdata_q", "u_regs.hold_addr_q"]
reason = "APB request held in pclk flops until the core acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q"]
to = ["u_regs.prdata"]
reason = "read data held in core flops until pclk sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q", "u_apb_reset.stage2_q"]
reason = "APB reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["g_lane[*].u_reset.stage1_q", "g_lane[*].u_reset.stage2_q"]
reason = "lane reset pins into their synchronizers"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_reset.stage2_q", "u_apb_reset.stage2_q", "u_core_reset.stage2_q"]
reason = "each synchronized reset into the partner domain's own reset synchronizer"
