# Settings of the top that both speed grades share
[files]
# The routed top carries the register file's first_n change as an ECO on its routed database
# (make top-fix), and is compared with the synthesis of rtl/ (make top-fix-synth), for both
# revisions.
synth = "build/flow/results/asap7/fpt_top/fix/1_2_yosys.v"
odb = "build/flow/results/asap7/fpt_top/base$rev/6_final.odb"
gds = "build/flow/results/asap7/fpt_top/base$rev/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Shift mode keeps the functional port budgets, since the same pins are timed by the same
# neighbours while the chains shift.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan pins from the tester, which sits beside the sample bus, with the stream's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after floorplan and stitched after global placement"

# Register map
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has a field above bit 15, so these bits read 0 everywhere, and the ID value 0x4650_5401 has them at 0 as well"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer whenever htrans[1] is high and handles NONSEQ and SEQ alike as single transfers, while IDLE and BUSY both get OKAY without effect"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable field lies in bits 15:0 (PULSES takes all of them), and writes to the upper half are ignored as the register map states"

# Reset synchronizers
# Only the functional mode is searched. In shift mode test_mode bypasses both synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through the two flops of reset_sync, and with test_mode low the pin reaches no other flop"

# The hclk synchronizer's in_reset flop, beside its chain, before the chain's entry so that it
# takes the pin's crossing into that flop
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host_reset_sync.g_first.in_reset"]
modes = ["func"]
reason = "hresetn sets in_reset at once, and the first hclk edge after the release clears it. Its output first_n enables the register file's response and writes, so that they stop at once when hresetn falls. An access at the first hclk edge after hresetn is served only if hresetn rose at least 250 ps before that edge (interface, row 'first AHB access after hresetn'). At SS the pin reaches the flop's SETN in 116.8 ps with a recovery time of -9.2 ps, and the clock reaches the flop 504.5 ps after the hclk pin (run fix-1, the ECO stage's timing report), so such a rise is taken at that edge without counting the clock's delay. After a later release, which may fall within the flop's recovery time, the master takes the next edge as the first and drives IDLE at this one. In the cycle in which in_reset may then settle late, no access is in its data phase: its only loads pass through AND terms with access_valid, which the IDLE holds low, so hreadyout is high, hresp low and no write enable or other flop input moves"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_sync.stage"]
modes = ["func"]
reason = "hresetn is asserted asynchronously and released through the two flops of reset_sync, and with test_mode low the pin reaches no other flop but in_reset, listed above"

# The released clk_core reset as a level in hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]"]
to = ["u_config_sync.u_core_reset_sync.stage"]
reason = "config_sync takes the released clk_core reset into hclk through bit_sync, for STATUS bit 1 and to hold the settings transfer while the clk_core domain is in reset"

# Settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.settings_request", "u_config_sync.settings_acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the settings and status transfers, each a flop that holds its level until the other side answers and enters a two-flop bit_sync"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.settings_hold"]
to = ["u_config_sync.core_settings", "u_config_sync.framing_update"]
reason = "the hold register loads only while no request is out and the acknowledge is low, and it stays unchanged until the acknowledge has risen and fallen again. clk_core samples it (core_settings through u_settings_gate, and the framing compare) only in the first cycle of the synchronized request, when it has been stable for at least two clk_core periods"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.status_snapshot"]
reason = "status_hold loads from the counters, locked flags and timebase state in the cycle that raises the acknowledge and then holds until the next request. hclk copies it into the snapshot through u_snapshot_gate only in the first cycle of the synchronized acknowledge, when it has been stable for at least two hclk periods"

# Partition scan inputs
[[inserted]]
hold = { "u_channel*/scan_in*" = 0 }
stage = "layout"
reason = "the partitions' scan inputs are tied low in the RTL and driven by the top's chains once they are stitched after global placement. A partition reads them only while scan_en is high, as its own equivalence check shows, so the functional comparison takes them at the RTL's 0"
