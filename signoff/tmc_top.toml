# ============================================================================
# tmc_top.toml : sign-off configuration of the correlator top
# ============================================================================

include  = "signoff/tmc_top.limits.toml"
design   = "designs/tmc_top.json"
patience = 3                       # 12 hardened tiles and 12 SRAMs make every tool run long

[files]
synth = "build/tmc_top/synth/tmc_top.v"
def   = "build/tmc_top/final/tmc_top.def"
gds   = "build/tmc_top/final/tmc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "tmc_tile"
lef  = "build/tmc_tile/final/tmc_tile.lef"
gds  = "build/tmc_tile/final/tmc_tile.gds"
lib  = { slow = "build/tmc_tile/final/tmc_tile_slow.lib", typical = "build/tmc_tile/final/tmc_tile_typical.lib", fast = "build/tmc_tile/final/tmc_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and its two chains stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Crossings, functional mode
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port*req_level*", "u_cfg_port*ack_level*"]
modes  = ["func"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port*req_addr*", "u_cfg_port*req_we*", "u_cfg_port*req_wdata*"]
modes  = ["func"]
reason = "request held in the configuration domain while the request level is up; the core uses it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port*core_rdata*"]
modes  = ["func"]
reason = "read data held in the core domain while the acknowledge level is up; the configuration side samples it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through the reset synchronizer of its own domain"

# ----------------------------------------------------------------------------
# Crossings, shift mode
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "asynchronous resets, each released through the reset synchronizer of its own domain, which stays off the chains"

[[crossing]]
scheme = "other"
from   = ["u_cfg_port*req_level*", "u_cfg_port*ack_level*"]
modes  = ["shift"]
reason = "while shifting, every other register takes its scan input and each chain stays in one clock domain; only the synchronizers' first stages, which are on no chain, still sample the other domain, and nothing uses their value"

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# ---- generated bump list: begin
# Written by signoff/tmc_top_bumps.py for a 490 x 306 um die, at the pad centres.
# Rerun it when the die or the power grid changes, rather than editing the list.
[power]
sources.VDD = [
  ["M9", 20.000, 15.500],
  ["M9", 70.000, 15.500],
  ["M9", 120.000, 15.500],
  ["M9", 170.000, 15.500],
  ["M9", 220.000, 15.500],
  ["M9", 270.000, 15.500],
  ["M9", 320.000, 15.500],
  ["M9", 370.000, 15.500],
  ["M9", 420.000, 15.500],
  ["M9", 470.000, 15.500],
  ["M9", 45.000, 40.500],
  ["M9", 95.000, 40.500],
  ["M9", 145.000, 40.500],
  ["M9", 195.000, 40.500],
  ["M9", 245.000, 40.500],
  ["M9", 295.000, 40.500],
  ["M9", 345.000, 40.500],
  ["M9", 395.000, 40.500],
  ["M9", 445.000, 40.500],
  ["M9", 20.000, 65.500],
  ["M9", 70.000, 65.500],
  ["M9", 120.000, 65.500],
  ["M9", 170.000, 65.500],
  ["M9", 220.000, 65.500],
  ["M9", 270.000, 65.500],
  ["M9", 320.000, 65.500],
  ["M9", 370.000, 65.500],
  ["M9", 420.000, 65.500],
  ["M9", 470.000, 65.500],
  ["M9", 45.000, 90.500],
  ["M9", 95.000, 90.500],
  ["M9", 145.000, 90.500],
  ["M9", 195.000, 90.500],
  ["M9", 245.000, 90.500],
  ["M9", 295.000, 90.500],
  ["M9", 345.000, 90.500],
  ["M9", 395.000, 90.500],
  ["M9", 445.000, 90.500],
  ["M9", 20.000, 115.500],
  ["M9", 70.000, 115.500],
  ["M9", 120.000, 115.500],
  ["M9", 170.000, 115.500],
  ["M9", 220.000, 115.500],
  ["M9", 270.000, 115.500],
  ["M9", 320.000, 115.500],
  ["M9", 370.000, 115.500],
  ["M9", 420.000, 115.500],
  ["M9", 470.000, 115.500],
  ["M9", 45.000, 140.500],
  ["M9", 95.000, 140.500],
  ["M9", 145.000, 140.500],
  ["M9", 195.000, 140.500],
  ["M9", 245.000, 140.500],
  ["M9", 295.000, 140.500],
  ["M9", 345.000, 140.500],
  ["M9", 395.000, 140.500],
  ["M9", 445.000, 140.500],
  ["M9", 20.000, 165.500],
  ["M9", 70.000, 165.500],
  ["M9", 120.000, 165.500],
  ["M9", 170.000, 165.500],
  ["M9", 220.000, 165.500],
  ["M9", 270.000, 165.500],
  ["M9", 320.000, 165.500],
  ["M9", 370.000, 165.500],
  ["M9", 420.000, 165.500],
  ["M9", 470.000, 165.500],
  ["M9", 45.000, 190.500],
  ["M9", 95.000, 190.500],
  ["M9", 145.000, 190.500],
  ["M9", 195.000, 190.500],
  ["M9", 245.000, 190.500],
  ["M9", 295.000, 190.500],
  ["M9", 345.000, 190.500],
  ["M9", 395.000, 190.500],
  ["M9", 445.000, 190.500],
  ["M9", 20.000, 215.500],
  ["M9", 70.000, 215.500],
  ["M9", 120.000, 215.500],
  ["M9", 170.000, 215.500],
  ["M9", 220.000, 215.500],
  ["M9", 270.000, 215.500],
  ["M9", 320.000, 215.500],
  ["M9", 370.000, 215.500],
  ["M9", 420.000, 215.500],
  ["M9", 470.000, 215.500],
  ["M9", 45.000, 240.500],
  ["M9", 95.000, 240.500],
  ["M9", 145.000, 240.500],
  ["M9", 195.000, 240.500],
  ["M9", 245.000, 240.500],
  ["M9", 295.000, 240.500],
  ["M9", 345.000, 240.500],
  ["M9", 395.000, 240.500],
  ["M9", 445.000, 240.500],
  ["M9", 20.000, 265.500],
  ["M9", 70.000, 265.500],
  ["M9", 120.000, 265.500],
  ["M9", 170.000, 265.500],
  ["M9", 220.000, 265.500],
  ["M9", 270.000, 265.500],
  ["M9", 320.000, 265.500],
  ["M9", 370.000, 265.500],
  ["M9", 420.000, 265.500],
  ["M9", 470.000, 265.500],
  ["M9", 45.000, 290.500],
  ["M9", 95.000, 290.500],
  ["M9", 145.000, 290.500],
  ["M9", 195.000, 290.500],
  ["M9", 245.000, 290.500],
  ["M9", 295.000, 290.500],
  ["M9", 345.000, 290.500],
  ["M9", 395.000, 290.500],
  ["M9", 445.000, 290.500],
]
sources.VSS = [
  ["M9", 45.000, 15.500],
  ["M9", 95.000, 15.500],
  ["M9", 145.000, 15.500],
  ["M9", 195.000, 15.500],
  ["M9", 245.000, 15.500],
  ["M9", 295.000, 15.500],
  ["M9", 345.000, 15.500],
  ["M9", 395.000, 15.500],
  ["M9", 445.000, 15.500],
  ["M9", 20.000, 40.500],
  ["M9", 70.000, 40.500],
  ["M9", 120.000, 40.500],
  ["M9", 170.000, 40.500],
  ["M9", 220.000, 40.500],
  ["M9", 270.000, 40.500],
  ["M9", 320.000, 40.500],
  ["M9", 370.000, 40.500],
  ["M9", 420.000, 40.500],
  ["M9", 470.000, 40.500],
  ["M9", 45.000, 65.500],
  ["M9", 95.000, 65.500],
  ["M9", 145.000, 65.500],
  ["M9", 195.000, 65.500],
  ["M9", 245.000, 65.500],
  ["M9", 295.000, 65.500],
  ["M9", 345.000, 65.500],
  ["M9", 395.000, 65.500],
  ["M9", 445.000, 65.500],
  ["M9", 20.000, 90.500],
  ["M9", 70.000, 90.500],
  ["M9", 120.000, 90.500],
  ["M9", 170.000, 90.500],
  ["M9", 220.000, 90.500],
  ["M9", 270.000, 90.500],
  ["M9", 320.000, 90.500],
  ["M9", 370.000, 90.500],
  ["M9", 420.000, 90.500],
  ["M9", 470.000, 90.500],
  ["M9", 45.000, 115.500],
  ["M9", 95.000, 115.500],
  ["M9", 145.000, 115.500],
  ["M9", 195.000, 115.500],
  ["M9", 245.000, 115.500],
  ["M9", 295.000, 115.500],
  ["M9", 345.000, 115.500],
  ["M9", 395.000, 115.500],
  ["M9", 445.000, 115.500],
  ["M9", 20.000, 140.500],
  ["M9", 70.000, 140.500],
  ["M9", 120.000, 140.500],
  ["M9", 170.000, 140.500],
  ["M9", 220.000, 140.500],
  ["M9", 270.000, 140.500],
  ["M9", 320.000, 140.500],
  ["M9", 370.000, 140.500],
  ["M9", 420.000, 140.500],
  ["M9", 470.000, 140.500],
  ["M9", 45.000, 165.500],
  ["M9", 95.000, 165.500],
  ["M9", 145.000, 165.500],
  ["M9", 195.000, 165.500],
  ["M9", 245.000, 165.500],
  ["M9", 295.000, 165.500],
  ["M9", 345.000, 165.500],
  ["M9", 395.000, 165.500],
  ["M9", 445.000, 165.500],
  ["M9", 20.000, 190.500],
  ["M9", 70.000, 190.500],
  ["M9", 120.000, 190.500],
  ["M9", 170.000, 190.500],
  ["M9", 220.000, 190.500],
  ["M9", 270.000, 190.500],
  ["M9", 320.000, 190.500],
  ["M9", 370.000, 190.500],
  ["M9", 420.000, 190.500],
  ["M9", 470.000, 190.500],
  ["M9", 45.000, 215.500],
  ["M9", 95.000, 215.500],
  ["M9", 145.000, 215.500],
  ["M9", 195.000, 215.500],
  ["M9", 245.000, 215.500],
  ["M9", 295.000, 215.500],
  ["M9", 345.000, 215.500],
  ["M9", 395.000, 215.500],
  ["M9", 445.000, 215.500],
  ["M9", 20.000, 240.500],
  ["M9", 70.000, 240.500],
  ["M9", 120.000, 240.500],
  ["M9", 170.000, 240.500],
  ["M9", 220.000, 240.500],
  ["M9", 270.000, 240.500],
  ["M9", 320.000, 240.500],
  ["M9", 370.000, 240.500],
  ["M9", 420.000, 240.500],
  ["M9", 470.000, 240.500],
  ["M9", 45.000, 265.500],
  ["M9", 95.000, 265.500],
  ["M9", 145.000, 265.500],
  ["M9", 195.000, 265.500],
  ["M9", 245.000, 265.500],
  ["M9", 295.000, 265.500],
  ["M9", 345.000, 265.500],
  ["M9", 395.000, 265.500],
  ["M9", 445.000, 265.500],
  ["M9", 20.000, 290.500],
  ["M9", 70.000, 290.500],
  ["M9", 120.000, 290.500],
  ["M9", 170.000, 290.500],
  ["M9", 220.000, 290.500],
  ["M9", 270.000, 290.500],
  ["M9", 320.000, 290.500],
  ["M9", 370.000, 290.500],
  ["M9", 420.000, 290.500],
  ["M9", 470.000, 290.500],
]
# ---- generated bump list: end
