include = "signoff/foehn_roi.limits.toml"
design = "build/eco1/design.json"
patience = 4

# ECO 1 on release 1.3: the DETECTION_STALLS counter (eco/eco1.patch). make
# eco1-source writes the patched sources and their design.json, and make eco1
# the ECO's layout from release 1.3's final database.
[vars]
flow = "build/eco1/flow"
start = "build/flow"

[files]
synth = "build/eco1/synth/foehn_roi.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# The cells under except are the old next-state logic of the 32 access_rdata
# registers, which the ECO sweeps once they drive nothing: 246 gates of the
# read multiplexer and 5 buffers of placement's repair on its nets
# (build/eco1/flow/removed_cells.txt lists them with their cells).
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
          "_117851_", "_117857_", "_117860_", "_117866_", "_117869_", "_117870_", "_117871_", "_117875_",
          "_117877_", "_117878_", "_117879_", "_117880_", "_117883_", "_117886_", "_117890_", "_117891_",
          "_117896_", "_117900_", "_117901_", "_117902_", "_117903_", "_117904_", "_117905_", "_117907_",
          "_117908_", "_117909_", "_117910_", "_117911_", "_117912_", "_117913_", "_117914_", "_117915_",
          "_117917_", "_117918_", "_117919_", "_117920_", "_117921_", "_117922_", "_117923_", "_117924_",
          "_117925_", "_117926_", "_117928_", "_117929_", "_117931_", "_117932_", "_117933_", "_117934_",
          "_117935_", "_117936_", "_117937_", "_117938_", "_117939_", "_117940_", "_117941_", "_117942_",
          "_117943_", "_117945_", "_117946_", "_117948_", "_117949_", "_117951_", "_117952_", "_117953_",
          "_117954_", "_117955_", "_117956_", "_117957_", "_117958_", "_117959_", "_117961_", "_117962_",
          "_117963_", "_117964_", "_117965_", "_117967_", "_117969_", "_117970_", "_117971_", "_117972_",
          "_117973_", "_117974_", "_117975_", "_117977_", "_117978_", "_117979_", "_117980_", "_117981_",
          "_117982_", "_117983_", "_117984_", "_117985_", "_117986_", "_117987_", "_117988_", "_117989_",
          "_117990_", "_117992_", "_117993_", "_117994_", "_117995_", "_117996_", "_117997_", "_117998_",
          "_117999_", "_118000_", "_118001_", "_118002_", "_118003_", "_118004_", "_118005_", "_118006_",
          "_118007_", "_118008_", "_118009_", "_118010_", "_118012_", "_118013_", "_118014_", "_118015_",
          "_118016_", "_118017_", "_118018_", "_118019_", "_118020_", "_118021_", "_118022_", "_118023_",
          "_118024_", "_118025_", "_118026_", "_118027_", "_118028_", "_118029_", "_118030_", "_118031_",
          "_118032_", "_118034_", "_118035_", "_118036_", "_118037_", "_118038_", "_118039_", "_118040_",
          "_118041_", "_118042_", "_118043_", "_118044_", "_118045_", "_118047_", "_118048_", "_118049_",
          "_118050_", "_118051_", "_118052_", "_118053_", "_118054_", "_118055_", "_118056_", "_118058_",
          "_118059_", "_118060_", "_118061_", "_118062_", "_118063_", "_118064_", "_118065_", "_118066_",
          "_118067_", "_118068_", "_118069_", "_118070_", "_118071_", "_118072_", "_118073_", "_118074_",
          "_118079_", "_118080_", "_118081_", "_118082_", "_118083_", "_118084_", "_118085_", "_118086_",
          "_118087_", "_118088_", "_118089_", "_118090_", "_118091_", "_118092_", "_118093_", "_118094_",
          "_118095_", "_118097_", "_118098_", "_118099_", "_118100_", "_118101_", "_118102_", "_118103_",
          "_118104_", "_118105_", "_118106_", "_118107_", "_118108_", "_118109_", "_118110_", "_118111_",
          "_118112_", "_118113_", "_118114_", "_118115_", "_118116_", "_118117_", "_118118_", "_118119_",
          "_118120_", "_118121_", "_118122_", "_118123_", "_118124_", "_118126_", "_118127_", "_118128_",
          "_118129_", "_118130_", "_118131_", "_118132_", "_118133_", "_118134_", "_118135_", "_118136_",
          "_118137_", "_118138_", "_118139_", "_118140_", "_118141_", "_118142_", "_122616_", "_122617_",
          "_122618_", "_122619_", "_122620_", "_122621_", "_122622_", "_122623_", "place7265", "place8341",
          "place8548", "place8550", "place8659"
]
reason = "a functional ECO on release 1.3 moves no cell of it, and removes only the old read-data logic listed under except"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/foehn_roi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foehn_roi_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement and scan_out is gated with scan_mode there"

