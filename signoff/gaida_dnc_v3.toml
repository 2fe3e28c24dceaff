# ---------------------------------------------------------------------------
# gaida_dnc_v3.toml  Sign-off configuration of Gaida-DNC release 3.0
# ---------------------------------------------------------------------------

# The block's locked limits, which every release shares
include  = "signoff/gaida_dnc.limits.toml"
design   = "eco/v3/design.json"

# The flat layout of some 110,000 cells takes twice the default time-outs.
patience = 2

# The layout's build folder: v3, or a candidate's (-D layout=NAME)
[vars]
layout = "v3"

# The synthesized netlist is that of the release 3.0 sources, the patched
# copy under build/v3/src.
[files]
synth = "build/v3/work/flow/synth/gaida_dnc.v"
def   = "build/$layout/final/gaida_dnc.def"
gds   = "build/$layout/final/gaida_dnc.gds"

# ---------------------------------------------------------------------------
# Drop-in for release 2.1
# ---------------------------------------------------------------------------

# The frame of the release 2.1 layout (die, rows and pins), written by
# flow/v3/pin_frame.py from the final DEF of run eco2 and committed
[frozen]
start  = "runs/eco2-frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 2.1 at the top level, so its ports, pin shapes, pin order, die and core stay as 2.1 has them; cells, placement, tree and wires are new"

# ---------------------------------------------------------------------------
# Faults of the release 3.0 cases
# ---------------------------------------------------------------------------

# Scratch copies of the patched RTL, each applied after the release 3.0
# patches; the sign-off's mutants seldom land in the changed lines.
[[fault]]
patch = "tests/faults/v3_hdr_credit_wrap.patch"
build = "make v3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/v3_dat_credit_wrap.patch"
build = "make v3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/v3_credit_wrap_128.patch"
build = "make v3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/v3_err_reset.patch"
build = "make v3-src"
fails = "bench"

# ---------------------------------------------------------------------------
# Macros, with the project's behavioural models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gaida_dnc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gaida_dnc_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.cx_req", "u_ahb.cx_flush", "u_bridge.cx_ack", "u_bridge.cx_flush_ack", "u_rst.core_ready"]
reason = "the configuration handshake and core ready cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_addr.q", "u_ahb.u_wdata.q"]
reason = "address and write data are held from the request until its acknowledge, and the core domain takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.u_rdata.q", "u_bridge.cx_err"]
reason = "read data and the error flag are loaded only as an access ends, while the acknowledge is low, and no reset clears them, so they hold from the acknowledge until the next access ends; the bus domain reads them on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Ports that the formats fix or ignore
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["mesh_tx_hdr[0]", "mesh_tx_hdr[1]", "mesh_tx_hdr[2]", "mesh_tx_hdr[3]", "mesh_tx_hdr[4]",
          "mesh_tx_hdr[5]", "mesh_tx_hdr[6]", "mesh_tx_hdr[7]", "mesh_tx_hdr[8]", "mesh_tx_hdr[9]",
          "mesh_tx_hdr[10]", "mesh_tx_hdr[11]", "mesh_tx_hdr[12]", "mesh_tx_hdr[13]", "mesh_tx_hdr[14]",
          "mesh_tx_hdr[15]", "mesh_tx_hdr[16]", "mesh_tx_hdr[17]", "mesh_tx_hdr[18]", "mesh_tx_hdr[19]",
          "mesh_tx_hdr[20]", "mesh_tx_hdr[21]", "mesh_tx_hdr[22]", "mesh_tx_hdr[23]", "mesh_tx_hdr[24]",
          "mesh_tx_hdr[25]", "mesh_tx_hdr[26]", "mesh_tx_hdr[27]", "mesh_tx_hdr[28]", "mesh_tx_hdr[29]",
          "mesh_tx_hdr[30]", "mesh_tx_hdr[31]", "mesh_tx_hdr[32]", "mesh_tx_hdr[33]", "mesh_tx_hdr[34]",
          "mesh_tx_hdr[35]", "mesh_tx_hdr[36]", "mesh_tx_hdr[37]", "mesh_tx_hdr[38]", "mesh_tx_hdr[39]"]
reason = "header bits 39:0 are reserved and sent as zero"

[[allow]]
what   = "constant_output"
names  = ["mc_cmd[26]", "mc_cmd[27]", "mc_cmd[28]", "mc_cmd[29]", "mc_cmd[30]", "mc_cmd[31]",
          "mc_cmd[32]", "mc_cmd[33]", "mc_cmd[34]", "mc_cmd[35]", "mc_cmd[36]", "mc_cmd[37]",
          "mc_cmd[38]", "mc_cmd[39]", "mc_cmd[40]", "mc_cmd[41]", "mc_cmd[42]", "mc_cmd[43]",
          "mc_cmd[44]", "mc_cmd[45]", "mc_cmd[46]", "mc_cmd[47]", "mc_cmd[48]", "mc_cmd[49]",
          "mc_cmd[50]", "mc_cmd[51]", "mc_cmd[52]", "mc_cmd[53]", "mc_cmd[54]", "mc_cmd[55]",
          "mc_cmd[56]", "mc_cmd[57]", "mc_cmd[58]", "mc_cmd[59]", "mc_cmd[60]", "mc_cmd[61]"]
reason = "the command format holds 36 zero bits between the line and the opcode"

