# ============================================================================
# dholak_kvc.common.toml: macros, scan and structure of both grades
# ============================================================================

# The grades of a layout are signed off side by side, so every tool gets
# twice its own time-out. A netlist simulation's build was stopped at its
# time-out once with two runs and other builds on the machine.
patience = 2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/kvc_stuck_bit.sv", "models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/kvc_stuck_bit.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/kvc_stuck_bit.sv", "models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan and global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func", "bist"]
reason = "each port is sampled by a two-flop synchronizer in its own domain, whose output is the domain's synchronous reset"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
modes  = ["func", "bist"]
reason = "IEEE 1149.1 reset: it clears the TAP flops at once, with tap_tck stopped, and a falling-edge two-flop synchronizer releases it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.ack", "u_apb.alive", "u_apb.irq_line", "u_tap.bist_req", "u_bist.bist_ack"]
reason = "four-phase level handshakes and levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write"]
reason = "APB address and write data, held while the request is high and taken after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "read data and error, held while the acknowledge is high and taken after the acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.bist_pass", "u_bist.bist_fail_macro", "u_bist.bist_fail_addr"]
reason = "BIST status, not reset and changed only at a run's start and first failure while the acknowledge is low, so stable from the acknowledge's rise until the next start, a core reset included; captured by the TAP only after the acknowledge synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what   = "unread_input"
names  = [
          "sched_data[12]", "sched_data[13]", "sched_data[14]", "sched_data[15]", "sched_data[48]", "sched_data[49]", "sched_data[50]", "sched_data[51]",
          "sched_data[52]", "sched_data[53]", "sched_data[54]", "sched_data[55]", "sched_data[56]", "sched_data[57]", "sched_data[58]", "sched_data[59]",
          "sched_data[60]", "sched_data[61]", "sched_data[62]", "sched_data[63]", "sched_data[64]", "sched_data[65]", "sched_data[66]", "sched_data[67]",
          "sched_data[68]", "sched_data[69]", "sched_data[70]", "sched_data[71]", "sched_data[72]", "sched_data[73]", "sched_data[74]", "sched_data[75]",
          "sched_data[76]", "sched_data[77]", "sched_data[78]", "sched_data[79]", "sched_data[80]", "sched_data[81]", "sched_data[82]", "sched_data[83]",
          "sched_data[84]", "sched_data[85]", "sched_data[86]", "sched_data[87]", "sched_data[88]", "sched_data[89]", "sched_data[90]", "sched_data[91]",
          "sched_data[92]", "sched_data[93]", "sched_data[94]", "sched_data[95]", "sched_data[96]", "sched_data[97]", "sched_data[98]", "sched_data[99]",
          "sched_data[100]", "sched_data[101]", "sched_data[102]", "sched_data[103]", "sched_data[104]", "sched_data[105]", "sched_data[106]", "sched_data[107]",
          "sched_data[108]", "sched_data[109]", "sched_data[110]", "sched_data[111]", "sched_data[112]", "sched_data[113]", "sched_data[114]", "sched_data[115]",
          "sched_data[116]", "sched_data[117]", "sched_data[118]", "sched_data[119]", "sched_data[120]", "sched_data[121]", "sched_data[122]", "sched_data[123]"]
reason = "command bits that no opcode defines, reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["cpl_data[30]", "cpl_data[31]"]
reason = "reserved completion bits, ignored"

