# ---------------------------------------------------------------------------
# gaida_dnc.toml  Sign-off configuration of the Gaida-DNC block
# ---------------------------------------------------------------------------

include  = "signoff/gaida_dnc.limits.toml"
design   = "design.json"

# The flat layout of some 110,000 cells takes twice the default time-outs.
patience = 2

[files]
synth = "build/flow/synth/gaida_dnc.v"
def   = "build/flow/final/gaida_dnc.def"
gds   = "build/flow/final/gaida_dnc.gds"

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
reason = "read data and the error flag are held from the acknowledge until the next request, and the bus domain reads them on the synchronized acknowledge"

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

