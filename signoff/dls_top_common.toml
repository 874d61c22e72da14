# Settings that both grades share (dls_top.toml at 800 MHz and
# dls_top_g1000.toml at 1,000 MHz), besides the specification's limits

# Port budgets the specification leaves open. The scan ports get the
# south-edge budget in functional mode (625 ps) in both grades, and in shift mode the tester drives
# and strobes every port half a scan period from its clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan flops replace the plain flops after synthesis, and the chains are
# stitched after placement, with a buffer at each scan port
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the chains and their port buffers are added after placement"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Clock-domain crossings, all in functional mode. Shift mode only shifts
# the chains, each of which keeps to one clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin enters only its two-flop synchronizer, which passes both edges"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.u_sync.stage1"]
modes = ["func"]
reason = "the fabric reset pin enters only its two-flop synchronizer, which passes both edges"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
modes = ["func"]
reason = "the core's internal reset reaches the fabric only through the register file's synchronizer, which tells the slave that the core is running"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "toggle handshakes of the configuration and status transfers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.launch_config"]
to = ["u_regs.cfg_enable", "u_regs.cfg_enh_enable", "u_regs.cfg_height", "u_regs.cfg_reorder_depth", "u_regs.cfg_timeout", "u_regs.cfg_width"]
reason = "configuration held in the fabric from the request toggle until its acknowledge; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "status snapshot held in the core from the request toggle until its acknowledge; the fabric copies it on the synchronized request"

# Ports that the interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "bursts start on a 32-byte beat"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every burst has 32-byte beats and is INCR"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arid[2]", "axi_arid[3]"]
reason = "bursts have at most 16 beats, and the four streams use IDs 0 to 3"

[[allow]]
what = "constant_output"
names = ["dec_free_data[4]", "dec_free_data[5]", "dec_free_data[6]", "dec_free_data[7]", "dec_free_data[11]", "dec_free_data[12]", "dec_free_data[13]", "dec_free_data[14]", "dec_free_data[15]", "dec_free_data[16]", "dec_free_data[17]", "dec_free_data[18]", "dec_free_data[19]", "dec_free_data[20]", "dec_free_data[21]", "dec_free_data[22]", "dec_free_data[23]", "dec_free_data[24]", "dec_free_data[25]", "dec_free_data[26]", "dec_free_data[27]", "dec_free_data[28]", "dec_free_data[29]", "dec_free_data[30]", "dec_free_data[31]"]
reason = "reserved bits of the return word, always 0"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a bit that reads 1 there (ID is 0x444C5301)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit there"

[[allow]]
what = "unread_input"
names = ["axi_rid[2]", "axi_rid[3]"]
reason = "only IDs 0 to 3 are issued"

[[allow]]
what = "unread_input"
names = ["dec_bl_data[46]", "dec_bl_data[47]", "dec_bl_data[48]", "dec_bl_data[49]", "dec_bl_data[50]", "dec_bl_data[51]", "dec_bl_data[52]", "dec_bl_data[53]", "dec_bl_data[54]", "dec_bl_data[55]", "dec_bl_data[56]", "dec_bl_data[57]", "dec_bl_data[58]", "dec_bl_data[59]", "dec_bl_data[60]", "dec_bl_data[61]", "dec_bl_data[62]", "dec_bl_data[63]", "dec_el_data[46]", "dec_el_data[47]", "dec_el_data[48]", "dec_el_data[49]", "dec_el_data[50]", "dec_el_data[51]", "dec_el_data[52]", "dec_el_data[53]", "dec_el_data[54]", "dec_el_data[55]", "dec_el_data[56]", "dec_el_data[57]", "dec_el_data[58]", "dec_el_data[59]", "dec_el_data[60]", "dec_el_data[61]", "dec_el_data[62]", "dec_el_data[63]"]
reason = "reserved descriptor bits, ignored in every beat"
