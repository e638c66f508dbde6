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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["stb_data[26]", "stb_data[27]", "stb_data[28]", "stb_data[29]", "stb_data[30]", "stb_data[31]",
          "stb_data[32]", "stb_data[33]", "stb_data[34]", "stb_data[35]", "stb_data[36]", "stb_data[37]",
          "stb_data[38]", "stb_data[39]", "stb_data[40]", "stb_data[41]", "stb_data[42]", "stb_data[43]",
          "stb_data[44]", "stb_data[45]", "stb_data[46]", "stb_data[47]", "stb_data[48]", "stb_data[49]",
          "stb_data[50]", "stb_data[51]", "stb_data[52]", "stb_data[53]", "stb_data[54]", "stb_data[55]",
          "stb_data[56]", "stb_data[57]", "stb_data[58]", "stb_data[59]", "stb_data[60]", "stb_data[61]",
          "stb_data[62]", "stb_data[63]", "stb_data[90]", "stb_data[91]", "stb_data[92]", "stb_data[93]",
          "stb_data[94]", "stb_data[95]", "stb_data[96]", "stb_data[97]", "stb_data[98]", "stb_data[99]",
          "stb_data[100]", "stb_data[101]", "stb_data[102]", "stb_data[103]", "stb_data[104]",
          "stb_data[105]", "stb_data[106]", "stb_data[107]", "stb_data[108]", "stb_data[109]",
          "stb_data[110]", "stb_data[111]", "stb_data[112]", "stb_data[113]", "stb_data[114]",
          "stb_data[115]", "stb_data[116]", "stb_data[117]", "stb_data[118]", "stb_data[119]",
          "stb_data[120]", "stb_data[121]", "stb_data[122]", "stb_data[123]", "stb_data[124]",
          "stb_data[125]", "stb_data[126]", "stb_data[127]", "stb_data[154]", "stb_data[155]",
          "stb_data[156]", "stb_data[157]", "stb_data[158]", "stb_data[159]", "stb_data[160]",
          "stb_data[161]", "stb_data[162]", "stb_data[163]", "stb_data[164]", "stb_data[165]",
          "stb_data[166]", "stb_data[167]", "stb_data[168]", "stb_data[169]", "stb_data[170]",
          "stb_data[171]", "stb_data[172]", "stb_data[173]", "stb_data[174]", "stb_data[175]",
          "stb_data[176]", "stb_data[177]", "stb_data[178]", "stb_data[179]", "stb_data[180]",
          "stb_data[181]", "stb_data[182]", "stb_data[183]", "stb_data[184]", "stb_data[185]",
          "stb_data[186]", "stb_data[187]", "stb_data[188]", "stb_data[189]", "stb_data[190]",
          "stb_data[191]", "stb_data[218]", "stb_data[219]", "stb_data[220]", "stb_data[221]",
          "stb_data[222]", "stb_data[223]", "stb_data[224]", "stb_data[225]", "stb_data[226]",
          "stb_data[227]", "stb_data[228]", "stb_data[229]", "stb_data[230]", "stb_data[231]",
          "stb_data[232]", "stb_data[233]", "stb_data[234]", "stb_data[235]", "stb_data[236]",
          "stb_data[237]", "stb_data[238]", "stb_data[239]", "stb_data[240]", "stb_data[241]",
          "stb_data[242]", "stb_data[243]", "stb_data[244]", "stb_data[245]", "stb_data[246]",
          "stb_data[247]", "stb_data[248]", "stb_data[249]", "stb_data[250]", "stb_data[251]",
          "stb_data[252]", "stb_data[253]", "stb_data[254]", "stb_data[255]", "stb_data[282]",
          "stb_data[283]", "stb_data[284]", "stb_data[285]", "stb_data[286]", "stb_data[287]",
          "stb_data[288]", "stb_data[289]", "stb_data[290]", "stb_data[291]", "stb_data[292]",
          "stb_data[293]", "stb_data[294]", "stb_data[295]", "stb_data[296]", "stb_data[297]",
          "stb_data[298]", "stb_data[299]", "stb_data[300]", "stb_data[301]", "stb_data[302]",
          "stb_data[303]", "stb_data[304]", "stb_data[305]", "stb_data[306]", "stb_data[307]",
          "stb_data[308]", "stb_data[309]", "stb_data[310]", "stb_data[311]", "stb_data[312]",
          "stb_data[313]", "stb_data[314]", "stb_data[315]", "stb_data[316]", "stb_data[317]",
          "stb_data[318]", "stb_data[319]", "stb_data[346]", "stb_data[347]", "stb_data[348]",
          "stb_data[349]", "stb_data[350]", "stb_data[351]", "stb_data[352]", "stb_data[353]",
          "stb_data[354]", "stb_data[355]", "stb_data[356]", "stb_data[357]", "stb_data[358]",
          "stb_data[359]", "stb_data[360]", "stb_data[361]", "stb_data[362]", "stb_data[363]",
          "stb_data[364]", "stb_data[365]", "stb_data[366]", "stb_data[367]", "stb_data[368]",
          "stb_data[369]", "stb_data[370]", "stb_data[371]", "stb_data[372]", "stb_data[373]",
          "stb_data[374]", "stb_data[375]", "stb_data[376]", "stb_data[377]", "stb_data[378]",
          "stb_data[379]", "stb_data[380]", "stb_data[381]", "stb_data[382]", "stb_data[383]",
          "stb_data[410]", "stb_data[411]", "stb_data[412]", "stb_data[413]", "stb_data[414]",
          "stb_data[415]", "stb_data[416]", "stb_data[417]", "stb_data[418]", "stb_data[419]",
          "stb_data[420]", "stb_data[421]", "stb_data[422]", "stb_data[423]", "stb_data[424]",
          "stb_data[425]", "stb_data[426]", "stb_data[427]", "stb_data[428]", "stb_data[429]",
          "stb_data[430]", "stb_data[431]", "stb_data[432]", "stb_data[433]", "stb_data[434]",
          "stb_data[435]", "stb_data[436]", "stb_data[437]", "stb_data[438]", "stb_data[439]",
          "stb_data[440]", "stb_data[441]", "stb_data[442]", "stb_data[443]", "stb_data[444]",
          "stb_data[445]", "stb_data[446]", "stb_data[447]", "stb_data[474]", "stb_data[475]",
          "stb_data[476]", "stb_data[477]", "stb_data[478]", "stb_data[479]", "stb_data[480]",
          "stb_data[481]", "stb_data[482]", "stb_data[483]", "stb_data[484]", "stb_data[485]",
          "stb_data[486]", "stb_data[487]", "stb_data[488]", "stb_data[489]", "stb_data[490]",
          "stb_data[491]", "stb_data[492]", "stb_data[493]", "stb_data[494]", "stb_data[495]",
          "stb_data[496]", "stb_data[497]", "stb_data[498]", "stb_data[499]", "stb_data[500]",
          "stb_data[501]", "stb_data[502]", "stb_data[503]", "stb_data[504]", "stb_data[505]",
          "stb_data[506]", "stb_data[507]", "stb_data[508]", "stb_data[509]", "stb_data[510]",
          "stb_data[511]"]
