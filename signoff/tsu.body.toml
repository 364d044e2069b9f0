# Kemnay-TSU, the parts of the sign-off configuration that A0, B0 and the derivatives share. Each
# configuration includes its own limits beside this file and names the constraints of its modes.

related_clocks = [["clk_core", "clk_axi"]]

[[macro]]
name = "fakeram_256x64"

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement and stitched again along the clock leaves after the clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester drives each reset directly"

# AXI byte-address bits below the word, register bits above 13, byte strobes of unused lanes and the
# reserved request bits are ignored, as the interface specifies
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]",
  "axi_wstrb[3]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "req_data[97]",
  "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]",
  "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]",
  "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]",
  "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]",
  "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]",
  "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "the registers are word aligned and at most 14 bits wide, and request bits 127:97 are reserved"

# every AXI4-Lite response is OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "the block answers every AXI4-Lite transfer with OKAY, as the interface specifies"
