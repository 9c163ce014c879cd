include = "signoff/rast_slice.limits.toml"
design = "designs/rast_slice.json"

[files]
synth = "build/rast_slice/synth/rast_slice.v"
def = "build/rast_slice/final/rast_slice.def"
gds = "build/rast_slice/final/rast_slice.gds"

# Budgets derived from the top's. The shader link adds the top's port buffer and outer
# channel wire, and the spine ports count from a spine register beside the slice.
[[timing.port]]
name = "sh_*"
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.160]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rast_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_slice.shift.sdc"]

# The slice's own bench gives writeback credit gaps before odd words, which the top never does.
[[extra_bench]]
top = "rast_slice_tb"
files = ["tb/rast_tb_pkg.sv", "tb/rast_tb_shader.sv", "tb/rast_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[coverage.exclude]]
module = "rast_back_ctrl"
text = ["if (!end_pending && back_idle) begin", "if (clear_wanted) begin", "state <= clear_wanted ? CLEAR_WAIT : RENDER;"]
reason = "the top's head sends cfg_frame_start only while every slice's stat_busy is low, and a slice holds stat_busy through its clear pass and its writeback passes, so a start never meets a clear or a pass, and the wait for the clear ends on the next edge because no bin of the new frame has arrived by then"

[[coverage.exclude]]
module = "rast_back_ctrl"
text = ["default: begin"]
reason = "the sequencer loads only its five state codes"

# The project's two metal spacing decks run in the drc check on the whole GDS, beside the kit's
# deck: every gap under each metal's smallest spacing, whatever the edges' lengths, and the M2 and
# M3 spacing rules for the lengths of the two edges, which the kit's deck leaves out where an edge
# is short (each deck's head says what it measures and what it leaves out).
[decks]
own = ["scripts/metal_space.drc", "scripts/short_edge_space.drc"]
