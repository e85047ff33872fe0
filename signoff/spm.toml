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
odb   = "build/spm/results/ihp-sg13g2/spm/base/6_final.odb"
gds   = "build/spm/results/ihp-sg13g2/spm/base/6_final.gds"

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
