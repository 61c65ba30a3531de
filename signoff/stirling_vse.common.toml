# everything that the release 1.0 layout and its ECO are judged by alike, besides the locked limits

# macros
[[macro]]
name = "ring_pll"
lef = "views/ring_pll.lef"
lib = { slow = "views/ring_pll_ss.lib", typical = "views/ring_pll_tt.lib", fast = "views/ring_pll_ff.lib" }
model = ["views/ring_pll.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

# ports that the specification gives no budget
# clocks, resets and the scan pins still need the neighbours' driver and load in functional operation
[[timing.port]]
name = ["clk_reg", "clk_ref", "clk_scan", "rst_n", "rst_reg_n", "scan_in*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk_west", "scan_out*"]
modes = ["func"]
load_ff = 4

[[timing.port]]
name = ["clk_east"]
modes = ["func"]
load_ff = 8

# in shift mode the tester drives and samples every pin on clk_scan
[[timing.port]]
name = ["up_*", "reg_*", "path_lost*", "clk_west"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["dn_*", "clk_east"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = ["clk_reg", "clk_ref", "clk_scan", "rst_n", "rst_reg_n"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clock_reset.lock_*"]
modes = ["func"]
reason = "rst_n and the PLL enable clear the lock synchronizer and the lock flag, which only hold the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "the reset pins assert asynchronously and are released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq_q"]
modes = ["func"]
reason = "register port request level into the core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.write_q", "u_reg_port.wdata_q"]
modes = ["func"]
reason = "access held stable from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_q", "u_csr.busy_q"]
modes = ["func"]
reason = "core acknowledge and busy levels back into the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_q", "u_csr.error_q"]
modes = ["func"]
reason = "read data and error held stable while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "core ready level into the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_freq_monitor.gate_q"]
modes = ["func"]
reason = "monitor gate from the reference into the block clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
modes = ["func"]
reason = "PLL lock into the register port status and the core reset release"

[[crossing]]
scheme = "static"
from = ["u_pll_control.divider_q"]
modes = ["func"]
reason = "the divider is written only while the PLL is disabled, when clk is stopped and the core is in reset"

[[crossing]]
scheme = "static"
from = ["u_pll_control.enable_q"]
modes = ["func"]
reason = "the enable clears the lock release asynchronously, and clk is stopped while it is low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is a strap, held for the whole of a test or of functional operation"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# lockup latches where a scan chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain passes from one clock domain to the next"

# shift mode takes each reset straight from its pin through the test-mode bypass
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode each reset is taken straight from its pin, which the tester holds steady while it shifts and captures"
