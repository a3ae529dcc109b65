include = "signoff/tmrx.limits.toml"
design = "release_1_0/design.json"

[files]
synth = "build/r1_0/synth/tmrx_chip.v"
def = "build/r1_0/layout/final.def"
gds = "build/r1_0/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmrx_shift.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the two chains and their lockup latches are added in layout; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_i_rx.write_pointer", "u_core.u_lane_q_rx.write_pointer",
        "u_core.u_lane_i_fifo.read_pointer", "u_core.u_lane_q_fifo.read_pointer"]
reason = "Gray-coded FIFO pointers, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_i_rx.overflow_toggle", "u_core.u_lane_q_rx.overflow_toggle",
        "u_core.u_lane_i_rx.u_soft_reset.done", "u_core.u_lane_q_rx.u_soft_reset.done",
        "u_core.u_regs.lane_i_reset_request", "u_core.u_regs.lane_q_reset_request"]
reason = "single-bit toggles of the lane overflow and lane soft reset handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.request", "u_core.u_regs.host_acknowledge",
        "u_core.u_host_rx.error_toggle", "u_core.u_regs.host_reset_request"]
reason = "request and acknowledge of the host handshake, the packet error toggle and the host soft reset request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane_i_rx.g_entry[*].entry", "u_core.u_lane_q_rx.g_entry[*].entry"]
reason = "FIFO words, read in the core only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.packet_read", "u_core.u_host_rx.packet_address", "u_core.u_host_rx.packet_data"]
reason = "packet fields, held while the request is up and taken in the core under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through one reset synchronizer per domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in each mode and changed by the tester only between modes"

[[crossing]]
scheme = "other"
from = ["rst_n", "scan_in"]
modes = ["shift"]
reason = "the tester holds rst_n high through shift, the reset synchronizers are bypassed, and the scan inputs meet each chain's first flop on a clock pin driven in phase with core_clk"

# PORTS
# The scan outputs have no budget in function mode, where they carry nothing; the constraints
# hold them to settle within one core cycle so that every output stays constrained.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# PADS
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_agc_gain*/pad", "u_pad_scan_out*/pad"]
reason = "the board loads each output pad with 8 pF, above the pads' own Liberty limits but inside their tables"

# PAD RING VIEWS
# The kit's lists hold the standard cells alone; the pads and their bond pads are added.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]
