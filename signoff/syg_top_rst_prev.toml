# Troon-SYG top level after release 1.2's rst_prev ECO: sign-off configuration
# The ECO's final layout is judged against the patched RTL, with the partitions' released views and
# release 1.1's routed top as the frozen start. Everything below [files] but [frozen] and the goals
# equals signoff/syg_top.toml.
include = ["signoff/syg_top.limits.toml", "signoff/syg_top_rst_prev.faults.toml"]
design = "designs/syg_top_rst_prev.json"
patience = 4

# axi_clk is derived from the same source as clk, with rising edges on every other clk edge, and the
# two are timed as one synchronous pair.
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/syg_top_rst_prev/synth.v"
def = "build/syg_top_rst_prev/final.def"
gds = "build/syg_top_rst_prev/final.gds"

# Release 1.1's routed top as make rebuilds it, read as DEF, because sign-off reads an older database
# schema than the layout tool writes
[frozen]
start = "build/syg_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.counter[9][*]$_DFF_P_", "u_regs.event_q[7]$_DFF_P_", "u_synack.count_rst_prev$_DFF_P_", "u_synack.previous[*]$_DFF_P_", "u_synack.verdict_previous$_DFF_P_", "_41064_", "_41141_", "_41146_", "_41153_", "_41154_", "_41156_", "_41160_", "_41161_", "_41163_", "_41164_", "_41166_", "_41169_", "_41170_", "_41171_", "_41178_", "_41181_", "_41186_", "_41192_", "_41195_", "_41197_", "_41200_", "_41201_", "_41202_", "_41204_", "_41205_", "_41206_", "_41207_", "_41208_", "_41209_", "_41210_", "_41211_", "_41212_", "_41213_", "_41214_", "_41215_", "_41216_", "_41217_", "_41218_", "_41219_", "_41220_", "_41221_", "_41222_", "_41223_", "_41224_", "_41225_", "_41226_", "_41227_", "_41229_", "_41230_", "_41231_", "_41232_", "_41234_", "_41235_", "_41236_", "_41237_", "_41238_", "_41239_", "_41240_", "_41241_", "_41243_", "_41244_", "_41245_", "_41246_", "_41247_", "_41248_", "_41250_", "_41251_", "_41252_", "_41253_", "_41254_", "_41255_", "_41256_", "_41257_", "_41258_", "_41259_", "_41260_", "_41261_", "_41262_", "_41263_", "_41264_", "_41265_", "_41266_", "_41267_", "_41268_", "_41269_", "_41270_", "_41271_", "_41272_", "_41273_", "_41274_", "_41275_", "_41276_", "_41277_", "_41278_", "_41279_", "_41280_", "_41281_", "_41282_", "_41283_", "_41284_", "_41285_", "_41286_", "_41287_", "_41288_", "_41289_", "_41290_", "_41291_", "_41292_", "_41293_", "_41294_", "_41295_", "_41296_", "_41297_", "_41298_", "_41299_", "_41300_", "_41301_", "_41302_", "_41303_", "_41304_", "_41305_", "_41306_", "_41307_", "_41308_", "_41309_", "_41310_", "_41311_", "_41312_", "_41313_", "_41314_", "_41315_", "_41316_", "_41317_", "_41318_", "_41319_", "_41320_", "_41321_", "_41322_", "_41323_", "_41324_", "_41325_", "_41326_", "_41327_", "_41328_", "_41329_", "_41330_", "_41331_", "_41332_", "_41333_", "_41334_", "_41335_", "_41336_", "_41337_", "_41338_", "_41339_", "_41340_", "_41341_", "_41342_", "_41343_", "_41344_", "_41345_", "_41346_", "_41347_", "_41348_", "_41349_", "_41350_", "_41351_", "_41352_", "_41353_", "_41354_", "_41355_", "_41356_", "_41357_", "_41358_", "_41359_", "_41360_", "_41361_", "_41362_", "_41363_", "_41364_", "_41365_", "_41366_", "_41367_", "_41368_", "_41369_", "_41370_", "_41371_", "_41372_", "_41373_", "_41374_", "_41375_", "_41376_", "_41377_", "_41378_", "_41379_", "_41380_", "_41381_", "_41382_", "_41383_", "_41384_", "_41385_", "_41386_", "_41387_", "_41388_", "_41389_", "_41390_", "_41391_", "_41392_", "_41393_", "_41394_", "_41395_", "_41396_", "_41397_", "_41398_", "_41399_", "_41400_", "_41401_", "_41402_", "_41403_", "_41404_", "_41405_", "_41406_", "_41407_", "_41408_", "_41409_", "_41410_", "_41411_", "_41412_", "_41413_", "_41414_", "_41415_", "_41416_", "_41417_", "_41418_", "_41419_", "_41420_", "_42391_", "_42413_", "load_slew9945", "load_slew9953", "load_slew9954", "load_slew9955", "rebuffer1032", "rebuffer1054", "rebuffer1131", "rebuffer1140", "rebuffer1196", "rebuffer1197", "rebuffer1200", "rebuffer1202", "rebuffer1204", "rebuffer1205", "rebuffer1207", "rebuffer1898", "rebuffer2466", "rebuffer2473", "rebuffer2614", "rebuffer2615", "rebuffer2616", "rebuffer2646", "rebuffer2647", "rebuffer2648", "rebuffer2782", "rebuffer2783", "rebuffer2784", "rebuffer2786", "rebuffer2787", "rebuffer2788", "rebuffer2954", "rebuffer2961", "rebuffer3381", "rebuffer3447", "rebuffer3458", "rebuffer3484", "rebuffer3485"]
reason = "the ECO removes the gates of the changed registers' old fan-in cones and adds the new scan flops and their clock leaf buffers"

# ECO goals, from the estimate derived before the first layout run (runs/eco_rst_prev.rst, "Estimate"),
# each with a tenth more for what the estimate cannot see
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1630

