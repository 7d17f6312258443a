include = ["signoff/lfsu_part.limits.toml", "signoff/decks_$decks.toml"]
design = "designs/lfsu_part.json"
patience = 4

# the kit's extra DRC rules run once a release, in their own run: -D decks=extra
[vars]
decks = "main"

[files]
synth = "build/part/results/ihp-sg13g2/lfsu_part/base/1_2_yosys.v"
odb = "build/part/results/ihp-sg13g2/lfsu_part/base/6_final.odb"
gds = "build/part/results/ihp-sg13g2/lfsu_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"


[[mode]]
name = "func"
sdc = ["flow/part/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/part/constraints/shift.sdc"]

# partition budgets: the top side takes 5 ns of each period at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion; release through the partition's reset synchronizer and the synchronous-reset synchronizer of the SRAM enables"
