include = "signoff/courser_fft.limits.toml"
design = "design.json"

# Gate-level runs, proofs and decks at 100,000 cells take several times the
# default time-outs
patience = 4

[files]
synth = "build/flow/synth/courser_fft.v"
odb = "build/flow/final/6_final.odb"
gds = "build/flow/final/6_final.gds"

# Modes, main one first
[[mode]]
name = "long_range"
sdc = ["constraints/long_range.sdc"]

[[mode]]
name = "short_range"
sdc = ["constraints/short_range.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# The kit's model of this one has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Crossings and asynchronous inputs. Registers go by patterns that start with
# u_ or eng_, so that no entry names an input port. Every synchronizer is a
# sync_cell or reset_sync, whose flops are its stage bus.
[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_stream.m_axis_tvalid*"]
modes = ["long_range", "short_range"]
reason = "m_axis_tvalid clears asynchronously as rst_fab_n asserts, and at the release the synchronized fabric reset still holds its input low, so the flop does not change"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_ahb_regs.hreadyout*", "u_ahb_regs.reset_pending*"]
modes = ["long_range", "short_range"]
reason = "hreadyout is set and reset_pending cleared asynchronously as rst_fab_n asserts; at the release the synchronized fabric reset still holds, and on an idle bus their inputs equal these reset values, so neither flop changes"

[[crossing]]
scheme = "reset"
from = ["rst_eng_n", "rst_fab_n"]
modes = ["long_range", "short_range"]
reason = "each reset asserts asynchronously and is released through a synchronizer in every domain it serves"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.backstop*"]
modes = ["long_range", "short_range"]
reason = "the clock mux's clk_lr backstop clears the clk_sr enable through a reset synchronizer 29 clk_lr cycles into an engine reset, later than a running clk_sr side can take to follow the dropped request, so it changes the enable only when clk_sr is stopped or at power-up"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["u_clock_mux.*.stage[*"]
reason = "the mux's select from clk_fab, its request from clk_lr to clk_sr and each side's enable as the other side sees it pass two-flop synchronizers in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["u_fifo.*.stage[*"]
reason = "the detection FIFO's Gray-coded pointers and its flush request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["u_config_sync.*.stage[*", "u_ahb_regs.*.stage[*"]
reason = "the configuration, rate hold and request toggles into clk_eng, and their acknowledges, the drained flag and the reported selection back into clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["eng_*", "u_fab_reset.*"]
to = ["u_*reset_seen.stage[*"]
reason = "each domain's synchronized reset as seen by the other domain, which resets the handshake channels at both ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_*reset_seen.*"]
to = ["u_*reset_echo.stage[*"]
reason = "each domain's view of the other domain's reset returns through a second synchronizer, so that a channel end clears its toggle only once the far end has taken the reset"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out*"]
modes = ["long_range", "short_range"]
reason = "outside shift scan_out only follows the last flop of its chain, and the tester reads it only while shifting on clk_scan"

[[crossing]]
scheme = "qualified"
from = ["u_*"]
reason = "the configuration bundle, table data and addresses, and readback words are held while their toggle crosses, and are loaded on the synchronized toggle"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the AHB-Lite subordinate treats SEQ like NONSEQ and BUSY like IDLE, so htrans[0] is not read, and no register field reaches above bit 20 of hwdata"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched after placement"

[routing]
top_supply_layer = "M7"

# Coverage
[[coverage.exclude]]
module = "fft_twiddle"
text = ["default: rom = '0;"]
reason = "exponent_at returns 0, k, 2k or 3k for the position's part k, scaled to seven bits, and the table lists every such value for each stage's position width, so the default never applies"

[[coverage.exclude]]
module = "hann_window"
text = ["default: weight = '0;"]
reason = "the table index counts from 0 up to 64 and back, and the table lists 0 to 64, so the default never applies"

[[coverage.exclude]]
module = "coarse_fft"
text = ["tag_front <= tag_count == 2'd2 ? tag_back : tag;", "end else if (tag_push && tag_count == '0) begin"]
reason = "tag_count is 2 at every pop and 1 at every push: a segment's positions 126 and 127 come from one word and enter in consecutive cycles, and the pop follows position 126 by the pipeline's fixed 24 cycles, so a pop with one tag and a push with none never happen"
