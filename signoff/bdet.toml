# ----------------------------------------------------------------------------
# bdet.toml
# Sign-off configuration of the flat bdet block
# ----------------------------------------------------------------------------

include = "signoff/bdet.limits.toml"
design  = "design.json"
patience = 4

# The ECO stage keeps its best round as eco_best, and the clock stage on it
# (eco_clock) is the flow's last database (flow/back.mk). -D final=6_final
# judges the routed database before the rounds.
[vars]
final = "eco_clock"

# The kit's main rules run on every sign-off run. Its extra rules ran as six
# flat single-thread groups on the route-11b layout and five of them had not
# finished when that session ended (run so-11b). The release bar leaves them
# out above 10,000 cells, and so does this file; the command prints that on
# every run.
[decks]
extra_rules = false

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$final.odb"
gds   = "build/flow/$final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/bdet.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bdet.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray", "u_sample_fifo.read_bin[4]", "u_sample_fifo.write_bin[4]"]
reason = "Gray pointers of the sample FIFO; synthesis merges the top bit of each binary count with its Gray code's"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.storage"]
reason = "a FIFO word is written before the write pointer that shows it passes the synchronizer, and is held until read; the storage has no reset, so a reset of the write side never changes a word under the read side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.u_write_reset.later_stages"]
reason = "the write side's reset, asserted without a sample_clk edge and released on one, reaches the read side only through a two-stage synchronizer, which flushes it on a core_clk edge in both directions"

[[crossing]]
scheme = "reset"
from   = ["sample_rst_n"]
reason = "asynchronous sample reset; it reaches only the write side's reset synchronizer, which asserts at once and releases on the second sample_clk edge"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.later_stages[5]"]
reason = "the core reset, asserted and released on a core_clk edge, reaches the sample side only through the write side's reset synchronizer, so it asserts there between sample_clk edges and releases on the second sample_clk edge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 23"