# CONSTANT OUTPUTS
# Foehn-ROI interface, Detection port: bits 23:0 of a record are 0. Bits 39:37,
# 47 and 55 are 0 in every record too (class below 32, tile column below 120,
# tile row below 68), but synthesis keeps them as flops, which hold the 0 only
# after their first load, so they are no constant outputs.
[[allow]]
what = "constant_output"
names = ["det_data[0]", "det_data[1]", "det_data[2]", "det_data[3]", "det_data[4]", "det_data[5]",
         "det_data[6]", "det_data[7]", "det_data[8]", "det_data[9]", "det_data[10]", "det_data[11]",
         "det_data[12]", "det_data[13]", "det_data[14]", "det_data[15]", "det_data[16]", "det_data[17]",
         "det_data[18]", "det_data[19]", "det_data[20]", "det_data[21]", "det_data[22]", "det_data[23]"]
reason = "fixed fields of the detection record (Foehn-ROI interface, Detection port)"

# CLOCK-DOMAIN CROSSINGS
# Foehn-ROI plan, Clocks and resets: the three clocks are mutually
# asynchronous; the ISP beats cross in a Gray-pointer FIFO and register
# accesses in a four-phase handshake of two-stage synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_isp_rx.u_fifo.pointer_sync[*].u_write_pointer.data_in_reg"]
reason = "the ISP FIFO's write pointer, Gray coded, into two-stage synchronizers in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_reg", "u_register_port.acknowledge_reg"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_isp_rx.u_fifo.storage[*][*]_reg"]
to = ["u_isp_rx.fifo_data[*]_reg", "u_isp_rx.sof_reg", "u_isp_rx.eol_reg"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_address[*]_reg", "u_register_port.held_wdata[*]_reg", "u_register_port.held_write_reg"]
to = ["access_address[*]_reg", "access_wdata[*]_reg", "access_write_reg", "u_control_regs.classifier_weight_reg"]
reason = "register access held stable by the register domain while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data[*]_reg"]
to = ["u_register_port.read_data[*]_reg"]
reason = "read data held stable by the core domain while its synchronized acknowledge is high"

# RESETS
# Foehn-ROI interface, Resets: each reset input is asserted asynchronously and
# released in every domain that it clears through a reset_sync. In test mode
# scan_mode bypasses the synchronizers, so these entries hold in func only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_isp_n", "rst_reg_n"]
modes = ["func"]
reason = "reset inputs released through two-stage reset synchronizers in each domain they clear"

# FAULTS
# Each fault is planted in the patched sources, after make eco1-source, and
# must fail the patched bench at the ports.
[[fault]]
name = "stall_ignores_valid"
build = "make eco1-source && patch -p1 -d build/eco1/src < eco/faults/stall_ignores_valid.patch"
fails = "bench"

[[fault]]
name = "stall_counts_transfer"
build = "make eco1-source && patch -p1 -d build/eco1/src < eco/faults/stall_counts_transfer.patch"
fails = "bench"

[[fault]]
name = "stall_misses_first"
build = "make eco1-source && patch -p1 -d build/eco1/src < eco/faults/stall_misses_first.patch"
fails = "bench"

[[fault]]
name = "stall_cleared_by_isp_reset"
build = "make eco1-source && patch -p1 -d build/eco1/src < eco/faults/stall_cleared_by_isp_reset.patch"
fails = "bench"

[[fault]]
name = "stall_kept_by_core_reset"
build = "make eco1-source && patch -p1 -d build/eco1/src < eco/faults/stall_kept_by_core_reset.patch"
fails = "bench"
