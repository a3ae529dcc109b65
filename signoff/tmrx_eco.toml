include = "signoff/tmrx.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/tmrx_chip.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN
[frozen]
start = "build/r1_0/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Placement counts a start cell that moved or went: the pairing unit's
# cells and flops, whose registers keep their old places and whose other
# cells are placed anew in the old unit's region, and the named cells,
# release 1.0's repair and tree cells that served the old unit alone, which
# the ECO's first stage removes and lists in build/eco/layout/eco_removed.txt:
# logic that the repairs rebuilt inside the unit, and buffers and inverters
# that drove only the unit's pins. The clock tree counts the new leaves
# (eco_clock_leaf_*) that the new unit's flops need where the old leaves
# near them are at the fanout limit of 8, each driven from the parent of
# the nearest old leaf. The sign-off fails a name that matches no change,
# so the ECO's own tree inverters and fillers, which are added cells only,
# are not named.
except = ["u_core.u_iq_align.*", "eco_clock_leaf_*",
          "clkbuf_leaf_0_u_core_u_iq_align__0040_", "clkbuf_leaf_2_u_core_u_iq_align__0040_", "clkbuf_leaf_3_u_core_u_iq_align__0040_", "clkbuf_leaf_4_u_core_u_iq_align__0040_", "fanout4714", "fanout4738", "fanout4761", "fanout4872",
          "fanout4964", "fanout4965", "fanout12186", "fanout12223", "fanout13097", "fanout13098", "fanout13112", "fanout13209",
          "fanout13260", "fanout13272", "rebuffer379", "rebuffer380", "rebuffer381", "rebuffer382", "rebuffer383", "rebuffer384",
          "rebuffer385", "rebuffer386", "rebuffer390", "rebuffer391", "rebuffer808", "rebuffer809", "rebuffer810", "rebuffer811",
          "rebuffer812", "rebuffer813", "rebuffer1091", "rebuffer1099", "rebuffer1107", "rebuffer1119", "rebuffer1547", "rebuffer1548",
          "rebuffer1549", "rebuffer1550", "rebuffer1551", "rebuffer1552", "rebuffer1555", "rebuffer1556", "rebuffer1557", "rebuffer1558",
          "rebuffer1560", "rebuffer1561", "rebuffer1562", "rebuffer1563", "rebuffer1564", "rebuffer1565", "rebuffer1566", "rebuffer1567",
          "rebuffer1569", "rebuffer1570", "rebuffer1668", "rebuffer1669", "rebuffer1670", "rebuffer1671", "rebuffer1672", "rebuffer1673",
          "rebuffer1733", "rebuffer1734", "rebuffer1735", "rebuffer1737", "rebuffer1738", "rebuffer1739", "rebuffer1740", "rebuffer1741",
          "rebuffer1742", "rebuffer1743", "rebuffer1744", "rebuffer1810", "rebuffer1812", "rebuffer1814", "rebuffer1816", "rebuffer1860",
          "rebuffer1861", "rebuffer1863", "rebuffer1864", "rebuffer1865", "rebuffer1866", "rebuffer1867", "rebuffer1922", "rebuffer1923",
          "rebuffer1924", "rebuffer1925", "rebuffer1926", "rebuffer1927", "rebuffer1928", "rebuffer1929", "rebuffer2045", "rebuffer2145",
          "rebuffer2146", "rebuffer2147", "rebuffer2149", "rebuffer3638", "rebuffer3658", "rebuffer3676", "rebuffer3687", "rebuffer3698",
          "rebuffer3865", "rebuffer3867", "rebuffer3869", "rebuffer3988", "rebuffer4039", "rebuffer4088", "rebuffer4095", "rebuffer4147",
          "rebuffer4195", "rebuffer12287", "rebuffer12288", "rebuffer12304", "rebuffer12321", "rebuffer12323", "rebuffer12346", "rebuffer12356",
          "rebuffer12357", "rebuffer12394", "rebuffer12649", "rebuffer12749", "rebuffer12750", "rebuffer12821", "rebuffer12825", "rebuffer12826",
          "rebuffer12861", "remap12408", "remap12410", "remap12411", "remap12412", "remap12429", "remap12430", "remap12456",
          "remap12469", "remap12507", "remap12508", "remap12509", "remap12518", "remap12519", "remap12520", "remap12531",
          "remap12532", "remap12537", "remap12544", "remap12545", "remap12569", "remap12585", "remap12586", "remap12710",
          "remap12711", "remap12712", "remap12714", "remap12715", "remap12716", "remap12738", "remap12739", "remap12741",
          "remap12742",
         ]
reason = "functional ECO of the pairing unit alone: its cells, the repair cells that served only the old unit and new clock leaves for its flops change; every other cell, place, port and clock tree branch is release 1.0's"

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
