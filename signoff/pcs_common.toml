# ----------------------------------------------------------------------------
# pcs_common.toml
# Modes, macros, scan and crossings of both revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Own models: the kit's register file model has other ports, and the RAM
# models here replace words on a write instead of ORing them in.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word and a SEQ transfer is taken like a NONSEQ one, so these bits carry nothing the slave needs"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.commit_ack_core", "u_cdc.commit_request_host", "u_cdc.status_ack_host", "u_cdc.status_request_core", "u_cdc.table_ack_core", "u_cdc.table_request_host"]
reason = "four-phase request and acknowledge levels of the commit, table and status channels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.core_reset", "u_cdc.host_reset"]
reason = "each domain's reset state, seen by the other so that a cut command ends and a stale acknowledge drops"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.table_command_write", "u_cdc.table_command_word", "u_cdc.table_command_sel", "u_cdc.table_command_data"]
to     = ["u_cdc.tbl_write", "u_cdc.tbl_word", "u_cdc.tbl_sel", "u_cdc.table_data"]
reason = "table command held on hclk while its request is up, taken on core_clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.commit_data"]
to     = ["u_cdc.cfg_shadow"]
reason = "configuration held on hclk while the commit request is up, copied on core_clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.table_data", "u_cdc.status_held", "u_cdc.events_held"]
to     = ["u_ahb_regs.table_data_q", "u_ahb_regs.status_q", "u_ahb_regs.irq_status_q", "u_ahb_regs.irq_q"]
reason = "read data, counters and events held on core_clk while the acknowledge is up, taken on hclk when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "the core reset pin, synchronized by two flops in u_reset_sync; test_mode is 0 in this mode"
