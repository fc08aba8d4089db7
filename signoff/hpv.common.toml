# scan ports are stitched in layout; the chains are flushed by an own simulation
[[inserted]]
hold = { dft_scan_en = 0, dft_test_mode = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The kit's SRAM LEF gives no antenna gate area, so nets into it could break
# the antenna rule unseen. The layout is checked with a run-time copy that
# gives each input 0.06 um2, the area the routing stage protects.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hpv/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the SRAM view limits input slew to 0.04 ns, the end of its own tables,
# which no cell meets; the constraints' design limit holds instead
[[timing.macro_pin]]
name = ["*u_macro/*"]
reason = "the SRAM Liberty's 0.04 ns input transition limit is the edge of its own tables and no driver meets it"

# AHB-Lite inputs that the slave never needs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alone, so the burst type and protection are ignored, and NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_regs.ack", "u_regs.irq"]
reason = "request and acknowledge levels of the four-phase register handshake, and the interrupt level, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.req_addr", "u_ahb_bridge.req_wdata", "u_ahb_bridge.req_write"]
reason = "loaded on the fabric edge that raises the request and held until the acknowledge is seen; the core samples them only on the synchronised request's rise, two core edges or more after the request is captured"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held by the register bank from before the acknowledge rises until the request falls; the bridge samples them only on the synchronised acknowledge's rise"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core's synchronised reset, which the bridge synchronises again to end accesses with ERROR"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at any time and released through the reset synchronisers"
