# Winnipeg-PSC chip, flat: implementation settings
include = "signoff/psc_chip.limits.toml"
design = "design.json"
patience = 4

# the flow's output folder (make FLOW_OUT=... signoff passes it on)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# corners, with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/psc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_chip_shift.sdc"]

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches four chains from scan_in to scan_out after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the hops between clock trees in the scan chains, open only in shift"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_disp_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out*/pad"]
reason = "the board's 10 pF lies above the 30 mA output pads' Liberty limit of 2.63 pF but inside their delay tables, which reach 30 pF"

# clock-domain crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_csr.thresh_toggle", "u_core.u_half_ctrl.grant_toggle", "u_core.u_spi_if.wr_toggle", "u_core.u_vid_in.drop_toggle", "u_core.u_vid_in.handover_toggle", "u_core.u_vid_in.running", "u_core.u_vid_in.take_toggle", "u_core.u_spi_if.frame_active"]
modes = ["func"]
reason = "toggles and levels that cross through sync_bit: threshold and grant into video, write, drop, handover, running, take and SPI frame flags into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_in.handover_count", "u_core.u_vid_in.handover_half", "u_core.u_vid_in.handover_azimuth"]
modes = ["func"]
reason = "spoke fields held by the video side from the handover toggle until the core has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_if.wr_data", "u_core.u_spi_if.wr_addr"]
modes = ["func"]
reason = "write address and data held by the SPI side from the write toggle until the core has stored them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_half_ctrl.grant_half", "u_core.u_csr.thresh"]
to = ["u_core.u_vid_in.*"]
modes = ["func"]
reason = "granted half and threshold held by the core from their toggles until the video side has loaded them"

[[crossing]]
scheme = "other"
from = ["u_core.u_csr.*"]
to = ["u_core.u_spi_if.*"]
modes = ["func"]
reason = "register read data and the armed flag, sampled by spi_sck in a frame; csr freezes its read view while the synchronized frame flag is high, from 33.3 ns after the first spi_sck edge, and the command byte ends 400 ns after that edge (Winnipeg-PSC design specification, Resets, SPI)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_if.*"]
modes = ["func"]
reason = "spi_sck runs only inside a frame, so the SPI registers have no synchronizer; rst_n rises at least 100 ns before the first frame (Winnipeg-PSC interface specification, Resets)"

# clock-domain crossings, scan shift mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 rst_n drives every domain's reset directly, with no synchronizer (Winnipeg-PSC design specification, Resets); the tester holds rst_n high through shift and capture and takes it low only as a test reset with the shift clock stopped (integration notes, Test mode and scan)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_csr.vid_reset"]
modes = ["func"]
reason = "chip reset into the reset synchronizers of clk_core and vid_clk; the video reset register joins rst_n at the video synchronizer"

# The kit's extra rules are left out, as a release run over 10,000 cells
# does; on this die they add over an hour to every run.
[decks]
extra_rules = false

# faults the bench must catch
[[fault]]
patch = "tests/faults/row_ep_start_edge.patch"
fails = "bench:run/test=azimuth"
