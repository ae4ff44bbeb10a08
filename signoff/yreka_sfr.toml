include = "signoff/yreka_sfr.limits.toml"
design = "design.json"
patience = 4

# The 100 MHz part, with spare-cell clusters under the metal
[files]
synth = "build/synth/yreka_sfr.v"
def = "build/final/yreka_sfr.def"
gds = "build/final/yreka_sfr.gds"

# FAULTS
# The chip top without the scan-enable qualifier: the scan_pulse run must fail on it
[[fault]]
patch = "tests/faults/scan_en_ungated.patch"
fails = "bench:run/test=scan_pulse,quarantine_status"

# STATUS[11] stuck at 0
[[fault]]
patch = "tests/faults/status_quarantine_zero.patch"
fails = "bench:run/test=scan_pulse,quarantine_status"

# The RTL's receive, routing, SPI and BIST_DROPS mends, each taken back alone
[[fault]]
patch = "tests/faults/rx_drop_late.patch"
fails = "bench:run/test=drop_credit,runt_route,bist_drops"
[[fault]]
patch = "tests/faults/lookup_tag_one_bit.patch"
fails = "bench:run/test=drop_credit,runt_route,bist_drops"
[[fault]]
patch = "tests/faults/bist_drop_phase.patch"
fails = "bench:run/test=drop_credit,runt_route,bist_drops"
[[fault]]
patch = "tests/faults/spi_release_on_reset.patch"
fails = "bench:run/test=spi_reset_frame,scrub_bist,table_reset"

# VIEWS
# The pad ring needs the I/O and bond pad abstracts besides the core cells
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
]

# PAD LIBRARIES BY CORNER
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
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
[[mode]]
name = "scan"
sdc = ["flow/constraints/scan.sdc"]
[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# BENCHES
# The macros' enable rule around each BIST enable change can only be seen at their pins, which the
# main bench may not reach: a second top wraps it and binds a guard to the three macro types.
[[extra_bench]]
top = "yreka_sfr_macro_tb"
files = ["tb/yreka_sfr_tb.sv", "tb/yreka_sfr_macro_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist"]

# POWER
# The workload run prints the bounds of its measuring window, where all ports carry minimum-length
# packets at line rate in both directions. Bring-up, warm-up and drain lie outside it.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# CROSSINGS
# The SPI shift logic takes rst_n_i and CS_N without a synchronizer, so it comes before the reset scheme
[[crossing]]
scheme = "other"
from = ["rst_n_i"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.request", "u_core.u_spi.miso_shift", "u_core.u_spi.read_loaded", "u_core.u_clkrst.u_spi_release"]
modes = ["func", "bist"]
reason = "rst_n_i resets the SPI shift logic and its release flag straight from the pad at any time; the flag is set again only by CS_N high, so the logic leaves that reset only when CS_N falls, while spi_sck is stopped, and a running SCK never meets the release"

[[crossing]]
scheme = "reset"
from = ["rst_n_i"]
modes = ["func", "bist"]
reason = "the board's reset pin, released through a synchronizer in each clocked domain"

[[crossing]]
scheme = "other"
from = ["rst_n_i"]
modes = ["scan"]
reason = "in test mode the tester drives every asynchronous reset straight from the pad, and holds the scan clock while it changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request"]
reason = "the SPI request level, into clk_core through the two-flop u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.ack"]
reason = "the core's acknowledge level, back into the SPI clock through the two-flop u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command", "u_core.u_spi.write_data"]
reason = "shifted in before the request rises, and taken by the core only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
reason = "held from before the acknowledge rises until the request falls, and loaded into the MISO shift register only with the synchronized acknowledge set"

[[crossing]]
scheme = "other"
from = ["spi_cs_n_i"]
modes = ["func", "bist"]
reason = "timed against spi_sck at its pin; CS_N high also resets the SPI shift logic at once, while spi_sck is stopped, and releases it ahead of the first rising edge"

[[crossing]]
scheme = "other"
from = ["spi_mosi_i"]
modes = ["func", "bist"]
reason = "timed against spi_sck at its pin: the master moves it after a falling edge and the chip samples it on the next rising edge"

[[crossing]]
scheme = "other"
from = ["link*_rxd_i", "link*_rxk_i"]
to = ["u_core.u_rx*.boundary_data", "u_core.u_rx*.boundary_k"]
modes = ["func", "bist"]
reason = "timed against the forwarded port clock at the pin and captured on clk_port; they read as asynchronous only because a false path from them covers the scan-in SCD pins, which scan enable holds off in these modes"

[[crossing]]
scheme = "static"
from = ["test_mode_i"]
reason = "set by the tester before the clocks start and held through the whole test, and tied low on the board in use"

[[crossing]]
scheme = "static"
from = ["scan_en_i"]
reason = "free in functional use, since test_mode_i low alone holds the core's scan enable low at the qualifying gate; in test mode the tester turns it only while the scan clock is held between shift and capture"

# INSERTED LOGIC
# With the qualifier, test_mode_i low alone holds every scan enable low, so scan_en_i is left free.
[[inserted]]
hold = { test_mode_i = 0 }
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement; the chains use link pads of the RTL, whose scan muxes pass the functional bit while test_mode_i is low"

# Lockup latches stand where a scan chain passes from one clock-tree branch to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock of the flop before them is low, which hold the shifted bit through the high phase where the next flop hangs on another branch of the tree"

# TIMING
# The tester drives scan enable like its other pins; the locked scan entry leaves it out
[[timing.port]]
name = ["scan_en_i"]
modes = ["scan"]
input_pct = [0.0, 25.0]

[timing]
max_fanout = 8

# Output pads drive the 10 pF board load, beyond their 2.6 pF Liberty limit but inside their tables
[[timing.macro_pin]]
name = [
  "u_pad_link0_txd_0/pad", "u_pad_link0_txd_1/pad", "u_pad_link0_txd_2/pad", "u_pad_link0_txd_3/pad",
  "u_pad_link0_txd_4/pad", "u_pad_link0_txd_5/pad", "u_pad_link0_txd_6/pad", "u_pad_link0_txd_7/pad",
  "u_pad_link0_txk/pad", "u_pad_link1_txd_0/pad", "u_pad_link1_txd_1/pad", "u_pad_link1_txd_2/pad",
  "u_pad_link1_txd_3/pad", "u_pad_link1_txd_4/pad", "u_pad_link1_txd_5/pad", "u_pad_link1_txd_6/pad",
  "u_pad_link1_txd_7/pad", "u_pad_link1_txk/pad", "u_pad_link2_txd_0/pad", "u_pad_link2_txd_1/pad",
  "u_pad_link2_txd_2/pad", "u_pad_link2_txd_3/pad", "u_pad_link2_txd_4/pad", "u_pad_link2_txd_5/pad",
  "u_pad_link2_txd_6/pad", "u_pad_link2_txd_7/pad", "u_pad_link2_txk/pad", "u_pad_link3_txd_0/pad",
  "u_pad_link3_txd_1/pad", "u_pad_link3_txd_2/pad", "u_pad_link3_txd_3/pad", "u_pad_link3_txd_4/pad",
  "u_pad_link3_txd_5/pad", "u_pad_link3_txd_6/pad", "u_pad_link3_txd_7/pad", "u_pad_link3_txk/pad",
  "u_pad_clk_port/pad", "u_pad_spi_miso/pad"
]
reason = "the 30 mA output pad drives the board's 10 pF, which its delay tables cover up to 30 pF; its max_capacitance of 2.6 pF is below any board load"
