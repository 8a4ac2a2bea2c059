# Elgafar-CRE sign-off settings of the ECO 2 revisions

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Board-side drive and load of every port; the accelerator, front-end and
# ring neighbours sit next to the block, so a mid-size buffer and 10 fF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: a quarter of the period for the tester's skew
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional and capture modes: a quarter of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = ["acc_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fe_*", "upset*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode low, and test mode is covered by the scan shift check"

# Core reset, released through the three synchronizers of the sequencer copies
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_seq.u_copy0.u_reset_sync.stages", "u_seq.u_copy1.u_reset_sync.stages", "u_seq.u_copy2.u_reset_sync.stages"]
modes = ["func"]
reason = "asynchronous core reset, released through two flops of clk in each sequencer copy"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stages", "u_cdc.u_core_ready_sync.first_stage", "u_cdc.u_core_ready_sync.second_stage"]
modes = ["func"]
reason = "asynchronous ring reset, released through two flops of ring_clk, and the clear of the core-ready synchronizer, which refills while the ring is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_ready"]
reason = "core-ready flag into a two-flop synchronizer of ring_clk that only the ring reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.control_acknowledge", "u_cdc.control_request", "u_cdc.status_acknowledge", "u_cdc.status_request"]
reason = "four-phase handshake between ring and core, each request and acknowledge into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_holding"]
reason = "control image, loaded only while request and acknowledge are low and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_holding"]
to = ["u_ring.status"]
reason = "status snapshot, read by the ring only after the synchronized status request"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_cdc.control_holding"]
modes = ["scan_capture"]
reason = "in test mode the reset pins drive the flops directly and the tester holds both resets and the handshake still during capture"
