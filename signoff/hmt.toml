include = "signoff/hmt.limits.toml"
design = "design.json"

# About 80,000 cells flat, so every tool gets three times its usual time
patience = 3

# The layout read can be an earlier stage's database: signoff run ... -D odb=PATH
[vars]
odb = "build/flow/final/hmt_final.odb"

[files]
synth = "build/flow/synth/hmt_synth.v"
odb = "$odb"
gds = "build/flow/final/hmt_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACRO MODELS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# PORT ENVIRONMENT
# Drivers and loads of the neighbours at each interface, as the constraints set them
[[timing.port]]
name = "mesh_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "drain_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The tester drives and strobes every pin at 100 MHz in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Both clocks come from the cluster's clock distribution
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in the setup phase and holds pready low until the core answers, so the access phase needs no decode"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field is wider than 10 bits"

[[allow]]
what = "unread_input"
names = ["drain_in_tag[5]"]
reason = "the tracker counts the flits of each group and does not read the last bit"

[[allow]]
what = "constant_output"
names = ["drain_out_tag[2]"]
reason = "slot numbers reach only MOVES - 1 = 3, so the top slot bit is always low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_request", "u_regs.access_acknowledge"]
reason = "request and acknowledge of the APB access handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write", "u_apb.access_write_data", "u_apb.access_address"]
to = ["u_regs.captured_write", "u_regs.captured_data", "u_regs.captured_address"]
reason = "held by the bridge from the request until the acknowledge, and captured in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held by the core from the acknowledge until the request falls, and taken by the bridge when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "preset_n"]
to = ["u_reset_sync.first_stage", "u_apb.u_core_reset.first_stage", "u_apb.u_apb_reset.first_stage", "u_regs.u_apb_reset.first_stage"]
reason = "each reset pin enters its own domain's synchronizer and the other domain's"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "preset_n"]
reason = "the falling pin takes the port valid and credit registers, and the APB answer registers, toward their reset values in the same cycle, before the synchronized reset asserts, so that no port accepts a transfer while the logic behind it is in reset. The rising pin is masked there by the synchronized reset, and in the core by the table sweep"

# COVERAGE
[[coverage.exclude]]
module = "hmt_move_slot"
text = ["default: begin"]
reason = "the phase register takes only the seven phase codes from reset on, so no input reaches the eighth code"
