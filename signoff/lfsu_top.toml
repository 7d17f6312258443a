include = ["signoff/lfsu_top.limits.toml", "signoff/decks_$decks.toml"]
design = "designs/lfsu_top.json"
patience = 6

# the kit's extra DRC rules run once a release, in their own run: -D decks=extra
[vars]
decks = "main"

[files]
synth = "build/top/synth.v"
odb = "build/top/results/ihp-sg13g2/lfsu_top/base/6_final.odb"
gds = "build/top/results/ihp-sg13g2/lfsu_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "lfsu_part"
lef = "build/part/views/lfsu_part.lef"
gds = "build/part/results/ihp-sg13g2/lfsu_part/base/6_final.gds"
lib = { slow = "build/part/views/lfsu_part_slow.lib", typical = "build/part/views/lfsu_part_typ.lib", fast = "build/part/views/lfsu_part_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word accesses, so the byte address bits 1:0 are ignored (interface, APB port)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "lfsu_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the retiming flops at the scan ports are added after global placement, the RTL ties scan_out low, and the partitions read scan_in only in shift"


[[mode]]
name = "func"
sdc = ["flow/top/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/constraints/shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own synchronizer, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request level into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.busy", "u_rst_sync.sync"]
reason = "acknowledge and busy levels, and the clk-domain reset state, into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_wdata", "u_apb.request_write"]
to = ["u_regs.held_address", "u_regs.held_wdata", "u_regs.held_write"]
reason = "request fields held in pclk from the request until its acknowledge, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "response held in clk from the acknowledge until the next access ends, with no reset, so also through a clk-domain reset; taken in pclk on the synchronized acknowledge"
