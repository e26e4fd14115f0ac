# Atka-ENC release 1.1 sign-off configuration: ECO 1 (the half-carry limit)
# on release 1.0's routed database
#
# The design is release 1.0's RTL with the ECO's patch (eco/eco1/), copied to
# build/eco1/src by make eco1-src. The ECO stage (make eco1) writes the flow
# variant eco1 from the variant eco's final database, which release 1.0's
# configuration (signoff/atka_enc.toml) signs off.

include = "signoff/atka_enc.limits.toml"
design = "build/eco1/src/design.json"

# The AXI clock is divided from the core clock's source with aligned edges, and
# every path between the two is timed as a synchronous path in the SDC
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "eco1"

[files]
synth = "build/eco1/orfs/results/asap7/atka_enc/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/atka_enc/$variant/6_final.odb"
gds = "build/orfs/results/asap7/atka_enc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atka_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atka_enc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ECO's two new flip-flops join two of them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded"

# Every unit's clock gate stays closed while the unit is idle
[[extra_bench]]
top = "atka_enc_gate_tb"
files = ["build/eco1/src/tb/atka_enc_tb.sv", "build/eco1/src/tb/atka_enc_gate_tb.sv"]
plusargs = ["+test=single", "+test=decision"]

[power]
mode = "func"
workload = "test=workload"

# The ECO changes release 1.0's final database in place
[frozen]
start = "build/orfs/results/asap7/atka_enc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Twice the ECO's own estimate, written in runs/eco1-1.rst before its first run
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 382

[[goal]]
figure = "nets_rerouted"
max = 722

# Release 1.1's hand-off views, written by make handoff-eco1 from sign-off's
# own parasitics of the ECO's database
[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/1.1/atka_enc.lef"
built = "build/eco1/handoff/atka_enc.lef"
