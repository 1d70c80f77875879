# ============================================================================
# aladfar_acq_eco2.toml : sign-off configuration of the top after ECO 2
# ============================================================================

include = ["signoff/aladfar_acq.limits.toml", "signoff/aladfar_acq.power.toml"]
design  = "build/eco2/design.json"
patience = 4

[vars]
top_build = "build/eco2/flow_top"

# The synthesis of the patched RTL, with its registers named as in the
# routed top (scripts/eco_patch.py), since synthesis may end a register's
# name with another suffix of its kind.
[files]
synth = "build/eco2/synth_named.v"
def   = "$top_build/6_final.def"
gds   = "$top_build/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps of the routed top after ECO 1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco1/flow_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
# except list: written by eco/frozen_except.py from the ECO's change log
except = [
  "eco1_c63",
  "eco1_c65",
  "eco1_c67",
  "eco1_c73",
  "eco1_c69",
  "eco1_c75",
  "eco1_c71",
  "eco1_c77",
]
# end of the except list
reason = "the patch removes the cells that its new cone leaves without a reader"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "high_rate"
sdc  = ["constraints/aladfar_acq/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc  = ["constraints/aladfar_acq/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/aladfar_acq/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
[[timing.port]]
name       = ["p*_scan_out*", "scan_out*"]
modes      = ["high_rate", "low_rate"]
output_pct = [0, 10]

[[timing.port]]
name       = ["scan_in*", "scan_out*", "p*_scan_in*", "p*_scan_out*"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Nothing captures the functional ports while the chains shift; the chip
# changes the inputs only late in the shift cycle (integration notes, test).
[[timing.port]]
name       = ["p*_rx_sym*", "p*_rx_valid", "p*_rx_sob*", "s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "m_axis_tready"]
modes      = ["scan_shift"]
input_pct  = [50, 80]

# The functional outputs in scan shift keep the chain outputs' shares.
[[timing.port]]
name       = ["p*_seed*", "s_axis_tready", "m_axis_tdata*", "m_axis_tvalid"]
modes      = ["scan_shift"]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "acq_port"
lef   = "build/flow/acq_port/acq_port.lef"
gds   = "build/flow/acq_port/6_final.gds"
lib   = { slow = "build/flow/acq_port/acq_port_slow.lib", fast = "build/flow/acq_port/acq_port_fast.lib", typical = "build/flow/acq_port/acq_port_typical.lib" }
model = ["rtl/common/reset_sync.sv", "rtl/common/sync_2ff.sv", "rtl/common/clk_gate.sv", "rtl/common/clk_mux2.sv", "rtl/common/clk_gfmux.sv", "rtl/port/ekf_ucode_pkg.sv", "rtl/port/ekf_mul.sv", "rtl/port/ekf_add.sv", "rtl/port/ekf_recip.sv", "rtl/port/ekf_sincos.sv", "rtl/port/ekf_prior.sv", "rtl/port/ekf_post.sv", "rtl/port/ekf_core.sv", "rtl/port/seed_out.sv", "rtl/port/rx_capture.sv", "rtl/port/burst_ctrl.sv", "rtl/port/port_mailbox.sv", "rtl/port/port_cdc.sv", "rtl/port/acq_port.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*", "p*_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "p*_rst_n"]
to     = ["u_core_reset.rst", "u_core_reset.stage", "u_port_reset_sync.stage"]
modes  = ["high_rate", "low_rate"]
reason = "resets, asserted asynchronously and released through the core domain's reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "p*_rst_n"]
to     = ["u_port*.rst_core_n", "u_port*.rst_n"]
reason = "resets into the partitions, where each passes a reset synchronizer in every domain that it clears (the partition's own crossing list)"

[[crossing]]
scheme = "other"
from   = ["u_axis_rx.time_count", "u_state_engine.u_req_tx.req_valid", "u_state_engine.u_req_tx.req_data",
          "u_state_engine.g_rsp[*].u_rsp_rx.rsp_credit", "g_spine[*].u_req_stage.g_regs.flags", "g_spine[*].u_req_stage.g_regs.data"]
to     = ["u_port*.time_count", "u_port*.req_valid", "u_port*.req_data", "u_port*.rsp_credit"]
reason = "core-clock registers into partition pins, which the partition view clocks by clk_core and by scan_clk through its test mux; one of the two is live in each mode, and the SDC times these paths as synchronous"

[[crossing]]
scheme = "other"
from   = ["u_port*.req_credit", "u_port*.port_status", "u_port*.rsp_data", "u_port*.rsp_valid"]
reason = "partition outputs on clk_core (scan_clk in shift) into core-clock registers, timed as synchronous by the SDC; the port status leaves the partition through its own synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[16]", "m_axis_tdata[17]"]
reason = "bits 17:16 of every status report are zero (interface specification, status reports)"

# ----------------------------------------------------------------------------
# Targets of the ECO, from the patch's estimate before the layout step
# ----------------------------------------------------------------------------
# The bounds are set from the patch's estimate before the first layout
# step (build/eco2/patch.rpt): 1 cell added, 8 removed and 28 nets, which
# are the new cone's nets and every net of the removed cells. Each bound is
# half again the estimate, rounded up, for buffers that a repair might add.
# Old cells are held in place, and the stage runs no repair.
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 42
