include = ["signoff/huallaga_reg_eco.limits.toml", "signoff/huallaga_reg.sources.toml"]
design = "design.json"
patience = 4    # 85,000 cells on 4.2 mm2, on a shared machine

# The ECO's flow variant and its last database. The RTL is frozen, so the
# main variant's synthesis stays the reference for equivalence.
[vars]
variant = "eco"
database = "6_final"
kit = "build/kit"

[files]
synth = "build/flow/results/ihp-sg13g2/huallaga_reg/main/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/huallaga_reg/$variant/$database.odb"
gds = "build/flow/results/ihp-sg13g2/huallaga_reg/$variant/6_final.gds"

# CORNERS
# The updated kit written by eco/kit_update.py. The rules keep the kit's file
# name, because the command applies its max and min spread only to that name.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

# FROZEN
# Every standard cell may be swapped, added or moved by the ECO. Excepting them
# by master name leaves base_layers to hold each SRAM in its place.
[frozen]
start = "build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "base_layers"]
except = ["sg13g2_*"]
reason = "the ECO resizes, adds and legalizes standard cells, while the SRAMs, ports and die stay as signed off"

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
[power]
mode = "func"
workload = "case=workload"

# ECO SIZE
# Cells added, removed and resized, over the start's cells. placed_cells leaves
# out a few cells that the frozen check counts, so the share reads slightly high.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 10

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"

# No figure of the command counts the instances of one cell, so the banned
# cells are counted by eco/banned_cells.py on the final database.

# DRC
# The kit's extra rules take a run from about 25 minutes to almost two hours.
# They are left out, as a release run leaves them out. Release 1.0's GDS of
# both levels passed them.
[decks]
extra_rules = false
