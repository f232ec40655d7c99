# Wakarusa-TXS sign-off configuration
include = "signoff/wakarusa_txs.limits.toml"
design = "design.json"
patience = 4

# Final stage; -D final=build/flow/4_2_tree points the layout checks at an earlier database
[vars]
final = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Crossings between rx_clk and core_clk, all inside the ACK queue
[[crossing]]
scheme = "synchroniser"
from = ["u_ack_fifo.core_restart_q", "u_ack_fifo.flush_acknowledge_q", "u_ack_fifo.flush_request_q", "u_ack_fifo.read_gray_q", "u_ack_fifo.write_gray_q"]
reason = "Gray-coded queue pointers and the flush handshake, each through a two-flop synchroniser; synthesis shares the top bit of the read pointer with its Gray code, under the Gray code's name"

[[crossing]]
scheme = "reset"
from = ["u_ack_fifo.core_in_reset_q", "u_ack_fifo.rx_in_reset_q"]
reason = "each domain's registered in-reset flag, through a two-flop synchroniser into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ack_fifo.storage_q"]
to = ["u_ack_fifo.out_data_q"]
reason = "queue words are read only below the synchronised write pointer, so they are stable for two rx_clk cycles before the core side samples them"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement; the RTL leaves scan_in unread and ties scan_out low"

# Reserved fields of the work request and the ACK
[[allow]]
what = "unread_input"
names = [
    "wr_data[78]", "wr_data[79]", "wr_data[80]", "wr_data[81]", "wr_data[82]", "wr_data[83]",
    "wr_data[84]", "wr_data[85]", "wr_data[86]", "wr_data[87]", "wr_data[88]", "wr_data[89]",
    "wr_data[90]", "wr_data[91]", "wr_data[92]", "wr_data[93]", "wr_data[94]", "wr_data[95]",
    "wr_data[96]", "wr_data[97]", "wr_data[98]", "wr_data[99]", "wr_data[100]", "wr_data[101]",
    "wr_data[102]", "wr_data[103]", "wr_data[104]", "wr_data[105]", "wr_data[106]", "wr_data[107]",
    "wr_data[108]", "wr_data[109]", "wr_data[110]", "wr_data[111]", "wr_data[112]", "wr_data[113]",
    "wr_data[114]", "wr_data[115]", "wr_data[116]", "wr_data[117]", "wr_data[118]", "wr_data[119]",
    "wr_data[120]", "wr_data[121]", "wr_data[122]", "wr_data[123]", "wr_data[124]", "wr_data[125]",
    "wr_data[126]", "wr_data[127]", "wr_data[128]", "wr_data[129]", "wr_data[130]", "wr_data[131]",
    "wr_data[132]", "wr_data[133]", "wr_data[134]", "wr_data[135]", "wr_data[136]", "wr_data[137]",
    "wr_data[138]", "wr_data[139]", "wr_data[140]", "wr_data[141]", "wr_data[142]", "wr_data[143]",
    "wr_data[144]", "wr_data[145]", "wr_data[146]", "wr_data[147]", "wr_data[148]", "wr_data[149]",
    "wr_data[150]", "wr_data[151]", "wr_data[152]", "wr_data[153]", "wr_data[154]", "wr_data[155]",
    "wr_data[156]", "wr_data[157]", "wr_data[158]", "wr_data[159]", "wr_data[160]", "wr_data[161]",
    "wr_data[162]", "wr_data[163]", "wr_data[164]", "wr_data[165]", "wr_data[166]", "wr_data[167]",
    "wr_data[168]", "wr_data[169]", "wr_data[170]", "wr_data[171]", "wr_data[172]", "wr_data[173]",
    "wr_data[174]", "wr_data[175]", "wr_data[176]", "wr_data[177]", "wr_data[178]", "wr_data[179]",
    "wr_data[180]", "wr_data[181]", "wr_data[182]", "wr_data[183]", "wr_data[184]", "wr_data[185]",
    "wr_data[186]", "wr_data[187]", "wr_data[188]", "wr_data[189]", "wr_data[190]", "wr_data[191]",
    "wr_data[192]", "wr_data[193]", "wr_data[194]", "wr_data[195]", "wr_data[196]", "wr_data[197]",
    "wr_data[198]", "wr_data[199]", "wr_data[200]", "wr_data[201]", "wr_data[202]", "wr_data[203]",
    "wr_data[204]", "wr_data[205]", "wr_data[206]", "wr_data[207]", "wr_data[208]", "wr_data[209]",
    "wr_data[210]", "wr_data[211]", "wr_data[212]", "wr_data[213]", "wr_data[214]", "wr_data[215]",
    "wr_data[216]", "wr_data[217]", "wr_data[218]", "wr_data[219]", "wr_data[220]", "wr_data[221]",
    "wr_data[222]", "wr_data[223]", "wr_data[224]", "wr_data[225]", "wr_data[226]", "wr_data[227]",
    "wr_data[228]", "wr_data[229]", "wr_data[230]", "wr_data[231]", "wr_data[232]", "wr_data[233]",
    "wr_data[234]", "wr_data[235]", "wr_data[236]", "wr_data[237]", "wr_data[238]", "wr_data[239]",
    "wr_data[240]", "wr_data[241]", "wr_data[242]", "wr_data[243]", "wr_data[244]", "wr_data[245]",
    "wr_data[246]", "wr_data[247]", "wr_data[248]", "wr_data[249]", "wr_data[250]", "wr_data[251]",
    "wr_data[252]", "wr_data[253]", "wr_data[254]", "wr_data[255]", "ack_data[88]", "ack_data[89]",
    "ack_data[90]", "ack_data[91]", "ack_data[92]", "ack_data[93]", "ack_data[94]", "ack_data[95]",
    "ack_data[96]", "ack_data[97]", "ack_data[98]", "ack_data[99]", "ack_data[100]",
    "ack_data[101]", "ack_data[102]", "ack_data[103]", "ack_data[104]", "ack_data[105]",
    "ack_data[106]", "ack_data[107]", "ack_data[108]", "ack_data[109]", "ack_data[110]",
    "ack_data[111]", "ack_data[112]", "ack_data[113]", "ack_data[114]", "ack_data[115]",
    "ack_data[116]", "ack_data[117]", "ack_data[118]", "ack_data[119]", "ack_data[120]",
    "ack_data[121]", "ack_data[122]", "ack_data[123]", "ack_data[124]", "ack_data[125]",
    "ack_data[126]", "ack_data[127]"
]
reason = "reserved bits of the work request (the rest of the work queue element, for the packet builder) and of the ACK, which the interface specification lists as ignored"
