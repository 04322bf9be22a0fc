include = "signoff/pumori_sde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/pumori_sde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pumori_sde_shift.sdc"]

# Macros: the kit ships no model for two of them and an OR-writing one for the others
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req*", "u_config.commit_ack*", "u_config.reload_req*", "u_config.loaded*"]
reason = "handshake request, acknowledge, reload request and loaded status between apb_pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.commit_data*"]
reason = "committed configuration, held still while the synchronized request is high"

# Scan added after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the back-end flow"

# Inputs that the function does not use
[[allow]]
what = "unread_input"
names = ["s_left_tlast", "s_right_tlast"]
reason = "the block counts beats against the configured width, so tlast carries no information"

# Faults that the project's own checks must catch
[[fault]]
patch = "tests/faults/dense_extra_stage.patch"
fails = "bench"
