include = "signoff/munia_pfe.limits.toml"
design = "design.json"
patience = 4

# The routed database is the ECO's; -D variant=base judges the flow's own final database.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/munia_pfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/munia_pfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/munia_pfe/$variant/6_final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "other"
from = ["u_clock_switch.disp_on", "u_clock_switch.lp_on"]
to = ["u_clock_switch.disp_stage1", "u_clock_switch.lp_stage1"]
reason = "break before make in the clock switch. Each leg's on flop clears the other leg's first select stage asynchronously, so a leg starts only once the other is off. The clear lasts whole cycles of the stopping source, and the switch test covers it at random phase."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.mode_sel"]
to = ["u_clock_switch.disp_stage1", "u_clock_switch.lp_stage1"]
gated_by = ["u_clock_switch.disp_on", "u_clock_switch.lp_on", "u_clock_switch.u_reset_disp.stage2", "u_clock_switch.u_reset_lp.stage2"]
reason = "mode select into each leg of the clock switch, two flops in the leg's own clock. The first stage is held clear while the other leg is on."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_pending", "u_apb_regs.ctrl_enable", "u_apb_regs.mode_req", "u_apb_regs.mode_sel"]
reason = "APB levels into the core clock through two-flop synchronizers (commit request, ENABLE, mode request, mode select)"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.cfg_taken", "u_frame_ctrl.mode_ack", "u_frame_ctrl.fetch_run", "u_frame_ctrl.u_events.toggle", "u_frame_ctrl.late_lines_gray", "u_frame_ctrl.resyncs_gray"]
reason = "core levels, event toggles and Gray-coded counters into the APB clock, and fetch_run into the fab clock, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_events.toggle"]
reason = "fab event toggles into the APB clock through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.event_seen"]
reason = "the APB side's registered copies of the event toggles back into the core and fab clocks through two-flop synchronizers, so that a source toggles again only once its last toggle has been seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_walker.idle_q", "u_reset_fab.stage2"]
to = ["u_frame_ctrl.u_sync_walker_idle.stage1"]
gated_by = ["u_reset_fab.stage2"]
reason = "walker_idle, the walker's idle flop forced low by the fab reset synchronizer, into the core clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_walker.busy_q", "u_reset_fab.stage2"]
to = ["u_apb_regs.u_sync_walker_busy.stage1"]
gated_by = ["u_reset_fab.stage2"]
reason = "walker_busy for STATUS, the walker's busy flop forced low by the fab reset synchronizer, into the APB clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.disp_on", "u_clock_switch.lp_on"]
reason = "clock switch leg states into the core and APB clocks through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_luma_desc_fifo.write_gray", "u_luma_desc_fifo.read_gray", "u_luma_desc_fifo.write_pointer[4]", "u_chroma_desc_fifo.write_gray", "u_chroma_desc_fifo.read_gray", "u_chroma_desc_fifo.write_pointer[4]", "u_return_buffer.write_gray", "u_return_buffer.read_gray"]
reason = "Gray-coded queue pointers through two-flop synchronizers. Synthesis shares the top Gray bit with the binary pointer's top bit, which has the same value."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_apb_n"]
reason = "resets assert asynchronously and release through a two-flop reset synchronizer in every clock that uses them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_*"]
to = ["u_frame_ctrl.cfg_*"]
reason = "the configuration snapshot is held while cfg_pending is set, and the core copies it only once the pending synchronizer reads 1"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.cfg_*"]
to = ["u_walker.active_*"]
reason = "the active configuration is held while fetch_run is 1, and the walker captures it only once its fetch_run synchronizer reads 1"

[[crossing]]
scheme = "qualified"
from = ["u_luma_desc_fifo.memory", "u_chroma_desc_fifo.memory"]
to = ["u_luma_desc_fifo.rd_data", "u_chroma_desc_fifo.rd_data"]
reason = "descriptor queue words are read only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["px_mixer_src"]
reason = "the mixer's source can change while the mixer and the block run on different clocks, so it passes a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls are held by the tester and never change in a functional mode"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["m_axi_rid"]
reason = "every read uses ID 0, so data returns in request order and the read ID is not needed"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "fixed AXI attributes: ID 0, 32-byte beats, INCR bursts, bufferable and modifiable, unprivileged secure data"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read starts on a 32-byte beat, so the low five address bits are 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "bursts are 1 to 3 beats, so arlen is at most 2"
