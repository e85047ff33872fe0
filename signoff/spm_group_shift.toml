# ============================================================================
# spm_group_shift.toml  Scan-shift power variant of the partition
# ============================================================================
include = "signoff/spm_group.toml"
name    = "spm_group-shift"

# The period check takes the usual clk period over the whole run, and the
# functional cycles around the shift window outnumber the shift cycles, so
# the core clock is run at the shift period too. Inside the window the
# group's clk is its shift phase whatever the core clock's period.
[power]
mode     = "shift"
workload = "test=shift +period_ns=40"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
