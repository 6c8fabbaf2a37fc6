# Sign-off of pdc, the parts that both speed grades share: macros, inserted scan ports, the
# extra benches, crossings, the supply taps, allowed unread inputs, and the
# hand-off views. Each grade's configuration (signoff/pdc.toml at 133 MHz, signoff/pdc160.toml at
# 160 MHz) includes this file with its limits and adds its design file, modes and power goal.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after placement"

# Coupling fault in the model of macro P6. The main bench may not reach inside the design, so
# this march has a bench of its own.
[[extra_bench]]
top = "pdc_mbist_fault_tb"
files = ["tb/pdc_mbist_fault_tb.sv"]
plusargs = ["+test=coupling"]

# Activity of the register-group clock gates. A gate enable held high changes only power, so
# this bench watches each gated clock through bound probes on the gate cells and macro models.
[[extra_bench]]
top = "pdc_gate_tb"
files = ["tb/pdc_gate_tb.sv"]
plusargs = ["+test=gates"]

# Runs of the BIST engine cut short by trst_n and by rst_n and started again, and trst_n swept
# across the exit of a run, where either outcome is allowed only within a few cycles of the end
[[extra_bench]]
top = "pdc_mbist_rerun_tb"
files = ["tb/pdc_mbist_rerun_tb.sv"]
plusargs = ["+test=abort_rerun"]

# A coupling fault in M5 that only the last read of the last march element sees, and the same run
# without it
[[extra_bench]]
top = "pdc_mbist_rerun_tb"
files = ["tb/pdc_mbist_rerun_tb.sv"]
plusargs = ["+test=last_address"]

# ENTER and KEEP written over and over while frames are analysed, between values that no axis
# passes (MAG 0xFFFF, RATIO 15), and between two ratios that every axis passes (2 and 1), so a
# torn threshold shows as a wrong conf bit in MAP_CODE
[[extra_bench]]
top = "pdc_update_tb"
files = ["tb/pdc_update_tb.sv"]
plusargs = ["+test=threshold_none"]

[[extra_bench]]
top = "pdc_update_tb"
files = ["tb/pdc_update_tb.sv"]
plusargs = ["+test=threshold_ratio"]

# One candidate a cycle with vec_ready high across a map swap and across the MAP_VALID clear of an
# aborted frame: latency at most 9 and cand_ready high
[[extra_bench]]
top = "pdc_update_tb"
files = ["tb/pdc_update_tb.sv"]
plusargs = ["+test=swap_latency"]

[[extra_bench]]
top = "pdc_update_tb"
files = ["tb/pdc_update_tb.sv"]
plusargs = ["+test=abort_latency"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset ports, each released through the reset_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_ahb_if/bus_alive", "u_ctrl_regs/core_in_reset", "u_jtag_tap/tap_alive"]
reason = "the reset state of each domain, a flag that its own reset clears, reaches the other end of its crossings through a sync_2ff"

# Bus crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if/req", "u_ctrl_regs/ack", "u_ctrl_regs/core_ready"]
reason = "request and acknowledge toggles and the core-ready flag of the register access handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_if/req_addr", "u_ahb_if/req_write", "u_ahb_if/req_wdata"]
reason = "write payload held from before req toggles until ack returns"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs/rdata"]
reason = "read data held from before ack toggles until the next request"

# Memory BIST crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap/bist_req", "u_mbist/ack", "u_mbist/ready"]
reason = "run request toggle, its acknowledge and the engine's ready flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist/running", "u_mbist/done", "u_mbist/status_fail"]
reason = "engine status, each bit through its own two flops; running and done change once a run and the fail flags are sticky, so a capture sees either value of a bit that moves"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap/bist_mask"]
reason = "macro mask held from Update-DR, before the run request toggles, until the next run"

# The chip's slot for pdc from release 1.4: at most 2.60 mm2, 15% below release 1.0's outline of
# 3.065 mm2, which the locked limits keep as the ceiling. Both grades read it from here.
[[goal]]
figure = "die_area_um2"
max = 2600000

# Supply taps of the IR analysis. The chip feeds each rail only at its six TopMetal2 taps, which
# land on the rail's TopMetal1 straps in a 3 x 2 array, and the finish step of the layout prints
# these points from the grid. Each configuration adds its own workload and window to this table.
[power]
sources.VDD = [["TopMetal1", 307.76, 363.82], ["TopMetal1", 912.56, 363.82], ["TopMetal1", 1517.36, 363.82],
               ["TopMetal1", 307.76, 1091.47], ["TopMetal1", 912.56, 1091.47], ["TopMetal1", 1517.36, 1091.47]]
sources.VSS = [["TopMetal1", 299.76, 363.82], ["TopMetal1", 904.56, 363.82], ["TopMetal1", 1509.36, 363.82],
               ["TopMetal1", 299.76, 1091.47], ["TopMetal1", 904.56, 1091.47], ["TopMetal1", 1509.36, 1091.47]]

# The block's share of the static-drop budget: 1.2% at 1.25 times the peak workload, 0.96% at the
# workload, and the chip's grid down to the taps takes the other 0.8% of the specification's 2%
[[goal]]
figure = "ir_drop_pct"
max = 0.96

# Inputs that no register needs
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes word accesses only, so the byte address bits select nothing; SEQ and NONSEQ transfers are served alike, so htrans[0] is not needed; and no register has bits above 19"

# The committed abstract and timing models equal those that make handoff writes from the final layout
[[rebuilt]]
committed = "views/pdc.lef"
built = "build/handoff/views/pdc.lef"

[[rebuilt]]
committed = "views/pdc_*.lib"
built = "build/handoff/views/pdc_*.lib"
