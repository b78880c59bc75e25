# MODES
[[mode]]
name = "func"
sdc = ["constraints/urmia_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urmia_cse_shift.sdc"]

# TEST PORTS
# In operation the scan ports carry nothing, and they are timed to the core clock
# with half a period outside, as the chains of clk flops are.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.45]

# In shift every clock runs at 10 ns, and the functional ports are held or ignored;
# they get the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each synchronised on both edges to its own clock"

# FIXED AND IGNORED PORT BITS
# The specification fixes these output bits and tells the link partners to
# ignore these input bits, so synthesis ties or drops them.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every read starts on a 64-byte beat, so the low six address bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every read is an INCR burst of 64-byte beats and at most four beats long, so size is 6, burst is 1 and length stays below 4"

[[allow]]
what = "constant_output"
names = ["page_req_data[79]", "page_req_data[80]", "page_req_data[81]", "page_req_data[82]", "page_req_data[83]", "page_req_data[84]", "page_req_data[85]", "page_req_data[86]", "page_req_data[87]", "page_req_data[88]", "page_req_data[89]", "page_req_data[90]", "page_req_data[91]", "page_req_data[92]", "page_req_data[93]", "page_req_data[94]", "page_req_data[95]", "page_req_data[96]", "page_req_data[97]", "page_req_data[98]", "page_req_data[99]", "page_req_data[100]", "page_req_data[101]", "page_req_data[102]", "page_req_data[103]", "page_req_data[104]", "page_req_data[105]", "page_req_data[106]", "page_req_data[107]", "page_req_data[108]", "page_req_data[109]", "page_req_data[110]", "page_req_data[111]", "page_req_data[112]", "page_req_data[113]", "page_req_data[114]", "page_req_data[115]", "page_req_data[116]", "page_req_data[117]", "page_req_data[118]", "page_req_data[119]", "page_req_data[120]", "page_req_data[121]", "page_req_data[122]", "page_req_data[123]", "page_req_data[124]", "page_req_data[125]", "page_req_data[126]", "page_req_data[127]"]
reason = "bits 127 to 79 of a page request are 0 by the request layout"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the fetch unit counts the beats of each burst it asked for, and the specification leaves RLAST unchecked"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are word aligned, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["page_rsp_data[7]", "page_rsp_data[8]", "page_rsp_data[9]", "page_rsp_data[10]", "page_rsp_data[11]", "page_rsp_data[12]", "page_rsp_data[13]", "page_rsp_data[14]", "page_rsp_data[15]", "page_rsp_data[16]", "page_rsp_data[17]", "page_rsp_data[18]", "page_rsp_data[19]", "page_rsp_data[20]", "page_rsp_data[21]", "page_rsp_data[22]", "page_rsp_data[23]", "page_rsp_data[24]", "page_rsp_data[25]", "page_rsp_data[26]", "page_rsp_data[27]", "page_rsp_data[28]", "page_rsp_data[29]", "page_rsp_data[30]", "page_rsp_data[31]", "page_rsp_data[32]", "page_rsp_data[33]", "page_rsp_data[34]", "page_rsp_data[35]", "page_rsp_data[36]", "page_rsp_data[37]", "page_rsp_data[38]", "page_rsp_data[39]", "page_rsp_data[40]", "page_rsp_data[41]", "page_rsp_data[42]", "page_rsp_data[43]", "page_rsp_data[44]", "page_rsp_data[45]", "page_rsp_data[46]", "page_rsp_data[47]", "page_rsp_data[48]", "page_rsp_data[49]", "page_rsp_data[50]", "page_rsp_data[51]", "page_rsp_data[52]", "page_rsp_data[53]", "page_rsp_data[54]", "page_rsp_data[55]", "page_rsp_data[56]", "page_rsp_data[57]", "page_rsp_data[58]", "page_rsp_data[59]", "page_rsp_data[60]", "page_rsp_data[61]", "page_rsp_data[62]", "page_rsp_data[63]"]
reason = "a page response carries only the queue and the success flag, and bits 63 to 7 are ignored"

[[allow]]
what = "unread_input"
names = ["prog_data[95]", "prog_data[94]", "prog_data[93]", "prog_data[191]", "prog_data[190]", "prog_data[189]", "prog_data[287]", "prog_data[286]", "prog_data[285]", "prog_data[383]", "prog_data[382]", "prog_data[381]"]
reason = "bits 95 to 93 of each progress report are ignored by the report layout"

# Toggles, Gray pointers and the joint reset's flags each pass two stages.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_doorbell_fifo.read_gray", "u_regs.u_doorbell_fifo.write_gray", "u_regs.u_handshake.answer_toggle", "u_regs.u_handshake.request_toggle", "u_regs.u_reset.ack_apb", "u_regs.u_reset.apb_hold", "u_regs.u_reset.core_flag", "u_regs.u_reset.joint_hold"]
reason = "Gray pointers of the doorbell FIFO, the handshake's request and answer toggles, and the joint reset's flags, each through a two-stage synchroniser"

# Held data is read only after the toggle or pointer that covers it has
# passed its synchroniser, and it stays stable until the other side answers.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.reply_held"]
to = ["u_regs.u_handshake.request_reply"]
reason = "the reply data is held until the answer toggle, synchronised into pclk, lets the APB side take it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.request_held"]
to = ["u_regs.access_data", "u_regs.access_word", "u_regs.access_write", "u_regs.lookup_queue"]
reason = "the request data is held until the request toggle, synchronised into clk, lets the core take it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_doorbell_fifo.entries"]
to = ["u_regs.doorbell_count", "u_regs.doorbell_queue"]
reason = "a FIFO entry is read only once the write pointer, Gray coded and synchronised into clk, shows it written"
