# Speed grade 1.2 GHz: the frozen RTL at 833 ps as a drop-in for release 1.1, with the limits of ercolano_fast
include = "signoff/ercolano_fast.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ercolano/fast/1_2_yosys.v"
odb = "build/flow/results/asap7/ercolano/fast/6_final.odb"
gds = "build/flow/results/asap7/ercolano/fast/6_final.gds"

# The chip grid's drop rises with the copies' current, by about 9% at the grade's power, so the block keeps
# 1.9% of the 3% and the chip grid is analysed again at the grade's current. Sign-off refuses a second value
# of a key that the locked file sets, even a tighter one, so this is a goal on its figure of the worst drop.
[[goal]]
figure = "ir_drop_pct"
max = 1.9

# Hold inside a copy read up to 2.6 ps worse in flat timing of two abutted copies of release 1.0 than in
# the block alone, so the block holds 6 ps at every corner in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["flow/fast/period.sdc", "flow/func.sdc", "flow/ercolano.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eco1_shift.sdc", "flow/ercolano.sdc", "flow/eco1_scan_en.sdc"]

# Scan shift: the functional port budgets hold at 100 MHz as well
[[timing.port]]
name = "chain_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "shot_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports: the tester takes a third of the clk period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.278]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.278]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.333]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.333]
load_ff = 10

# scan_en: a third of the shift period, as for the scan ports, against both shift clocks
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.333]
driver = "BUFx2_ASAP7_75t_L"

