# ============================================================================
# fbc_chip_eco.toml : sign-off configuration of the ring status ECO
# ============================================================================

# The chip's own limits, with the patched copy of the RTL and bench that
# eco/eco.mk makes, and the ECO's flow folder
include  = "signoff/fbc_chip.limits.toml"
name     = "fbc_chip"
design   = "eco/design.json"
patience = 4

[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/results/1_synth.v"
odb   = "$flow/results/final.odb"
gds   = "$flow/results/final.gds"

# ----------------------------------------------------------------------------
# Frozen: the final database of the frozen RTL
# ----------------------------------------------------------------------------

# The old cones' cells (yosys and repair names in the ring) are removed,
# and the two new registers join ring_clk's tree
[frozen]
start  = "build/flow/results/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_ring._*_", "u_core.u_ring.fanout*", "u_core.u_ring.status_skip*"]
reason = "the ECO replaces only the cones of the ring's BIST flags and request, and adds the two status_skip registers"

# The ECO's own bounds: no cell of the frozen database moved or resized
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 150

# ----------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells and SRAMs
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells. On the R1 GDS they took 2 h 40 min on one thread a deck and
# gave no marker.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fbc_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/fbc_mbist.sdc"]

# ----------------------------------------------------------------------------
# Memories: the bench's models carry a fault injector for the BIST runs
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/source/tb/fbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["build/eco/source/tb/fbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco/source/tb/fbc_sram_models.sv"]

# ----------------------------------------------------------------------------
# Power at the peak workload
# ----------------------------------------------------------------------------

# The workload run prints the span in which both engines take four-pass blocks at full capture rate
[power]
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"

# ----------------------------------------------------------------------------
# Output pads into the board load
# ----------------------------------------------------------------------------

# The 10 pF board load lies above the output pad's own Liberty limit on
# capacitance and transition, but inside the range of its delay tables
[[timing.macro_pin]]
name = ["u_pad_cap_ready/pad", "u_pad_ring_out/pad", "u_pad_res_clk/pad", "u_pad_res_valid/pad",
        "u_pad_res_data_0/pad", "u_pad_res_data_1/pad", "u_pad_res_data_2/pad", "u_pad_res_data_3/pad",
        "u_pad_res_data_4/pad", "u_pad_res_data_5/pad", "u_pad_res_data_6/pad", "u_pad_res_data_7/pad"]
reason = "the 10 pF board load of the specification exceeds the pad's own max_capacitance; its delay tables reach 30 pF"

# ----------------------------------------------------------------------------
# Scan chains, stitched after placement
# ----------------------------------------------------------------------------

# Compared in the functional mode, since in test_mode res_data carries the chain ends
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "the chains are stitched after placement, and the test input of each result output mux is rewired from 0 to its chain's end, which res_data shows only with test_mode at 1"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

# Shift mode only, so it is taken before the reset entries of the main mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test_mode the reset pad reaches every register's reset past the synchronizers, driven by the tester on its input strobe and timed for recovery and removal in this mode"

# ----------------------------------------------------------------------------
# Crossings of the functional modes
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture_fifo.read_gray", "u_core.u_capture_fifo.write_gray",
          "u_core.u_capture_fifo.write_pointer[4]", "u_core.u_capture_fifo.closed",
          "u_core.u_capture_fifo.overflow", "u_core.u_capture_fifo.read_side_active",
          "u_core.u_capture_fifo.write_side_active", "u_core.u_clock_reset.cap_acknowledge",
          "u_core.u_clock_reset.core_acknowledge", "u_core.u_clock_reset.datapath_request",
          "u_core.u_ring.bist_request", "u_core.u_ring.setting_request", "u_core.u_ring.setting_acknowledge",
          "u_core.u_ring.status_request", "u_core.u_ring.status_acknowledge"]
reason = "FIFO pointers in Gray code (synthesis shares the top pointer bit with the Gray count), the FIFO's reset, close and overflow flags, and the request and acknowledge of the reset and settings handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clock_reset.u_cap_reset_sync.stage1", "u_core.u_clock_reset.u_cap_reset_sync.stage2",
          "u_core.u_clock_reset.u_core_reset_sync.stage1", "u_core.u_clock_reset.u_core_reset_sync.stage2",
          "u_core.u_clock_reset.u_ring_reset_sync.stage1", "u_core.u_clock_reset.u_ring_reset_sync.stage2"]
reason = "the reset pad asserts each domain's reset at once and is released through that domain's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.setting_bus"]
to     = ["u_core.u_ring.col_thresh", "u_core.u_ring.engine_enable", "u_core.u_ring.line_cap",
          "u_core.u_ring.row_thresh"]
reason = "settings held on the ring side from the request until the acknowledge returns, loaded on the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.status_bus"]
to     = ["u_core.u_ring.bist_armed", "u_core.u_ring.bist_request", "u_core.u_ring.bist_result",
          "u_core.u_ring.longest"]
reason = "engine status held on the core side from the request until the acknowledge returns, loaded on the ring side on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture_fifo.memory"]
to     = ["u_core.u_capture_fifo.read_data", "u_core.u_capture_fifo.read_index",
          "u_core.u_capture_fifo.read_first"]
reason = "FIFO words written on cap_clk and read on clk only once the synchronized write pointer shows them"
