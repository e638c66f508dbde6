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
# Written by signoff/tmc_top_bumps.py for a 520.56 x 326.16 um die and the M9 straps of build/tmc_top/place/tmc_top.def.
# Rerun it when the die or the power grid changes, rather than editing the list.
[power]
sources.VDD = [
  ["M9", 6.980, 8.080], ["M9", 6.980, 13.080], ["M9", 6.980, 18.080],
  ["M9", 56.980, 8.080], ["M9", 56.980, 13.080], ["M9", 56.980, 18.080],
  ["M9", 106.980, 8.080], ["M9", 106.980, 13.080], ["M9", 106.980, 18.080],
  ["M9", 156.980, 8.080], ["M9", 156.980, 13.080], ["M9", 156.980, 18.080],
  ["M9", 206.980, 8.080], ["M9", 206.980, 13.080], ["M9", 206.980, 18.080],
  ["M9", 256.980, 8.080], ["M9", 256.980, 13.080], ["M9", 256.980, 18.080],
  ["M9", 306.980, 8.080], ["M9", 306.980, 13.080], ["M9", 306.980, 18.080],
  ["M9", 356.980, 8.080], ["M9", 356.980, 13.080], ["M9", 356.980, 18.080],
  ["M9", 406.980, 8.080], ["M9", 406.980, 13.080], ["M9", 406.980, 18.080],
  ["M9", 456.980, 8.080], ["M9", 456.980, 13.080], ["M9", 456.980, 18.080],
  ["M9", 506.980, 8.080], ["M9", 506.980, 13.080], ["M9", 506.980, 18.080],
  ["M9", 31.980, 33.080], ["M9", 31.980, 38.080], ["M9", 31.980, 43.080],
  ["M9", 81.980, 33.080], ["M9", 81.980, 38.080], ["M9", 81.980, 43.080],
  ["M9", 131.980, 33.080], ["M9", 131.980, 38.080], ["M9", 131.980, 43.080],
  ["M9", 181.980, 33.080], ["M9", 181.980, 38.080], ["M9", 181.980, 43.080],
  ["M9", 231.980, 33.080], ["M9", 231.980, 38.080], ["M9", 231.980, 43.080],
  ["M9", 281.980, 33.080], ["M9", 281.980, 38.080], ["M9", 281.980, 43.080],
  ["M9", 331.980, 33.080], ["M9", 331.980, 38.080], ["M9", 331.980, 43.080],
  ["M9", 381.980, 33.080], ["M9", 381.980, 38.080], ["M9", 381.980, 43.080],
  ["M9", 431.980, 33.080], ["M9", 431.980, 38.080], ["M9", 431.980, 43.080],
  ["M9", 481.980, 33.080], ["M9", 481.980, 38.080], ["M9", 481.980, 43.080],
  ["M9", 6.980, 58.080], ["M9", 6.980, 63.080], ["M9", 6.980, 68.080],
  ["M9", 56.980, 58.080], ["M9", 56.980, 63.080], ["M9", 56.980, 68.080],
  ["M9", 106.980, 58.080], ["M9", 106.980, 63.080], ["M9", 106.980, 68.080],
  ["M9", 156.980, 58.080], ["M9", 156.980, 63.080], ["M9", 156.980, 68.080],
  ["M9", 206.980, 58.080], ["M9", 206.980, 63.080], ["M9", 206.980, 68.080],
  ["M9", 256.980, 58.080], ["M9", 256.980, 63.080], ["M9", 256.980, 68.080],
  ["M9", 306.980, 58.080], ["M9", 306.980, 63.080], ["M9", 306.980, 68.080],
  ["M9", 356.980, 58.080], ["M9", 356.980, 63.080], ["M9", 356.980, 68.080],
  ["M9", 406.980, 58.080], ["M9", 406.980, 63.080], ["M9", 406.980, 68.080],
  ["M9", 456.980, 58.080], ["M9", 456.980, 63.080], ["M9", 456.980, 68.080],
  ["M9", 506.980, 58.080], ["M9", 506.980, 63.080], ["M9", 506.980, 68.080],
  ["M9", 31.980, 83.080], ["M9", 31.980, 88.080], ["M9", 31.980, 93.080],
  ["M9", 81.980, 83.080], ["M9", 81.980, 88.080], ["M9", 81.980, 93.080],
  ["M9", 131.980, 83.080], ["M9", 131.980, 88.080], ["M9", 131.980, 93.080],
  ["M9", 181.980, 83.080], ["M9", 181.980, 88.080], ["M9", 181.980, 93.080],
  ["M9", 231.980, 83.080], ["M9", 231.980, 88.080], ["M9", 231.980, 93.080],
  ["M9", 281.980, 83.080], ["M9", 281.980, 88.080], ["M9", 281.980, 93.080],
  ["M9", 331.980, 83.080], ["M9", 331.980, 88.080], ["M9", 331.980, 93.080],
  ["M9", 381.980, 83.080], ["M9", 381.980, 88.080], ["M9", 381.980, 93.080],
  ["M9", 431.980, 83.080], ["M9", 431.980, 88.080], ["M9", 431.980, 93.080],
  ["M9", 481.980, 83.080], ["M9", 481.980, 88.080], ["M9", 481.980, 93.080],
  ["M9", 6.980, 108.080], ["M9", 6.980, 113.080], ["M9", 6.980, 118.080],
  ["M9", 56.980, 108.080], ["M9", 56.980, 113.080], ["M9", 56.980, 118.080],
  ["M9", 106.980, 108.080], ["M9", 106.980, 113.080], ["M9", 106.980, 118.080],
  ["M9", 156.980, 108.080], ["M9", 156.980, 113.080], ["M9", 156.980, 118.080],
  ["M9", 206.980, 108.080], ["M9", 206.980, 113.080], ["M9", 206.980, 118.080],
  ["M9", 256.980, 108.080], ["M9", 256.980, 113.080], ["M9", 256.980, 118.080],
  ["M9", 306.980, 108.080], ["M9", 306.980, 113.080], ["M9", 306.980, 118.080],
  ["M9", 356.980, 108.080], ["M9", 356.980, 113.080], ["M9", 356.980, 118.080],
  ["M9", 406.980, 108.080], ["M9", 406.980, 113.080], ["M9", 406.980, 118.080],
  ["M9", 456.980, 108.080], ["M9", 456.980, 113.080], ["M9", 456.980, 118.080],
  ["M9", 506.980, 108.080], ["M9", 506.980, 113.080], ["M9", 506.980, 118.080],
  ["M9", 31.980, 133.080], ["M9", 31.980, 138.080], ["M9", 31.980, 143.080],
  ["M9", 81.980, 133.080], ["M9", 81.980, 138.080], ["M9", 81.980, 143.080],
  ["M9", 131.980, 133.080], ["M9", 131.980, 138.080], ["M9", 131.980, 143.080],
  ["M9", 181.980, 133.080], ["M9", 181.980, 138.080], ["M9", 181.980, 143.080],
  ["M9", 231.980, 133.080], ["M9", 231.980, 138.080], ["M9", 231.980, 143.080],
  ["M9", 281.980, 133.080], ["M9", 281.980, 138.080], ["M9", 281.980, 143.080],
  ["M9", 331.980, 133.080], ["M9", 331.980, 138.080], ["M9", 331.980, 143.080],
  ["M9", 381.980, 133.080], ["M9", 381.980, 138.080], ["M9", 381.980, 143.080],
  ["M9", 431.980, 133.080], ["M9", 431.980, 138.080], ["M9", 431.980, 143.080],
  ["M9", 481.980, 133.080], ["M9", 481.980, 138.080], ["M9", 481.980, 143.080],
  ["M9", 6.980, 158.080], ["M9", 6.980, 163.080], ["M9", 6.980, 168.080],
  ["M9", 56.980, 158.080], ["M9", 56.980, 163.080], ["M9", 56.980, 168.080],
  ["M9", 106.980, 158.080], ["M9", 106.980, 163.080], ["M9", 106.980, 168.080],
  ["M9", 156.980, 158.080], ["M9", 156.980, 163.080], ["M9", 156.980, 168.080],
  ["M9", 206.980, 158.080], ["M9", 206.980, 163.080], ["M9", 206.980, 168.080],
  ["M9", 256.980, 158.080], ["M9", 256.980, 163.080], ["M9", 256.980, 168.080],
  ["M9", 306.980, 158.080], ["M9", 306.980, 163.080], ["M9", 306.980, 168.080],
  ["M9", 356.980, 158.080], ["M9", 356.980, 163.080], ["M9", 356.980, 168.080],
  ["M9", 406.980, 158.080], ["M9", 406.980, 163.080], ["M9", 406.980, 168.080],
  ["M9", 456.980, 158.080], ["M9", 456.980, 163.080], ["M9", 456.980, 168.080],
  ["M9", 506.980, 158.080], ["M9", 506.980, 163.080], ["M9", 506.980, 168.080],
  ["M9", 31.980, 183.080], ["M9", 31.980, 188.080], ["M9", 31.980, 193.080],
  ["M9", 81.980, 183.080], ["M9", 81.980, 188.080], ["M9", 81.980, 193.080],
  ["M9", 131.980, 183.080], ["M9", 131.980, 188.080], ["M9", 131.980, 193.080],
  ["M9", 181.980, 183.080], ["M9", 181.980, 188.080], ["M9", 181.980, 193.080],
  ["M9", 231.980, 183.080], ["M9", 231.980, 188.080], ["M9", 231.980, 193.080],
  ["M9", 281.980, 183.080], ["M9", 281.980, 188.080], ["M9", 281.980, 193.080],
  ["M9", 331.980, 183.080], ["M9", 331.980, 188.080], ["M9", 331.980, 193.080],
  ["M9", 381.980, 183.080], ["M9", 381.980, 188.080], ["M9", 381.980, 193.080],
  ["M9", 431.980, 183.080], ["M9", 431.980, 188.080], ["M9", 431.980, 193.080],
  ["M9", 481.980, 183.080], ["M9", 481.980, 188.080], ["M9", 481.980, 193.080],
  ["M9", 6.980, 208.080], ["M9", 6.980, 213.080], ["M9", 6.980, 218.080],
  ["M9", 56.980, 208.080], ["M9", 56.980, 213.080], ["M9", 56.980, 218.080],
  ["M9", 106.980, 208.080], ["M9", 106.980, 213.080], ["M9", 106.980, 218.080],
  ["M9", 156.980, 208.080], ["M9", 156.980, 213.080], ["M9", 156.980, 218.080],
  ["M9", 206.980, 208.080], ["M9", 206.980, 213.080], ["M9", 206.980, 218.080],
  ["M9", 256.980, 208.080], ["M9", 256.980, 213.080], ["M9", 256.980, 218.080],
  ["M9", 306.980, 208.080], ["M9", 306.980, 213.080], ["M9", 306.980, 218.080],
  ["M9", 356.980, 208.080], ["M9", 356.980, 213.080], ["M9", 356.980, 218.080],
  ["M9", 406.980, 208.080], ["M9", 406.980, 213.080], ["M9", 406.980, 218.080],
  ["M9", 456.980, 208.080], ["M9", 456.980, 213.080], ["M9", 456.980, 218.080],
  ["M9", 506.980, 208.080], ["M9", 506.980, 213.080], ["M9", 506.980, 218.080],
  ["M9", 31.980, 233.080], ["M9", 31.980, 238.080], ["M9", 31.980, 243.080],
  ["M9", 81.980, 233.080], ["M9", 81.980, 238.080], ["M9", 81.980, 243.080],
  ["M9", 131.980, 233.080], ["M9", 131.980, 238.080], ["M9", 131.980, 243.080],
  ["M9", 181.980, 233.080], ["M9", 181.980, 238.080], ["M9", 181.980, 243.080],
  ["M9", 231.980, 233.080], ["M9", 231.980, 238.080], ["M9", 231.980, 243.080],
  ["M9", 281.980, 233.080], ["M9", 281.980, 238.080], ["M9", 281.980, 243.080],
  ["M9", 331.980, 233.080], ["M9", 331.980, 238.080], ["M9", 331.980, 243.080],
  ["M9", 381.980, 233.080], ["M9", 381.980, 238.080], ["M9", 381.980, 243.080],
  ["M9", 431.980, 233.080], ["M9", 431.980, 238.080], ["M9", 431.980, 243.080],
  ["M9", 481.980, 233.080], ["M9", 481.980, 238.080], ["M9", 481.980, 243.080],
  ["M9", 6.980, 258.080], ["M9", 6.980, 263.080], ["M9", 6.980, 268.080],
  ["M9", 56.980, 258.080], ["M9", 56.980, 263.080], ["M9", 56.980, 268.080],
  ["M9", 106.980, 258.080], ["M9", 106.980, 263.080], ["M9", 106.980, 268.080],
  ["M9", 156.980, 258.080], ["M9", 156.980, 263.080], ["M9", 156.980, 268.080],
  ["M9", 206.980, 258.080], ["M9", 206.980, 263.080], ["M9", 206.980, 268.080],
  ["M9", 256.980, 258.080], ["M9", 256.980, 263.080], ["M9", 256.980, 268.080],
  ["M9", 306.980, 258.080], ["M9", 306.980, 263.080], ["M9", 306.980, 268.080],
  ["M9", 356.980, 258.080], ["M9", 356.980, 263.080], ["M9", 356.980, 268.080],
  ["M9", 406.980, 258.080], ["M9", 406.980, 263.080], ["M9", 406.980, 268.080],
  ["M9", 456.980, 258.080], ["M9", 456.980, 263.080], ["M9", 456.980, 268.080],
  ["M9", 506.980, 258.080], ["M9", 506.980, 263.080], ["M9", 506.980, 268.080],
  ["M9", 31.980, 283.080], ["M9", 31.980, 288.080], ["M9", 31.980, 293.080],
  ["M9", 81.980, 283.080], ["M9", 81.980, 288.080], ["M9", 81.980, 293.080],
  ["M9", 131.980, 283.080], ["M9", 131.980, 288.080], ["M9", 131.980, 293.080],
  ["M9", 181.980, 283.080], ["M9", 181.980, 288.080], ["M9", 181.980, 293.080],
  ["M9", 231.980, 283.080], ["M9", 231.980, 288.080], ["M9", 231.980, 293.080],
  ["M9", 281.980, 283.080], ["M9", 281.980, 288.080], ["M9", 281.980, 293.080],
  ["M9", 331.980, 283.080], ["M9", 331.980, 288.080], ["M9", 331.980, 293.080],
  ["M9", 381.980, 283.080], ["M9", 381.980, 288.080], ["M9", 381.980, 293.080],
  ["M9", 431.980, 283.080], ["M9", 431.980, 288.080], ["M9", 431.980, 293.080],
  ["M9", 481.980, 283.080], ["M9", 481.980, 288.080], ["M9", 481.980, 293.080],
  ["M9", 6.980, 308.080], ["M9", 6.980, 313.080], ["M9", 6.980, 318.080],
  ["M9", 56.980, 308.080], ["M9", 56.980, 313.080], ["M9", 56.980, 318.080],
  ["M9", 106.980, 308.080], ["M9", 106.980, 313.080], ["M9", 106.980, 318.080],
  ["M9", 156.980, 308.080], ["M9", 156.980, 313.080], ["M9", 156.980, 318.080],
  ["M9", 206.980, 308.080], ["M9", 206.980, 313.080], ["M9", 206.980, 318.080],
  ["M9", 256.980, 308.080], ["M9", 256.980, 313.080], ["M9", 256.980, 318.080],
  ["M9", 306.980, 308.080], ["M9", 306.980, 313.080], ["M9", 306.980, 318.080],
  ["M9", 356.980, 308.080], ["M9", 356.980, 313.080], ["M9", 356.980, 318.080],
  ["M9", 406.980, 308.080], ["M9", 406.980, 313.080], ["M9", 406.980, 318.080],
  ["M9", 456.980, 308.080], ["M9", 456.980, 313.080], ["M9", 456.980, 318.080],
  ["M9", 506.980, 308.080], ["M9", 506.980, 313.080], ["M9", 506.980, 318.080],
]
sources.VSS = [
  ["M9", 36.980, 8.080], ["M9", 36.980, 13.080], ["M9", 36.980, 18.080],
  ["M9", 86.980, 8.080], ["M9", 86.980, 13.080], ["M9", 86.980, 18.080],
  ["M9", 136.980, 8.080], ["M9", 136.980, 13.080], ["M9", 136.980, 18.080],
  ["M9", 186.980, 8.080], ["M9", 186.980, 13.080], ["M9", 186.980, 18.080],
  ["M9", 236.980, 8.080], ["M9", 236.980, 13.080], ["M9", 236.980, 18.080],
  ["M9", 286.980, 8.080], ["M9", 286.980, 13.080], ["M9", 286.980, 18.080],
  ["M9", 336.980, 8.080], ["M9", 336.980, 13.080], ["M9", 336.980, 18.080],
  ["M9", 386.980, 8.080], ["M9", 386.980, 13.080], ["M9", 386.980, 18.080],
  ["M9", 436.980, 8.080], ["M9", 436.980, 13.080], ["M9", 436.980, 18.080],
  ["M9", 486.980, 8.080], ["M9", 486.980, 13.080], ["M9", 486.980, 18.080],
  ["M9", 11.980, 33.080], ["M9", 11.980, 38.080], ["M9", 11.980, 43.080],
  ["M9", 61.980, 33.080], ["M9", 61.980, 38.080], ["M9", 61.980, 43.080],
  ["M9", 111.980, 33.080], ["M9", 111.980, 38.080], ["M9", 111.980, 43.080],
  ["M9", 161.980, 33.080], ["M9", 161.980, 38.080], ["M9", 161.980, 43.080],
  ["M9", 211.980, 33.080], ["M9", 211.980, 38.080], ["M9", 211.980, 43.080],
  ["M9", 261.980, 33.080], ["M9", 261.980, 38.080], ["M9", 261.980, 43.080],
  ["M9", 311.980, 33.080], ["M9", 311.980, 38.080], ["M9", 311.980, 43.080],
  ["M9", 361.980, 33.080], ["M9", 361.980, 38.080], ["M9", 361.980, 43.080],
  ["M9", 411.980, 33.080], ["M9", 411.980, 38.080], ["M9", 411.980, 43.080],
  ["M9", 461.980, 33.080], ["M9", 461.980, 38.080], ["M9", 461.980, 43.080],
  ["M9", 511.980, 33.080], ["M9", 511.980, 38.080], ["M9", 511.980, 43.080],
  ["M9", 36.980, 58.080], ["M9", 36.980, 63.080], ["M9", 36.980, 68.080],
  ["M9", 86.980, 58.080], ["M9", 86.980, 63.080], ["M9", 86.980, 68.080],
  ["M9", 136.980, 58.080], ["M9", 136.980, 63.080], ["M9", 136.980, 68.080],
  ["M9", 186.980, 58.080], ["M9", 186.980, 63.080], ["M9", 186.980, 68.080],
  ["M9", 236.980, 58.080], ["M9", 236.980, 63.080], ["M9", 236.980, 68.080],
  ["M9", 286.980, 58.080], ["M9", 286.980, 63.080], ["M9", 286.980, 68.080],
  ["M9", 336.980, 58.080], ["M9", 336.980, 63.080], ["M9", 336.980, 68.080],
  ["M9", 386.980, 58.080], ["M9", 386.980, 63.080], ["M9", 386.980, 68.080],
  ["M9", 436.980, 58.080], ["M9", 436.980, 63.080], ["M9", 436.980, 68.080],
  ["M9", 486.980, 58.080], ["M9", 486.980, 63.080], ["M9", 486.980, 68.080],
  ["M9", 11.980, 83.080], ["M9", 11.980, 88.080], ["M9", 11.980, 93.080],
  ["M9", 61.980, 83.080], ["M9", 61.980, 88.080], ["M9", 61.980, 93.080],
  ["M9", 111.980, 83.080], ["M9", 111.980, 88.080], ["M9", 111.980, 93.080],
  ["M9", 161.980, 83.080], ["M9", 161.980, 88.080], ["M9", 161.980, 93.080],
  ["M9", 211.980, 83.080], ["M9", 211.980, 88.080], ["M9", 211.980, 93.080],
  ["M9", 261.980, 83.080], ["M9", 261.980, 88.080], ["M9", 261.980, 93.080],
  ["M9", 311.980, 83.080], ["M9", 311.980, 88.080], ["M9", 311.980, 93.080],
  ["M9", 361.980, 83.080], ["M9", 361.980, 88.080], ["M9", 361.980, 93.080],
  ["M9", 411.980, 83.080], ["M9", 411.980, 88.080], ["M9", 411.980, 93.080],
  ["M9", 461.980, 83.080], ["M9", 461.980, 88.080], ["M9", 461.980, 93.080],
  ["M9", 511.980, 83.080], ["M9", 511.980, 88.080], ["M9", 511.980, 93.080],
  ["M9", 36.980, 108.080], ["M9", 36.980, 113.080], ["M9", 36.980, 118.080],
  ["M9", 86.980, 108.080], ["M9", 86.980, 113.080], ["M9", 86.980, 118.080],
  ["M9", 136.980, 108.080], ["M9", 136.980, 113.080], ["M9", 136.980, 118.080],
  ["M9", 186.980, 108.080], ["M9", 186.980, 113.080], ["M9", 186.980, 118.080],
  ["M9", 236.980, 108.080], ["M9", 236.980, 113.080], ["M9", 236.980, 118.080],
  ["M9", 286.980, 108.080], ["M9", 286.980, 113.080], ["M9", 286.980, 118.080],
  ["M9", 336.980, 108.080], ["M9", 336.980, 113.080], ["M9", 336.980, 118.080],
  ["M9", 386.980, 108.080], ["M9", 386.980, 113.080], ["M9", 386.980, 118.080],
  ["M9", 436.980, 108.080], ["M9", 436.980, 113.080], ["M9", 436.980, 118.080],
  ["M9", 486.980, 108.080], ["M9", 486.980, 113.080], ["M9", 486.980, 118.080],
  ["M9", 11.980, 133.080], ["M9", 11.980, 138.080], ["M9", 11.980, 143.080],
  ["M9", 61.980, 133.080], ["M9", 61.980, 138.080], ["M9", 61.980, 143.080],
  ["M9", 111.980, 133.080], ["M9", 111.980, 138.080], ["M9", 111.980, 143.080],
  ["M9", 161.980, 133.080], ["M9", 161.980, 138.080], ["M9", 161.980, 143.080],
  ["M9", 211.980, 133.080], ["M9", 211.980, 138.080], ["M9", 211.980, 143.080],
  ["M9", 261.980, 133.080], ["M9", 261.980, 138.080], ["M9", 261.980, 143.080],
  ["M9", 311.980, 133.080], ["M9", 311.980, 138.080], ["M9", 311.980, 143.080],
  ["M9", 361.980, 133.080], ["M9", 361.980, 138.080], ["M9", 361.980, 143.080],
  ["M9", 411.980, 133.080], ["M9", 411.980, 138.080], ["M9", 411.980, 143.080],
  ["M9", 461.980, 133.080], ["M9", 461.980, 138.080], ["M9", 461.980, 143.080],
  ["M9", 511.980, 133.080], ["M9", 511.980, 138.080], ["M9", 511.980, 143.080],
  ["M9", 36.980, 158.080], ["M9", 36.980, 163.080], ["M9", 36.980, 168.080],
  ["M9", 86.980, 158.080], ["M9", 86.980, 163.080], ["M9", 86.980, 168.080],
  ["M9", 136.980, 158.080], ["M9", 136.980, 163.080], ["M9", 136.980, 168.080],
  ["M9", 186.980, 158.080], ["M9", 186.980, 163.080], ["M9", 186.980, 168.080],
  ["M9", 236.980, 158.080], ["M9", 236.980, 163.080], ["M9", 236.980, 168.080],
  ["M9", 286.980, 158.080], ["M9", 286.980, 163.080], ["M9", 286.980, 168.080],
  ["M9", 336.980, 158.080], ["M9", 336.980, 163.080], ["M9", 336.980, 168.080],
  ["M9", 386.980, 158.080], ["M9", 386.980, 163.080], ["M9", 386.980, 168.080],
  ["M9", 436.980, 158.080], ["M9", 436.980, 163.080], ["M9", 436.980, 168.080],
  ["M9", 486.980, 158.080], ["M9", 486.980, 163.080], ["M9", 486.980, 168.080],
  ["M9", 11.980, 183.080], ["M9", 11.980, 188.080], ["M9", 11.980, 193.080],
  ["M9", 61.980, 183.080], ["M9", 61.980, 188.080], ["M9", 61.980, 193.080],
  ["M9", 111.980, 183.080], ["M9", 111.980, 188.080], ["M9", 111.980, 193.080],
  ["M9", 161.980, 183.080], ["M9", 161.980, 188.080], ["M9", 161.980, 193.080],
  ["M9", 211.980, 183.080], ["M9", 211.980, 188.080], ["M9", 211.980, 193.080],
  ["M9", 261.980, 183.080], ["M9", 261.980, 188.080], ["M9", 261.980, 193.080],
  ["M9", 311.980, 183.080], ["M9", 311.980, 188.080], ["M9", 311.980, 193.080],
  ["M9", 361.980, 183.080], ["M9", 361.980, 188.080], ["M9", 361.980, 193.080],
  ["M9", 411.980, 183.080], ["M9", 411.980, 188.080], ["M9", 411.980, 193.080],
  ["M9", 461.980, 183.080], ["M9", 461.980, 188.080], ["M9", 461.980, 193.080],
  ["M9", 511.980, 183.080], ["M9", 511.980, 188.080], ["M9", 511.980, 193.080],
  ["M9", 36.980, 208.080], ["M9", 36.980, 213.080], ["M9", 36.980, 218.080],
  ["M9", 86.980, 208.080], ["M9", 86.980, 213.080], ["M9", 86.980, 218.080],
  ["M9", 136.980, 208.080], ["M9", 136.980, 213.080], ["M9", 136.980, 218.080],
  ["M9", 186.980, 208.080], ["M9", 186.980, 213.080], ["M9", 186.980, 218.080],
  ["M9", 236.980, 208.080], ["M9", 236.980, 213.080], ["M9", 236.980, 218.080],
  ["M9", 286.980, 208.080], ["M9", 286.980, 213.080], ["M9", 286.980, 218.080],
  ["M9", 336.980, 208.080], ["M9", 336.980, 213.080], ["M9", 336.980, 218.080],
  ["M9", 386.980, 208.080], ["M9", 386.980, 213.080], ["M9", 386.980, 218.080],
  ["M9", 436.980, 208.080], ["M9", 436.980, 213.080], ["M9", 436.980, 218.080],
  ["M9", 486.980, 208.080], ["M9", 486.980, 213.080], ["M9", 486.980, 218.080],
  ["M9", 11.980, 233.080], ["M9", 11.980, 238.080], ["M9", 11.980, 243.080],
  ["M9", 61.980, 233.080], ["M9", 61.980, 238.080], ["M9", 61.980, 243.080],
  ["M9", 111.980, 233.080], ["M9", 111.980, 238.080], ["M9", 111.980, 243.080],
  ["M9", 161.980, 233.080], ["M9", 161.980, 238.080], ["M9", 161.980, 243.080],
  ["M9", 211.980, 233.080], ["M9", 211.980, 238.080], ["M9", 211.980, 243.080],
  ["M9", 261.980, 233.080], ["M9", 261.980, 238.080], ["M9", 261.980, 243.080],
  ["M9", 311.980, 233.080], ["M9", 311.980, 238.080], ["M9", 311.980, 243.080],
  ["M9", 361.980, 233.080], ["M9", 361.980, 238.080], ["M9", 361.980, 243.080],
  ["M9", 411.980, 233.080], ["M9", 411.980, 238.080], ["M9", 411.980, 243.080],
  ["M9", 461.980, 233.080], ["M9", 461.980, 238.080], ["M9", 461.980, 243.080],
  ["M9", 511.980, 233.080], ["M9", 511.980, 238.080], ["M9", 511.980, 243.080],
  ["M9", 36.980, 258.080], ["M9", 36.980, 263.080], ["M9", 36.980, 268.080],
  ["M9", 86.980, 258.080], ["M9", 86.980, 263.080], ["M9", 86.980, 268.080],
  ["M9", 136.980, 258.080], ["M9", 136.980, 263.080], ["M9", 136.980, 268.080],
  ["M9", 186.980, 258.080], ["M9", 186.980, 263.080], ["M9", 186.980, 268.080],
  ["M9", 236.980, 258.080], ["M9", 236.980, 263.080], ["M9", 236.980, 268.080],
  ["M9", 286.980, 258.080], ["M9", 286.980, 263.080], ["M9", 286.980, 268.080],
  ["M9", 336.980, 258.080], ["M9", 336.980, 263.080], ["M9", 336.980, 268.080],
  ["M9", 386.980, 258.080], ["M9", 386.980, 263.080], ["M9", 386.980, 268.080],
  ["M9", 436.980, 258.080], ["M9", 436.980, 263.080], ["M9", 436.980, 268.080],
  ["M9", 486.980, 258.080], ["M9", 486.980, 263.080], ["M9", 486.980, 268.080],
  ["M9", 11.980, 283.080], ["M9", 11.980, 288.080], ["M9", 11.980, 293.080],
  ["M9", 61.980, 283.080], ["M9", 61.980, 288.080], ["M9", 61.980, 293.080],
  ["M9", 111.980, 283.080], ["M9", 111.980, 288.080], ["M9", 111.980, 293.080],
  ["M9", 161.980, 283.080], ["M9", 161.980, 288.080], ["M9", 161.980, 293.080],
  ["M9", 211.980, 283.080], ["M9", 211.980, 288.080], ["M9", 211.980, 293.080],
  ["M9", 261.980, 283.080], ["M9", 261.980, 288.080], ["M9", 261.980, 293.080],
  ["M9", 311.980, 283.080], ["M9", 311.980, 288.080], ["M9", 311.980, 293.080],
  ["M9", 361.980, 283.080], ["M9", 361.980, 288.080], ["M9", 361.980, 293.080],
  ["M9", 411.980, 283.080], ["M9", 411.980, 288.080], ["M9", 411.980, 293.080],
  ["M9", 461.980, 283.080], ["M9", 461.980, 288.080], ["M9", 461.980, 293.080],
  ["M9", 511.980, 283.080], ["M9", 511.980, 288.080], ["M9", 511.980, 293.080],
  ["M9", 36.980, 308.080], ["M9", 36.980, 313.080], ["M9", 36.980, 318.080],
  ["M9", 86.980, 308.080], ["M9", 86.980, 313.080], ["M9", 86.980, 318.080],
  ["M9", 136.980, 308.080], ["M9", 136.980, 313.080], ["M9", 136.980, 318.080],
  ["M9", 186.980, 308.080], ["M9", 186.980, 313.080], ["M9", 186.980, 318.080],
  ["M9", 236.980, 308.080], ["M9", 236.980, 313.080], ["M9", 236.980, 318.080],
  ["M9", 286.980, 308.080], ["M9", 286.980, 313.080], ["M9", 286.980, 318.080],
  ["M9", 336.980, 308.080], ["M9", 336.980, 313.080], ["M9", 336.980, 318.080],
  ["M9", 386.980, 308.080], ["M9", 386.980, 313.080], ["M9", 386.980, 318.080],
  ["M9", 436.980, 308.080], ["M9", 436.980, 313.080], ["M9", 436.980, 318.080],
  ["M9", 486.980, 308.080], ["M9", 486.980, 313.080], ["M9", 486.980, 318.080],
]
# ---- generated bump list: end
