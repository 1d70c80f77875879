# ============================================================================
# aladfar_acq_eco1.toml : sign-off configuration of the top after ECO 1
# ============================================================================

include = ["signoff/aladfar_acq.limits.toml", "signoff/aladfar_acq.power.toml"]
design  = "build/eco1/design.json"
patience = 4

[vars]
top_build = "build/eco1/flow_top"

# The synthesis of the patched RTL, with its registers named as in the
# routed top (scripts/eco_patch.py), since synthesis may end a register's
# name with another suffix of its kind.
[files]
synth = "build/eco1/synth_named.v"
def   = "$top_build/6_final.def"
gds   = "$top_build/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps of release 1.0.1's routed top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
# except list: written by eco/frozen_except.py from the ECO's change log
except = [
  "u_state_engine.due_hi*",
  "u_state_engine.due_live*",
  "u_state_engine.due_port*",
  "u_state_engine.due_prescaler*",
  "u_state_engine.due_seen*",
  "u_state_engine.due_ticks*",
  "u_state_engine.u_req_tx.credit_wait*",
  "u_state_engine.u_req_tx.last_cfg*",
  "u_state_engine.u_req_tx.port_stopped*",
  "_24073_",
  "remap15863",
  "_21802_",
  "_21805_",
  "_21808_",
  "_21811_",
  "_21812_",
  "_21813_",
  "_21814_",
  "_21815_",
  "_21816_",
  "_21817_",
  "_21818_",
  "_21819_",
  "_21821_",
  "_21822_",
  "_21823_",
  "_21824_",
  "_21860_",
  "_24697_",
  "_24699_",
  "_24971_",
  "_24973_",
  "_25239_",
  "_25508_",
  "_25774_",
  "_26040_",
  "_26042_",
  "_26549_",
  "_26551_",
  "_28256_",
  "_28259_",
  "_28262_",
  "_28265_",
  "_28268_",
  "_28271_",
  "_28274_",
  "_28277_",
  "_28280_",
  "_28283_",
  "_30321_",
  "_30326_",
  "_33300_",
  "_33307_",
  "_33252_",
  "_33188_",
  "_33195_",
  "_33199_",
  "_33283_",
  "_33290_",
  "_33295_",
  "_33269_",
  "_33275_",
  "_33278_",
  "_33236_",
  "_33243_",
  "_33247_",
  "_33220_",
  "_33227_",
  "_33231_",
  "_33343_",
  "_24072_",
  "_21801_",
  "_21803_",
  "_21807_",
  "_21809_",
  "rebuffer6174",
  "rebuffer6175",
  "rebuffer6237",
  "rebuffer6238",
  "rebuffer12956",
  "rebuffer12957",
  "load_slew13960",
  "load_slew13961",
  "_21820_",
  "_21853_",
  "_21859_",
  "_21852_",
  "_24698_",
  "_24970_",
  "_24969_",
  "_24972_",
  "_26039_",
  "_26041_",
  "_26548_",
  "_26550_",
  "_28255_",
  "_28258_",
  "_28261_",
  "_28264_",
  "_28267_",
  "_28270_",
  "_28273_",
  "_28276_",
  "_28279_",
  "_28282_",
  "_30320_",
  "_30325_",
  "_33306_",
  "_33186_",
  "_33185_",
  "_33194_",
  "_33198_",
  "_33287_",
  "_33286_",
  "_33289_",
  "_33294_",
  "_33282_",
  "_33280_",
  "_33268_",
  "_33267_",
  "_33274_",
  "_33277_",
  "_33235_",
  "_33233_",
  "_33242_",
  "_33246_",
  "_33218_",
  "_33217_",
  "_33226_",
  "_33230_",
  "_33339_",
  "_33341_",
  "_33342_",
  "remap15965",
  "rebuffer6273",
  "rebuffer6274",
  "rebuffer6298",
  "rebuffer6300",
  "_21858_",
  "_21851_",
  "_24968_",
  "_26038_",
  "_30317_",
  "_30319_",
  "_30322_",
  "_30324_",
  "_33189_",
  "_33193_",
  "_33192_",
  "_33197_",
  "_33288_",
  "_33292_",
  "_33293_",
  "_33279_",
  "_33266_",
  "_33270_",
  "_33276_",
  "_33237_",
  "_33241_",
  "_33240_",
  "_33245_",
  "_33221_",
  "_33225_",
  "_33224_",
  "_33229_",
  "_33340_",
  "rebuffer6297",
  "rebuffer6299",
  "_21855_",
  "_21857_",
  "_21848_",
  "_21850_",
  "_26037_",
  "_33184_",
  "_33190_",
  "_26547_",
  "_33284_",
  "_33285_",
  "_26546_",
  "_33265_",
  "_33271_",
  "_33273_",
  "_33272_",
  "_24696_",
  "_33232_",
  "_33238_",
  "_33216_",
  "_33222_",
  "_21854_",
  "_21856_",
  "_21847_",
  "_21849_",
  "_24695_",
]
# end of the except list
reason = "the patch removes the cells that its new cones leave without a reader, and the new registers join the tree at leaf nets"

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
# The patch's estimate (build/eco1/patch.rpt, before the layout step) is
# 1,127 cells added, 193 removed and 1,636 nets touched. Each bound is half
# again the estimate, for the buffers that the stage's repair adds to the
# new cones. Old cells are held in place and out of the repair.
[[goal]]
figure = "cells_added"
max    = 1690

[[goal]]
figure = "cells_removed"
max    = 289

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2454
