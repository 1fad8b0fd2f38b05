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
# No start cell is moved or removed: the ECO leaves the old next-state logic
# of the 32 access_rdata registers in place, unloaded, and lists it in
# build/eco1/flow/dead_cells.txt.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO GOALS
# Set from the patch's synthesized size before the ECO on release 1.3 runs.
# The patch copies the fan-in cones of the new and changed registers from the
# resynthesized netlist: 381 cells (make eco1 on F11's final database, the
# same RTL change). The block itself grew from 72,476 synthesized cells to
# 90,252 in its final layout (run F11, fill, taps and decap left out), a
# factor of 1.245; the ECO adds gate copies, leaf buffers and delay padding
# by the tree builder's rules on top of that, so the goal allows 1.5 times
# the cone. The detailed router reroutes start nets beside each new wire:
# 2.8 for each added cell on the F11 trial (1,319 for 471), so the goal
# allows 4 for each cell of the cells_added goal. Nothing of the start is
# moved, removed or resized.
[[goal]]
figure = "cells_added"
max = 572                       # 1.5 x 381 cone cells

[[goal]]
figure = "nets_rerouted"
max = 2288                      # 4 x 572

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
