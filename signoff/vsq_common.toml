# ============================================================================
# vsq_common.toml
# Sign-off settings shared by both speed grades
# ============================================================================

patience = 3

# ============================================================================
# Power window
# ============================================================================

# The virus run prints both figures: the window opens once CTRL.GATE_OPEN has
# reached the core domain and closes at the end of the traffic.
[power]
from_ns = "virus_from_ns"
to_ns   = "virus_to_ns"

# ============================================================================
# Macros
# ============================================================================

# The kit's behavioural model of this register file has other pins than its
# LEF and Liberty, so the project's own model stands in for it.
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the APB clock tree to the core clock tree"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 7, so these write data bits are ignored"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func", "mbist"]
reason = "each asynchronous reset pin enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request", "u_apb_regs.config_acknowledge",
          "u_apb_regs.core_request", "u_apb_regs.core_acknowledge",
          "u_apb_regs.cfg_loaded", "u_reset_sync.reset_register"]
reason = "handshake levels and status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.fail"]
reason = "BIST result bits, each through a two-flop synchronizer; STATUS raises done and drops fail one APB cycle after their synchronizers, which keeps their order under the one-core-period bound of the crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.config_value"]
to     = ["u_apb_regs.cfg_gate_open", "u_apb_regs.cfg_starve"]
reason = "control values held stable while the synchronized configuration request loads them"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_word", "u_apb_regs.request_clear", "u_apb_regs.request_write"]
to     = ["u_apb_regs.core_data", "u_apb_regs.error_flags"]
reason = "register index and clear mask held stable under the synchronized core request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_data", "u_apb_regs.core_error"]
to     = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "read data held stable until the synchronized core acknowledge completes the access"

# ============================================================================
# Extra bench
# ============================================================================

# Reads of a counter and of ERROR across a core reset, with the APB clock at
# 10.3 ns so that its edges drift across the core clock's. At 1.0 ns the main
# bench's 10 ns APB clock keeps one phase, and an inverted core error flag
# then reads right at every access.
[[extra_bench]]
top      = "vsq_counter_read_tb"
files    = ["tb/vsq_counter_read_tb.sv"]
plusargs = ["+seed=1"]