reason = "bits 63 to 26 of each stub word belong to the link and are ignored by the correlator; only phi and eta are kept"

[[allow]]
what   = "unread_input"
names  = ["trk_data[16]", "trk_data[17]", "trk_data[18]", "trk_data[19]", "trk_data[20]", "trk_data[21]",
          "trk_data[46]", "trk_data[47]", "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]",
          "trk_data[74]", "trk_data[75]", "trk_data[76]", "trk_data[77]", "trk_data[78]", "trk_data[79]",
          "trk_data[112]", "trk_data[113]", "trk_data[114]", "trk_data[115]", "trk_data[116]",
          "trk_data[117]", "trk_data[142]", "trk_data[143]", "trk_data[156]", "trk_data[157]",
          "trk_data[158]", "trk_data[159]", "trk_data[170]", "trk_data[171]", "trk_data[172]",
          "trk_data[173]", "trk_data[174]", "trk_data[175]", "trk_data[208]", "trk_data[209]",
          "trk_data[210]", "trk_data[211]", "trk_data[212]", "trk_data[213]", "trk_data[238]",
          "trk_data[239]", "trk_data[252]", "trk_data[253]", "trk_data[254]", "trk_data[255]",
          "trk_data[266]", "trk_data[267]", "trk_data[268]", "trk_data[269]", "trk_data[270]",
          "trk_data[271]", "trk_data[304]", "trk_data[305]", "trk_data[306]", "trk_data[307]",
          "trk_data[308]", "trk_data[309]", "trk_data[334]", "trk_data[335]", "trk_data[348]",
          "trk_data[349]", "trk_data[350]", "trk_data[351]", "trk_data[362]", "trk_data[363]",
          "trk_data[364]", "trk_data[365]", "trk_data[366]", "trk_data[367]", "trk_data[400]",
          "trk_data[401]", "trk_data[402]", "trk_data[403]", "trk_data[404]", "trk_data[405]",
          "trk_data[430]", "trk_data[431]", "trk_data[444]", "trk_data[445]", "trk_data[446]",
          "trk_data[447]", "trk_data[458]", "trk_data[459]", "trk_data[460]", "trk_data[461]",
          "trk_data[462]", "trk_data[463]", "trk_data[496]", "trk_data[497]", "trk_data[498]",
          "trk_data[499]", "trk_data[500]", "trk_data[501]", "trk_data[526]", "trk_data[527]",
          "trk_data[540]", "trk_data[541]", "trk_data[542]", "trk_data[543]", "trk_data[554]",
          "trk_data[555]", "trk_data[556]", "trk_data[557]", "trk_data[558]", "trk_data[559]",
          "trk_data[592]", "trk_data[593]", "trk_data[594]", "trk_data[595]", "trk_data[596]",
          "trk_data[597]", "trk_data[622]", "trk_data[623]", "trk_data[636]", "trk_data[637]",
          "trk_data[638]", "trk_data[639]", "trk_data[650]", "trk_data[651]", "trk_data[652]",
          "trk_data[653]", "trk_data[654]", "trk_data[655]", "trk_data[688]", "trk_data[689]",
          "trk_data[690]", "trk_data[691]", "trk_data[692]", "trk_data[693]", "trk_data[718]",
          "trk_data[719]", "trk_data[732]", "trk_data[733]", "trk_data[734]", "trk_data[735]",
          "trk_data[746]", "trk_data[747]", "trk_data[748]", "trk_data[749]", "trk_data[750]",
          "trk_data[751]", "trk_data[784]", "trk_data[785]", "trk_data[786]", "trk_data[787]",
          "trk_data[788]", "trk_data[789]", "trk_data[814]", "trk_data[815]", "trk_data[828]",
          "trk_data[829]", "trk_data[830]", "trk_data[831]", "trk_data[842]", "trk_data[843]",
          "trk_data[844]", "trk_data[845]", "trk_data[846]", "trk_data[847]", "trk_data[880]",
          "trk_data[881]", "trk_data[882]", "trk_data[883]", "trk_data[884]", "trk_data[885]",
          "trk_data[910]", "trk_data[911]", "trk_data[924]", "trk_data[925]", "trk_data[926]",
          "trk_data[927]", "trk_data[938]", "trk_data[939]", "trk_data[940]", "trk_data[941]",
          "trk_data[942]", "trk_data[943]", "trk_data[976]", "trk_data[977]", "trk_data[978]",
          "trk_data[979]", "trk_data[980]", "trk_data[981]", "trk_data[1006]", "trk_data[1007]",
          "trk_data[1020]", "trk_data[1021]", "trk_data[1022]", "trk_data[1023]", "trk_data[1034]",
          "trk_data[1035]", "trk_data[1036]", "trk_data[1037]", "trk_data[1038]", "trk_data[1039]",
          "trk_data[1072]", "trk_data[1073]", "trk_data[1074]", "trk_data[1075]", "trk_data[1076]",
          "trk_data[1077]", "trk_data[1102]", "trk_data[1103]", "trk_data[1116]", "trk_data[1117]",
          "trk_data[1118]", "trk_data[1119]", "trk_data[1130]", "trk_data[1131]", "trk_data[1132]",
          "trk_data[1133]", "trk_data[1134]", "trk_data[1135]"]
reason = "reserved bits of each lane's track word, and pt bits 5 to 0, which lie below both the muon word's pT field (pt >> 6) and the coarse pT of the isolation map (pt >> 8)"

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
reason = "read data loaded with the acknowledge and held until the configuration side has sampled them after the synchronized acknowledge; the next load waits for the request level that this sample lowers, and after a core reset the core side starts nothing for 32 cycles, longer than an acknowledge on its way takes to lower it"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_tile_*.scan_in*"]
modes  = ["func"]
reason = "the top's scan inputs of the tile chains reach only the tiles' scan inputs, whose flip-flops take their functional data while scan_en is held low in this mode; the chains are timed in the shift mode"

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
