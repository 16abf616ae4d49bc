# ----------------------------------------------------------------------------
# karst_scr.toml : sign-off configuration of the flat level
# ----------------------------------------------------------------------------

include  = "signoff/karst_scr.limits.toml"
design   = "design.json"
patience = 3

# Release 1.2: the release 1.1 layout with the prefetch control added in
# metal, and the synthesized netlist of the RTL that it is proved against
[files]
synth = "build/synth_new/karst_scr.v"
def   = "build/metal/karst_scr.def"
gds   = "build/metal/karst_scr.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The kit's model of this register file has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Tester budget of the scan ports in shift mode (interface description,
# section 2.1): inputs change 0 to 3 ns after the shift edge, outputs are
# strobed 4 ns before the next edge and held 0.1 ns after it.
[[timing.port]]
name      = "scan_in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out_*"
modes     = ["shift"]
output_ns = [-0.1, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# scan_en switches in shift mode around each capture cycle and carries the
# tester budget against the shift clock of each domain (interface description,
# section 2.1): it changes 0 to 3 ns after the shift edge.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_core*", "scan_out_core*", "scan_in_mc*", "scan_out_mc*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, by location"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift mode scan_en is no longer held, so the functional inputs reach
# their pin registers through the D inputs. The tester holds them steady,
# and they are captured only in a capture cycle with scan_en low, which the
# func mode times against the port budgets.
[[crossing]]
scheme = "other"
from   = ["axi_araddr", "axi_arburst", "axi_arid", "axi_arlen", "axi_arsize", "axi_arvalid",
          "axi_awaddr", "axi_awburst", "axi_awid", "axi_awlen", "axi_awsize", "axi_awvalid",
          "axi_wdata", "axi_wlast", "axi_wstrb", "axi_wvalid", "axi_rready", "axi_bready",
          "mc_cmd_ready", "mc_wdata_ready", "mc_rdata_data", "mc_rdata_valid"]
modes  = ["shift"]
reason = "functional inputs held steady by the tester in shift mode and captured only with scan_en low, in a capture cycle that the func mode times"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mc_n"]
modes  = ["func", "shift"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_port.link_request_q", "u_mem_port.mc_up_q", "u_mem_port.clear_ack_q",
          "u_mem_port.cmd_write_gray_q", "u_mem_port.wdata_write_gray_q",
          "u_mem_port.cmd_read_gray_q", "u_mem_port.wdata_read_gray_q",
          "u_mem_port.rdata_write_gray_q", "u_mem_port.fill_write_gray_q",
          "u_mem_port.commit_gray_q"]
reason = "link handshake flags and Gray-coded FIFO pointers and commit count, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mc_reset_sync.sync_q"]
reason = "the memory side's released reset, ANDed with its link flag, reaches the core through the two-flop synchronizer u_mem_port.u_up_sync; only one input of the AND moves at a time, so the level it gives is monotonic"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_port.cmd_store", "u_mem_port.fill_store"]
reason = "command and fill FIFO words, read only at entries that the synchronized write pointer shows as written"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]"]
reason = "B answers only OKAY (00) and SLVERR (10), so bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["mc_rdata_last"]
reason = "the memory side counts the beats of each read command itself, so the controller's last flag is not needed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/karst_scr.lef"
built     = "build/views/karst_scr.lef"

[[rebuilt]]
committed = "views/karst_scr_*.lib"
built     = "build/views/karst_scr_*.lib"

# The patch of the metal change and its spare cells, as generated
[[rebuilt]]
committed = "views/karst_scr_patch.txt"
built     = "build/views/karst_scr_patch.txt"

[[rebuilt]]
committed = "views/karst_scr_spares.txt"
built     = "build/views/karst_scr_spares.txt"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/merge_bypass_removed.patch"
fails = "bench"

# The crossing check reads only the netlist, so synthesis and an unplaced DEF
# of its netlist stand in for the layout.
[[fault]]
patch = "tests/cases/gray_sync_one_stage.patch"
build = "test ! -L build && make synth THREADS=2 && openroad -no_init -exit tests/cases/netlist_def.tcl"
fails = "crossings:synchroniser/u_mem_port.link_request_q"

[[fault]]
patch = "tests/cases/held_read_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/hint_slot0_replaced.patch"
fails = "bench:run/test=write_rate,mixed,mixed_stream"

[[fault]]
patch = "tests/cases/hint_slot0_no_reset.patch"
fails = "bench:run/test=prefetch,verilator+rand+reset+2"

# The metal change with one input of a used spare on a wrong net
[[fault]]
name  = "spare_input_on_wrong_net"
build = "test ! -L build && make -j1 THREADS=4 metal METAL_FAULT=read_ahead_data"
needs = ["build/eco/karst_scr.odb", "build/eco/karst_scr.def", "build/eco/karst_scr.v", "build/eco/karst_scr.spef",
         "build/synth_new/karst_scr.v", "build/metal_patch/pin_slack.txt"]
fails = "equiv"
