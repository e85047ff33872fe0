# ============================================================================
# spm.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/spm.limits.toml"
design  = "designs/spm.json"
name    = "spm$variant"

# The top holds four groups and eight SRAMs, flat: every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/spm/results/ihp-sg13g2/spm/base/1_2_yosys.v"
odb   = "build/spm/results/ihp-sg13g2/spm/eco3/6_final.odb"
gds   = "build/spm/results/ihp-sg13g2/spm/eco3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "spm_group"
lef  = "build/spm_group/results/ihp-sg13g2/spm_group/base/spm_group.lef"
gds  = "build/spm_group/results/ihp-sg13g2/spm_group/eco/6_final.gds"
lib  = { slow = "build/spm_group/views/spm_group_slow.lib", typical = "build/spm_group/views/spm_group_typ.lib", fast = "build/spm_group/views/spm_group_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/spm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spm_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/spm_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/spm_bist.sdc"]

[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments are stitched by the flow after global placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["g_lockup*.u_lockup.u_cell"]
reason = "lockup latches between the groups' scan segments and the top's, clocked by the launching phase"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word-aligned, and the writable register fields sit in bits 1 and 0"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.control_bist_run", "u_apb.control_clear", "u_apb.mailbox_request", "u_bist.status_busy",
          "u_bist.status_done", "u_bist.status_fail", "u_counters.mailbox_ack", "u_scheduler.stall"]
reason = "single-bit levels, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous assertion, release through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "asynchronous assertion, release through the APB clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_counters.core_ready"]
reason = "rises once after the core reset's release and reaches the APB domain only through its two-stage chain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.mailbox_index"]
to     = ["u_counters.mailbox_data"]
reason = "the index is held while the request is high, and the core captures only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.mailbox_data"]
to     = ["u_apb.apb_rdata"]
reason = "the word is held after capture, and the APB side loads it only once the synchronized acknowledge arrives"

# Power workload: the random traffic in func unless set on the command line.
# The scan-shift variant is -D variant=-shift -D mode=shift -D test=shift,
# and its window is the run's shift_start_ns to shift_end_ns. Each group
# still counts with the power of its own full run, which is the func one.
[vars]
variant = ""
mode    = "func"
test    = "workload"

[power]
mode     = "$mode"
workload = "test=$test"
from_ns  = "${test}_start_ns"
to_ns    = "${test}_end_ns"

# The chip grid feeds each rail at its six taps alone, which the floorplan
# places on the TopMetal2 straps and lists in power_taps.txt.
sources.VDD = [["TopMetal2",  211.520, 2599.640], ["TopMetal2", 1011.520, 2599.640], ["TopMetal2", 3111.520, 1575.260],
               ["TopMetal2",  211.520,    1.000], ["TopMetal2", 2111.520,    1.000], ["TopMetal2", 3111.520,    1.000]]
sources.VSS = [["TopMetal2",  261.520, 2599.640], ["TopMetal2", 1061.520, 2599.640], ["TopMetal2", 3161.520, 1575.260],
               ["TopMetal2",  261.520,    1.000], ["TopMetal2", 2061.520,    1.000], ["TopMetal2", 3161.520,    1.000]]

# ============================================================================
# Port budgets the specification leaves open
# ============================================================================
# The scan inputs also feed the first group's chains outside shift, through
# the scan multiplexers, so they get the load/store budget there.
[[timing.port]]
name     = "scan_in*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_2"

# In shift the array side is idle but still timed, at its functional budgets.
[[timing.port]]
name      = "ls*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "stall"
modes     = ["shift"]
output_ns = [0.0, 4.8]
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# In capture the APB side runs on test_clk and keeps the share of its period
# that 11 ns is of the APB period.
[[timing.port]]
name       = "apb_*"
modes      = ["capture"]
input_pct  = [0.0, 44.0]
output_pct = [0.0, 44.0]
driver     = "sg13g2_buf_2"
load_ff    = 10

[[timing.port]]
name   = "*clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_2"