# Clocks, resets and test controls: the driver only
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# IR drop is fed where the chip's M8 straps cross the block's M7 supply pins, not along the whole pins.
# The chip grid is taken as horizontal M8 straps, a VDD and VSS pair every 21.6 um (two M7 pitches), VDD
# at y = 5.4 + 21.6 k and VSS at y = 16.2 + 21.6 k. The x positions are the centres of the M7 straps that
# flow/pdn.tcl draws (pitch 10.8 um, VDD from 3.564 um, VSS from 2.540 um).
[power]
# The bench runs clk at the first clock of design.json (909 ps) unless told otherwise; the workload of the
# grade runs at its own period. The bench reads the first period_ns it is given.
workload = "test=workload +period_ns=0.833"
sources.VDD = [
  ["M7", 3.564, 5.4], ["M7", 14.364, 5.4], ["M7", 25.164, 5.4], ["M7", 35.964, 5.4], ["M7", 46.764, 5.4], ["M7", 57.564, 5.4], ["M7", 68.364, 5.4], ["M7", 79.164, 5.4], ["M7", 89.964, 5.4], ["M7", 100.764, 5.4],
  ["M7", 3.564, 27.0], ["M7", 14.364, 27.0], ["M7", 25.164, 27.0], ["M7", 35.964, 27.0], ["M7", 46.764, 27.0], ["M7", 57.564, 27.0], ["M7", 68.364, 27.0], ["M7", 79.164, 27.0], ["M7", 89.964, 27.0], ["M7", 100.764, 27.0],
  ["M7", 3.564, 48.6], ["M7", 14.364, 48.6], ["M7", 25.164, 48.6], ["M7", 35.964, 48.6], ["M7", 46.764, 48.6], ["M7", 57.564, 48.6], ["M7", 68.364, 48.6], ["M7", 79.164, 48.6], ["M7", 89.964, 48.6], ["M7", 100.764, 48.6],
  ["M7", 3.564, 70.2], ["M7", 14.364, 70.2], ["M7", 25.164, 70.2], ["M7", 35.964, 70.2], ["M7", 46.764, 70.2], ["M7", 57.564, 70.2], ["M7", 68.364, 70.2], ["M7", 79.164, 70.2], ["M7", 89.964, 70.2], ["M7", 100.764, 70.2],
  ["M7", 3.564, 91.8], ["M7", 14.364, 91.8], ["M7", 25.164, 91.8], ["M7", 35.964, 91.8], ["M7", 46.764, 91.8], ["M7", 57.564, 91.8], ["M7", 68.364, 91.8], ["M7", 79.164, 91.8], ["M7", 89.964, 91.8], ["M7", 100.764, 91.8],
  ["M7", 3.564, 113.4], ["M7", 14.364, 113.4], ["M7", 25.164, 113.4], ["M7", 35.964, 113.4], ["M7", 46.764, 113.4], ["M7", 57.564, 113.4], ["M7", 68.364, 113.4], ["M7", 79.164, 113.4], ["M7", 89.964, 113.4], ["M7", 100.764, 113.4],
  ["M7", 3.564, 135.0], ["M7", 14.364, 135.0], ["M7", 25.164, 135.0], ["M7", 35.964, 135.0], ["M7", 46.764, 135.0], ["M7", 57.564, 135.0], ["M7", 68.364, 135.0], ["M7", 79.164, 135.0], ["M7", 89.964, 135.0], ["M7", 100.764, 135.0],
  ["M7", 3.564, 156.6], ["M7", 14.364, 156.6], ["M7", 25.164, 156.6], ["M7", 35.964, 156.6], ["M7", 46.764, 156.6], ["M7", 57.564, 156.6], ["M7", 68.364, 156.6], ["M7", 79.164, 156.6], ["M7", 89.964, 156.6], ["M7", 100.764, 156.6],
]
sources.VSS = [
  ["M7", 2.540, 16.2], ["M7", 13.340, 16.2], ["M7", 24.140, 16.2], ["M7", 34.940, 16.2], ["M7", 45.740, 16.2], ["M7", 56.540, 16.2], ["M7", 67.340, 16.2], ["M7", 78.140, 16.2], ["M7", 88.940, 16.2], ["M7", 99.740, 16.2], ["M7", 110.540, 16.2],
  ["M7", 2.540, 37.8], ["M7", 13.340, 37.8], ["M7", 24.140, 37.8], ["M7", 34.940, 37.8], ["M7", 45.740, 37.8], ["M7", 56.540, 37.8], ["M7", 67.340, 37.8], ["M7", 78.140, 37.8], ["M7", 88.940, 37.8], ["M7", 99.740, 37.8], ["M7", 110.540, 37.8],
  ["M7", 2.540, 59.4], ["M7", 13.340, 59.4], ["M7", 24.140, 59.4], ["M7", 34.940, 59.4], ["M7", 45.740, 59.4], ["M7", 56.540, 59.4], ["M7", 67.340, 59.4], ["M7", 78.140, 59.4], ["M7", 88.940, 59.4], ["M7", 99.740, 59.4], ["M7", 110.540, 59.4],
  ["M7", 2.540, 81.0], ["M7", 13.340, 81.0], ["M7", 24.140, 81.0], ["M7", 34.940, 81.0], ["M7", 45.740, 81.0], ["M7", 56.540, 81.0], ["M7", 67.340, 81.0], ["M7", 78.140, 81.0], ["M7", 88.940, 81.0], ["M7", 99.740, 81.0], ["M7", 110.540, 81.0],
  ["M7", 2.540, 102.6], ["M7", 13.340, 102.6], ["M7", 24.140, 102.6], ["M7", 34.940, 102.6], ["M7", 45.740, 102.6], ["M7", 56.540, 102.6], ["M7", 67.340, 102.6], ["M7", 78.140, 102.6], ["M7", 88.940, 102.6], ["M7", 99.740, 102.6], ["M7", 110.540, 102.6],
  ["M7", 2.540, 124.2], ["M7", 13.340, 124.2], ["M7", 24.140, 124.2], ["M7", 34.940, 124.2], ["M7", 45.740, 124.2], ["M7", 56.540, 124.2], ["M7", 67.340, 124.2], ["M7", 78.140, 124.2], ["M7", 88.940, 124.2], ["M7", 99.740, 124.2], ["M7", 110.540, 124.2],
  ["M7", 2.540, 145.8], ["M7", 13.340, 145.8], ["M7", 24.140, 145.8], ["M7", 34.940, 145.8], ["M7", 45.740, 145.8], ["M7", 56.540, 145.8], ["M7", 67.340, 145.8], ["M7", 78.140, 145.8], ["M7", 88.940, 145.8], ["M7", 99.740, 145.8], ["M7", 110.540, 145.8],
  ["M7", 2.540, 167.4], ["M7", 13.340, 167.4], ["M7", 24.140, 167.4], ["M7", 34.940, 167.4], ["M7", 45.740, 167.4], ["M7", 56.540, 167.4], ["M7", 67.340, 167.4], ["M7", 78.140, 167.4], ["M7", 88.940, 167.4], ["M7", 99.740, 167.4], ["M7", 110.540, 167.4],
]

# Ports that the structure check finds constant or unread, each as the interface specification has it
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and answers every transfer OKAY"

[[allow]]
what = "constant_output"
names = ["shot_tdata[83]", "shot_tdata[84]", "shot_tdata[85]", "shot_tdata[86]", "shot_tdata[87]", "shot_tdata[88]", "shot_tdata[89]",
  "shot_tdata[90]", "shot_tdata[91]", "shot_tdata[92]", "shot_tdata[93]", "shot_tdata[94]", "shot_tdata[95]",
  "shot_tdata[179]", "shot_tdata[180]", "shot_tdata[181]", "shot_tdata[182]", "shot_tdata[183]", "shot_tdata[184]", "shot_tdata[185]",
  "shot_tdata[186]", "shot_tdata[187]", "shot_tdata[188]", "shot_tdata[189]", "shot_tdata[190]", "shot_tdata[191]"]
