include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"
# The top holds eight slices and 121,000 cells of its own, so every tool gets three times its time.
patience = 3

[files]
synth = "build/rast_top/synth/rast_top.v"
def = "build/rast_top/final/rast_top.def"
gds = "build/rast_top/final/rast_top.gds"

# Ports that the specification gives no budget (clocks, resets, scan) and every port in shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "rast_slice"
lef = "build/rast_slice/views/rast_slice.lef"
gds = "build/rast_slice/final/rast_slice.gds"
lib = { slow = "build/rast_slice/views/rast_slice_ss.lib", typical = "build/rast_slice/views/rast_slice_tt.lib", fast = "build/rast_slice/views/rast_slice_ff.lib" }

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "the top's core scan inputs go straight to the slices' scan inputs, whose registers take them only with scan_en at 1; in the functional mode scan_en is held at 0, the path has no setup check, and the search cannot see the scan muxes inside the slice through its abstract; the slice's equivalence to its RTL with scan_en at 0, in which the scan inputs drive nothing, shows that no register takes them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and enters only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.core_flag*", "u_crossing.ring_flag*", "u_crossing.start_req*", "u_crossing.start_ack*",
        "u_crossing.status_req*", "u_crossing.status_ack*", "u_crossing.u_sync_core_flag.stage2",
        "u_crossing.u_sync_ring_flag.stage2"]
modes = ["func"]
reason = "request, acknowledge, reset-flag and echo bits of the frame start and status handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
modes = ["func"]
reason = "frame registers and frame number, held while the start request is high and loaded into the shadow registers under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.hold_*"]
modes = ["func"]
reason = "status words, held while the status request is high and loaded by the ring node under the synchronized request"

[[coverage.exclude]]
module = "rast_back_ctrl"
text = ["if (!end_pending && back_idle) begin", "if (clear_wanted) begin", "state <= clear_wanted ? CLEAR_WAIT : RENDER;"]
reason = "the head sends a frame start only while every slice reports not busy, and a slice is busy through its clear pass and its writeback passes, so a start never meets a clear or a pass, and the wait for the clear ends on the next edge because no bin of the new frame has arrived by then"

[[coverage.exclude]]
module = "rast_back_ctrl"
text = ["default: begin"]
reason = "the sequencer loads only its five state codes"

[[coverage.exclude]]
module = "rast_cfg_crossing"
text = ["start_state <= start_req_seen ? START_CHECK2 : START_IDLE;", "start_state <= start_req_seen ? START_CHECK3 : START_IDLE;", "if (start_req_seen) begin"]
reason = "the ring drops a start request before its acknowledge only in a ring reset, on the same edge that raises the ring's reset flag, and both pass through identical two-flop synchronizers, so in simulation the flag, which takes priority, arrives on the edge on which the request falls; the checks cover a metastable synchronizer resolving a cycle late"

[[coverage.exclude]]
module = "rast_feeder"
text = ["if (desc_free < desc_len_next)"]
reason = "the descriptor queue has 8 entries, fewer than the 16-beat burst limit, so its free count always limits a descriptor burst"

[[coverage.exclude]]
module = "rast_ring_node"
text = ["default: ;"]
reason = "the frame register decode admits only the indices 0x02 to 0x0F, and each of them has its own case item"

[[allow]]
what = "constant_output"
names = ["fab_arid*", "fab_arsize*", "fab_arburst*", "fab_arcache*", "fab_arprot*", "fab_awid*", "fab_awlen*", "fab_awsize*", "fab_awburst*", "fab_awcache*", "fab_awprot*"]
reason = "AXI4 fields that the interface specification fixes: ID 0 on both ports, full-width beats of 32 and 64 bytes, INCR bursts, normal non-cacheable bufferable memory, unprivileged secure data access, and write bursts of two beats"

[[allow]]
what = "unread_input"
names = ["fab_rid*", "fab_bid*", "fab_rlast", "fab_rresp[0]"]
reason = "every read and write is issued with ID 0, so responses return in issue order and the IDs carry nothing; the feeder counts each burst's beats and the bench asserts that rlast agrees; SLVERR and DECERR both count as an error and OKAY and EXOKAY both as success, so only bit 1 of RRESP is read"

# The project's two metal spacing decks run in the drc check on the whole GDS, beside the kit's
# deck: every gap under each metal's smallest spacing, whatever the edges' lengths, and the M2 and
# M3 spacing rules for the lengths of the two edges, which the kit's deck leaves out where an edge
# is short (each deck's head says what it measures and what it leaves out).
[decks]
own = ["scripts/metal_space.drc", "scripts/short_edge_space.drc"]
