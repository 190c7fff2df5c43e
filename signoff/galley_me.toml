include = ["signoff/galley_me.limits.toml", "signoff/galley_me_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/galley_me.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/galley_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galley_me_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = [
    "luma_a_data[81]", "luma_a_data[82]", "luma_a_data[83]", "luma_a_data[84]", "luma_a_data[85]", "luma_a_data[86]",
    "luma_a_data[87]", "luma_a_data[88]", "luma_a_data[89]", "luma_a_data[90]", "luma_a_data[91]", "luma_a_data[92]",
    "luma_a_data[93]", "luma_a_data[94]", "luma_a_data[95]", "luma_a_data[96]", "luma_a_data[97]", "luma_a_data[98]",
    "luma_a_data[99]", "luma_a_data[100]", "luma_a_data[101]", "luma_a_data[102]", "luma_a_data[103]", "luma_a_data[104]",
    "luma_a_data[105]", "luma_a_data[106]", "luma_a_data[107]", "luma_a_data[108]", "luma_a_data[109]", "luma_a_data[110]",
    "luma_a_data[111]", "luma_a_data[112]", "luma_a_data[113]", "luma_a_data[114]", "luma_a_data[115]", "luma_a_data[116]",
    "luma_a_data[117]", "luma_a_data[118]", "luma_a_data[119]", "luma_a_data[120]", "luma_a_data[121]", "luma_a_data[122]",
    "luma_a_data[123]", "luma_a_data[124]", "luma_a_data[125]", "luma_a_data[126]", "luma_a_data[127]", "luma_b_data[81]",
    "luma_b_data[82]", "luma_b_data[83]", "luma_b_data[84]", "luma_b_data[85]", "luma_b_data[86]", "luma_b_data[87]",
    "luma_b_data[88]", "luma_b_data[89]", "luma_b_data[90]", "luma_b_data[91]", "luma_b_data[92]", "luma_b_data[93]",
    "luma_b_data[94]", "luma_b_data[95]", "luma_b_data[96]", "luma_b_data[97]", "luma_b_data[98]", "luma_b_data[99]",
    "luma_b_data[100]", "luma_b_data[101]", "luma_b_data[102]", "luma_b_data[103]", "luma_b_data[104]", "luma_b_data[105]",
    "luma_b_data[106]", "luma_b_data[107]", "luma_b_data[108]", "luma_b_data[109]", "luma_b_data[110]", "luma_b_data[111]",
    "luma_b_data[112]", "luma_b_data[113]", "luma_b_data[114]", "luma_b_data[115]", "luma_b_data[116]", "luma_b_data[117]",
    "luma_b_data[118]", "luma_b_data[119]", "luma_b_data[120]", "luma_b_data[121]", "luma_b_data[122]", "luma_b_data[123]",
    "luma_b_data[124]", "luma_b_data[125]", "luma_b_data[126]", "luma_b_data[127]",
]
reason = "bits 127 to 81 of a luma beat carry no pixel and are ignored (interface, Luma beats)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are word-addressed, so the byte offset is ignored (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["tvec_data[15]", "tvec_data[31]", "tvec_data[47]"]
reason = "the reserved top bit of each temporal vector is ignored; bit 63 is the frame mark (interface, Temporal-vector beats)"

[[allow]]
what = "constant_output"
names = ["mv_data[47]"]
reason = "the reserved top bit of the backward vector is always 0; the forward vector's carries the frame mark (interface, Result beats)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset into the first stage of its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset into the first stage of its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.request_data", "u_config_port.request_address", "u_config_port.request_write"]
reason = "held in cfg_clk from the request until the acknowledge falls, and taken in core_clk only on the synchronised request or, for a write that a core reset cleared, while the core holds that acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held in core_clk until the request falls, and taken in cfg_clk only on the synchronised acknowledge"
