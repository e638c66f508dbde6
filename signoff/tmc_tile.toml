# ============================================================================
# tmc_tile.toml : sign-off configuration of the lane tile
# ============================================================================

include = "signoff/tmc_tile.limits.toml"
design  = "designs/tmc_tile.json"

[files]
synth = "build/tmc_tile/synth/tmc_tile.v"
def   = "build/tmc_tile/final/tmc_tile.def"
gds   = "build/tmc_tile/final/tmc_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmc_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (Fruiteater-TMC integration notes, section 2)
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "win_rdata"
modes    = ["func"]
input_ns = [0.150, 0.300]

[[timing.port]]
name      = "win_*"
modes     = ["func"]
output_ns = [-0.060, 0.150]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "win_rdata"
modes    = ["shift"]
input_ns = [0.150, 4.0]

[[timing.port]]
name      = "win_*"
modes     = ["shift"]
output_ns = [-0.060, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile is tested inside the top's bench, which holds the window SRAMs
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cand_data[52]", "cand_data[53]", "cand_data[54]", "cand_data[55]"]
reason = "the muon word's lane field is left zero by the tile, which does not know its lane; the top's row stage writes the lane number into these bits"

[[allow]]
what   = "unread_input"
names  = ["trk_data[16]", "trk_data[17]", "trk_data[18]", "trk_data[19]", "trk_data[20]", "trk_data[21]",
          "trk_data[46]", "trk_data[47]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]",
          "trk_data[74]", "trk_data[75]", "trk_data[76]", "trk_data[77]", "trk_data[78]", "trk_data[79]"]
reason = "reserved bits of the track word, and pt bits 5 to 0, which lie below both the muon word's pT field (pt >> 6) and the coarse pT of the isolation map (pt >> 8)"
