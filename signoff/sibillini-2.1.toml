include = "signoff/sibillini.limits.toml"

# release 2.1: every release patch on a copy of the RTL and bench, its synthesis and its layout
design = "build/release/source/design.json"

[vars]
results = "build/release/flow/results"

[files]
synth = "build/release/synth/sibillini_chip.v"
odb = "build/signoff-db/final.odb"
gds = "$results/final.gds"

# Core power at the peak workload, without the pads, which drive the 10 pF board load: release 1.1 gave
# 51.9 mW and release 1.2 52.1 mW. Release 2.0's clock gating is to take about 35% off release 1.1's.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 34.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad ring cells at each corner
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

# every input is driven by a buffer of drive 4 on the board
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The 16 mA pads drive the 10 pF board load, beyond their Liberty limit of about 2 pF but inside their tables.
[[timing.macro_pin]]
name = ["*u_pad_tx/pad", "u_pad_p*_tx_k/pad", "u_pad_spi_miso/pad"]
reason = "the SerDes inputs and the SPI host are a 10 pF board load, which the pads' tables cover"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan output multiplexers are added by the layout"

# lockup latches between the two clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain passing between the lane_clk and core_clk trees holds its bit for half a cycle"

# The extra rules take over an hour on this die; a release leaves them out over 10,000 cells.
[decks]
extra_rules = false

# power window: the sustained workload and the replay after its injected error
[power]
from_ns = "window_start_ns"
to_ns = "replay_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SPI pins sampled by core_clk
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_config_port.u_spi.u_sync.stage1"]
reason = "the SPI host is asynchronous to core_clk; each pin has a two-register synchronizer"

# lane and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_lane_if.active_flag", "u_core.g_port[*].u_lane_if.mismatch_toggle", "u_core.g_port[*].u_lane_if.restart_toggle", "u_core.g_port[*].u_lane_if.u_rx_fifo.read_gray", "u_core.g_port[*].u_lane_if.u_rx_fifo.write_gray", "u_core.g_port[*].u_lane_if.u_tx_fifo.read_gray", "u_core.g_port[*].u_lane_if.u_tx_fifo.write_gray", "u_core.u_config_port.port_enable"]
reason = "Gray-coded FIFO pointers, toggles and quasi-static flags between lane_clk and core_clk"

# crossing FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_lane_if.u_tx_fifo.g_entry[*].entry_data", "u_core.g_port[*].u_lane_if.u_rx_fifo.g_entry[*].entry_data"]
reason = "a FIFO entry is read only after its synchronized write pointer shows it written"

# chip and soft resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_config_port.reset_pulse"]
reason = "the pad reset and the soft reset pulses are asserted asynchronously and released through reset synchronizers"
