include = ["signoff/coyote_rdo.limits.toml", "signoff/coyote_rdo.power.toml"]
design = "design.json"
# three times the default time-outs, for gate-level runs and decks at 52,000 cells
patience = 3
related_clocks = [["clk_core", "clk_ctrl"]]

# build = "NAME" (signoff run ... -D build=NAME) judges another build folder of the flow
[vars]
build = "coyote_rdo"

# Sign-off times the cells and both SRAMs with the installed kit's own
# Liberty, the files that the flow repairs with and that the block's views
# are written from (flow/settings.tcl), in place of the copies that the
# command takes by default. Each entry names a corner of the specification's
# limits and gives it its library.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/$build/synth/synth.v"
odb = "build/$build/final/final.odb"
gds = "build/$build/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/coyote_rdo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coyote_rdo_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
stages = 3
reason = "asynchronous reset pins, each taken by the three voted reset_sync chains of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in shift, test_mode takes both resets past the reset_sync chains to every register's clear, and the tester holds them inactive"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, while the chain ports stand in the RTL with outputs tied low"

[[allow]]
what = "unread_input"
names = ["ctrl_araddr[0]", "ctrl_araddr[1]", "ctrl_awaddr[0]", "ctrl_awaddr[1]", "ctrl_wstrb[0]", "ctrl_wstrb[1]", "ctrl_wstrb[2]", "ctrl_wstrb[3]", "ctrl_wdata[11]", "ctrl_wdata[12]", "ctrl_wdata[13]", "ctrl_wdata[14]", "ctrl_wdata[15]", "ctrl_wdata[27]", "ctrl_wdata[28]", "ctrl_wdata[29]", "ctrl_wdata[30]", "ctrl_wdata[31]"]
reason = "every control access is a full aligned word, so address bits 1:0 and the write strobes are not used; a table write takes data bits 10:0 and 26:16 and sets the parity bits 11 and 27 itself, and no register stores bits 15:12 or 31:28"

[frozen]
start = "build/release_1_0/coyote_rdo/floorplan/floorplan.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the chip top holds release 1.0's abstract, so the outline and every pin's edge, layer, shape and place stay as they were; release 1.0's floorplan database is rebuilt from its commit by make frozen-start"
