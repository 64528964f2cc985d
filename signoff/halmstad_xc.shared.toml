[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.1, 0.8]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.g_egress[*].u_egress_port.u_write_pointer_sync.d", "u_switch.g_egress[*].u_egress_port.read_gray_q"]
reason = "Gray write and read pointers of the egress FIFOs, each through its own xc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["timer_grid_gray", "timer_grid[15]"]
reason = "Gray grid number of the timer, read by the scheduler and the GRID register. Synthesis shares its top bit with the binary count. The rad reset clears it in one step, so the scheduler takes any change other than the next number as a timer restart, and the GRID register passes one stage more than the rad reset level and reads 0 while that level shows the reset."

[[crossing]]
scheme = "synchroniser"
from = ["crc_err_gray", "align_err_gray", "conflict_gray", "slip_gray", "u_control.u_status_sync.count_source"]
reason = "Gray event counts, kept in their own domains and read on hclk. A domain reset clears a count in one step, so each count passes one stage more than its domain's reset level and reads 0 while that level shows the reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.u_egress_read.u_flush_core_sync.d", "u_switch.u_scheduler.u_flush_req_sync.d", "u_switch.u_scheduler.u_flush_ack_sync.d", "u_control.u_swap_core.u_*_sync.d", "u_control.u_swap_host.u_*_sync.d", "u_control.u_status_rad.u_req_sync.d", "u_control.u_status_sync.u_snapshot_ack_sync.d", "u_control.u_status_sync.u_rad_alive_sync.d", "u_control.u_status_sync.u_core_alive_sync.d", "u_release_sync.d", "u_commit_sync.d", "u_commit_sync.q"]
reason = "single-bit levels of the flush, quarantine release and commit, swap, reload and snapshot handshakes, and the rad and core reset states. The commit acknowledge returns to clk_core straight from the rad side's commit synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["g_ingress[*].u_ingress.quarantine_count", "g_ingress[*].u_ingress.stale"]
reason = "per ingress port, a 2-bit Gray count of quarantine causes, read on hclk for the QUARANTINE bit, and the stale flag, a single-bit level read on clk_core to block the port from a new table; each through its own xc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rad_n", "rst_ahb_n"]
modes = ["func"]
reason = "each domain reset asserts asynchronously and is released through its xc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rad_n", "rst_ahb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester moves the reset pins only between shift bursts"

[[crossing]]
scheme = "qualified"
from = ["u_switch.g_egress[*].u_egress_port.g_row[*].entry_q"]
reason = "egress FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["g_bank[*].u_bank.valid_q"]
to = ["u_switch.g_egress[*].u_egress_port.g_row[*].entry_q"]
reason = "validity store, read on clk_core without a synchronizer. The read-phase window keeps every read at least two slot times away from the write of its bit, and the clears at a quarantine, a release and a withdrawal are placed where no read selects a changing bit (plan, section Source validity)."

[[crossing]]
scheme = "qualified"
from = ["u_control.swap_grid", "u_control.standby_cap", "u_control.standby_offset", "u_control.host_active_idx", "u_control.host_active_cap"]
reason = "swap grid, standby capacities and offsets and the hclk active copy, held while the swap request or reload answer is up and taken after its synchronizer. An AHB reset clears them with the level, so the core applies a swap or a reload only while the level, sampled a cycle after the data, still shows it."

[[crossing]]
scheme = "qualified"
from = ["active_idx", "active_cap"]
reason = "the core active copy, held while the reload answer is up and sampled after its synchronizer. A core reset clears it with the answer, so hclk keeps the sample only if the answer, sampled a cycle after the data, still shows it."

[[crossing]]
scheme = "qualified"
from = ["release_offset"]
reason = "offsets of a quarantine release, held by the core until clk_rad acknowledges and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot"]
reason = "port status snapshot, held while its acknowledge is up and taken after its synchronizer. It has no reset, so a rad reset leaves an answer in flight unchanged, and hclk keeps its request up while it sees the rad reset so that the first answer after it is new."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, reset muxes and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single transfers and ignores burst and protection attributes, and htrans[1] alone tells an active transfer"

[power]
workload = "test=workload,seed=1"

# outline fixed at RTL freeze from run03
[[goal]]
figure = "core_width_um"
min = 191.807
max = 191.809

[[goal]]
figure = "core_height_um"
min = 149.039
max = 149.041

[[goal]]
figure = "utilisation_pct"
min = 49
max = 55
