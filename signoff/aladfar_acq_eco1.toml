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
  "_24017_",
  "_24020_",
  "_24022_",
  "_24697_",
  "_24699_",
  "_24971_",
  "_24973_",
  "_25239_",
  "_25241_",
  "_25508_",
  "_25509_",
  "_25774_",
  "_25776_",
  "_26040_",
  "_26042_",
  "_26301_",
  "_26303_",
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
  "_28493_",
  "_28497_",
  "_28507_",
  "_28529_",
  "_28572_",
  "_28573_",
  "_28582_",
  "_28592_",
  "_28616_",
  "_28624_",
  "_28635_",
  "_28649_",
  "_28656_",
  "_29054_",
  "_29059_",
  "_29068_",
  "_29086_",
  "_29109_",
  "_29130_",
  "_29140_",
  "_29163_",
  "_29172_",
  "_29182_",
  "_29192_",
  "_29203_",
  "_29208_",
  "_30321_",
  "_30326_",
  "_32894_",
  "_33300_",
  "_33307_",
  "_33311_",
  "_33252_",
  "_33260_",
  "_33264_",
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
  "_33204_",
  "_33211_",
  "_33215_",
  "_33343_",
  "_33612_",
  "_33617_",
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
  "_24016_",
  "_24014_",
  "_24021_",
  "_24698_",
  "_24970_",
  "_24969_",
  "_24972_",
  "_25238_",
  "_25237_",
  "_25240_",
  "_25507_",
  "_25773_",
  "_25772_",
  "_25775_",
  "_26039_",
  "_26041_",
  "_26300_",
  "_26302_",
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
  "_28528_",
  "_28553_",
  "_28571_",
  "_28581_",
  "_28591_",
  "_28614_",
  "_28634_",
  "_28653_",
  "_28655_",
  "_29058_",
  "_29085_",
  "_29107_",
  "_29129_",
  "_29139_",
  "_29150_",
  "_29201_",
  "_29207_",
  "_29205_",
  "_30320_",
  "_30325_",
  "_32893_",
  "_33298_",
  "_33297_",
  "_33306_",
  "_33310_",
  "_33259_",
  "_33263_",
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
  "_33202_",
  "_33201_",
  "_33210_",
  "_33214_",
  "_33339_",
  "_33341_",
  "_33342_",
  "remap15965",
  "_33608_",
  "_33610_",
  "_33611_",
  "_33614_",
  "_33616_",
  "rebuffer6273",
  "rebuffer6274",
  "rebuffer6298",
  "rebuffer6300",
  "_21858_",
  "_21851_",
  "_24019_",
  "_24968_",
  "_25506_",
  "_26038_",
  "_22000_",
  "_28527_",
  "_28570_",
  "_28569_",
  "_28601_",
  "_28652_",
  "_28650_",
  "_28648_",
  "_28654_",
  "_29149_",
  "_29202_",
  "_29206_",
  "_29204_",
  "_29200_",
  "_30317_",
  "_30319_",
  "_30322_",
  "_30324_",
  "_33301_",
  "_33305_",
  "_33304_",
  "_33309_",
  "_33256_",
  "_33255_",
  "_33258_",
  "_33262_",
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
  "_33205_",
  "_33209_",
  "_33208_",
  "_33213_",
  "_33340_",
  "_33609_",
  "_33615_",
  "rebuffer6297",
  "rebuffer6299",
  "_21855_",
  "_21857_",
  "_21848_",
  "_21850_",
  "_25505_",
  "_26037_",
  "_28651_",
  "_28647_",
  "_28644_",
  "_29198_",
  "_29199_",
  "_33296_",
  "_25771_",
  "_33302_",
  "_33254_",
  "_33250_",
  "_33257_",
  "_33253_",
  "_33261_",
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
  "_33200_",
  "_26299_",
  "_26298_",
  "_33206_",
  "_21854_",
  "_21856_",
  "_21847_",
  "_21849_",
  "_28645_",
  "_28646_",
  "_28642_",
  "_28643_",
  "_29191_",
  "_29196_",
  "_29197_",
  "_33249_",
  "_33248_",
  "_25236_",
  "_24694_",
  "_24695_",
  "rebuffer12082",
  "_28641_",
  "_28623_",
  "_28633_",
  "_29188_",
  "_29189_",
  "_29190_",
  "_29195_",
  "_24693_",
  "_28639_",
  "_28640_",
  "_28622_",
  "remap16373",
  "_28632_",
  "_29186_",
  "_29187_",
  "_29181_",
  "_29171_",
  "_29193_",
  "_29194_",
  "_22046_",
  "_24692_",
  "_28638_",
  "remap16371",
  "_28600_",
  "remap16372",
  "_28631_",
  "_29185_",
  "_29180_",
  "_29169_",
  "remap16193",
  "_24071_",
  "_28637_",
  "_28590_",
  "remap16370",
  "_28583_",
  "_28580_",
  "_28630_",
  "_28621_",
  "_29184_",
  "_29179_",
  "_29168_",
  "remap16191",
  "_29148_",
  "remap16192",
  "_24064_",
  "_24070_",
  "_28636_",
  "_28579_",
  "_28585_",
  "_28613_",
  "_28568_",
  "_28575_",
  "_28628_",
  "_28629_",
  "_28620_",
  "_29183_",
  "_29178_",
  "_29167_",
  "_29138_",
  "remap16190",
  "_29131_",
  "_29127_",
  "_24062_",
  "_24063_",
  "_24065_",
  "_28576_",
  "_28577_",
  "_28578_",
  "_28602_",
  "_28599_",
  "_28612_",
  "_28565_",
  "_28567_",
  "_28564_",
  "_28627_",
  "_28617_",
  "_28618_",
  "_28619_",
  "_29173_",
  "_29177_",
  "_29164_",
  "_29165_",
  "_29166_",
  "_29126_",
  "_29133_",
  "_29162_",
  "_29128_",
  "_29122_",
  "_24061_",
  "_28598_",
  "_28589_",
  "_28594_",
  "_28611_",
  "_28562_",
  "_28563_",
  "_28566_",
  "_28552_",
  "_28542_",
  "_28625_",
  "_28626_",
  "_29176_",
  "_29123_",
  "_29124_",
  "_29125_",
  "_29160_",
  "_29161_",
  "_29147_",
  "_29120_",
  "_28595_",
  "_28596_",
  "_28597_",
  "_28586_",
  "_28587_",
  "_28588_",
  "_28603_",
  "_28605_",
  "_28610_",
  "_28556_",
  "_28557_",
  "_28561_",
  "_28549_",
  "_28555_",
  "_28551_",
  "_29175_",
  "_29174_",
  "_29159_",
  "_29146_",
  "_29137_",
  "_29142_",
  "_29116_",
  "_29117_",
  "_29119_",
  "_28607_",
  "_28609_",
  "_28558_",
  "_28559_",
  "_28560_",
  "_28543_",
  "_28545_",
  "_28548_",
  "_28535_",
  "_28541_",
  "_28554_",
  "_28550_",
  "_29151_",
  "_29153_",
  "_29158_",
  "_29143_",
  "_29144_",
  "_29145_",
  "_29134_",
  "_29135_",
  "_29136_",
  "_29110_",
  "_29111_",
  "_29115_",
  "_29108_",
  "_29118_",
  "_29106_",
  "_28606_",
  "_28532_",
  "_28534_",
  "_28540_",
  "_28526_",
  "_28509_",
  "_29155_",
  "_29157_",
  "_29105_",
  "_29112_",
  "_29113_",
  "_29114_",
  "_29098_",
  "_29100_",
  "_28538_",
  "_28536_",
  "_28539_",
  "_28525_",
  "_28508_",
  "_28506_",
  "_29154_",
  "_29101_",
  "_29103_",
  "_29104_",
  "_28531_",
  "_29091_",
  "_29096_",
  "_29097_",
  "_29099_",
  "_28524_",
  "_28516_",
  "_28522_",
  "_21999_",
  "_28505_",
  "_28501_",
  "_28546_",
  "_28547_",
  "_29090_",
  "_29089_",
  "_29087_",
  "_29095_",
  "_29082_",
  "_29083_",
  "_29084_",
  "_28521_",
  "_21988_",
  "_21990_",
  "_21998_",
  "_28500_",
  "_28530_",
  "_29092_",
  "_29093_",
  "_29094_",
  "_29074_",
  "_29081_",
  "_28519_",
  "_28520_",
  "_28499_",
  "_28498_",
  "_28496_",
  "_29073_",
  "_29067_",
  "_29077_",
  "_29079_",
  "_29080_",
  "_28518_",
  "_28494_",
  "_28495_",
  "_29072_",
  "_29064_",
  "_29066_",
  "_29076_",
  "_26580_",
  "_28510_",
  "_28512_",
  "_28515_",
  "_28517_",
  "_29069_",
  "_29070_",
  "_29071_",
  "_29063_",
  "_28504_",
  "_28503_",
  "_28502_",
  "_21989_",
  "_28514_",
  "_21992_",
  "_21994_",
  "_21996_",
  "_29060_",
  "_29057_",
  "_29062_",
  "_21993_",
  "_28513_",
  "_28511_",
  "_21995_",
  "_29055_",
  "_29056_",
  "_28492_",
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
# The bounds were set from the patch's estimate before the first layout
# step: 1,501 cells added, 598 removed and 2,189 nets touched. Each bound
# is half again the estimate, for the buffers that the stage's repair adds
# to the new cones. Old cells are held in place and out of the repair. The
# patch now reuses old logic inside the splices' cones too, and estimates
# 1,244 cells added, 598 removed and 2,485 nets with the removed cells' nets
# counted (build/eco1/patch.rpt); the bounds stay as set.
[[goal]]
figure = "cells_added"
max    = 2251

[[goal]]
figure = "cells_removed"
max    = 897

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3283
