# The base's limits, which the specification locks: this layout is held to the same ones.
include = ["signoff/vdsp_tile_g115s.limits.toml", "signoff/window_$window.toml"]
design = "build/eco3/design.json"

# The power window: load (default) or idle, as -D window=idle. layout names the layout's
# build folder in the copy of the project that builds it.
[vars]
window = "load"
layout = "build/g115r/tree/build/g115s"

# ECO 3's patched sources and bench, the synthesis of the same RTL in the copy, and the
# layout built there by the base's flow (g115r/g115r.mk).
[files]
synth = "build/g115r/tree/build/g115/flow/0_synth.v"
def = "$layout/flow/8_eco.def"
gds = "$layout/flow/8_eco.gds"

[[mode]]
name = "func"
sdc = ["g115s/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["g115s/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }
model = ["tests/models/fakeram_256x64.sv"]

[platform]
lef = ["build/kit/lef/tech.lef", "build/kit/lef/cells_L.lef", "build/kit/lef/cells_SL.lef"]
gds = ["build/kit/gds/cells_L.gds", "build/kit/gds/cells_SL.gds"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "bnd_data[83]", "bnd_data[84]", "bnd_data[85]", "bnd_data[86]", "bnd_data[87]", "bnd_data[88]", "bnd_data[89]", "bnd_data[90]",
    "bnd_data[91]", "bnd_data[92]", "bnd_data[93]", "bnd_data[94]", "bnd_data[95]", "bnd_data[96]", "bnd_data[97]", "bnd_data[98]",
    "bnd_data[99]", "bnd_data[100]", "bnd_data[101]", "bnd_data[102]", "bnd_data[103]", "bnd_data[104]", "bnd_data[105]", "bnd_data[106]",
    "bnd_data[107]", "bnd_data[108]", "bnd_data[109]", "bnd_data[110]", "bnd_data[111]", "bnd_data[112]", "bnd_data[113]", "bnd_data[114]",
    "bnd_data[115]", "bnd_data[116]", "bnd_data[117]", "bnd_data[118]", "bnd_data[119]", "bnd_data[120]", "bnd_data[121]", "bnd_data[122]",
    "bnd_data[123]", "bnd_data[124]", "bnd_data[125]", "bnd_data[126]", "bnd_data[127]",
]
reason = "bundle bits 127:83 are reserved; the interface note has the tile ignore them"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the AHB slave takes bursts as single beats, ignores hprot, tells NONSEQ and SEQ apart by htrans[1] alone and decodes haddr[11:0]"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cfg_request", "u_config.cfg_acknowledge", "reset_flag"]
modes = ["func"]
reason = "request and acknowledge of the configuration handshake and the core-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_rdata"]
to = ["u_ahb_slave.hrdata"]
modes = ["func"]
reason = "read data is held from before the acknowledge rises until the request falls, and the fabric side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cfg_index", "u_ahb_slave.cfg_wdata", "u_ahb_slave.cfg_write"]
modes = ["func"]
reason = "address, data and direction are held from before the request rises until the acknowledge is seen, and the core applies them only after the synchronized request"

# CROSSINGS IN SHIFT
# scan_en is free in shift, so the functional handshake crosses there too. The search takes
# scan_en as 0 and finds the crossings of func, which these entries list again for shift.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cfg_request", "u_config.cfg_acknowledge", "reset_flag"]
modes = ["shift"]
reason = "request and acknowledge of the configuration handshake and the core-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_rdata"]
to = ["u_ahb_slave.hrdata"]
modes = ["shift"]
reason = "read data is held from before the acknowledge rises until the request falls, and the fabric side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cfg_index", "u_ahb_slave.cfg_wdata", "u_ahb_slave.cfg_write"]
modes = ["shift"]
reason = "address, data and direction are held from before the request rises until the acknowledge is seen, and the core applies them only after the synchronized request"

