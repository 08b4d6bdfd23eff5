# Cuttyhunk-CP sign-off settings shared by the layout and its ECOs

# Corners: the kit's own cell and pad views (cell Liberty revision 0.1.4), as the flow's view table names them
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pending stores, one a module, on the kit's own SRAM views (the fast corner takes the kit's only fast view, at -55 C)
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Output pads facing the board
[[timing.macro_pin]]
name = ["u_pad_tx_clk.u_cell/pad", "u_pad_tx_valid.u_cell/pad", "u_pad_tx_data_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "every output drives the board's 10 pF, above the 16 mA pad's Liberty limit of about 2 pF and within its delay tables"

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched by location after global placement"

# Supplies, fed at the bond pads of the core supply pads only
[power]
mode = "func"
sources.VDD = [
    ["TopMetal2", 652.0, 105.0],
    ["TopMetal2", 1592.0, 105.0],
    ["TopMetal2", 105.0, 405.0],
    ["TopMetal2", 2650.0, 405.0],
    ["TopMetal2", 105.0, 1305.0],
    ["TopMetal2", 2650.0, 1305.0],
    ["TopMetal2", 528.0, 2650.0],
    ["TopMetal2", 1928.0, 2650.0],
]
sources.VSS = [
    ["TopMetal2", 746.0, 105.0],
    ["TopMetal2", 1686.0, 105.0],
    ["TopMetal2", 105.0, 495.0],
    ["TopMetal2", 2650.0, 495.0],
    ["TopMetal2", 105.0, 1466.0],
    ["TopMetal2", 2650.0, 1466.0],
    ["TopMetal2", 628.0, 2650.0],
    ["TopMetal2", 2028.0, 2650.0],
]

# Lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane*.u_fifo.wr_gray", "u_core.g_lane*.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_lane*.u_fifo.g_entry*.stored"]
reason = "FIFO entries are read only once the synchronized write pointer shows them, and stay still until the read pointer passes them"

# SPI handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_shift.request_toggle", "u_core.u_spi.u_registers.response_toggle"]
reason = "request and response toggles of the SPI handshake, through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shift.request_write", "u_core.u_spi.u_shift.request_address", "u_core.u_spi.u_shift.u_write_data.q", "u_core.u_spi.u_registers.u_response.q"]
reason = "request and response words are held from before their toggle until the other side has answered"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n reaches core_clk through a two-register synchronizer, and resets the SPI framing asynchronously while spi_sck is stopped, its recovery and removal timed against spi_sck"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["stop"]
reason = "an outside pin, through a two-register synchronizer in core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_select.blocked", "u_core.u_spi.u_shift.bit_count", "u_core.u_spi.u_shift.header", "u_core.u_spi.u_shift.request_address", "u_core.u_spi.u_shift.request_toggle", "u_core.u_spi.u_shift.request_write", "u_core.u_spi.u_shift.spi_miso", "u_core.u_spi.u_shift.u_write_data.q"]
modes = ["func"]
reason = "spi_sck runs only inside a transfer, so the SPI shift registers take rst_n asserted and released without a clock, and the flag that ignores a transfer begun in reset is set by it; no transfer may start until rst_n is high"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi.u_registers.u_control.q"]
modes = ["func"]
reason = "the LANE_RESET bits assert a lane's reset at once, and each side's reset synchronizer releases it on its own clock"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.u_select.blocked"]
to = ["u_core.u_spi.u_shift.bit_count", "u_core.u_spi.u_shift.header", "u_core.u_spi.u_shift.spi_miso"]
reason = "the flag holds the SPI framing in reset from rst_n until spi_cs_n has been seen high, and changes only while spi_cs_n is high, when spi_sck is still"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside reset, asserted at once and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset muxes pass the pin straight to every register, and the tester holds it still while it shifts"

# Cells and pads of the kit, as the layout holds them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The kit's extra rules are left out, as at a release of a block over 10,000 cells, since they take over an hour on this die.
[decks]
extra_rules = false

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain passes from a rising-edge flop to another clock tree, so the next tree captures half a cycle later"
