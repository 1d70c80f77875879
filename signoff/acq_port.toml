# ============================================================================
# acq_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/acq_port.limits.toml"
design  = "designs/acq_port.json"
patience = 3

[files]
synth = "build/flow/acq_port/1_synth/synth.v"
def   = "build/flow/acq_port/6_final.def"
gds   = "build/flow/acq_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "high_rate"
sdc  = ["constraints/acq_port/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc  = ["constraints/acq_port/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/acq_port/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the constraints notes
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["rx_sym*", "rx_valid", "rx_sob*"]
modes     = ["high_rate", "low_rate"]
input_pct = [0, 50]
against   = "pin"

[[timing.port]]
name       = ["seed*"]
modes      = ["high_rate", "low_rate"]
output_pct = [0, 60]
against    = "pin"

[[timing.port]]
name      = ["time_count*", "req_valid", "req_data*", "rsp_credit"]
modes     = ["high_rate", "low_rate"]
input_pct = [-10, 25]

[[timing.port]]
name       = ["req_credit", "rsp_valid", "rsp_data*", "port_status*"]
modes      = ["high_rate", "low_rate"]
output_pct = [-10, 25]

[[timing.port]]
name       = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes      = ["high_rate", "low_rate"]
output_pct = [0, 20]
against    = "pin"

[[timing.port]]
name       = ["scan_out[3]"]
modes      = ["high_rate", "low_rate"]
output_pct = [0, 20]

[[timing.port]]
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition's testbench runs inside the top, whose SRAMs it needs.
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.time_gray", "u_cdc.u_request_mailbox.request_toggle", "u_cdc.u_request_mailbox.acknowledge_toggle",
          "u_cdc.u_response_mailbox.request_toggle", "u_cdc.u_response_mailbox.acknowledge_toggle", "u_burst_ctrl.status"]
reason = "time count in Gray code, mailbox toggles and the port status, which changes only between bursts, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.beat*", "u_cdc.message_type"]
reason = "request message words, held in the core domain from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_kind", "u_cdc.response_quality", "u_cdc.response_tag", "u_cdc.response_word"]
reason = "response words, held in the port domain from the response toggle until its acknowledge returns"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_core_n"]
modes  = ["high_rate", "low_rate"]
reason = "resets, asserted asynchronously and released through a reset synchronizer in each domain that they clear"