# Modes, mission mode first
[[mode]]
name = "func"
sdc = ["constraints/syg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syg_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/syg_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/syg_top_mbist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The register file's view is the kit's with its supply bars trimmed to the obstruction (flow/flow.mk).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "syg_bank"
lef = "build/syg_bank/abstract/syg_bank.lef"
gds = "build/syg_bank/final.gds"
lib = { slow = "build/syg_bank/abstract/syg_bank_ss.lib", typical = "build/syg_bank/abstract/syg_bank_tt.lib", fast = "build/syg_bank/abstract/syg_bank_ff.lib" }
report = "build/signoff-runs/syg_bank/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the chain segments where a chain enters or leaves a partition or changes clock tree"

# Port budgets in the modes that the specification leaves open
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["tdi", "tms"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tdo"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]
load_ff = 5.0

[[timing.port]]
name = ["clk", "axi_clk", "tck", "rst_n", "axi_rst_n", "trst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read of the register map answers OKAY, as the interface states; only writes can be refused"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored, as the interface states"

# Crossings, mission and memory test modes
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist_seq.mbist_busy", "u_mbist_seq.mbist_done"]
modes = ["func", "mbist", "capture"]
reason = "the self-test start is a pulse one tck period long, and busy and done are levels; each passes two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq.mbist_fail"]
modes = ["func", "mbist", "capture"]
reason = "the fail bits are held from the end of a test and are taken into the TAP only while the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin reaches only the two asynchronous-reset flops of its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously from trst_n with no release synchronizer, so that the TAP follows TMS from the first edge; TMS is held high while trst_n rises (integration notes)"

# Crossings, capture mode
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture"]
reason = "in test mode the synchronizers are bypassed, and the tester drives each reset as data on the core clock"

# Bumps: one 50 um array for both rails, nine columns at x = 31.66 + 50k um and five rows at
# y = 10 + 50j um, VDD where k + j is even (doc/integration.rst, "Bumps"). Each octagonal 16 um pad
# feeds every M9 strap of its rail wholly under it at every micrometre. The points are generated by
# flow/bump_sources.py from the top's M9 straps as the power stage draws them (5_power.def; the straps
# do not move after that stage).
[power]
sources.VDD = [["M9", 33.980, 5.000], ["M9", 33.980, 6.000], ["M9", 33.980, 7.000], ["M9", 33.980, 8.000], ["M9", 33.980, 9.000], ["M9", 33.980, 10.000], ["M9", 33.980, 11.000], ["M9", 33.980, 12.000], ["M9", 33.980, 13.000], ["M9", 33.980, 14.000], ["M9", 33.980, 15.000], ["M9", 33.980, 16.000], ["M9", 33.980, 17.000], ["M9", 33.980, 18.000], ["M9", 28.180, 5.000], ["M9", 28.180, 6.000], ["M9", 28.180, 7.000], ["M9", 28.180, 8.000], ["M9", 28.180, 9.000], ["M9", 28.180, 10.000], ["M9", 28.180, 11.000], ["M9", 28.180, 12.000], ["M9", 28.180, 13.000], ["M9", 28.180, 14.000], ["M9", 28.180, 15.000], ["M9", 28.180, 16.000], ["M9", 33.980, 102.000], ["M9", 33.980, 103.000], ["M9", 33.980, 104.000], ["M9", 33.980, 105.000], ["M9", 33.980, 106.000], ["M9", 33.980, 107.000], ["M9", 33.980, 108.000], ["M9", 33.980, 109.000], ["M9", 33.980, 110.000], ["M9", 33.980, 111.000], ["M9", 33.980, 112.000], ["M9", 33.980, 113.000], ["M9", 33.980, 114.000], ["M9", 33.980, 115.000], ["M9", 33.980, 116.000], ["M9", 33.980, 117.000], ["M9", 33.980, 118.000], ["M9", 28.180, 104.000], ["M9", 28.180, 105.000], ["M9", 28.180, 106.000], ["M9", 28.180, 107.000], ["M9", 28.180, 108.000], ["M9", 28.180, 109.000], ["M9", 28.180, 110.000], ["M9", 28.180, 111.000], ["M9", 28.180, 112.000], ["M9", 28.180, 113.000], ["M9", 28.180, 114.000], ["M9", 28.180, 115.000], ["M9", 28.180, 116.000], ["M9", 33.980, 202.000], ["M9", 33.980, 203.000], ["M9", 33.980, 204.000], ["M9", 33.980, 205.000], ["M9", 33.980, 206.000], ["M9", 33.980, 207.000], ["M9", 33.980, 208.000], ["M9", 33.980, 209.000], ["M9", 33.980, 210.000], ["M9", 33.980, 211.000], ["M9", 33.980, 212.000], ["M9", 33.980, 213.000], ["M9", 33.980, 214.000], ["M9", 33.980, 215.000], ["M9", 33.980, 216.000], ["M9", 33.980, 217.000], ["M9", 33.980, 218.000], ["M9", 28.180, 204.000], ["M9", 28.180, 205.000], ["M9", 28.180, 206.000], ["M9", 28.180, 207.000], ["M9", 28.180, 208.000], ["M9", 28.180, 209.000], ["M9", 28.180, 210.000], ["M9", 28.180, 211.000], ["M9", 28.180, 212.000], ["M9", 28.180, 213.000], ["M9", 28.180, 214.000], ["M9", 28.180, 215.000], ["M9", 28.180, 216.000], ["M9", 86.180, 55.000], ["M9", 86.180, 56.000], ["M9", 86.180, 57.000], ["M9", 86.180, 58.000], ["M9", 86.180, 59.000], ["M9", 86.180, 60.000], ["M9", 86.180, 61.000], ["M9", 86.180, 62.000], ["M9", 86.180, 63.000], ["M9", 86.180, 64.000], ["M9", 86.180, 65.000], ["M9", 80.380, 52.000], ["M9", 80.380, 53.000], ["M9", 80.380, 54.000], ["M9", 80.380, 55.000], ["M9", 80.380, 56.000], ["M9", 80.380, 57.000], ["M9", 80.380, 58.000], ["M9", 80.380, 59.000], ["M9", 80.380, 60.000], ["M9", 80.380, 61.000], ["M9", 80.380, 62.000], ["M9", 80.380, 63.000], ["M9", 80.380, 64.000], ["M9", 80.380, 65.000], ["M9", 80.380, 66.000], ["M9", 80.380, 67.000], ["M9", 80.380, 68.000], ["M9", 86.180, 155.000], ["M9", 86.180, 156.000], ["M9", 86.180, 157.000], ["M9", 86.180, 158.000], ["M9", 86.180, 159.000], ["M9", 86.180, 160.000], ["M9", 86.180, 161.000], ["M9", 86.180, 162.000], ["M9", 86.180, 163.000], ["M9", 86.180, 164.000], ["M9", 86.180, 165.000], ["M9", 80.380, 152.000], ["M9", 80.380, 153.000], ["M9", 80.380, 154.000], ["M9", 80.380, 155.000], ["M9", 80.380, 156.000], ["M9", 80.380, 157.000], ["M9", 80.380, 158.000], ["M9", 80.380, 159.000], ["M9", 80.380, 160.000], ["M9", 80.380, 161.000], ["M9", 80.380, 162.000], ["M9", 80.380, 163.000], ["M9", 80.380, 164.000], ["M9", 80.380, 165.000], ["M9", 80.380, 166.000], ["M9", 80.380, 167.000], ["M9", 80.380, 168.000], ["M9", 138.380, 7.000], ["M9", 138.380, 8.000], ["M9", 138.380, 9.000], ["M9", 138.380, 10.000], ["M9", 138.380, 11.000], ["M9", 138.380, 12.000], ["M9", 138.380, 13.000], ["M9", 132.580, 5.000], ["M9", 132.580, 6.000], ["M9", 132.580, 7.000], ["M9", 132.580, 8.000], ["M9", 132.580, 9.000], ["M9", 132.580, 10.000], ["M9", 132.580, 11.000], ["M9", 132.580, 12.000], ["M9", 132.580, 13.000], ["M9", 132.580, 14.000], ["M9", 132.580, 15.000], ["M9", 132.580, 16.000], ["M9", 132.580, 17.000], ["M9", 132.580, 18.000], ["M9", 126.780, 5.000], ["M9", 126.780, 6.000], ["M9", 126.780, 7.000], ["M9", 126.780, 8.000], ["M9", 126.780, 9.000], ["M9", 126.780, 10.000], ["M9", 126.780, 11.000], ["M9", 126.780, 12.000], ["M9", 126.780, 13.000], ["M9", 126.780, 14.000], ["M9", 126.780, 15.000], ["M9", 138.380, 107.000], ["M9", 138.380, 108.000], ["M9", 138.380, 109.000], ["M9", 138.380, 110.000], ["M9", 138.380, 111.000], ["M9", 138.380, 112.000], ["M9", 138.380, 113.000], ["M9", 132.580, 102.000], ["M9", 132.580, 103.000], ["M9", 132.580, 104.000], ["M9", 132.580, 105.000], ["M9", 132.580, 106.000], ["M9", 132.580, 107.000], ["M9", 132.580, 108.000], ["M9", 132.580, 109.000], ["M9", 132.580, 110.000], ["M9", 132.580, 111.000], ["M9", 132.580, 112.000], ["M9", 132.580, 113.000], ["M9", 132.580, 114.000], ["M9", 132.580, 115.000], ["M9", 132.580, 116.000], ["M9", 132.580, 117.000], ["M9", 132.580, 118.000], ["M9", 126.780, 105.000], ["M9", 126.780, 106.000], ["M9", 126.780, 107.000], ["M9", 126.780, 108.000], ["M9", 126.780, 109.000], ["M9", 126.780, 110.000], ["M9", 126.780, 111.000], ["M9", 126.780, 112.000], ["M9", 126.780, 113.000], ["M9", 126.780, 114.000], ["M9", 126.780, 115.000], ["M9", 138.380, 207.000], ["M9", 138.380, 208.000], ["M9", 138.380, 209.000], ["M9", 138.380, 210.000], ["M9", 138.380, 211.000], ["M9", 138.380, 212.000], ["M9", 138.380, 213.000], ["M9", 132.580, 202.000], ["M9", 132.580, 203.000], ["M9", 132.580, 204.000], ["M9", 132.580, 205.000], ["M9", 132.580, 206.000], ["M9", 132.580, 207.000], ["M9", 132.580, 208.000], ["M9", 132.580, 209.000], ["M9", 132.580, 210.000], ["M9", 132.580, 211.000], ["M9", 132.580, 212.000], ["M9", 132.580, 213.000], ["M9", 132.580, 214.000], ["M9", 132.580, 215.000], ["M9", 132.580, 216.000], ["M9", 132.580, 217.000], ["M9", 132.580, 218.000], ["M9", 126.780, 205.000], ["M9", 126.780, 206.000], ["M9", 126.780, 207.000], ["M9", 126.780, 208.000], ["M9", 126.780, 209.000], ["M9", 126.780, 210.000], ["M9", 126.780, 211.000], ["M9", 126.780, 212.000], ["M9", 126.780, 213.000], ["M9", 126.780, 214.000], ["M9", 126.780, 215.000], ["M9", 184.780, 53.000], ["M9", 184.780, 54.000], ["M9", 184.780, 55.000], ["M9", 184.780, 56.000], ["M9", 184.780, 57.000], ["M9", 184.780, 58.000], ["M9", 184.780, 59.000], ["M9", 184.780, 60.000], ["M9", 184.780, 61.000], ["M9", 184.780, 62.000], ["M9", 184.780, 63.000], ["M9", 184.780, 64.000], ["M9", 184.780, 65.000], ["M9", 184.780, 66.000], ["M9", 184.780, 67.000], ["M9", 178.980, 53.000], ["M9", 178.980, 54.000], ["M9", 178.980, 55.000], ["M9", 178.980, 56.000], ["M9", 178.980, 57.000], ["M9", 178.980, 58.000], ["M9", 178.980, 59.000], ["M9", 178.980, 60.000], ["M9", 178.980, 61.000], ["M9", 178.980, 62.000], ["M9", 178.980, 63.000], ["M9", 178.980, 64.000], ["M9", 178.980, 65.000], ["M9", 178.980, 66.000], ["M9", 178.980, 67.000], ["M9", 184.780, 153.000], ["M9", 184.780, 154.000], ["M9", 184.780, 155.000], ["M9", 184.780, 156.000], ["M9", 184.780, 157.000], ["M9", 184.780, 158.000], ["M9", 184.780, 159.000], ["M9", 184.780, 160.000], ["M9", 184.780, 161.000], ["M9", 184.780, 162.000], ["M9", 184.780, 163.000], ["M9", 184.780, 164.000], ["M9", 184.780, 165.000], ["M9", 184.780, 166.000], ["M9", 184.780, 167.000], ["M9", 178.980, 153.000], ["M9", 178.980, 154.000], ["M9", 178.980, 155.000], ["M9", 178.980, 156.000], ["M9", 178.980, 157.000], ["M9", 178.980, 158.000], ["M9", 178.980, 159.000], ["M9", 178.980, 160.000], ["M9", 178.980, 161.000], ["M9", 178.980, 162.000], ["M9", 178.980, 163.000], ["M9", 178.980, 164.000], ["M9", 178.980, 165.000], ["M9", 178.980, 166.000], ["M9", 178.980, 167.000], ["M9", 236.980, 5.000], ["M9", 236.980, 6.000], ["M9", 236.980, 7.000], ["M9", 236.980, 8.000], ["M9", 236.980, 9.000], ["M9", 236.980, 10.000], ["M9", 236.980, 11.000], ["M9", 236.980, 12.000], ["M9", 236.980, 13.000], ["M9", 236.980, 14.000], ["M9", 236.980, 15.000], ["M9", 231.180, 5.000], ["M9", 231.180, 6.000], ["M9", 231.180, 7.000], ["M9", 231.180, 8.000], ["M9", 231.180, 9.000], ["M9", 231.180, 10.000], ["M9", 231.180, 11.000], ["M9", 231.180, 12.000], ["M9", 231.180, 13.000], ["M9", 231.180, 14.000], ["M9", 231.180, 15.000], ["M9", 231.180, 16.000], ["M9", 231.180, 17.000], ["M9", 231.180, 18.000], ["M9", 225.380, 6.000], ["M9", 225.380, 7.000], ["M9", 225.380, 8.000], ["M9", 225.380, 9.000], ["M9", 225.380, 10.000], ["M9", 225.380, 11.000], ["M9", 225.380, 12.000], ["M9", 225.380, 13.000], ["M9", 225.380, 14.000], ["M9", 236.980, 105.000], ["M9", 236.980, 106.000], ["M9", 236.980, 107.000], ["M9", 236.980, 108.000], ["M9", 236.980, 109.000], ["M9", 236.980, 110.000], ["M9", 236.980, 111.000], ["M9", 236.980, 112.000], ["M9", 236.980, 113.000], ["M9", 236.980, 114.000], ["M9", 236.980, 115.000], ["M9", 231.180, 102.000], ["M9", 231.180, 103.000], ["M9", 231.180, 104.000], ["M9", 231.180, 105.000], ["M9", 231.180, 106.000], ["M9", 231.180, 107.000], ["M9", 231.180, 108.000], ["M9", 231.180, 109.000], ["M9", 231.180, 110.000], ["M9", 231.180, 111.000], ["M9", 231.180, 112.000], ["M9", 231.180, 113.000], ["M9", 231.180, 114.000], ["M9", 231.180, 115.000], ["M9", 231.180, 116.000], ["M9", 231.180, 117.000], ["M9", 231.180, 118.000], ["M9", 225.380, 106.000], ["M9", 225.380, 107.000], ["M9", 225.380, 108.000], ["M9", 225.380, 109.000], ["M9", 225.380, 110.000], ["M9", 225.380, 111.000], ["M9", 225.380, 112.000], ["M9", 225.380, 113.000], ["M9", 225.380, 114.000], ["M9", 236.980, 205.000], ["M9", 236.980, 206.000], ["M9", 236.980, 207.000], ["M9", 236.980, 208.000], ["M9", 236.980, 209.000], ["M9", 236.980, 210.000], ["M9", 236.980, 211.000], ["M9", 236.980, 212.000], ["M9", 236.980, 213.000], ["M9", 236.980, 214.000], ["M9", 236.980, 215.000], ["M9", 231.180, 202.000], ["M9", 231.180, 203.000], ["M9", 231.180, 204.000], ["M9", 231.180, 205.000], ["M9", 231.180, 206.000], ["M9", 231.180, 207.000], ["M9", 231.180, 208.000], ["M9", 231.180, 209.000], ["M9", 231.180, 210.000], ["M9", 231.180, 211.000], ["M9", 231.180, 212.000], ["M9", 231.180, 213.000], ["M9", 231.180, 214.000], ["M9", 231.180, 215.000], ["M9", 231.180, 216.000], ["M9", 231.180, 217.000], ["M9", 231.180, 218.000], ["M9", 225.380, 206.000], ["M9", 225.380, 207.000], ["M9", 225.380, 208.000], ["M9", 225.380, 209.000], ["M9", 225.380, 210.000], ["M9", 225.380, 211.000], ["M9", 225.380, 212.000], ["M9", 225.380, 213.000], ["M9", 225.380, 214.000], ["M9", 283.380, 52.000], ["M9", 283.380, 53.000], ["M9", 283.380, 54.000], ["M9", 283.380, 55.000], ["M9", 283.380, 56.000], ["M9", 283.380, 57.000], ["M9", 283.380, 58.000], ["M9", 283.380, 59.000], ["M9", 283.380, 60.000], ["M9", 283.380, 61.000], ["M9", 283.380, 62.000], ["M9", 283.380, 63.000], ["M9", 283.380, 64.000], ["M9", 283.380, 65.000], ["M9", 283.380, 66.000], ["M9", 283.380, 67.000], ["M9", 283.380, 68.000], ["M9", 277.580, 54.000], ["M9", 277.580, 55.000], ["M9", 277.580, 56.000], ["M9", 277.580, 57.000], ["M9", 277.580, 58.000], ["M9", 277.580, 59.000], ["M9", 277.580, 60.000], ["M9", 277.580, 61.000], ["M9", 277.580, 62.000], ["M9", 277.580, 63.000], ["M9", 277.580, 64.000], ["M9", 277.580, 65.000], ["M9", 277.580, 66.000], ["M9", 283.380, 152.000], ["M9", 283.380, 153.000], ["M9", 283.380, 154.000], ["M9", 283.380, 155.000], ["M9", 283.380, 156.000], ["M9", 283.380, 157.000], ["M9", 283.380, 158.000], ["M9", 283.380, 159.000], ["M9", 283.380, 160.000], ["M9", 283.380, 161.000], ["M9", 283.380, 162.000], ["M9", 283.380, 163.000], ["M9", 283.380, 164.000], ["M9", 283.380, 165.000], ["M9", 283.380, 166.000], ["M9", 283.380, 167.000], ["M9", 283.380, 168.000], ["M9", 277.580, 154.000], ["M9", 277.580, 155.000], ["M9", 277.580, 156.000], ["M9", 277.580, 157.000], ["M9", 277.580, 158.000], ["M9", 277.580, 159.000], ["M9", 277.580, 160.000], ["M9", 277.580, 161.000], ["M9", 277.580, 162.000], ["M9", 277.580, 163.000], ["M9", 277.580, 164.000], ["M9", 277.580, 165.000], ["M9", 277.580, 166.000], ["M9", 335.580, 5.000], ["M9", 335.580, 6.000], ["M9", 335.580, 7.000], ["M9", 335.580, 8.000], ["M9", 335.580, 9.000], ["M9", 335.580, 10.000], ["M9", 335.580, 11.000], ["M9", 335.580, 12.000], ["M9", 335.580, 13.000], ["M9", 335.580, 14.000], ["M9", 335.580, 15.000], ["M9", 335.580, 16.000], ["M9", 329.780, 5.000], ["M9", 329.780, 6.000], ["M9", 329.780, 7.000], ["M9", 329.780, 8.000], ["M9", 329.780, 9.000], ["M9", 329.780, 10.000], ["M9", 329.780, 11.000], ["M9", 329.780, 12.000], ["M9", 329.780, 13.000], ["M9", 329.780, 14.000], ["M9", 329.780, 15.000], ["M9", 329.780, 16.000], ["M9", 329.780, 17.000], ["M9", 329.780, 18.000], ["M9", 335.580, 104.000], ["M9", 335.580, 105.000], ["M9", 335.580, 106.000], ["M9", 335.580, 107.000], ["M9", 335.580, 108.000], ["M9", 335.580, 109.000], ["M9", 335.580, 110.000], ["M9", 335.580, 111.000], ["M9", 335.580, 112.000], ["M9", 335.580, 113.000], ["M9", 335.580, 114.000], ["M9", 335.580, 115.000], ["M9", 335.580, 116.000], ["M9", 329.780, 102.000], ["M9", 329.780, 103.000], ["M9", 329.780, 104.000], ["M9", 329.780, 105.000], ["M9", 329.780, 106.000], ["M9", 329.780, 107.000], ["M9", 329.780, 108.000], ["M9", 329.780, 109.000], ["M9", 329.780, 110.000], ["M9", 329.780, 111.000], ["M9", 329.780, 112.000], ["M9", 329.780, 113.000], ["M9", 329.780, 114.000], ["M9", 329.780, 115.000], ["M9", 329.780, 116.000], ["M9", 329.780, 117.000], ["M9", 329.780, 118.000], ["M9", 335.580, 204.000], ["M9", 335.580, 205.000], ["M9", 335.580, 206.000], ["M9", 335.580, 207.000], ["M9", 335.580, 208.000], ["M9", 335.580, 209.000], ["M9", 335.580, 210.000], ["M9", 335.580, 211.000], ["M9", 335.580, 212.000], ["M9", 335.580, 213.000], ["M9", 335.580, 214.000], ["M9", 335.580, 215.000], ["M9", 335.580, 216.000], ["M9", 329.780, 202.000], ["M9", 329.780, 203.000], ["M9", 329.780, 204.000], ["M9", 329.780, 205.000], ["M9", 329.780, 206.000], ["M9", 329.780, 207.000], ["M9", 329.780, 208.000], ["M9", 329.780, 209.000], ["M9", 329.780, 210.000], ["M9", 329.780, 211.000], ["M9", 329.780, 212.000], ["M9", 329.780, 213.000], ["M9", 329.780, 214.000], ["M9", 329.780, 215.000], ["M9", 329.780, 216.000], ["M9", 329.780, 217.000], ["M9", 329.780, 218.000], ["M9", 387.780, 56.000], ["M9", 387.780, 57.000], ["M9", 387.780, 58.000], ["M9", 387.780, 59.000], ["M9", 387.780, 60.000], ["M9", 387.780, 61.000], ["M9", 387.780, 62.000], ["M9", 387.780, 63.000], ["M9", 387.780, 64.000], ["M9", 381.980, 52.000], ["M9", 381.980, 53.000], ["M9", 381.980, 54.000], ["M9", 381.980, 55.000], ["M9", 381.980, 56.000], ["M9", 381.980, 57.000], ["M9", 381.980, 58.000], ["M9", 381.980, 59.000], ["M9", 381.980, 60.000], ["M9", 381.980, 61.000], ["M9", 381.980, 62.000], ["M9", 381.980, 63.000], ["M9", 381.980, 64.000], ["M9", 381.980, 65.000], ["M9", 381.980, 66.000], ["M9", 381.980, 67.000], ["M9", 381.980, 68.000], ["M9", 376.180, 56.000], ["M9", 376.180, 57.000], ["M9", 376.180, 58.000], ["M9", 376.180, 59.000], ["M9", 376.180, 60.000], ["M9", 376.180, 61.000], ["M9", 376.180, 62.000], ["M9", 376.180, 63.000], ["M9", 376.180, 64.000], ["M9", 387.780, 156.000], ["M9", 387.780, 157.000], ["M9", 387.780, 158.000], ["M9", 387.780, 159.000], ["M9", 387.780, 160.000], ["M9", 387.780, 161.000], ["M9", 387.780, 162.000], ["M9", 387.780, 163.000], ["M9", 387.780, 164.000], ["M9", 381.980, 152.000], ["M9", 381.980, 153.000], ["M9", 381.980, 154.000], ["M9", 381.980, 155.000], ["M9", 381.980, 156.000], ["M9", 381.980, 157.000], ["M9", 381.980, 158.000], ["M9", 381.980, 159.000], ["M9", 381.980, 160.000], ["M9", 381.980, 161.000], ["M9", 381.980, 162.000], ["M9", 381.980, 163.000], ["M9", 381.980, 164.000], ["M9", 381.980, 165.000], ["M9", 381.980, 166.000], ["M9", 381.980, 167.000], ["M9", 381.980, 168.000], ["M9", 376.180, 156.000], ["M9", 376.180, 157.000], ["M9", 376.180, 158.000], ["M9", 376.180, 159.000], ["M9", 376.180, 160.000], ["M9", 376.180, 161.000], ["M9", 376.180, 162.000], ["M9", 376.180, 163.000], ["M9", 376.180, 164.000], ["M9", 434.180, 5.000], ["M9", 434.180, 6.000], ["M9", 434.180, 7.000], ["M9", 434.180, 8.000], ["M9", 434.180, 9.000], ["M9", 434.180, 10.000], ["M9", 434.180, 11.000], ["M9", 434.180, 12.000], ["M9", 434.180, 13.000], ["M9", 434.180, 14.000], ["M9", 434.180, 15.000], ["M9", 434.180, 16.000], ["M9", 434.180, 17.000], ["M9", 428.380, 5.000], ["M9", 428.380, 6.000], ["M9", 428.380, 7.000], ["M9", 428.380, 8.000], ["M9", 428.380, 9.000], ["M9", 428.380, 10.000], ["M9", 428.380, 11.000], ["M9", 428.380, 12.000], ["M9", 428.380, 13.000], ["M9", 428.380, 14.000], ["M9", 428.380, 15.000], ["M9", 428.380, 16.000], ["M9", 428.380, 17.000], ["M9", 434.180, 103.000], ["M9", 434.180, 104.000], ["M9", 434.180, 105.000], ["M9", 434.180, 106.000], ["M9", 434.180, 107.000], ["M9", 434.180, 108.000], ["M9", 434.180, 109.000], ["M9", 434.180, 110.000], ["M9", 434.180, 111.000], ["M9", 434.180, 112.000], ["M9", 434.180, 113.000], ["M9", 434.180, 114.000], ["M9", 434.180, 115.000], ["M9", 434.180, 116.000], ["M9", 434.180, 117.000], ["M9", 428.380, 103.000], ["M9", 428.380, 104.000], ["M9", 428.380, 105.000], ["M9", 428.380, 106.000], ["M9", 428.380, 107.000], ["M9", 428.380, 108.000], ["M9", 428.380, 109.000], ["M9", 428.380, 110.000], ["M9", 428.380, 111.000], ["M9", 428.380, 112.000], ["M9", 428.380, 113.000], ["M9", 428.380, 114.000], ["M9", 428.380, 115.000], ["M9", 428.380, 116.000], ["M9", 428.380, 117.000], ["M9", 434.180, 203.000], ["M9", 434.180, 204.000], ["M9", 434.180, 205.000], ["M9", 434.180, 206.000], ["M9", 434.180, 207.000], ["M9", 434.180, 208.000], ["M9", 434.180, 209.000], ["M9", 434.180, 210.000], ["M9", 434.180, 211.000], ["M9", 434.180, 212.000], ["M9", 434.180, 213.000], ["M9", 434.180, 214.000], ["M9", 434.180, 215.000], ["M9", 434.180, 216.000], ["M9", 434.180, 217.000], ["M9", 428.380, 203.000], ["M9", 428.380, 204.000], ["M9", 428.380, 205.000], ["M9", 428.380, 206.000], ["M9", 428.380, 207.000], ["M9", 428.380, 208.000], ["M9", 428.380, 209.000], ["M9", 428.380, 210.000], ["M9", 428.380, 211.000], ["M9", 428.380, 212.000], ["M9", 428.380, 213.000], ["M9", 428.380, 214.000], ["M9", 428.380, 215.000], ["M9", 428.380, 216.000], ["M9", 428.380, 217.000]]
sources.VSS = [["M9", 36.880, 55.000], ["M9", 36.880, 56.000], ["M9", 36.880, 57.000], ["M9", 36.880, 58.000], ["M9", 36.880, 59.000], ["M9", 36.880, 60.000], ["M9", 36.880, 61.000], ["M9", 36.880, 62.000], ["M9", 36.880, 63.000], ["M9", 36.880, 64.000], ["M9", 36.880, 65.000], ["M9", 31.080, 52.000], ["M9", 31.080, 53.000], ["M9", 31.080, 54.000], ["M9", 31.080, 55.000], ["M9", 31.080, 56.000], ["M9", 31.080, 57.000], ["M9", 31.080, 58.000], ["M9", 31.080, 59.000], ["M9", 31.080, 60.000], ["M9", 31.080, 61.000], ["M9", 31.080, 62.000], ["M9", 31.080, 63.000], ["M9", 31.080, 64.000], ["M9", 31.080, 65.000], ["M9", 31.080, 66.000], ["M9", 31.080, 67.000], ["M9", 31.080, 68.000], ["M9", 25.280, 57.000], ["M9", 25.280, 58.000], ["M9", 25.280, 59.000], ["M9", 25.280, 60.000], ["M9", 25.280, 61.000], ["M9", 25.280, 62.000], ["M9", 25.280, 63.000], ["M9", 36.880, 155.000], ["M9", 36.880, 156.000], ["M9", 36.880, 157.000], ["M9", 36.880, 158.000], ["M9", 36.880, 159.000], ["M9", 36.880, 160.000], ["M9", 36.880, 161.000], ["M9", 36.880, 162.000], ["M9", 36.880, 163.000], ["M9", 36.880, 164.000], ["M9", 36.880, 165.000], ["M9", 31.080, 152.000], ["M9", 31.080, 153.000], ["M9", 31.080, 154.000], ["M9", 31.080, 155.000], ["M9", 31.080, 156.000], ["M9", 31.080, 157.000], ["M9", 31.080, 158.000], ["M9", 31.080, 159.000], ["M9", 31.080, 160.000], ["M9", 31.080, 161.000], ["M9", 31.080, 162.000], ["M9", 31.080, 163.000], ["M9", 31.080, 164.000], ["M9", 31.080, 165.000], ["M9", 31.080, 166.000], ["M9", 31.080, 167.000], ["M9", 31.080, 168.000], ["M9", 25.280, 157.000], ["M9", 25.280, 158.000], ["M9", 25.280, 159.000], ["M9", 25.280, 160.000], ["M9", 25.280, 161.000], ["M9", 25.280, 162.000], ["M9", 25.280, 163.000], ["M9", 83.280, 2.000], ["M9", 83.280, 3.000], ["M9", 83.280, 4.000], ["M9", 83.280, 5.000], ["M9", 83.280, 6.000], ["M9", 83.280, 7.000], ["M9", 83.280, 8.000], ["M9", 83.280, 9.000], ["M9", 83.280, 10.000], ["M9", 83.280, 11.000], ["M9", 83.280, 12.000], ["M9", 83.280, 13.000], ["M9", 83.280, 14.000], ["M9", 83.280, 15.000], ["M9", 83.280, 16.000], ["M9", 83.280, 17.000], ["M9", 83.280, 18.000], ["M9", 77.480, 4.000], ["M9", 77.480, 5.000], ["M9", 77.480, 6.000], ["M9", 77.480, 7.000], ["M9", 77.480, 8.000], ["M9", 77.480, 9.000], ["M9", 77.480, 10.000], ["M9", 77.480, 11.000], ["M9", 77.480, 12.000], ["M9", 77.480, 13.000], ["M9", 77.480, 14.000], ["M9", 77.480, 15.000], ["M9", 77.480, 16.000], ["M9", 83.280, 102.000], ["M9", 83.280, 103.000], ["M9", 83.280, 104.000], ["M9", 83.280, 105.000], ["M9", 83.280, 106.000], ["M9", 83.280, 107.000], ["M9", 83.280, 108.000], ["M9", 83.280, 109.000], ["M9", 83.280, 110.000], ["M9", 83.280, 111.000], ["M9", 83.280, 112.000], ["M9", 83.280, 113.000], ["M9", 83.280, 114.000], ["M9", 83.280, 115.000], ["M9", 83.280, 116.000], ["M9", 83.280, 117.000], ["M9", 83.280, 118.000], ["M9", 77.480, 104.000], ["M9", 77.480, 105.000], ["M9", 77.480, 106.000], ["M9", 77.480, 107.000], ["M9", 77.480, 108.000], ["M9", 77.480, 109.000], ["M9", 77.480, 110.000], ["M9", 77.480, 111.000], ["M9", 77.480, 112.000], ["M9", 77.480, 113.000], ["M9", 77.480, 114.000], ["M9", 77.480, 115.000], ["M9", 77.480, 116.000], ["M9", 83.280, 202.000], ["M9", 83.280, 203.000], ["M9", 83.280, 204.000], ["M9", 83.280, 205.000], ["M9", 83.280, 206.000], ["M9", 83.280, 207.000], ["M9", 83.280, 208.000], ["M9", 83.280, 209.000], ["M9", 83.280, 210.000], ["M9", 83.280, 211.000], ["M9", 83.280, 212.000], ["M9", 83.280, 213.000], ["M9", 83.280, 214.000], ["M9", 83.280, 215.000], ["M9", 83.280, 216.000], ["M9", 83.280, 217.000], ["M9", 83.280, 218.000], ["M9", 77.480, 204.000], ["M9", 77.480, 205.000], ["M9", 77.480, 206.000], ["M9", 77.480, 207.000], ["M9", 77.480, 208.000], ["M9", 77.480, 209.000], ["M9", 77.480, 210.000], ["M9", 77.480, 211.000], ["M9", 77.480, 212.000], ["M9", 77.480, 213.000], ["M9", 77.480, 214.000], ["M9", 77.480, 215.000], ["M9", 77.480, 216.000], ["M9", 135.480, 54.000], ["M9", 135.480, 55.000], ["M9", 135.480, 56.000], ["M9", 135.480, 57.000], ["M9", 135.480, 58.000], ["M9", 135.480, 59.000], ["M9", 135.480, 60.000], ["M9", 135.480, 61.000], ["M9", 135.480, 62.000], ["M9", 135.480, 63.000], ["M9", 135.480, 64.000], ["M9", 135.480, 65.000], ["M9", 135.480, 66.000], ["M9", 129.680, 52.000], ["M9", 129.680, 53.000], ["M9", 129.680, 54.000], ["M9", 129.680, 55.000], ["M9", 129.680, 56.000], ["M9", 129.680, 57.000], ["M9", 129.680, 58.000], ["M9", 129.680, 59.000], ["M9", 129.680, 60.000], ["M9", 129.680, 61.000], ["M9", 129.680, 62.000], ["M9", 129.680, 63.000], ["M9", 129.680, 64.000], ["M9", 129.680, 65.000], ["M9", 129.680, 66.000], ["M9", 129.680, 67.000], ["M9", 129.680, 68.000], ["M9", 135.480, 154.000], ["M9", 135.480, 155.000], ["M9", 135.480, 156.000], ["M9", 135.480, 157.000], ["M9", 135.480, 158.000], ["M9", 135.480, 159.000], ["M9", 135.480, 160.000], ["M9", 135.480, 161.000], ["M9", 135.480, 162.000], ["M9", 135.480, 163.000], ["M9", 135.480, 164.000], ["M9", 135.480, 165.000], ["M9", 135.480, 166.000], ["M9", 129.680, 152.000], ["M9", 129.680, 153.000], ["M9", 129.680, 154.000], ["M9", 129.680, 155.000], ["M9", 129.680, 156.000], ["M9", 129.680, 157.000], ["M9", 129.680, 158.000], ["M9", 129.680, 159.000], ["M9", 129.680, 160.000], ["M9", 129.680, 161.000], ["M9", 129.680, 162.000], ["M9", 129.680, 163.000], ["M9", 129.680, 164.000], ["M9", 129.680, 165.000], ["M9", 129.680, 166.000], ["M9", 129.680, 167.000], ["M9", 129.680, 168.000], ["M9", 187.680, 6.000], ["M9", 187.680, 7.000], ["M9", 187.680, 8.000], ["M9", 187.680, 9.000], ["M9", 187.680, 10.000], ["M9", 187.680, 11.000], ["M9", 187.680, 12.000], ["M9", 187.680, 13.000], ["M9", 187.680, 14.000], ["M9", 181.880, 2.000], ["M9", 181.880, 3.000], ["M9", 181.880, 4.000], ["M9", 181.880, 5.000], ["M9", 181.880, 6.000], ["M9", 181.880, 7.000], ["M9", 181.880, 8.000], ["M9", 181.880, 9.000], ["M9", 181.880, 10.000], ["M9", 181.880, 11.000], ["M9", 181.880, 12.000], ["M9", 181.880, 13.000], ["M9", 181.880, 14.000], ["M9", 181.880, 15.000], ["M9", 181.880, 16.000], ["M9", 181.880, 17.000], ["M9", 181.880, 18.000], ["M9", 176.080, 6.000], ["M9", 176.080, 7.000], ["M9", 176.080, 8.000], ["M9", 176.080, 9.000], ["M9", 176.080, 10.000], ["M9", 176.080, 11.000], ["M9", 176.080, 12.000], ["M9", 176.080, 13.000], ["M9", 176.080, 14.000], ["M9", 187.680, 106.000], ["M9", 187.680, 107.000], ["M9", 187.680, 108.000], ["M9", 187.680, 109.000], ["M9", 187.680, 110.000], ["M9", 187.680, 111.000], ["M9", 187.680, 112.000], ["M9", 187.680, 113.000], ["M9", 187.680, 114.000], ["M9", 181.880, 102.000], ["M9", 181.880, 103.000], ["M9", 181.880, 104.000], ["M9", 181.880, 105.000], ["M9", 181.880, 106.000], ["M9", 181.880, 107.000], ["M9", 181.880, 108.000], ["M9", 181.880, 109.000], ["M9", 181.880, 110.000], ["M9", 181.880, 111.000], ["M9", 181.880, 112.000], ["M9", 181.880, 113.000], ["M9", 181.880, 114.000], ["M9", 181.880, 115.000], ["M9", 181.880, 116.000], ["M9", 181.880, 117.000], ["M9", 181.880, 118.000], ["M9", 176.080, 106.000], ["M9", 176.080, 107.000], ["M9", 176.080, 108.000], ["M9", 176.080, 109.000], ["M9", 176.080, 110.000], ["M9", 176.080, 111.000], ["M9", 176.080, 112.000], ["M9", 176.080, 113.000], ["M9", 176.080, 114.000], ["M9", 187.680, 206.000], ["M9", 187.680, 207.000], ["M9", 187.680, 208.000], ["M9", 187.680, 209.000], ["M9", 187.680, 210.000], ["M9", 187.680, 211.000], ["M9", 187.680, 212.000], ["M9", 187.680, 213.000], ["M9", 187.680, 214.000], ["M9", 181.880, 202.000], ["M9", 181.880, 203.000], ["M9", 181.880, 204.000], ["M9", 181.880, 205.000], ["M9", 181.880, 206.000], ["M9", 181.880, 207.000], ["M9", 181.880, 208.000], ["M9", 181.880, 209.000], ["M9", 181.880, 210.000], ["M9", 181.880, 211.000], ["M9", 181.880, 212.000], ["M9", 181.880, 213.000], ["M9", 181.880, 214.000], ["M9", 181.880, 215.000], ["M9", 181.880, 216.000], ["M9", 181.880, 217.000], ["M9", 181.880, 218.000], ["M9", 176.080, 206.000], ["M9", 176.080, 207.000], ["M9", 176.080, 208.000], ["M9", 176.080, 209.000], ["M9", 176.080, 210.000], ["M9", 176.080, 211.000], ["M9", 176.080, 212.000], ["M9", 176.080, 213.000], ["M9", 176.080, 214.000], ["M9", 234.080, 53.000], ["M9", 234.080, 54.000], ["M9", 234.080, 55.000], ["M9", 234.080, 56.000], ["M9", 234.080, 57.000], ["M9", 234.080, 58.000], ["M9", 234.080, 59.000], ["M9", 234.080, 60.000], ["M9", 234.080, 61.000], ["M9", 234.080, 62.000], ["M9", 234.080, 63.000], ["M9", 234.080, 64.000], ["M9", 234.080, 65.000], ["M9", 234.080, 66.000], ["M9", 234.080, 67.000], ["M9", 228.280, 54.000], ["M9", 228.280, 55.000], ["M9", 228.280, 56.000], ["M9", 228.280, 57.000], ["M9", 228.280, 58.000], ["M9", 228.280, 59.000], ["M9", 228.280, 60.000], ["M9", 228.280, 61.000], ["M9", 228.280, 62.000], ["M9", 228.280, 63.000], ["M9", 228.280, 64.000], ["M9", 228.280, 65.000], ["M9", 228.280, 66.000], ["M9", 234.080, 153.000], ["M9", 234.080, 154.000], ["M9", 234.080, 155.000], ["M9", 234.080, 156.000], ["M9", 234.080, 157.000], ["M9", 234.080, 158.000], ["M9", 234.080, 159.000], ["M9", 234.080, 160.000], ["M9", 234.080, 161.000], ["M9", 234.080, 162.000], ["M9", 234.080, 163.000], ["M9", 234.080, 164.000], ["M9", 234.080, 165.000], ["M9", 234.080, 166.000], ["M9", 234.080, 167.000], ["M9", 228.280, 154.000], ["M9", 228.280, 155.000], ["M9", 228.280, 156.000], ["M9", 228.280, 157.000], ["M9", 228.280, 158.000], ["M9", 228.280, 159.000], ["M9", 228.280, 160.000], ["M9", 228.280, 161.000], ["M9", 228.280, 162.000], ["M9", 228.280, 163.000], ["M9", 228.280, 164.000], ["M9", 228.280, 165.000], ["M9", 228.280, 166.000], ["M9", 286.280, 5.000], ["M9", 286.280, 6.000], ["M9", 286.280, 7.000], ["M9", 286.280, 8.000], ["M9", 286.280, 9.000], ["M9", 286.280, 10.000], ["M9", 286.280, 11.000], ["M9", 286.280, 12.000], ["M9", 286.280, 13.000], ["M9", 286.280, 14.000], ["M9", 286.280, 15.000], ["M9", 280.480, 2.000], ["M9", 280.480, 3.000], ["M9", 280.480, 4.000], ["M9", 280.480, 5.000], ["M9", 280.480, 6.000], ["M9", 280.480, 7.000], ["M9", 280.480, 8.000], ["M9", 280.480, 9.000], ["M9", 280.480, 10.000], ["M9", 280.480, 11.000], ["M9", 280.480, 12.000], ["M9", 280.480, 13.000], ["M9", 280.480, 14.000], ["M9", 280.480, 15.000], ["M9", 280.480, 16.000], ["M9", 280.480, 17.000], ["M9", 280.480, 18.000], ["M9", 274.680, 7.000], ["M9", 274.680, 8.000], ["M9", 274.680, 9.000], ["M9", 274.680, 10.000], ["M9", 274.680, 11.000], ["M9", 274.680, 12.000], ["M9", 274.680, 13.000], ["M9", 286.280, 105.000], ["M9", 286.280, 106.000], ["M9", 286.280, 107.000], ["M9", 286.280, 108.000], ["M9", 286.280, 109.000], ["M9", 286.280, 110.000], ["M9", 286.280, 111.000], ["M9", 286.280, 112.000], ["M9", 286.280, 113.000], ["M9", 286.280, 114.000], ["M9", 286.280, 115.000], ["M9", 280.480, 102.000], ["M9", 280.480, 103.000], ["M9", 280.480, 104.000], ["M9", 280.480, 105.000], ["M9", 280.480, 106.000], ["M9", 280.480, 107.000], ["M9", 280.480, 108.000], ["M9", 280.480, 109.000], ["M9", 280.480, 110.000], ["M9", 280.480, 111.000], ["M9", 280.480, 112.000], ["M9", 280.480, 113.000], ["M9", 280.480, 114.000], ["M9", 280.480, 115.000], ["M9", 280.480, 116.000], ["M9", 280.480, 117.000], ["M9", 280.480, 118.000], ["M9", 274.680, 107.000], ["M9", 274.680, 108.000], ["M9", 274.680, 109.000], ["M9", 274.680, 110.000], ["M9", 274.680, 111.000], ["M9", 274.680, 112.000], ["M9", 274.680, 113.000], ["M9", 286.280, 205.000], ["M9", 286.280, 206.000], ["M9", 286.280, 207.000], ["M9", 286.280, 208.000], ["M9", 286.280, 209.000], ["M9", 286.280, 210.000], ["M9", 286.280, 211.000], ["M9", 286.280, 212.000], ["M9", 286.280, 213.000], ["M9", 286.280, 214.000], ["M9", 286.280, 215.000], ["M9", 280.480, 202.000], ["M9", 280.480, 203.000], ["M9", 280.480, 204.000], ["M9", 280.480, 205.000], ["M9", 280.480, 206.000], ["M9", 280.480, 207.000], ["M9", 280.480, 208.000], ["M9", 280.480, 209.000], ["M9", 280.480, 210.000], ["M9", 280.480, 211.000], ["M9", 280.480, 212.000], ["M9", 280.480, 213.000], ["M9", 280.480, 214.000], ["M9", 280.480, 215.000], ["M9", 280.480, 216.000], ["M9", 280.480, 217.000], ["M9", 280.480, 218.000], ["M9", 274.680, 207.000], ["M9", 274.680, 208.000], ["M9", 274.680, 209.000], ["M9", 274.680, 210.000], ["M9", 274.680, 211.000], ["M9", 274.680, 212.000], ["M9", 274.680, 213.000], ["M9", 338.480, 57.000], ["M9", 338.480, 58.000], ["M9", 338.480, 59.000], ["M9", 338.480, 60.000], ["M9", 338.480, 61.000], ["M9", 338.480, 62.000], ["M9", 338.480, 63.000], ["M9", 332.680, 52.000], ["M9", 332.680, 53.000], ["M9", 332.680, 54.000], ["M9", 332.680, 55.000], ["M9", 332.680, 56.000], ["M9", 332.680, 57.000], ["M9", 332.680, 58.000], ["M9", 332.680, 59.000], ["M9", 332.680, 60.000], ["M9", 332.680, 61.000], ["M9", 332.680, 62.000], ["M9", 332.680, 63.000], ["M9", 332.680, 64.000], ["M9", 332.680, 65.000], ["M9", 332.680, 66.000], ["M9", 332.680, 67.000], ["M9", 332.680, 68.000], ["M9", 326.880, 55.000], ["M9", 326.880, 56.000], ["M9", 326.880, 57.000], ["M9", 326.880, 58.000], ["M9", 326.880, 59.000], ["M9", 326.880, 60.000], ["M9", 326.880, 61.000], ["M9", 326.880, 62.000], ["M9", 326.880, 63.000], ["M9", 326.880, 64.000], ["M9", 326.880, 65.000], ["M9", 338.480, 157.000], ["M9", 338.480, 158.000], ["M9", 338.480, 159.000], ["M9", 338.480, 160.000], ["M9", 338.480, 161.000], ["M9", 338.480, 162.000], ["M9", 338.480, 163.000], ["M9", 332.680, 152.000], ["M9", 332.680, 153.000], ["M9", 332.680, 154.000], ["M9", 332.680, 155.000], ["M9", 332.680, 156.000], ["M9", 332.680, 157.000], ["M9", 332.680, 158.000], ["M9", 332.680, 159.000], ["M9", 332.680, 160.000], ["M9", 332.680, 161.000], ["M9", 332.680, 162.000], ["M9", 332.680, 163.000], ["M9", 332.680, 164.000], ["M9", 332.680, 165.000], ["M9", 332.680, 166.000], ["M9", 332.680, 167.000], ["M9", 332.680, 168.000], ["M9", 326.880, 155.000], ["M9", 326.880, 156.000], ["M9", 326.880, 157.000], ["M9", 326.880, 158.000], ["M9", 326.880, 159.000], ["M9", 326.880, 160.000], ["M9", 326.880, 161.000], ["M9", 326.880, 162.000], ["M9", 326.880, 163.000], ["M9", 326.880, 164.000], ["M9", 326.880, 165.000], ["M9", 384.880, 3.000], ["M9", 384.880, 4.000], ["M9", 384.880, 5.000], ["M9", 384.880, 6.000], ["M9", 384.880, 7.000], ["M9", 384.880, 8.000], ["M9", 384.880, 9.000], ["M9", 384.880, 10.000], ["M9", 384.880, 11.000], ["M9", 384.880, 12.000], ["M9", 384.880, 13.000], ["M9", 384.880, 14.000], ["M9", 384.880, 15.000], ["M9", 384.880, 16.000], ["M9", 384.880, 17.000], ["M9", 379.080, 3.000], ["M9", 379.080, 4.000], ["M9", 379.080, 5.000], ["M9", 379.080, 6.000], ["M9", 379.080, 7.000], ["M9", 379.080, 8.000], ["M9", 379.080, 9.000], ["M9", 379.080, 10.000], ["M9", 379.080, 11.000], ["M9", 379.080, 12.000], ["M9", 379.080, 13.000], ["M9", 379.080, 14.000], ["M9", 379.080, 15.000], ["M9", 379.080, 16.000], ["M9", 379.080, 17.000], ["M9", 384.880, 103.000], ["M9", 384.880, 104.000], ["M9", 384.880, 105.000], ["M9", 384.880, 106.000], ["M9", 384.880, 107.000], ["M9", 384.880, 108.000], ["M9", 384.880, 109.000], ["M9", 384.880, 110.000], ["M9", 384.880, 111.000], ["M9", 384.880, 112.000], ["M9", 384.880, 113.000], ["M9", 384.880, 114.000], ["M9", 384.880, 115.000], ["M9", 384.880, 116.000], ["M9", 384.880, 117.000], ["M9", 379.080, 103.000], ["M9", 379.080, 104.000], ["M9", 379.080, 105.000], ["M9", 379.080, 106.000], ["M9", 379.080, 107.000], ["M9", 379.080, 108.000], ["M9", 379.080, 109.000], ["M9", 379.080, 110.000], ["M9", 379.080, 111.000], ["M9", 379.080, 112.000], ["M9", 379.080, 113.000], ["M9", 379.080, 114.000], ["M9", 379.080, 115.000], ["M9", 379.080, 116.000], ["M9", 379.080, 117.000], ["M9", 384.880, 203.000], ["M9", 384.880, 204.000], ["M9", 384.880, 205.000], ["M9", 384.880, 206.000], ["M9", 384.880, 207.000], ["M9", 384.880, 208.000], ["M9", 384.880, 209.000], ["M9", 384.880, 210.000], ["M9", 384.880, 211.000], ["M9", 384.880, 212.000], ["M9", 384.880, 213.000], ["M9", 384.880, 214.000], ["M9", 384.880, 215.000], ["M9", 384.880, 216.000], ["M9", 384.880, 217.000], ["M9", 379.080, 203.000], ["M9", 379.080, 204.000], ["M9", 379.080, 205.000], ["M9", 379.080, 206.000], ["M9", 379.080, 207.000], ["M9", 379.080, 208.000], ["M9", 379.080, 209.000], ["M9", 379.080, 210.000], ["M9", 379.080, 211.000], ["M9", 379.080, 212.000], ["M9", 379.080, 213.000], ["M9", 379.080, 214.000], ["M9", 379.080, 215.000], ["M9", 379.080, 216.000], ["M9", 379.080, 217.000], ["M9", 437.080, 56.000], ["M9", 437.080, 57.000], ["M9", 437.080, 58.000], ["M9", 437.080, 59.000], ["M9", 437.080, 60.000], ["M9", 437.080, 61.000], ["M9", 437.080, 62.000], ["M9", 437.080, 63.000], ["M9", 437.080, 64.000], ["M9", 431.280, 52.000], ["M9", 431.280, 53.000], ["M9", 431.280, 54.000], ["M9", 431.280, 55.000], ["M9", 431.280, 56.000], ["M9", 431.280, 57.000], ["M9", 431.280, 58.000], ["M9", 431.280, 59.000], ["M9", 431.280, 60.000], ["M9", 431.280, 61.000], ["M9", 431.280, 62.000], ["M9", 431.280, 63.000], ["M9", 431.280, 64.000], ["M9", 431.280, 65.000], ["M9", 431.280, 66.000], ["M9", 431.280, 67.000], ["M9", 431.280, 68.000], ["M9", 425.480, 56.000], ["M9", 425.480, 57.000], ["M9", 425.480, 58.000], ["M9", 425.480, 59.000], ["M9", 425.480, 60.000], ["M9", 425.480, 61.000], ["M9", 425.480, 62.000], ["M9", 425.480, 63.000], ["M9", 425.480, 64.000], ["M9", 437.080, 156.000], ["M9", 437.080, 157.000], ["M9", 437.080, 158.000], ["M9", 437.080, 159.000], ["M9", 437.080, 160.000], ["M9", 437.080, 161.000], ["M9", 437.080, 162.000], ["M9", 437.080, 163.000], ["M9", 437.080, 164.000], ["M9", 431.280, 152.000], ["M9", 431.280, 153.000], ["M9", 431.280, 154.000], ["M9", 431.280, 155.000], ["M9", 431.280, 156.000], ["M9", 431.280, 157.000], ["M9", 431.280, 158.000], ["M9", 431.280, 159.000], ["M9", 431.280, 160.000], ["M9", 431.280, 161.000], ["M9", 431.280, 162.000], ["M9", 431.280, 163.000], ["M9", 431.280, 164.000], ["M9", 431.280, 165.000], ["M9", 431.280, 166.000], ["M9", 431.280, 167.000], ["M9", 431.280, 168.000], ["M9", 425.480, 156.000], ["M9", 425.480, 157.000], ["M9", 425.480, 158.000], ["M9", 425.480, 159.000], ["M9", 425.480, 160.000], ["M9", 425.480, 161.000], ["M9", 425.480, 162.000], ["M9", 425.480, 163.000], ["M9", 425.480, 164.000]]
