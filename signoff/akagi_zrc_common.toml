# what both speed grades share: the macros' models, the ports that scan inserts, and the fixed and unread
# ports with their reasons. Each grade's configuration includes this file beside its own limits

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "a tile read is one aligned 256-byte INCR burst of eight 32-byte beats, so the low address bits, length, size and burst type are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["axi_rdata[31]", "axi_rdata[30]", "axi_rdata[29]", "axi_rdata[28]", "axi_rdata[27]", "axi_rdata[26]", "axi_rdata[25]", "axi_rdata[24]", "axi_rdata[63]", "axi_rdata[62]", "axi_rdata[61]", "axi_rdata[60]", "axi_rdata[59]", "axi_rdata[58]", "axi_rdata[57]", "axi_rdata[56]", "axi_rdata[95]", "axi_rdata[94]", "axi_rdata[93]", "axi_rdata[92]", "axi_rdata[91]", "axi_rdata[90]", "axi_rdata[89]", "axi_rdata[88]", "axi_rdata[127]", "axi_rdata[126]", "axi_rdata[125]", "axi_rdata[124]", "axi_rdata[123]", "axi_rdata[122]", "axi_rdata[121]", "axi_rdata[120]", "axi_rdata[159]", "axi_rdata[158]", "axi_rdata[157]", "axi_rdata[156]", "axi_rdata[155]", "axi_rdata[154]", "axi_rdata[153]", "axi_rdata[152]", "axi_rdata[191]", "axi_rdata[190]", "axi_rdata[189]", "axi_rdata[188]", "axi_rdata[187]", "axi_rdata[186]", "axi_rdata[185]", "axi_rdata[184]", "axi_rdata[223]", "axi_rdata[222]", "axi_rdata[221]", "axi_rdata[220]", "axi_rdata[219]", "axi_rdata[218]", "axi_rdata[217]", "axi_rdata[216]", "axi_rdata[255]", "axi_rdata[254]", "axi_rdata[253]", "axi_rdata[252]", "axi_rdata[251]", "axi_rdata[250]", "axi_rdata[249]", "axi_rdata[248]"]
reason = "the top byte of each 32-bit pixel is the stencil slot, which the depth format leaves unused"

[[allow]]
what = "unread_input"
names = ["cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59:56 of a tile descriptor are ignored by the packet format"