[[allow]]
what   = "constant_output"
names  = [
          "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]",
          "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]",
          "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]",
          "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]",
          "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:90 are zero by format"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
[power]
# The reorder run draws more power than the workload run (58.64 against
# 58.52 mW), so its activity sets the power and the IR drop.
workload = "test=reorder"

# Generated by scripts/bumps.py from the floorplan's DEF ('make bumps'): 16 bumps
# on a 50 um grid with 16 um pads, VDD and VSS alternating, points that tile
# each M9 strap of the bump's net along its pad.
sources.VDD = [["M9", 16.605, 3.505], ["M9", 16.605, 5.105], ["M9", 16.605, 6.705], ["M9", 16.605, 8.305], ["M9", 16.605, 9.905], ["M9", 16.605, 11.505], ["M9", 16.605, 13.105], ["M9", 16.605, 14.705], ["M9", 16.605, 16.305], ["M9", 116.605, 3.505], ["M9", 116.605, 5.105], ["M9", 116.605, 6.705], ["M9", 116.605, 8.305], ["M9", 116.605, 9.905], ["M9", 116.605, 11.505], ["M9", 116.605, 13.105], ["M9", 116.605, 14.705], ["M9", 116.605, 16.305], ["M9", 106.605, 3.505], ["M9", 106.605, 5.105], ["M9", 106.605, 6.705], ["M9", 106.605, 8.305], ["M9", 106.605, 9.905], ["M9", 106.605, 11.505], ["M9", 106.605, 13.105], ["M9", 106.605, 14.705], ["M9", 106.605, 16.305], ["M9", 66.605, 51.905], ["M9", 66.605, 53.505], ["M9", 66.605, 55.105], ["M9", 66.605, 56.705], ["M9", 66.605, 58.305], ["M9", 66.605, 59.905], ["M9", 66.605, 61.505], ["M9", 66.605, 63.105], ["M9", 66.605, 64.705], ["M9", 66.605, 66.305], ["M9", 56.605, 51.905], ["M9", 56.605, 53.505], ["M9", 56.605, 55.105], ["M9", 56.605, 56.705], ["M9", 56.605, 58.305], ["M9", 56.605, 59.905], ["M9", 56.605, 61.505], ["M9", 56.605, 63.105], ["M9", 56.605, 64.705], ["M9", 56.605, 66.305], ["M9", 156.605, 51.905], ["M9", 156.605, 53.505], ["M9", 156.605, 55.105], ["M9", 156.605, 56.705], ["M9", 156.605, 58.305], ["M9", 156.605, 59.905], ["M9", 156.605, 61.505], ["M9", 156.605, 63.105], ["M9", 156.605, 64.705], ["M9", 156.605, 66.305], ["M9", 16.605, 101.905], ["M9", 16.605, 103.505], ["M9", 16.605, 105.105], ["M9", 16.605, 106.705], ["M9", 16.605, 108.305], ["M9", 16.605, 109.905], ["M9", 16.605, 111.505], ["M9", 16.605, 113.105], ["M9", 16.605, 114.705], ["M9", 16.605, 116.305], ["M9", 116.605, 101.905], ["M9", 116.605, 103.505], ["M9", 116.605, 105.105], ["M9", 116.605, 106.705], ["M9", 116.605, 108.305], ["M9", 116.605, 109.905], ["M9", 116.605, 111.505], ["M9", 116.605, 113.105], ["M9", 116.605, 114.705], ["M9", 116.605, 116.305], ["M9", 106.605, 101.905], ["M9", 106.605, 103.505], ["M9", 106.605, 105.105], ["M9", 106.605, 106.705], ["M9", 106.605, 108.305], ["M9", 106.605, 109.905], ["M9", 106.605, 111.505], ["M9", 106.605, 113.105], ["M9", 106.605, 114.705], ["M9", 106.605, 116.305], ["M9", 66.605, 151.905], ["M9", 66.605, 153.505], ["M9", 66.605, 155.105], ["M9", 66.605, 156.705], ["M9", 66.605, 158.305], ["M9", 66.605, 159.905], ["M9", 66.605, 161.505], ["M9", 66.605, 163.105], ["M9", 66.605, 164.705], ["M9", 56.605, 151.905], ["M9", 56.605, 153.505], ["M9", 56.605, 155.105], ["M9", 56.605, 156.705], ["M9", 56.605, 158.305], ["M9", 56.605, 159.905], ["M9", 56.605, 161.505], ["M9", 56.605, 163.105], ["M9", 56.605, 164.705], ["M9", 156.605, 151.905], ["M9", 156.605, 153.505], ["M9", 156.605, 155.105], ["M9", 156.605, 156.705], ["M9", 156.605, 158.305], ["M9", 156.605, 159.905], ["M9", 156.605, 161.505], ["M9", 156.605, 163.105], ["M9", 156.605, 164.705]]
sources.VSS = [["M9", 61.605, 3.505], ["M9", 61.605, 5.105], ["M9", 61.605, 6.705], ["M9", 61.605, 8.305], ["M9", 61.605, 9.905], ["M9", 61.605, 11.505], ["M9", 61.605, 13.105], ["M9", 61.605, 14.705], ["M9", 61.605, 16.305], ["M9", 51.605, 3.505], ["M9", 51.605, 5.105], ["M9", 51.605, 6.705], ["M9", 51.605, 8.305], ["M9", 51.605, 9.905], ["M9", 51.605, 11.505], ["M9", 51.605, 13.105], ["M9", 51.605, 14.705], ["M9", 51.605, 16.305], ["M9", 161.605, 3.505], ["M9", 161.605, 5.105], ["M9", 161.605, 6.705], ["M9", 161.605, 8.305], ["M9", 161.605, 9.905], ["M9", 161.605, 11.505], ["M9", 161.605, 13.105], ["M9", 161.605, 14.705], ["M9", 161.605, 16.305], ["M9", 151.605, 3.505], ["M9", 151.605, 5.105], ["M9", 151.605, 6.705], ["M9", 151.605, 8.305], ["M9", 151.605, 9.905], ["M9", 151.605, 11.505], ["M9", 151.605, 13.105], ["M9", 151.605, 14.705], ["M9", 151.605, 16.305], ["M9", 11.605, 51.905], ["M9", 11.605, 53.505], ["M9", 11.605, 55.105], ["M9", 11.605, 56.705], ["M9", 11.605, 58.305], ["M9", 11.605, 59.905], ["M9", 11.605, 61.505], ["M9", 11.605, 63.105], ["M9", 11.605, 64.705], ["M9", 11.605, 66.305], ["M9", 111.605, 51.905], ["M9", 111.605, 53.505], ["M9", 111.605, 55.105], ["M9", 111.605, 56.705], ["M9", 111.605, 58.305], ["M9", 111.605, 59.905], ["M9", 111.605, 61.505], ["M9", 111.605, 63.105], ["M9", 111.605, 64.705], ["M9", 111.605, 66.305], ["M9", 101.605, 51.905], ["M9", 101.605, 53.505], ["M9", 101.605, 55.105], ["M9", 101.605, 56.705], ["M9", 101.605, 58.305], ["M9", 101.605, 59.905], ["M9", 101.605, 61.505], ["M9", 101.605, 63.105], ["M9", 101.605, 64.705], ["M9", 101.605, 66.305], ["M9", 61.605, 101.905], ["M9", 61.605, 103.505], ["M9", 61.605, 105.105], ["M9", 61.605, 106.705], ["M9", 61.605, 108.305], ["M9", 61.605, 109.905], ["M9", 61.605, 111.505], ["M9", 61.605, 113.105], ["M9", 61.605, 114.705], ["M9", 61.605, 116.305], ["M9", 51.605, 101.905], ["M9", 51.605, 103.505], ["M9", 51.605, 105.105], ["M9", 51.605, 106.705], ["M9", 51.605, 108.305], ["M9", 51.605, 109.905], ["M9", 51.605, 111.505], ["M9", 51.605, 113.105], ["M9", 51.605, 114.705], ["M9", 51.605, 116.305], ["M9", 161.605, 101.905], ["M9", 161.605, 103.505], ["M9", 161.605, 105.105], ["M9", 161.605, 106.705], ["M9", 161.605, 108.305], ["M9", 161.605, 109.905], ["M9", 161.605, 111.505], ["M9", 161.605, 113.105], ["M9", 161.605, 114.705], ["M9", 161.605, 116.305], ["M9", 151.605, 101.905], ["M9", 151.605, 103.505], ["M9", 151.605, 105.105], ["M9", 151.605, 106.705], ["M9", 151.605, 108.305], ["M9", 151.605, 109.905], ["M9", 151.605, 111.505], ["M9", 151.605, 113.105], ["M9", 151.605, 114.705], ["M9", 151.605, 116.305], ["M9", 11.605, 151.905], ["M9", 11.605, 153.505], ["M9", 11.605, 155.105], ["M9", 11.605, 156.705], ["M9", 11.605, 158.305], ["M9", 11.605, 159.905], ["M9", 11.605, 161.505], ["M9", 11.605, 163.105], ["M9", 11.605, 164.705], ["M9", 111.605, 151.905], ["M9", 111.605, 153.505], ["M9", 111.605, 155.105], ["M9", 111.605, 156.705], ["M9", 111.605, 158.305], ["M9", 111.605, 159.905], ["M9", 111.605, 161.505], ["M9", 111.605, 163.105], ["M9", 111.605, 164.705], ["M9", 101.605, 151.905], ["M9", 101.605, 153.505], ["M9", 101.605, 155.105], ["M9", 101.605, 156.705], ["M9", 101.605, 158.305], ["M9", 101.605, 159.905], ["M9", 101.605, 161.505], ["M9", 101.605, 163.105], ["M9", 101.605, 164.705]]
