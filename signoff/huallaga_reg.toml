include = ["signoff/huallaga_reg.limits.toml", "signoff/huallaga_reg.sources.toml"]
design = "design.json"
patience = 4    # 85,000 cells on 4.2 mm2, on a shared machine

# The flow variant and its last database; -D database=3_place runs the logic and
# layout checks that need no routing on the placement.
[vars]
variant = "main"
database = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/huallaga_reg/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/huallaga_reg/$variant/$database.odb"
gds = "build/flow/results/ihp-sg13g2/huallaga_reg/$variant/6_final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/huallaga_reg.sdc"]
vars = { HREG_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/huallaga_reg.sdc"]
vars = { HREG_MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and are stitched into eight chains after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.transfer_request", "u_regs.transfer_acknowledge"]
reason = "request into clk and acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.transfer_write", "u_reg_port.transfer_address", "u_reg_port.transfer_write_data", "u_regs.transfer_read_data"]
reason = "holding registers, stable from before the request until after the acknowledge that qualifies them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight to the registers, and the tester holds both resets inactive while shifting"

# SCAN PORTS IN FUNCTIONAL MODE
# A chain's last flip-flop is a functional register, so scan_out is timed in
# functional mode too, with the shift mode's share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# POWER
# The chip feeds the block only where its TopMetal2 straps cross the TopMetal1
# stripes. Those crossings, written by scripts/feed_points.tcl into
# signoff/huallaga_reg.sources.toml, replace the default feed along every stripe.
[power]
mode = "func"
workload = "case=workload"

# DRC
# The kit's extra rules take a run from about 25 minutes to almost two hours.
# They are left out, as a release run leaves them out. Release 1.0's GDS of
# both levels passed them.
[decks]
extra_rules = false
