include = "signoff/mlsd_top.limits.toml"
design = "designs/mlsd_top.json"
# the top reads sixteen routed tiles, so every tool gets three times its time-out
patience = 3

[vars]
stage = "final"
power_corner = "TT"

[files]
synth = "build/flow_top/synth.v"
odb = "build/flow_top/$stage.odb"
gds = "build/flow_top/final.gds"

# power at TT, and at SS with -D power_corner=SS
[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_top.shift.sdc"]

[[macro]]
name = "mlsd_tile"
lef = "build/flow_tile/views/mlsd_tile.lef"
gds = "build/flow_tile/final.gds"
lib = { slow = "build/flow_tile/views/mlsd_tile_ss.lib", typical = "build/flow_tile/views/mlsd_tile_tt.lib", fast = "build/flow_tile/views/mlsd_tile_ff.lib" }

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.09]

[[timing.port]]
name = ["smp_*", "ahb_*", "soft_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan flops replace plain ones in the floorplan stage and the chains are stitched by location after placement
# Each chain's head flop in the south band drives its tile's scan_in[0], where the RTL wires the top's scan_in
# port. The tile reads that pin only at a scan flop's SI, so the functional comparison holds it low. Without the
# hold the RTL comparison also names ahb_hrdata, whose cone in the netlist reads no tile pin and no chain head,
# and which the comparison with the synthesized netlist proves equal (runs/hrdata-trace-1.rst).
[[inserted]]
hold = { scan_en = 0, "mlsd_tile/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, which also rewires each tile's scan_in[0] to its chain's head flop; the RTL has the scan ports with outputs tied low"

# AHB-Lite inputs that the slave does not need: single transfers only, no protection, registers of at most 11 bits
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes single transfers (HTRANS[1] alone tells an access), ignores HBURST and HPROT, and no register is wider than 11 bits (Salakot-MLSD Interface, AHB-Lite slave)"

# read-data bits that no register and no bit of the ID value (0x4D4C0200) ever sets
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]",
  "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]",
  "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "unused read-data bits read 0 (Salakot-MLSD Interface, register map)"

# enable handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_enable_fabric.enable", "u_enable_fabric.req", "u_core_control.running", "u_enable_core.ack"]
reason = "enable and RUNNING are levels, and the request and acknowledge form a four-phase handshake in which each holds its level until the other side has answered; each passes a two-flop synchronizer into the other clock (Salakot-MLSD Specification, Clocks, resets and modes)"

# the core reset pin, asynchronous, synchronized before use; test mode bypasses the synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n may come from any domain and is synchronized to clk"

# configuration captured into the core clock by a gate that opens with gen_start
[[crossing]]
scheme = "qualified"
from = ["u_config_regs.tap", "u_config_regs.rel_shift", "u_config_regs.metric_shift", "u_config_regs.levels"]
to = ["u_table_gen.tap", "u_table_gen.rel_shift", "u_table_gen.metric_shift", "u_table_gen.levels"]
reason = "the configuration is held while CTRL.ENABLE is set, and the table generator captures it only at the start of a generation, which follows the synchronized enable"

# mutants of the AHB-Lite read rules and of the enable handshake, each planted in the RTL; the bench must fail
# on every one
[[fault]]
patch = "tests/cases/ahb_reads/accepted_doubleword_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_reads/accepted_misaligned_half.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_reads/accepted_narrow_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_reads/accepted_misaligned_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_reads/previous_release_id.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ahb_reads/shifted_lanes.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/busy/ack_not_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/busy/reset_clears_handshake.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/busy/ack_before_enable.patch"
fails = "bench"
