# Clock-domain crossings and the inserted scan of the chip level

# Resets
# In function rst_n is released through a synchronizer in clk and in
# smp_clk. In test_mode the pin drives those resets directly, so the entry
# holds for function only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_clk_rst_sync.stage1", "u_clock_reset.u_clk_rst_sync.q", "u_clock_reset.u_smp_rst_sync.stage1", "u_clock_reset.u_smp_rst_sync.q"]
modes = ["func"]
reason = "the reset synchronizers of clk and smp_clk, which rst_n clears at once and which release their domains two clock edges after it rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.bit_count", "u_spi.shift_in", "u_spi.is_read", "u_spi.tx", "u_spi.spi_miso", "u_spi.address", "u_spi.write_data", "u_spi.write_toggle", "u_spi.read_toggle", "u_spi.u_read_ack_sync.stage1", "u_spi.u_read_ack_sync.q"]
modes = ["func"]
reason = "the SPI domain is released by rst_n without a synchronizer, because spi_sclk runs only during transfers: with no transfer running no edge comes near the release, a transfer that was running when rst_n rose is refused by the register file, which takes requests only after it has seen spi_cs_n fall since its own reset ended, and spi_cs_n high then resets the shift logic before the next transfer"

# Synchronized bits
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_gray", "u_ingress.u_fifo.wr_binary[3]", "u_ingress.u_fifo.rd_gray", "u_ingress.u_fifo.rd_binary[3]"]
reason = "the sample FIFO's Gray pointers, each bit through a two-flop synchronizer into the other side; synthesis keeps the top bit of each Gray pointer in the binary pointer's flop, which holds the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.write_toggle", "u_spi.read_toggle", "u_spi.u_registers.read_ack_toggle"]
reason = "the SPI request toggles into clk and the read acknowledge toggle into spi_sclk, each changing once per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi.u_registers.u_cs_n_sync.stage1"]
reason = "the chip select pin, synchronized in clk so that the register file sees the start of each transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.ingress_clear"]
reason = "the ingress reset of the CTRL register, registered in clk and synchronized into smp_clk; it is held for at least one SPI transfer"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_word[*].word"]
to = ["u_ingress.u_fifo.rd_data"]
reason = "the sample FIFO's words, written before the write pointer moves and read through the read word's clock gate, which opens only when the synchronized write pointer shows the word"

[[crossing]]
scheme = "qualified"
from = ["u_spi.address", "u_spi.write_data"]
reason = "the address and write data of an SPI request, held from before its toggle changes until the next transfer, and taken in clk through the request clock gate, which opens on a synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi.u_registers.read_data"]
to = ["u_spi.tx"]
reason = "the read data of the register file, held from before the acknowledge toggle changes, and loaded into the SPI shift register only when the synchronized acknowledge matches the read toggle"

# Inserted scan
# The flow swaps every flop for its scan twin and stitches two chains after
# global placement, from scan_in[k] to scan_out[k] through the lanes'
# scan_in and scan_out pins, which the RTL ties off. With scan_en and
# test_mode low the chip is in function, where the RTL and the netlists must
# agree. The lanes' scan_in pins are held at the RTL's tie value: a lane
# ignores its scan_in while scan_en is low, as its own equiv check proves.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_lane*.u_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the two chains through the lanes are added after synthesis, with the lanes' scan_in pins joined to the chains"
