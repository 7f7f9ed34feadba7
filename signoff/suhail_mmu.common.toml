# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/suhail_mmu/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's Liberty allows 0.04 ns of transition on its address and mask pins, which no cell of the kit meets at the slow corner; the SDC's 1.5 ns limit holds there instead"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_copy0.u_regblock.req", "u_copy1.u_regblock.req", "u_copy2.u_regblock.req", "u_copy0.u_regblock.ack", "u_copy1.u_regblock.ack", "u_copy2.u_regblock.ack", "u_copy0.core_ready", "u_copy1.core_ready", "u_copy2.core_ready"]
reason = "the APB bridge's request level and the core side's acknowledge level are four-phase handshake levels, and core_ready is the initialization's done flag, set once and cleared only by reset; each is synchronized in two flops inside its own copy"

[[crossing]]
scheme = "qualified"
from = ["u_copy0.u_regblock.held_word", "u_copy1.u_regblock.held_word", "u_copy2.u_regblock.held_word"]
to = ["u_copy0.u_regblock.u_regfile.word_q", "u_copy1.u_regblock.u_regfile.word_q", "u_copy2.u_regblock.u_regfile.word_q"]
reason = "the bridge holds the APB address from the setup phase while its request is high, also through presetn, and its own copy's core side samples it while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_copy0.u_regblock.held_write", "u_copy1.u_regblock.held_write", "u_copy2.u_regblock.held_write"]
to = ["u_copy0.u_regblock.u_regfile.pwrite_q", "u_copy1.u_regblock.u_regfile.pwrite_q", "u_copy2.u_regblock.u_regfile.pwrite_q"]
reason = "the bridge holds the APB direction from the setup phase while its request is high, also through presetn, and its own copy's core side samples it while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_copy0.u_regblock.held_data", "u_copy1.u_regblock.held_data", "u_copy2.u_regblock.held_data"]
to = ["u_copy0.u_regblock.u_regfile.pwdata_q", "u_copy1.u_regblock.u_regfile.pwdata_q", "u_copy2.u_regblock.u_regfile.pwdata_q"]
reason = "the bridge holds the APB write data from the setup phase while its request is high, also through presetn, and its own copy's core side samples it while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_copy0.u_regblock.rdata", "u_copy1.u_regblock.rdata", "u_copy2.u_regblock.rdata"]
reason = "the read data is held on the core side until the request falls, and the bridge takes it when its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each copy"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "in test_mode the reset pins drive the flops' resets directly, bypassing the synchronizers, and the tester holds them static during shift and capture"

# PORTS WITHOUT FUNCTION
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is 16 bits wide"

[[allow]]
what = "unread_input"
names = ["miss0_req_data[28]", "miss1_req_data[28]", "miss2_req_data[28]", "miss3_req_data[28]"]
reason = "the cores implement eight ASID bits, so bit 8 of the request's ASID is reserved"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[8]", "m_axi_rdata[9]", "m_axi_rresp[0]"]
reason = "the PTE's RSW bits are for software, and rresp[1] alone tells SLVERR and DECERR from OKAY"

[[allow]]
what = "unread_input"
names = ["miss0_req_data[57]", "miss0_req_data[58]", "miss0_req_data[59]", "miss0_req_data[60]", "miss0_req_data[61]", "miss0_req_data[62]", "miss0_req_data[63]", "miss1_req_data[57]", "miss1_req_data[58]", "miss1_req_data[59]", "miss1_req_data[60]", "miss1_req_data[61]", "miss1_req_data[62]", "miss1_req_data[63]", "miss2_req_data[57]", "miss2_req_data[58]", "miss2_req_data[59]", "miss2_req_data[60]", "miss2_req_data[61]", "miss2_req_data[62]", "miss2_req_data[63]", "miss3_req_data[57]", "miss3_req_data[58]", "miss3_req_data[59]", "miss3_req_data[60]", "miss3_req_data[61]", "miss3_req_data[62]", "miss3_req_data[63]"]
reason = "reserved bits of the miss request"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register is 16 bits wide, and the upper half reads as zero"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]"]
reason = "page-table entries are word-aligned"

[[allow]]
what = "constant_output"
names = ["miss0_resp_data[37]", "miss0_resp_data[38]", "miss0_resp_data[39]", "miss1_resp_data[37]", "miss1_resp_data[38]", "miss1_resp_data[39]", "miss2_resp_data[37]", "miss2_resp_data[38]", "miss2_resp_data[39]", "miss3_resp_data[37]", "miss3_resp_data[38]", "miss3_resp_data[39]"]
reason = "reserved bits of the miss response read as zero"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chains stitched after global placement"
