include = "signoff/munia_pfe.limits.toml"
design = "eco/design.json"
patience = 4

# The ECO's database and its start, the released database. -D names other flow variants.
[vars]
release = "eco"
variant = "eco_enables"

[files]
synth = "build/flow/results/asap7/munia_pfe/eco_rtl/1_2_yosys.v"
odb = "build/flow/results/asap7/munia_pfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/munia_pfe/$variant/6_final.gds"

# Only the macro enables may change. The 13 macros take new gates on their enable pins, the gates
# and their hold buffers are added, and the old drivers of the enables are swept. The 25 swept
# gates listed come from synthesis and placement, whose names every build repeats. The routed
# release also has hold buffers on the old enable paths, named by its own hold repair: the sweep
# logged these 12 (FLW-0799) on release 1.1's database (run r25), and a build whose hold repair
# names them otherwise fails netlist and placement until they are listed here.
[frozen]
start = "build/flow/results/asap7/munia_pfe/$release/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_luma_rotation.g_bank[0].u_sram.u_ram", "u_luma_rotation.g_bank[1].u_sram.u_ram",
  "u_luma_rotation.g_bank[2].u_sram.u_ram", "u_luma_rotation.g_bank[3].u_sram.u_ram",
  "u_luma_rotation.g_bank[4].u_sram.u_ram", "u_luma_rotation.g_bank[5].u_sram.u_ram",
  "u_chroma_rotation.g_bank[0].u_sram.u_ram", "u_chroma_rotation.g_bank[1].u_sram.u_ram",
  "u_chroma_rotation.g_bank[2].u_sram.u_ram",
  "u_return_buffer.g_bank[0].u_regfile.u_macro", "u_return_buffer.g_bank[1].u_regfile.u_macro",
  "u_return_buffer.g_bank[2].u_regfile.u_macro", "u_return_buffer.g_bank[3].u_regfile.u_macro",
  "eco_enable_*", "eco_hold_*",
  "_085422_", "_085429_", "_085439_", "_085442_", "_085520_", "_085521_", "_085522_", "_085523_",
  "_085771_", "_085772_", "_085773_", "_085774_", "_085775_", "_085776_", "_085777_", "_085778_",
  "_085779_", "_085780_",
  "place12049", "place12050", "place13370", "place13371", "place13864", "place13865", "place14250",
  "hold16703", "hold16752", "hold16769", "hold16803", "hold16874", "hold16878", "hold16927",
  "hold17005", "hold17068", "hold17096", "hold17157", "hold17764",
]
reason = "release 1.2 holds every macro enable inactive while scan_en is 1: each bank's ce_in and we_in and the register files' wen_in and ren_in now come from new gates that take scan_en, and the gates that drove them before are removed"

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

# The scan flops' SE pins are held, not the scan_en port. scan_en then stays free at the new enable
# gates, so equiv and rtl prove the macro enables with scan_en at 1 as well, which the release
# fails. What shift does to the chains and the macros rests on the scan shift simulation.
[[inserted]]
hold = { "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en reaches only the scan flops' SE pins and the macro enable gates"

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
from = ["u_frame_ctrl.cfg_taken", "u_frame_ctrl.mode_ack", "u_frame_ctrl.fetch_run", "u_frame_ctrl.event_toggle", "u_frame_ctrl.late_lines_gray", "u_frame_ctrl.resyncs_gray"]
reason = "core levels, event toggles and Gray-coded counters into the APB clock, and fetch_run into the fab clock, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["fab_event_toggle"]
reason = "fab event toggles into the APB clock through two-flop synchronizers"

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
from = ["u_luma_desc_fifo.write_gray", "u_luma_desc_fifo.read_gray", "u_luma_desc_fifo.read_pointer[4]", "u_chroma_desc_fifo.write_gray", "u_chroma_desc_fifo.read_gray", "u_chroma_desc_fifo.read_pointer[4]", "u_return_buffer.write_gray", "u_return_buffer.write_pointer[1][6]", "u_return_buffer.read_gray"]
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

# ECO TARGETS
# No cell of the release moves or changes size. At most 60 cells are added, the 25 gates and their
# hold buffers (43 on run r22's global-routed database). The sweep removed 37 cells there, the 25
# old drivers and 12 hold buffers. The script chose 237 nets there to route again; the bound
# leaves room for the DRT-1231 retries and the router's own rip-up, and fails a run that routes
# the whole design again, as the first ECO of r07 did.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 37

[[goal]]
figure = "nets_rerouted"
max = 400