[[allow]]
what   = "unread_input"
names  = ["mesh_rx_hdr[0]", "mesh_rx_hdr[1]", "mesh_rx_hdr[2]", "mesh_rx_hdr[3]", "mesh_rx_hdr[4]",
          "mesh_rx_hdr[5]", "mesh_rx_hdr[6]", "mesh_rx_hdr[7]", "mesh_rx_hdr[8]", "mesh_rx_hdr[9]",
          "mesh_rx_hdr[10]", "mesh_rx_hdr[11]", "mesh_rx_hdr[12]", "mesh_rx_hdr[13]", "mesh_rx_hdr[14]",
          "mesh_rx_hdr[15]", "mesh_rx_hdr[16]", "mesh_rx_hdr[17]", "mesh_rx_hdr[18]", "mesh_rx_hdr[19]",
          "mesh_rx_hdr[20]", "mesh_rx_hdr[21]", "mesh_rx_hdr[22]", "mesh_rx_hdr[23]", "mesh_rx_hdr[24]",
          "mesh_rx_hdr[25]", "mesh_rx_hdr[26]", "mesh_rx_hdr[27]", "mesh_rx_hdr[28]", "mesh_rx_hdr[29]",
          "mesh_rx_hdr[30]", "mesh_rx_hdr[31]", "mesh_rx_hdr[32]", "mesh_rx_hdr[33]", "mesh_rx_hdr[34]",
          "mesh_rx_hdr[35]", "mesh_rx_hdr[36]", "mesh_rx_hdr[37]", "mesh_rx_hdr[38]", "mesh_rx_hdr[39]"]
reason = "header bits 39:0 are reserved and ignored on receipt"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, protection and lock are ignored, and htrans[1] alone tells a transfer from IDLE and BUSY"

# ---------------------------------------------------------------------------
# Feed points of the drop analysis
# ---------------------------------------------------------------------------

