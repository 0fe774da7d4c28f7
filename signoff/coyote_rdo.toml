include = ["signoff/coyote_rdo.limits.toml", "signoff/coyote_rdo.power.toml"]
design = "design.json"
# three times the default time-outs, for gate-level runs and decks at 52,000 cells
patience = 3
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/coyote_rdo/synth/synth.v"
odb = "build/coyote_rdo/final/final.odb"
gds = "build/coyote_rdo/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