reason = "bits 95:83 of each output shot are zero"

[[allow]]
what = "constant_output"
names = ["shot_tkeep[0]", "shot_tkeep[1]", "shot_tkeep[2]", "shot_tkeep[3]", "shot_tkeep[4]", "shot_tkeep[5]", "shot_tkeep[6]",
  "shot_tkeep[7]", "shot_tkeep[8]", "shot_tkeep[9]", "shot_tkeep[10]", "shot_tkeep[11]"]
reason = "shot 0 is in every beat, so the low half of shot_tkeep is always ones; only a half beat clears the high half"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every access is taken as a 32-bit word at ahb_haddr[11:2], whatever its size"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only ahb_htrans[1] is needed to tell a NONSEQ or SEQ transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]"]
reason = "no control register has a writable bit above 23"

[[allow]]
what = "unread_input"
names = ["ref_tdata[6]", "ref_tdata[7]", "ref_tdata[104]", "ref_tdata[105]", "ref_tdata[106]", "ref_tdata[107]", "ref_tdata[108]",
  "ref_tdata[109]", "ref_tdata[110]", "ref_tdata[111]", "ref_tdata[112]", "ref_tdata[113]", "ref_tdata[114]", "ref_tdata[115]",
  "ref_tdata[116]", "ref_tdata[117]", "ref_tdata[118]", "ref_tdata[119]", "ref_tdata[120]", "ref_tdata[121]", "ref_tdata[122]",
  "ref_tdata[123]", "ref_tdata[124]", "ref_tdata[125]", "ref_tdata[126]", "ref_tdata[127]"]
reason = "reserved bits 7:6 and 127:104 of a reference beat are ignored on input"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the synthesized ones after the floorplan and the chains are stitched by location after global placement, so the scan ports are rewired at layout; functional mode holds scan_en and test_mode at 0"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_landed", "u_cdc.config_acknowledge", "u_cdc.config_request", "u_cdc.snapshot_acknowledge", "u_cdc.snapshot_request"]
reason = "request and acknowledge toggles of the two handshakes and the landed flag, each into a two-flop cax_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_word_enable", "u_cdc.config_word_flush", "u_cdc.config_word_stripe", "u_cdc.config_word_tile_shift",
  "u_cdc.config_word_window_x", "u_cdc.config_word_window_y"]
reason = "the configuration word is held in hclk while its request is up and taken in clk once the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_word_busy", "u_cdc.snapshot_word_enable", "u_cdc.snapshot_word_errors", "u_cdc.snapshot_word_hits",
  "u_cdc.snapshot_word_misses", "u_cdc.snapshot_word_shots", "u_cdc.snapshot_word_stripe", "u_cdc.snapshot_word_tile_shift"]
reason = "the status snapshot is held in clk while its request is up and taken in hclk once the synchronized request toggles"

# Resets: each reset port goes through a two-flop synchronizer of its own clock. test_mode bypasses them in
# shift, so these entries hold in the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset into its own synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.first_stage"]
modes = ["func"]
reason = "fabric reset into its own synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.delayed_stage", "u_fabric_reset.delayed_stage"]
modes = ["func"]
reason = "each domain's synchronized reset state crosses to the other domain through a synchronizer there"

# In scan shift and capture test_mode bypasses both reset synchronizers (the entries above hold in the
# functional mode only), so the tester drives the resets to the registers as it drives the scan ports.
[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives rst_n and hresetn straight through each synchronizer's bypass; it changes them only between clock pulses, and ercolano.sdc bounds each to one period of its clock"

# Behavioural models: the shipped fakeram models OR each write into the old
# word and the shipped register-file model has a single port.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Planted faults of the dose cache: each removes one rule of the design review and must fail the bench.
# The held-stage sequences of test=held must catch both tag merges on their own.
[[fault]]
name = "lookup_same_cycle_merge"
patch = "signoff/faults/lookup_same_cycle_merge.patch"
fails = "bench:run/test=held"

[[fault]]
name = "lookup_previous_merge"
patch = "signoff/faults/lookup_previous_merge.patch"
fails = "bench:run/test=held"

[[fault]]
name = "emitter_fill_hold"
patch = "signoff/faults/emitter_fill_hold.patch"
fails = "bench:run/test=cache"

# A planted fault of the fabric reset: the project's four-state reset check must see MISSES keep its count.
[[fault]]
name = "fabric_reset_misses"
patch = "signoff/faults/fabric_reset_misses.patch"
command = "make check-reset"
says = "FAIL reset"