# The top level's straps cross the block every 43.2 um for each net, the
# lowest VDD strap at 10.8 um and the lowest VSS strap at 16.2 um, and join
# every M9 strap of their net (specification, section 11.1). The points
# below are those crossings, two across each top-level strap, written by
# flow/feed_points.py from the final DEF. They must be written again
# whenever the core or the strap pitch changes.
[power]
sources.VDD = [["M9", 4.860, 10.300], ["M9", 4.860, 11.300], ["M9", 4.860, 53.500], ["M9", 4.860, 54.500], ["M9", 4.860, 96.700], ["M9", 4.860, 97.700], ["M9", 4.860, 139.900], ["M9", 4.860, 140.900], ["M9", 4.860, 183.100], ["M9", 4.860, 184.100], ["M9", 4.860, 226.300], ["M9", 4.860, 227.300], ["M9", 10.260, 10.300], ["M9", 10.260, 11.300], ["M9", 10.260, 53.500], ["M9", 10.260, 54.500], ["M9", 10.260, 96.700], ["M9", 10.260, 97.700], ["M9", 10.260, 139.900], ["M9", 10.260, 140.900], ["M9", 10.260, 183.100], ["M9", 10.260, 184.100], ["M9", 10.260, 226.300], ["M9", 10.260, 227.300], ["M9", 15.660, 10.300], ["M9", 15.660, 11.300], ["M9", 15.660, 53.500], ["M9", 15.660, 54.500], ["M9", 15.660, 96.700], ["M9", 15.660, 97.700], ["M9", 15.660, 139.900], ["M9", 15.660, 140.900], ["M9", 15.660, 183.100], ["M9", 15.660, 184.100], ["M9", 15.660, 226.300], ["M9", 15.660, 227.300], ["M9", 21.060, 10.300], ["M9", 21.060, 11.300], ["M9", 21.060, 53.500], ["M9", 21.060, 54.500], ["M9", 21.060, 96.700], ["M9", 21.060, 97.700], ["M9", 21.060, 139.900], ["M9", 21.060, 140.900], ["M9", 21.060, 183.100], ["M9", 21.060, 184.100], ["M9", 21.060, 226.300], ["M9", 21.060, 227.300], ["M9", 26.460, 10.300], ["M9", 26.460, 11.300], ["M9", 26.460, 53.500], ["M9", 26.460, 54.500], ["M9", 26.460, 96.700], ["M9", 26.460, 97.700], ["M9", 26.460, 139.900], ["M9", 26.460, 140.900], ["M9", 26.460, 183.100], ["M9", 26.460, 184.100], ["M9", 26.460, 226.300], ["M9", 26.460, 227.300], ["M9", 31.860, 10.300], ["M9", 31.860, 11.300], ["M9", 31.860, 53.500], ["M9", 31.860, 54.500], ["M9", 31.860, 96.700], ["M9", 31.860, 97.700], ["M9", 31.860, 139.900], ["M9", 31.860, 140.900], ["M9", 31.860, 183.100], ["M9", 31.860, 184.100], ["M9", 31.860, 226.300], ["M9", 31.860, 227.300], ["M9", 37.260, 10.300], ["M9", 37.260, 11.300], ["M9", 37.260, 53.500], ["M9", 37.260, 54.500], ["M9", 37.260, 96.700], ["M9", 37.260, 97.700], ["M9", 37.260, 139.900], ["M9", 37.260, 140.900], ["M9", 37.260, 183.100], ["M9", 37.260, 184.100], ["M9", 37.260, 226.300], ["M9", 37.260, 227.300], ["M9", 42.660, 10.300], ["M9", 42.660, 11.300], ["M9", 42.660, 53.500], ["M9", 42.660, 54.500], ["M9", 42.660, 96.700], ["M9", 42.660, 97.700], ["M9", 42.660, 139.900], ["M9", 42.660, 140.900], ["M9", 42.660, 183.100], ["M9", 42.660, 184.100], ["M9", 42.660, 226.300], ["M9", 42.660, 227.300], ["M9", 48.060, 10.300], ["M9", 48.060, 11.300], ["M9", 48.060, 53.500], ["M9", 48.060, 54.500], ["M9", 48.060, 96.700], ["M9", 48.060, 97.700], ["M9", 48.060, 139.900], ["M9", 48.060, 140.900], ["M9", 48.060, 183.100], ["M9", 48.060, 184.100], ["M9", 48.060, 226.300], ["M9", 48.060, 227.300], ["M9", 53.460, 10.300], ["M9", 53.460, 11.300], ["M9", 53.460, 53.500], ["M9", 53.460, 54.500], ["M9", 53.460, 96.700], ["M9", 53.460, 97.700], ["M9", 53.460, 139.900], ["M9", 53.460, 140.900], ["M9", 53.460, 183.100], ["M9", 53.460, 184.100], ["M9", 53.460, 226.300], ["M9", 53.460, 227.300], ["M9", 58.860, 10.300], ["M9", 58.860, 11.300], ["M9", 58.860, 53.500], ["M9", 58.860, 54.500], ["M9", 58.860, 96.700], ["M9", 58.860, 97.700], ["M9", 58.860, 139.900], ["M9", 58.860, 140.900], ["M9", 58.860, 183.100], ["M9", 58.860, 184.100], ["M9", 58.860, 226.300], ["M9", 58.860, 227.300], ["M9", 64.260, 10.300], ["M9", 64.260, 11.300], ["M9", 64.260, 53.500], ["M9", 64.260, 54.500], ["M9", 64.260, 96.700], ["M9", 64.260, 97.700], ["M9", 64.260, 139.900], ["M9", 64.260, 140.900], ["M9", 64.260, 183.100], ["M9", 64.260, 184.100], ["M9", 64.260, 226.300], ["M9", 64.260, 227.300], ["M9", 69.660, 10.300], ["M9", 69.660, 11.300], ["M9", 69.660, 53.500], ["M9", 69.660, 54.500], ["M9", 69.660, 96.700], ["M9", 69.660, 97.700], ["M9", 69.660, 139.900], ["M9", 69.660, 140.900], ["M9", 69.660, 183.100], ["M9", 69.660, 184.100], ["M9", 69.660, 226.300], ["M9", 69.660, 227.300], ["M9", 75.060, 10.300], ["M9", 75.060, 11.300], ["M9", 75.060, 53.500], ["M9", 75.060, 54.500], ["M9", 75.060, 96.700], ["M9", 75.060, 97.700], ["M9", 75.060, 139.900], ["M9", 75.060, 140.900], ["M9", 75.060, 183.100], ["M9", 75.060, 184.100], ["M9", 75.060, 226.300], ["M9", 75.060, 227.300], ["M9", 80.460, 10.300], ["M9", 80.460, 11.300], ["M9", 80.460, 53.500], ["M9", 80.460, 54.500], ["M9", 80.460, 96.700], ["M9", 80.460, 97.700], ["M9", 80.460, 139.900], ["M9", 80.460, 140.900], ["M9", 80.460, 183.100], ["M9", 80.460, 184.100], ["M9", 80.460, 226.300], ["M9", 80.460, 227.300], ["M9", 85.860, 10.300], ["M9", 85.860, 11.300], ["M9", 85.860, 53.500], ["M9", 85.860, 54.500], ["M9", 85.860, 96.700], ["M9", 85.860, 97.700], ["M9", 85.860, 139.900], ["M9", 85.860, 140.900], ["M9", 85.860, 183.100], ["M9", 85.860, 184.100], ["M9", 85.860, 226.300], ["M9", 85.860, 227.300], ["M9", 91.260, 10.300], ["M9", 91.260, 11.300], ["M9", 91.260, 53.500], ["M9", 91.260, 54.500], ["M9", 91.260, 96.700], ["M9", 91.260, 97.700], ["M9", 91.260, 139.900], ["M9", 91.260, 140.900], ["M9", 91.260, 183.100], ["M9", 91.260, 184.100], ["M9", 91.260, 226.300], ["M9", 91.260, 227.300], ["M9", 96.660, 10.300], ["M9", 96.660, 11.300], ["M9", 96.660, 53.500], ["M9", 96.660, 54.500], ["M9", 96.660, 96.700], ["M9", 96.660, 97.700], ["M9", 96.660, 139.900], ["M9", 96.660, 140.900], ["M9", 96.660, 183.100], ["M9", 96.660, 184.100], ["M9", 96.660, 226.300], ["M9", 96.660, 227.300], ["M9", 102.060, 10.300], ["M9", 102.060, 11.300], ["M9", 102.060, 53.500], ["M9", 102.060, 54.500], ["M9", 102.060, 96.700], ["M9", 102.060, 97.700], ["M9", 102.060, 139.900], ["M9", 102.060, 140.900], ["M9", 102.060, 183.100], ["M9", 102.060, 184.100], ["M9", 102.060, 226.300], ["M9", 102.060, 227.300], ["M9", 107.460, 10.300], ["M9", 107.460, 11.300], ["M9", 107.460, 53.500], ["M9", 107.460, 54.500], ["M9", 107.460, 96.700], ["M9", 107.460, 97.700], ["M9", 107.460, 139.900], ["M9", 107.460, 140.900], ["M9", 107.460, 183.100], ["M9", 107.460, 184.100], ["M9", 107.460, 226.300], ["M9", 107.460, 227.300], ["M9", 112.860, 10.300], ["M9", 112.860, 11.300], ["M9", 112.860, 53.500], ["M9", 112.860, 54.500], ["M9", 112.860, 96.700], ["M9", 112.860, 97.700], ["M9", 112.860, 139.900], ["M9", 112.860, 140.900], ["M9", 112.860, 183.100], ["M9", 112.860, 184.100], ["M9", 112.860, 226.300], ["M9", 112.860, 227.300], ["M9", 118.260, 10.300], ["M9", 118.260, 11.300], ["M9", 118.260, 53.500], ["M9", 118.260, 54.500], ["M9", 118.260, 96.700], ["M9", 118.260, 97.700], ["M9", 118.260, 139.900], ["M9", 118.260, 140.900], ["M9", 118.260, 183.100], ["M9", 118.260, 184.100], ["M9", 118.260, 226.300], ["M9", 118.260, 227.300], ["M9", 123.660, 10.300], ["M9", 123.660, 11.300], ["M9", 123.660, 53.500], ["M9", 123.660, 54.500], ["M9", 123.660, 96.700], ["M9", 123.660, 97.700], ["M9", 123.660, 139.900], ["M9", 123.660, 140.900], ["M9", 123.660, 183.100], ["M9", 123.660, 184.100], ["M9", 123.660, 226.300], ["M9", 123.660, 227.300], ["M9", 129.060, 10.300], ["M9", 129.060, 11.300], ["M9", 129.060, 53.500], ["M9", 129.060, 54.500], ["M9", 129.060, 96.700], ["M9", 129.060, 97.700], ["M9", 129.060, 139.900], ["M9", 129.060, 140.900], ["M9", 129.060, 183.100], ["M9", 129.060, 184.100], ["M9", 129.060, 226.300], ["M9", 129.060, 227.300], ["M9", 134.460, 10.300], ["M9", 134.460, 11.300], ["M9", 134.460, 53.500], ["M9", 134.460, 54.500], ["M9", 134.460, 96.700], ["M9", 134.460, 97.700], ["M9", 134.460, 139.900], ["M9", 134.460, 140.900], ["M9", 134.460, 183.100], ["M9", 134.460, 184.100], ["M9", 134.460, 226.300], ["M9", 134.460, 227.300], ["M9", 139.860, 10.300], ["M9", 139.860, 11.300], ["M9", 139.860, 53.500], ["M9", 139.860, 54.500], ["M9", 139.860, 96.700], ["M9", 139.860, 97.700], ["M9", 139.860, 139.900], ["M9", 139.860, 140.900], ["M9", 139.860, 183.100], ["M9", 139.860, 184.100], ["M9", 139.860, 226.300], ["M9", 139.860, 227.300], ["M9", 145.260, 10.300], ["M9", 145.260, 11.300], ["M9", 145.260, 53.500], ["M9", 145.260, 54.500], ["M9", 145.260, 96.700], ["M9", 145.260, 97.700], ["M9", 145.260, 139.900], ["M9", 145.260, 140.900], ["M9", 145.260, 183.100], ["M9", 145.260, 184.100], ["M9", 145.260, 226.300], ["M9", 145.260, 227.300], ["M9", 150.660, 10.300], ["M9", 150.660, 11.300], ["M9", 150.660, 53.500], ["M9", 150.660, 54.500], ["M9", 150.660, 96.700], ["M9", 150.660, 97.700], ["M9", 150.660, 139.900], ["M9", 150.660, 140.900], ["M9", 150.660, 183.100], ["M9", 150.660, 184.100], ["M9", 150.660, 226.300], ["M9", 150.660, 227.300], ["M9", 156.060, 10.300], ["M9", 156.060, 11.300], ["M9", 156.060, 53.500], ["M9", 156.060, 54.500], ["M9", 156.060, 96.700], ["M9", 156.060, 97.700], ["M9", 156.060, 139.900], ["M9", 156.060, 140.900], ["M9", 156.060, 183.100], ["M9", 156.060, 184.100], ["M9", 156.060, 226.300], ["M9", 156.060, 227.300], ["M9", 161.460, 10.300], ["M9", 161.460, 11.300], ["M9", 161.460, 53.500], ["M9", 161.460, 54.500], ["M9", 161.460, 96.700], ["M9", 161.460, 97.700], ["M9", 161.460, 139.900], ["M9", 161.460, 140.900], ["M9", 161.460, 183.100], ["M9", 161.460, 184.100], ["M9", 161.460, 226.300], ["M9", 161.460, 227.300], ["M9", 166.860, 10.300], ["M9", 166.860, 11.300], ["M9", 166.860, 53.500], ["M9", 166.860, 54.500], ["M9", 166.860, 96.700], ["M9", 166.860, 97.700], ["M9", 166.860, 139.900], ["M9", 166.860, 140.900], ["M9", 166.860, 183.100], ["M9", 166.860, 184.100], ["M9", 166.860, 226.300], ["M9", 166.860, 227.300], ["M9", 172.260, 10.300], ["M9", 172.260, 11.300], ["M9", 172.260, 53.500], ["M9", 172.260, 54.500], ["M9", 172.260, 96.700], ["M9", 172.260, 97.700], ["M9", 172.260, 139.900], ["M9", 172.260, 140.900], ["M9", 172.260, 183.100], ["M9", 172.260, 184.100], ["M9", 172.260, 226.300], ["M9", 172.260, 227.300], ["M9", 177.660, 10.300], ["M9", 177.660, 11.300], ["M9", 177.660, 53.500], ["M9", 177.660, 54.500], ["M9", 177.660, 96.700], ["M9", 177.660, 97.700], ["M9", 177.660, 139.900], ["M9", 177.660, 140.900], ["M9", 177.660, 183.100], ["M9", 177.660, 184.100], ["M9", 177.660, 226.300], ["M9", 177.660, 227.300], ["M9", 183.060, 10.300], ["M9", 183.060, 11.300], ["M9", 183.060, 53.500], ["M9", 183.060, 54.500], ["M9", 183.060, 96.700], ["M9", 183.060, 97.700], ["M9", 183.060, 139.900], ["M9", 183.060, 140.900], ["M9", 183.060, 183.100], ["M9", 183.060, 184.100], ["M9", 183.060, 226.300], ["M9", 183.060, 227.300], ["M9", 188.460, 10.300], ["M9", 188.460, 11.300], ["M9", 188.460, 53.500], ["M9", 188.460, 54.500], ["M9", 188.460, 96.700], ["M9", 188.460, 97.700], ["M9", 188.460, 139.900], ["M9", 188.460, 140.900], ["M9", 188.460, 183.100], ["M9", 188.460, 184.100], ["M9", 188.460, 226.300], ["M9", 188.460, 227.300], ["M9", 193.860, 10.300], ["M9", 193.860, 11.300], ["M9", 193.860, 53.500], ["M9", 193.860, 54.500], ["M9", 193.860, 96.700], ["M9", 193.860, 97.700], ["M9", 193.860, 139.900], ["M9", 193.860, 140.900], ["M9", 193.860, 183.100], ["M9", 193.860, 184.100], ["M9", 193.860, 226.300], ["M9", 193.860, 227.300], ["M9", 199.260, 10.300], ["M9", 199.260, 11.300], ["M9", 199.260, 53.500], ["M9", 199.260, 54.500], ["M9", 199.260, 96.700], ["M9", 199.260, 97.700], ["M9", 199.260, 139.900], ["M9", 199.260, 140.900], ["M9", 199.260, 183.100], ["M9", 199.260, 184.100], ["M9", 199.260, 226.300], ["M9", 199.260, 227.300], ["M9", 204.660, 10.300], ["M9", 204.660, 11.300], ["M9", 204.660, 53.500], ["M9", 204.660, 54.500], ["M9", 204.660, 96.700], ["M9", 204.660, 97.700], ["M9", 204.660, 139.900], ["M9", 204.660, 140.900], ["M9", 204.660, 183.100], ["M9", 204.660, 184.100], ["M9", 204.660, 226.300], ["M9", 204.660, 227.300], ["M9", 210.060, 10.300], ["M9", 210.060, 11.300], ["M9", 210.060, 53.500], ["M9", 210.060, 54.500], ["M9", 210.060, 96.700], ["M9", 210.060, 97.700], ["M9", 210.060, 139.900], ["M9", 210.060, 140.900], ["M9", 210.060, 183.100], ["M9", 210.060, 184.100], ["M9", 210.060, 226.300], ["M9", 210.060, 227.300]]
sources.VSS = [["M9", 7.560, 15.700], ["M9", 7.560, 16.700], ["M9", 7.560, 58.900], ["M9", 7.560, 59.900], ["M9", 7.560, 102.100], ["M9", 7.560, 103.100], ["M9", 7.560, 145.300], ["M9", 7.560, 146.300], ["M9", 7.560, 188.500], ["M9", 7.560, 189.500], ["M9", 7.560, 231.700], ["M9", 7.560, 232.700], ["M9", 12.960, 15.700], ["M9", 12.960, 16.700], ["M9", 12.960, 58.900], ["M9", 12.960, 59.900], ["M9", 12.960, 102.100], ["M9", 12.960, 103.100], ["M9", 12.960, 145.300], ["M9", 12.960, 146.300], ["M9", 12.960, 188.500], ["M9", 12.960, 189.500], ["M9", 12.960, 231.700], ["M9", 12.960, 232.700], ["M9", 18.360, 15.700], ["M9", 18.360, 16.700], ["M9", 18.360, 58.900], ["M9", 18.360, 59.900], ["M9", 18.360, 102.100], ["M9", 18.360, 103.100], ["M9", 18.360, 145.300], ["M9", 18.360, 146.300], ["M9", 18.360, 188.500], ["M9", 18.360, 189.500], ["M9", 18.360, 231.700], ["M9", 18.360, 232.700], ["M9", 23.760, 15.700], ["M9", 23.760, 16.700], ["M9", 23.760, 58.900], ["M9", 23.760, 59.900], ["M9", 23.760, 102.100], ["M9", 23.760, 103.100], ["M9", 23.760, 145.300], ["M9", 23.760, 146.300], ["M9", 23.760, 188.500], ["M9", 23.760, 189.500], ["M9", 23.760, 231.700], ["M9", 23.760, 232.700], ["M9", 29.160, 15.700], ["M9", 29.160, 16.700], ["M9", 29.160, 58.900], ["M9", 29.160, 59.900], ["M9", 29.160, 102.100], ["M9", 29.160, 103.100], ["M9", 29.160, 145.300], ["M9", 29.160, 146.300], ["M9", 29.160, 188.500], ["M9", 29.160, 189.500], ["M9", 29.160, 231.700], ["M9", 29.160, 232.700], ["M9", 34.560, 15.700], ["M9", 34.560, 16.700], ["M9", 34.560, 58.900], ["M9", 34.560, 59.900], ["M9", 34.560, 102.100], ["M9", 34.560, 103.100], ["M9", 34.560, 145.300], ["M9", 34.560, 146.300], ["M9", 34.560, 188.500], ["M9", 34.560, 189.500], ["M9", 34.560, 231.700], ["M9", 34.560, 232.700], ["M9", 39.960, 15.700], ["M9", 39.960, 16.700], ["M9", 39.960, 58.900], ["M9", 39.960, 59.900], ["M9", 39.960, 102.100], ["M9", 39.960, 103.100], ["M9", 39.960, 145.300], ["M9", 39.960, 146.300], ["M9", 39.960, 188.500], ["M9", 39.960, 189.500], ["M9", 39.960, 231.700], ["M9", 39.960, 232.700], ["M9", 45.360, 15.700], ["M9", 45.360, 16.700], ["M9", 45.360, 58.900], ["M9", 45.360, 59.900], ["M9", 45.360, 102.100], ["M9", 45.360, 103.100], ["M9", 45.360, 145.300], ["M9", 45.360, 146.300], ["M9", 45.360, 188.500], ["M9", 45.360, 189.500], ["M9", 45.360, 231.700], ["M9", 45.360, 232.700], ["M9", 50.760, 15.700], ["M9", 50.760, 16.700], ["M9", 50.760, 58.900], ["M9", 50.760, 59.900], ["M9", 50.760, 102.100], ["M9", 50.760, 103.100], ["M9", 50.760, 145.300], ["M9", 50.760, 146.300], ["M9", 50.760, 188.500], ["M9", 50.760, 189.500], ["M9", 50.760, 231.700], ["M9", 50.760, 232.700], ["M9", 56.160, 15.700], ["M9", 56.160, 16.700], ["M9", 56.160, 58.900], ["M9", 56.160, 59.900], ["M9", 56.160, 102.100], ["M9", 56.160, 103.100], ["M9", 56.160, 145.300], ["M9", 56.160, 146.300], ["M9", 56.160, 188.500], ["M9", 56.160, 189.500], ["M9", 56.160, 231.700], ["M9", 56.160, 232.700], ["M9", 61.560, 15.700], ["M9", 61.560, 16.700], ["M9", 61.560, 58.900], ["M9", 61.560, 59.900], ["M9", 61.560, 102.100], ["M9", 61.560, 103.100], ["M9", 61.560, 145.300], ["M9", 61.560, 146.300], ["M9", 61.560, 188.500], ["M9", 61.560, 189.500], ["M9", 61.560, 231.700], ["M9", 61.560, 232.700], ["M9", 66.960, 15.700], ["M9", 66.960, 16.700], ["M9", 66.960, 58.900], ["M9", 66.960, 59.900], ["M9", 66.960, 102.100], ["M9", 66.960, 103.100], ["M9", 66.960, 145.300], ["M9", 66.960, 146.300], ["M9", 66.960, 188.500], ["M9", 66.960, 189.500], ["M9", 66.960, 231.700], ["M9", 66.960, 232.700], ["M9", 72.360, 15.700], ["M9", 72.360, 16.700], ["M9", 72.360, 58.900], ["M9", 72.360, 59.900], ["M9", 72.360, 102.100], ["M9", 72.360, 103.100], ["M9", 72.360, 145.300], ["M9", 72.360, 146.300], ["M9", 72.360, 188.500], ["M9", 72.360, 189.500], ["M9", 72.360, 231.700], ["M9", 72.360, 232.700], ["M9", 77.760, 15.700], ["M9", 77.760, 16.700], ["M9", 77.760, 58.900], ["M9", 77.760, 59.900], ["M9", 77.760, 102.100], ["M9", 77.760, 103.100], ["M9", 77.760, 145.300], ["M9", 77.760, 146.300], ["M9", 77.760, 188.500], ["M9", 77.760, 189.500], ["M9", 77.760, 231.700], ["M9", 77.760, 232.700], ["M9", 83.160, 15.700], ["M9", 83.160, 16.700], ["M9", 83.160, 58.900], ["M9", 83.160, 59.900], ["M9", 83.160, 102.100], ["M9", 83.160, 103.100], ["M9", 83.160, 145.300], ["M9", 83.160, 146.300], ["M9", 83.160, 188.500], ["M9", 83.160, 189.500], ["M9", 83.160, 231.700], ["M9", 83.160, 232.700], ["M9", 88.560, 15.700], ["M9", 88.560, 16.700], ["M9", 88.560, 58.900], ["M9", 88.560, 59.900], ["M9", 88.560, 102.100], ["M9", 88.560, 103.100], ["M9", 88.560, 145.300], ["M9", 88.560, 146.300], ["M9", 88.560, 188.500], ["M9", 88.560, 189.500], ["M9", 88.560, 231.700], ["M9", 88.560, 232.700], ["M9", 93.960, 15.700], ["M9", 93.960, 16.700], ["M9", 93.960, 58.900], ["M9", 93.960, 59.900], ["M9", 93.960, 102.100], ["M9", 93.960, 103.100], ["M9", 93.960, 145.300], ["M9", 93.960, 146.300], ["M9", 93.960, 188.500], ["M9", 93.960, 189.500], ["M9", 93.960, 231.700], ["M9", 93.960, 232.700], ["M9", 99.360, 15.700], ["M9", 99.360, 16.700], ["M9", 99.360, 58.900], ["M9", 99.360, 59.900], ["M9", 99.360, 102.100], ["M9", 99.360, 103.100], ["M9", 99.360, 145.300], ["M9", 99.360, 146.300], ["M9", 99.360, 188.500], ["M9", 99.360, 189.500], ["M9", 99.360, 231.700], ["M9", 99.360, 232.700], ["M9", 104.760, 15.700], ["M9", 104.760, 16.700], ["M9", 104.760, 58.900], ["M9", 104.760, 59.900], ["M9", 104.760, 102.100], ["M9", 104.760, 103.100], ["M9", 104.760, 145.300], ["M9", 104.760, 146.300], ["M9", 104.760, 188.500], ["M9", 104.760, 189.500], ["M9", 104.760, 231.700], ["M9", 104.760, 232.700], ["M9", 110.160, 15.700], ["M9", 110.160, 16.700], ["M9", 110.160, 58.900], ["M9", 110.160, 59.900], ["M9", 110.160, 102.100], ["M9", 110.160, 103.100], ["M9", 110.160, 145.300], ["M9", 110.160, 146.300], ["M9", 110.160, 188.500], ["M9", 110.160, 189.500], ["M9", 110.160, 231.700], ["M9", 110.160, 232.700], ["M9", 115.560, 15.700], ["M9", 115.560, 16.700], ["M9", 115.560, 58.900], ["M9", 115.560, 59.900], ["M9", 115.560, 102.100], ["M9", 115.560, 103.100], ["M9", 115.560, 145.300], ["M9", 115.560, 146.300], ["M9", 115.560, 188.500], ["M9", 115.560, 189.500], ["M9", 115.560, 231.700], ["M9", 115.560, 232.700], ["M9", 120.960, 15.700], ["M9", 120.960, 16.700], ["M9", 120.960, 58.900], ["M9", 120.960, 59.900], ["M9", 120.960, 102.100], ["M9", 120.960, 103.100], ["M9", 120.960, 145.300], ["M9", 120.960, 146.300], ["M9", 120.960, 188.500], ["M9", 120.960, 189.500], ["M9", 120.960, 231.700], ["M9", 120.960, 232.700], ["M9", 126.360, 15.700], ["M9", 126.360, 16.700], ["M9", 126.360, 58.900], ["M9", 126.360, 59.900], ["M9", 126.360, 102.100], ["M9", 126.360, 103.100], ["M9", 126.360, 145.300], ["M9", 126.360, 146.300], ["M9", 126.360, 188.500], ["M9", 126.360, 189.500], ["M9", 126.360, 231.700], ["M9", 126.360, 232.700], ["M9", 131.760, 15.700], ["M9", 131.760, 16.700], ["M9", 131.760, 58.900], ["M9", 131.760, 59.900], ["M9", 131.760, 102.100], ["M9", 131.760, 103.100], ["M9", 131.760, 145.300], ["M9", 131.760, 146.300], ["M9", 131.760, 188.500], ["M9", 131.760, 189.500], ["M9", 131.760, 231.700], ["M9", 131.760, 232.700], ["M9", 137.160, 15.700], ["M9", 137.160, 16.700], ["M9", 137.160, 58.900], ["M9", 137.160, 59.900], ["M9", 137.160, 102.100], ["M9", 137.160, 103.100], ["M9", 137.160, 145.300], ["M9", 137.160, 146.300], ["M9", 137.160, 188.500], ["M9", 137.160, 189.500], ["M9", 137.160, 231.700], ["M9", 137.160, 232.700], ["M9", 142.560, 15.700], ["M9", 142.560, 16.700], ["M9", 142.560, 58.900], ["M9", 142.560, 59.900], ["M9", 142.560, 102.100], ["M9", 142.560, 103.100], ["M9", 142.560, 145.300], ["M9", 142.560, 146.300], ["M9", 142.560, 188.500], ["M9", 142.560, 189.500], ["M9", 142.560, 231.700], ["M9", 142.560, 232.700], ["M9", 147.960, 15.700], ["M9", 147.960, 16.700], ["M9", 147.960, 58.900], ["M9", 147.960, 59.900], ["M9", 147.960, 102.100], ["M9", 147.960, 103.100], ["M9", 147.960, 145.300], ["M9", 147.960, 146.300], ["M9", 147.960, 188.500], ["M9", 147.960, 189.500], ["M9", 147.960, 231.700], ["M9", 147.960, 232.700], ["M9", 153.360, 15.700], ["M9", 153.360, 16.700], ["M9", 153.360, 58.900], ["M9", 153.360, 59.900], ["M9", 153.360, 102.100], ["M9", 153.360, 103.100], ["M9", 153.360, 145.300], ["M9", 153.360, 146.300], ["M9", 153.360, 188.500], ["M9", 153.360, 189.500], ["M9", 153.360, 231.700], ["M9", 153.360, 232.700], ["M9", 158.760, 15.700], ["M9", 158.760, 16.700], ["M9", 158.760, 58.900], ["M9", 158.760, 59.900], ["M9", 158.760, 102.100], ["M9", 158.760, 103.100], ["M9", 158.760, 145.300], ["M9", 158.760, 146.300], ["M9", 158.760, 188.500], ["M9", 158.760, 189.500], ["M9", 158.760, 231.700], ["M9", 158.760, 232.700], ["M9", 164.160, 15.700], ["M9", 164.160, 16.700], ["M9", 164.160, 58.900], ["M9", 164.160, 59.900], ["M9", 164.160, 102.100], ["M9", 164.160, 103.100], ["M9", 164.160, 145.300], ["M9", 164.160, 146.300], ["M9", 164.160, 188.500], ["M9", 164.160, 189.500], ["M9", 164.160, 231.700], ["M9", 164.160, 232.700], ["M9", 169.560, 15.700], ["M9", 169.560, 16.700], ["M9", 169.560, 58.900], ["M9", 169.560, 59.900], ["M9", 169.560, 102.100], ["M9", 169.560, 103.100], ["M9", 169.560, 145.300], ["M9", 169.560, 146.300], ["M9", 169.560, 188.500], ["M9", 169.560, 189.500], ["M9", 169.560, 231.700], ["M9", 169.560, 232.700], ["M9", 174.960, 15.700], ["M9", 174.960, 16.700], ["M9", 174.960, 58.900], ["M9", 174.960, 59.900], ["M9", 174.960, 102.100], ["M9", 174.960, 103.100], ["M9", 174.960, 145.300], ["M9", 174.960, 146.300], ["M9", 174.960, 188.500], ["M9", 174.960, 189.500], ["M9", 174.960, 231.700], ["M9", 174.960, 232.700], ["M9", 180.360, 15.700], ["M9", 180.360, 16.700], ["M9", 180.360, 58.900], ["M9", 180.360, 59.900], ["M9", 180.360, 102.100], ["M9", 180.360, 103.100], ["M9", 180.360, 145.300], ["M9", 180.360, 146.300], ["M9", 180.360, 188.500], ["M9", 180.360, 189.500], ["M9", 180.360, 231.700], ["M9", 180.360, 232.700], ["M9", 185.760, 15.700], ["M9", 185.760, 16.700], ["M9", 185.760, 58.900], ["M9", 185.760, 59.900], ["M9", 185.760, 102.100], ["M9", 185.760, 103.100], ["M9", 185.760, 145.300], ["M9", 185.760, 146.300], ["M9", 185.760, 188.500], ["M9", 185.760, 189.500], ["M9", 185.760, 231.700], ["M9", 185.760, 232.700], ["M9", 191.160, 15.700], ["M9", 191.160, 16.700], ["M9", 191.160, 58.900], ["M9", 191.160, 59.900], ["M9", 191.160, 102.100], ["M9", 191.160, 103.100], ["M9", 191.160, 145.300], ["M9", 191.160, 146.300], ["M9", 191.160, 188.500], ["M9", 191.160, 189.500], ["M9", 191.160, 231.700], ["M9", 191.160, 232.700], ["M9", 196.560, 15.700], ["M9", 196.560, 16.700], ["M9", 196.560, 58.900], ["M9", 196.560, 59.900], ["M9", 196.560, 102.100], ["M9", 196.560, 103.100], ["M9", 196.560, 145.300], ["M9", 196.560, 146.300], ["M9", 196.560, 188.500], ["M9", 196.560, 189.500], ["M9", 196.560, 231.700], ["M9", 196.560, 232.700], ["M9", 201.960, 15.700], ["M9", 201.960, 16.700], ["M9", 201.960, 58.900], ["M9", 201.960, 59.900], ["M9", 201.960, 102.100], ["M9", 201.960, 103.100], ["M9", 201.960, 145.300], ["M9", 201.960, 146.300], ["M9", 201.960, 188.500], ["M9", 201.960, 189.500], ["M9", 201.960, 231.700], ["M9", 201.960, 232.700], ["M9", 207.360, 15.700], ["M9", 207.360, 16.700], ["M9", 207.360, 58.900], ["M9", 207.360, 59.900], ["M9", 207.360, 102.100], ["M9", 207.360, 103.100], ["M9", 207.360, 145.300], ["M9", 207.360, 146.300], ["M9", 207.360, 188.500], ["M9", 207.360, 189.500], ["M9", 207.360, 231.700], ["M9", 207.360, 232.700], ["M9", 212.760, 15.700], ["M9", 212.760, 16.700], ["M9", 212.760, 58.900], ["M9", 212.760, 59.900], ["M9", 212.760, 102.100], ["M9", 212.760, 103.100], ["M9", 212.760, 145.300], ["M9", 212.760, 146.300], ["M9", 212.760, 188.500], ["M9", 212.760, 189.500], ["M9", 212.760, 231.700], ["M9", 212.760, 232.700]]