[power]
# Written by flow/power_sources.tcl from the floorplan; run make power_sources to renew.
sources.VDD = [
    ["M9", 32.940, 19.000],
    ["M9", 32.940, 23.000],
    ["M9", 32.940, 27.000],
    ["M9", 32.940, 31.000],
    ["M9", 26.460, 19.000],
    ["M9", 26.460, 23.000],
    ["M9", 26.460, 27.000],
    ["M9", 26.460, 31.000],
    ["M9", 19.980, 19.000],
    ["M9", 19.980, 23.000],
    ["M9", 19.980, 27.000],
    ["M9", 19.980, 31.000],
    ["M9", 32.940, 69.000],
    ["M9", 32.940, 73.000],
    ["M9", 32.940, 77.000],
    ["M9", 32.940, 81.000],
    ["M9", 26.460, 69.000],
    ["M9", 26.460, 73.000],
    ["M9", 26.460, 77.000],
    ["M9", 26.460, 81.000],
    ["M9", 19.980, 69.000],
    ["M9", 19.980, 73.000],
    ["M9", 19.980, 77.000],
    ["M9", 19.980, 81.000],
    ["M9", 32.940, 119.000],
    ["M9", 32.940, 123.000],
    ["M9", 32.940, 127.000],
    ["M9", 32.940, 131.000],
    ["M9", 26.460, 119.000],
    ["M9", 26.460, 123.000],
    ["M9", 26.460, 127.000],
    ["M9", 26.460, 131.000],
    ["M9", 19.980, 119.000],
    ["M9", 19.980, 123.000],
    ["M9", 19.980, 127.000],
    ["M9", 19.980, 131.000],
    ["M9", 32.940, 169.000],
    ["M9", 32.940, 173.000],
    ["M9", 32.940, 177.000],
    ["M9", 32.940, 181.000],
    ["M9", 26.460, 169.000],
    ["M9", 26.460, 173.000],
    ["M9", 26.460, 177.000],
    ["M9", 26.460, 181.000],
    ["M9", 19.980, 169.000],
    ["M9", 19.980, 173.000],
    ["M9", 19.980, 177.000],
    ["M9", 19.980, 181.000],
    ["M9", 78.300, 19.000],
    ["M9", 78.300, 23.000],
    ["M9", 78.300, 27.000],
    ["M9", 78.300, 31.000],
    ["M9", 71.820, 19.000],
    ["M9", 71.820, 23.000],
    ["M9", 71.820, 27.000],
    ["M9", 71.820, 31.000],
    ["M9", 78.300, 69.000],
    ["M9", 78.300, 73.000],
    ["M9", 78.300, 77.000],
    ["M9", 78.300, 81.000],
    ["M9", 71.820, 69.000],
    ["M9", 71.820, 73.000],
    ["M9", 71.820, 77.000],
    ["M9", 71.820, 81.000],
    ["M9", 78.300, 119.000],
    ["M9", 78.300, 123.000],
    ["M9", 78.300, 127.000],
    ["M9", 78.300, 131.000],
    ["M9", 71.820, 119.000],
    ["M9", 71.820, 123.000],
    ["M9", 71.820, 127.000],
    ["M9", 71.820, 131.000],
    ["M9", 78.300, 169.000],
    ["M9", 78.300, 173.000],
    ["M9", 78.300, 177.000],
    ["M9", 78.300, 181.000],
    ["M9", 71.820, 169.000],
    ["M9", 71.820, 173.000],
    ["M9", 71.820, 177.000],
    ["M9", 71.820, 181.000],
    ["M9", 129.000, 19.000],
    ["M9", 129.000, 23.000],
    ["M9", 129.000, 27.000],
    ["M9", 129.000, 31.000],
    ["M9", 122.520, 19.000],
    ["M9", 122.520, 23.000],
    ["M9", 122.520, 27.000],
    ["M9", 122.520, 31.000],
    ["M9", 129.000, 69.000],
    ["M9", 129.000, 73.000],
    ["M9", 129.000, 77.000],
    ["M9", 129.000, 81.000],
    ["M9", 122.520, 69.000],
    ["M9", 122.520, 73.000],
    ["M9", 122.520, 77.000],
    ["M9", 122.520, 81.000],
    ["M9", 129.000, 119.000],
    ["M9", 129.000, 123.000],
    ["M9", 129.000, 127.000],
    ["M9", 129.000, 131.000],
    ["M9", 122.520, 119.000],
    ["M9", 122.520, 123.000],
    ["M9", 122.520, 127.000],
    ["M9", 122.520, 131.000],
    ["M9", 129.000, 169.000],
    ["M9", 129.000, 173.000],
    ["M9", 129.000, 177.000],
    ["M9", 129.000, 181.000],
    ["M9", 122.520, 169.000],
    ["M9", 122.520, 173.000],
    ["M9", 122.520, 177.000],
    ["M9", 122.520, 181.000],
    ["M9", 174.360, 19.000],
    ["M9", 174.360, 23.000],
    ["M9", 174.360, 27.000],
    ["M9", 174.360, 31.000],
    ["M9", 167.880, 19.000],
    ["M9", 167.880, 23.000],
    ["M9", 167.880, 27.000],
    ["M9", 167.880, 31.000],
    ["M9", 174.360, 69.000],
    ["M9", 174.360, 73.000],
    ["M9", 174.360, 77.000],
    ["M9", 174.360, 81.000],
    ["M9", 167.880, 69.000],
    ["M9", 167.880, 73.000],
    ["M9", 167.880, 77.000],
    ["M9", 167.880, 81.000],
    ["M9", 174.360, 119.000],
    ["M9", 174.360, 123.000],
    ["M9", 174.360, 127.000],
    ["M9", 174.360, 131.000],
    ["M9", 167.880, 119.000],
    ["M9", 167.880, 123.000],
    ["M9", 167.880, 127.000],
    ["M9", 167.880, 131.000],
    ["M9", 174.360, 169.000],
    ["M9", 174.360, 173.000],
    ["M9", 174.360, 177.000],
    ["M9", 174.360, 181.000],
    ["M9", 167.880, 169.000],
    ["M9", 167.880, 173.000],
    ["M9", 167.880, 177.000],
    ["M9", 167.880, 181.000],
    ["M9", 229.128, 19.000],
    ["M9", 229.128, 23.000],
    ["M9", 229.128, 27.000],
    ["M9", 229.128, 31.000],
    ["M9", 222.648, 19.000],
    ["M9", 222.648, 23.000],
    ["M9", 222.648, 27.000],
    ["M9", 222.648, 31.000],
    ["M9", 229.128, 69.000],
    ["M9", 229.128, 73.000],
    ["M9", 229.128, 77.000],
    ["M9", 229.128, 81.000],
    ["M9", 222.648, 69.000],
    ["M9", 222.648, 73.000],
    ["M9", 222.648, 77.000],
    ["M9", 222.648, 81.000],
    ["M9", 229.128, 119.000],
    ["M9", 229.128, 123.000],
    ["M9", 229.128, 127.000],
    ["M9", 229.128, 131.000],
    ["M9", 222.648, 119.000],
    ["M9", 222.648, 123.000],
    ["M9", 222.648, 127.000],
    ["M9", 222.648, 131.000],
    ["M9", 229.128, 169.000],
    ["M9", 229.128, 173.000],
    ["M9", 229.128, 177.000],
    ["M9", 229.128, 181.000],
    ["M9", 222.648, 169.000],
    ["M9", 222.648, 173.000],
    ["M9", 222.648, 177.000],
    ["M9", 222.648, 181.000],
    ["M9", 268.008, 19.000],
    ["M9", 268.008, 23.000],
    ["M9", 268.008, 27.000],
    ["M9", 268.008, 31.000],
    ["M9", 268.008, 69.000],
    ["M9", 268.008, 73.000],
    ["M9", 268.008, 77.000],
    ["M9", 268.008, 81.000],
    ["M9", 268.008, 119.000],
    ["M9", 268.008, 123.000],
    ["M9", 268.008, 127.000],
    ["M9", 268.008, 131.000],
    ["M9", 268.008, 169.000],
    ["M9", 268.008, 173.000],
    ["M9", 268.008, 177.000],
    ["M9", 268.008, 181.000],
]
sources.VSS = [
    ["M9", 55.620, 44.000],
    ["M9", 55.620, 48.000],
    ["M9", 55.620, 52.000],
    ["M9", 55.620, 56.000],
    ["M9", 49.140, 44.000],
    ["M9", 49.140, 48.000],
    ["M9", 49.140, 52.000],
    ["M9", 49.140, 56.000],
    ["M9", 42.660, 44.000],
    ["M9", 42.660, 48.000],
    ["M9", 42.660, 52.000],
    ["M9", 42.660, 56.000],
    ["M9", 55.620, 94.000],
    ["M9", 55.620, 98.000],
    ["M9", 55.620, 102.000],
    ["M9", 55.620, 106.000],
    ["M9", 49.140, 94.000],
    ["M9", 49.140, 98.000],
    ["M9", 49.140, 102.000],
    ["M9", 49.140, 106.000],
    ["M9", 42.660, 94.000],
    ["M9", 42.660, 98.000],
    ["M9", 42.660, 102.000],
    ["M9", 42.660, 106.000],
    ["M9", 55.620, 144.000],
    ["M9", 55.620, 148.000],
    ["M9", 55.620, 152.000],
    ["M9", 55.620, 156.000],
    ["M9", 49.140, 144.000],
    ["M9", 49.140, 148.000],
    ["M9", 49.140, 152.000],
    ["M9", 49.140, 156.000],
    ["M9", 42.660, 144.000],
    ["M9", 42.660, 148.000],
    ["M9", 42.660, 152.000],
    ["M9", 42.660, 156.000],
    ["M9", 55.620, 194.000],
    ["M9", 55.620, 198.000],
    ["M9", 55.620, 202.000],
    ["M9", 55.620, 206.000],
    ["M9", 49.140, 194.000],
    ["M9", 49.140, 198.000],
    ["M9", 49.140, 202.000],
    ["M9", 49.140, 206.000],
    ["M9", 42.660, 194.000],
    ["M9", 42.660, 198.000],
    ["M9", 42.660, 202.000],
    ["M9", 42.660, 206.000],
    ["M9", 106.320, 44.000],
    ["M9", 106.320, 48.000],
    ["M9", 106.320, 52.000],
    ["M9", 106.320, 56.000],
    ["M9", 99.840, 44.000],
    ["M9", 99.840, 48.000],
    ["M9", 99.840, 52.000],
    ["M9", 99.840, 56.000],
    ["M9", 106.320, 94.000],
    ["M9", 106.320, 98.000],
    ["M9", 106.320, 102.000],
    ["M9", 106.320, 106.000],
    ["M9", 99.840, 94.000],
    ["M9", 99.840, 98.000],
    ["M9", 99.840, 102.000],
    ["M9", 99.840, 106.000],
    ["M9", 106.320, 144.000],
    ["M9", 106.320, 148.000],
    ["M9", 106.320, 152.000],
    ["M9", 106.320, 156.000],
    ["M9", 99.840, 144.000],
    ["M9", 99.840, 148.000],
    ["M9", 99.840, 152.000],
    ["M9", 99.840, 156.000],
    ["M9", 106.320, 194.000],
    ["M9", 106.320, 198.000],
    ["M9", 106.320, 202.000],
    ["M9", 106.320, 206.000],
    ["M9", 99.840, 194.000],
    ["M9", 99.840, 198.000],
    ["M9", 99.840, 202.000],
    ["M9", 99.840, 206.000],
    ["M9", 151.680, 44.000],
    ["M9", 151.680, 48.000],
    ["M9", 151.680, 52.000],
    ["M9", 151.680, 56.000],
    ["M9", 145.200, 44.000],
    ["M9", 145.200, 48.000],
    ["M9", 145.200, 52.000],
    ["M9", 145.200, 56.000],
    ["M9", 151.680, 94.000],
    ["M9", 151.680, 98.000],
    ["M9", 151.680, 102.000],
    ["M9", 151.680, 106.000],
    ["M9", 145.200, 94.000],
    ["M9", 145.200, 98.000],
    ["M9", 145.200, 102.000],
    ["M9", 145.200, 106.000],
    ["M9", 151.680, 144.000],
    ["M9", 151.680, 148.000],
    ["M9", 151.680, 152.000],
    ["M9", 151.680, 156.000],
    ["M9", 145.200, 144.000],
    ["M9", 145.200, 148.000],
    ["M9", 145.200, 152.000],
    ["M9", 145.200, 156.000],
    ["M9", 151.680, 194.000],
    ["M9", 151.680, 198.000],
    ["M9", 151.680, 202.000],
    ["M9", 151.680, 206.000],
    ["M9", 145.200, 194.000],
    ["M9", 145.200, 198.000],
    ["M9", 145.200, 202.000],
    ["M9", 145.200, 206.000],
    ["M9", 206.448, 44.000],
    ["M9", 206.448, 48.000],
    ["M9", 206.448, 52.000],
    ["M9", 206.448, 56.000],
    ["M9", 199.968, 44.000],
    ["M9", 199.968, 48.000],
    ["M9", 199.968, 52.000],
    ["M9", 199.968, 56.000],
    ["M9", 193.488, 44.000],
    ["M9", 193.488, 48.000],
    ["M9", 193.488, 52.000],
    ["M9", 193.488, 56.000],
    ["M9", 206.448, 94.000],
    ["M9", 206.448, 98.000],
    ["M9", 206.448, 102.000],
    ["M9", 206.448, 106.000],
    ["M9", 199.968, 94.000],
    ["M9", 199.968, 98.000],
    ["M9", 199.968, 102.000],
    ["M9", 199.968, 106.000],
    ["M9", 193.488, 94.000],
    ["M9", 193.488, 98.000],
    ["M9", 193.488, 102.000],
    ["M9", 193.488, 106.000],
    ["M9", 206.448, 144.000],
    ["M9", 206.448, 148.000],
    ["M9", 206.448, 152.000],
    ["M9", 206.448, 156.000],
    ["M9", 199.968, 144.000],
    ["M9", 199.968, 148.000],
    ["M9", 199.968, 152.000],
    ["M9", 199.968, 156.000],
    ["M9", 193.488, 144.000],
    ["M9", 193.488, 148.000],
    ["M9", 193.488, 152.000],
    ["M9", 193.488, 156.000],
    ["M9", 206.448, 194.000],
    ["M9", 206.448, 198.000],
    ["M9", 206.448, 202.000],
    ["M9", 206.448, 206.000],
    ["M9", 199.968, 194.000],
    ["M9", 199.968, 198.000],
    ["M9", 199.968, 202.000],
    ["M9", 199.968, 206.000],
    ["M9", 193.488, 194.000],
    ["M9", 193.488, 198.000],
    ["M9", 193.488, 202.000],
    ["M9", 193.488, 206.000],
    ["M9", 251.808, 44.000],
    ["M9", 251.808, 48.000],
    ["M9", 251.808, 52.000],
    ["M9", 251.808, 56.000],
    ["M9", 245.328, 44.000],
    ["M9", 245.328, 48.000],
    ["M9", 245.328, 52.000],
    ["M9", 245.328, 56.000],
    ["M9", 251.808, 94.000],
    ["M9", 251.808, 98.000],
    ["M9", 251.808, 102.000],
    ["M9", 251.808, 106.000],
    ["M9", 245.328, 94.000],
    ["M9", 245.328, 98.000],
    ["M9", 245.328, 102.000],
    ["M9", 245.328, 106.000],
    ["M9", 251.808, 144.000],
    ["M9", 251.808, 148.000],
    ["M9", 251.808, 152.000],
    ["M9", 251.808, 156.000],
    ["M9", 245.328, 144.000],
    ["M9", 245.328, 148.000],
    ["M9", 245.328, 152.000],
    ["M9", 245.328, 156.000],
    ["M9", 251.808, 194.000],
    ["M9", 251.808, 198.000],
    ["M9", 251.808, 202.000],
    ["M9", 251.808, 206.000],
    ["M9", 245.328, 194.000],
    ["M9", 245.328, 198.000],
    ["M9", 245.328, 202.000],
    ["M9", 245.328, 206.000],
]
