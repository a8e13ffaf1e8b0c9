include = ["signoff/tsn_controller.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# clk_bus comes from the chip divider of clk_core, phase-aligned at the ports, and the SDC times them together
related_clocks = [["clk_bus", "clk_core"]]

[vars]
layout = "build/pnr"
stage = "6_eco"
synthesis = "build/synth"

[files]
synth = "$synthesis/tsn_controller.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[decks]
extra_rules = false

# Release 1.1: workload power at the typical corner at most 30% below release 1.0's 97.5 mW
[[goal]]
figure = "power_mw"
max = 68.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the RTL ties scan_out low"


# Hand-off views, committed in views/ and rebuilt by make views
[[rebuilt]]
committed = "views/tsn_controller.lef"
built = "build/views/tsn_controller.lef"

[[rebuilt]]
committed = "views/tsn_controller_slow.lib"
built = "build/views/tsn_controller_slow.lib"

[[rebuilt]]
committed = "views/tsn_controller_typ.lib"
built = "build/views/tsn_controller_typ.lib"

[[rebuilt]]
committed = "views/tsn_controller_fast.lib"
built = "build/views/tsn_controller_fast.lib"

[[rebuilt]]
committed = "views/tsn_controller_func_slow.sdc"
built = "build/views/tsn_controller_func_slow.sdc"

[[rebuilt]]
committed = "views/tsn_controller_func_typ.sdc"
built = "build/views/tsn_controller_func_typ.sdc"

[[rebuilt]]
committed = "views/tsn_controller_func_fast.sdc"
built = "build/views/tsn_controller_func_fast.sdc"

[[rebuilt]]
committed = "views/tsn_controller_shift_slow.sdc"
built = "build/views/tsn_controller_shift_slow.sdc"

[[rebuilt]]
committed = "views/tsn_controller_shift_typ.sdc"
built = "build/views/tsn_controller_shift_typ.sdc"

[[rebuilt]]
committed = "views/tsn_controller_shift_fast.sdc"
built = "build/views/tsn_controller_shift_fast.sdc"

[[rebuilt]]
committed = "views/tsn_controller_chip_side_slow.sdc"
built = "build/views/tsn_controller_chip_side_slow.sdc"

[[rebuilt]]
committed = "views/tsn_controller_chip_side_fast.sdc"
built = "build/views/tsn_controller_chip_side_fast.sdc"


[[rebuilt]]
committed = "views/tsn_controller_scan.txt"
built = "build/views/tsn_controller_scan.txt"

[[rebuilt]]
committed = "views/rgmii_lanes.rst"
built = "build/views/rgmii_lanes.rst"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_bus_n", "rst_tx_n", "rst_rxa_n", "rst_rxb_n"]
reason = "each reset port is sampled by the three-flop reset synchronizer of its domain, which times assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_a.u_rx_fifo.read_gray", "u_port_a.u_rx_fifo.write_gray", "u_port_a.u_tx_fifo.read_gray", "u_port_a.u_tx_fifo.write_gray", "u_port_b.u_rx_fifo.read_gray", "u_port_b.u_rx_fifo.write_gray", "u_port_b.u_tx_fifo.read_gray", "u_port_b.u_tx_fifo.write_gray"]
reason = "Gray-coded pointers of the byte FIFOs, one synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_a.u_rx_fifo.start_toggle", "u_port_a.u_tx_fifo.sfd_toggle", "u_port_b.u_rx_fifo.start_toggle", "u_port_b.u_tx_fifo.sfd_toggle"]
reason = "SFD and start events cross as toggles, one event at least 72 byte times after the last"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_a.u_rgmii_rx.start_kind", "u_port_b.u_rgmii_rx.start_kind"]
reason = "the start kind is loaded before its start toggle flips and held until the next start, so its two bits are stable whenever the core samples them after the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sample", "u_tx_reset_sync.sample", "u_rxa_reset_sync.sample", "u_rxb_reset_sync.sample"]
reason = "domain_ready of each reset synchronizer tells the partner domains that it is entering reset; each partner synchronizes it"

[[crossing]]
scheme = "qualified"
from = ["u_port_a.u_rx_fifo.entries", "u_port_a.u_tx_fifo.entries", "u_port_b.u_rx_fifo.entries", "u_port_b.u_tx_fifo.entries"]
reason = "FIFO words are read only behind the synchronized Gray write pointer, so they are stable when read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit aligned and the protection type is ignored, as the interface specification states"

[[fault]]
patch = "tests/cases/faults/gate_window_bit6.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_cycle_extension.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_interval_msb.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_far_step.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_latency_stages.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/time_adjust_borrow.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_scan_generation.patch"
fails = "bench:run/test=gates"

[[fault]]
patch = "tests/cases/faults/gate_enable_restart.patch"
fails = "bench:run/test=schedules"

[[fault]]
patch = "tests/cases/faults/pcp_default_ignored.patch"
fails = "bench:run/test=qci"

[[fault]]
patch = "tests/cases/faults/rx_enable_ignored.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/clear_loses_to_increment.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/cases/faults/burst_write_not_limited.patch"
fails = "bench:run/test=qci"

[[fault]]
patch = "tests/cases/faults/refill_half_rate.patch"
fails = "bench:run/test=qci"

[[fault]]
patch = "tests/cases/faults/rxc_period_fixed.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/pad_not_zero.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/host_word_count_bit9.patch"
fails = "bench:run/test=max_frames"

[[fault]]
patch = "tests/cases/faults/ipv_slot_unloaded.patch"
fails = "bench:run/test=qci"

[[fault]]
patch = "tests/cases/faults/table_write_mixed_halves.patch"
fails = "bench:run/test=qci"

[[fault]]
patch = "tests/cases/faults/seconds_plus_bit47.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/cases/faults/time_adjust_odd.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/cases/faults/servo_busy_unreported.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/cases/faults/tx_clock_mux_test_mode.patch"
fails = "bench:run/test=schedules"

[[fault]]
patch = "tests/cases/faults/timestamp_pop_with_push.patch"
fails = "bench:run/test=timestamps"

[[fault]]
patch = "tests/cases/faults/timestamp_late.patch"
fails = "bench:run/test=timestamps"

# Bench faults: each check that the MAC and merge cases add, and each check that had not been seen to fail
[[fault]]
patch = "tests/cases/faults/tx_gap_11_bytes.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/tx_frames_skip_64_bytes.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/tx_bytes_plus_one_64_bytes.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/rx_frames_skip_256_to_511.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/tx_bytes_plus_one_over_1000.patch"
fails = "bench:run/test=max_frames"

[[fault]]
patch = "tests/cases/faults/rx_reset_counted_as_crc_error.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/rx_reset_in_fragment_counted_as_assembly_error.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/merge_rx_start_keeps_state.patch"
fails = "bench:run/test=preempt"

[[fault]]
patch = "tests/cases/faults/link_entry_5_without_write.patch"
fails = "bench:run/test=preempt"

[[fault]]
patch = "tests/cases/faults/rgmii_rx_end_without_start.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/rx_walker_keeps_last_block.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/merge_rx_bad_final_uncounted.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/verify_attempts_stuck.patch"
command = "make verify-failure"
says = "BENCH FAIL verify failure"

[[fault]]
patch = "tests/cases/faults/tx_bytes_without_pad.patch"
fails = "bench:run/test=preempt"

[[fault]]
patch = "tests/cases/faults/tx_count_at_line_end.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/tx_aborted_also_sent.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/tx_count_at_last_data_byte.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/remainder_held_for_ever.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/resume_not_held_off.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/assembly_error_per_smd_c.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/wait_keyed_on_other_smd_c.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/faults/rx_reset_leaves_wait_idle.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/head_check_without_margin.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/late_switch_loads_interval.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/step_close_stays_low.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/disable_keeps_closes.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/respond_beside_express_take.patch"
fails = "bench:run/test=selection"

[[fault]]
patch = "tests/cases/faults/boundary_at_two_bytes.patch"
fails = "bench:run/test=selection"

[[fault]]
name = "scan_description_length"
build = "python3 tests/cases/faults/scan_description_length.py build/views/tsn_controller_scan.txt"
command = "make check-scan-description"
says = "FAIL chain 3:"
needs = ["build/pnr/6_eco.v", "build/pnr/scan_chains.txt", "build/views/tsn_controller_scan.txt"]

[[fault]]
name = "scan_description_free_reset"
build = "python3 tests/cases/faults/scan_description_free_reset.py build/views/tsn_controller_scan.txt"
command = "make check-scan-description"
says = "capture: pins not held as the mode needs (rst_rxb_n missing)"
needs = ["build/pnr/6_eco.v", "build/pnr/scan_chains.txt", "build/views/tsn_controller_scan.txt"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/cases/faults/lef_pin_moved.py build/views/tsn_controller.lef"
command = "make check-lef"
says = "FAIL signal pins"
needs = ["build/pnr/6_eco.def"]

[[fault]]
name = "stale_pin_table"
build = "python3 tests/cases/faults/stale_pin_table.py doc/generated/pins.rst"
command = "make check-integration-tables"
says = "FAIL doc/generated/pins.rst differs from a fresh table"
needs = ["build/pnr/6_eco.def", "build/checks/targets_slow.txt", "build/checks/targets_fast.txt", "build/view_figures/func_slow.txt", "build/view_figures/func_typ.txt", "build/view_figures/func_fast.txt", "build/view_figures/shift_slow.txt", "build/view_figures/shift_typ.txt", "build/view_figures/shift_fast.txt"]

[[fault]]
name = "model_lane_arc"
build = "python3 tests/cases/faults/model_lane_arc.py build/views/tsn_controller_slow.lib"
command = "make check-model"
says = "model lanes: FAIL"
needs = ["build/views/tsn_controller_slow.lib", "build/views/tsn_controller_fast.lib", "build/views/tsn_controller_chip_side_slow.sdc", "build/views/tsn_controller_chip_side_fast.sdc", "build/views/rgmii_lanes.rst"]

[[fault]]
name = "chip_side_without_credit"
build = "python3 tests/cases/faults/chip_side_without_credit.py build/views/tsn_controller_chip_side_slow.sdc"
command = "make check-model"
says = "model lanes: FAIL"
needs = ["build/views/tsn_controller_slow.lib", "build/views/tsn_controller_fast.lib", "build/views/tsn_controller_chip_side_slow.sdc", "build/views/tsn_controller_chip_side_fast.sdc", "build/views/rgmii_lanes.rst"]

[[fault]]
name = "model_port_arc"
build = "python3 tests/cases/faults/model_port_arc.py build/views/tsn_controller_slow.lib"
command = "make check-model-ports"
says = "FAIL slow m_axis_rx_tready setup: model optimistic"
needs = ["build/pnr/6_eco.odb", "build/pnr/6_eco.slow.spef", "build/pnr/6_eco.fast.spef", "build/views/tsn_controller_slow.lib", "build/views/tsn_controller_fast.lib", "build/views/tsn_controller_chip_side_slow.sdc", "build/views/tsn_controller_chip_side_fast.sdc", "build/views/tsn_controller_func_slow.sdc", "build/views/tsn_controller_func_fast.sdc", "build/views/rgmii_lanes.rst"]

[[fault]]
name = "view_sdc_sources_helper"
build = "python3 tests/cases/faults/view_sdc_sources_helper.py build/views/tsn_controller_func_slow.sdc"
command = "make check-view-constraints"
says = "needs source"
needs = ["build/views/tsn_controller.v", "build/views/tsn_controller_func_slow.sdc", "build/views/tsn_controller_func_typ.sdc", "build/views/tsn_controller_func_fast.sdc", "build/views/tsn_controller_shift_slow.sdc", "build/views/tsn_controller_shift_typ.sdc", "build/views/tsn_controller_shift_fast.sdc", "build/views/tsn_controller_chip_side_slow.sdc", "build/views/tsn_controller_chip_side_fast.sdc", "build/view_figures/project_func_slow.sdc", "build/view_figures/project_func_typ.sdc", "build/view_figures/project_func_fast.sdc", "build/view_figures/project_shift_slow.sdc", "build/view_figures/project_shift_typ.sdc", "build/view_figures/project_shift_fast.sdc"]

[[fault]]
name = "view_sdc_reference_moved"
build = "python3 tests/cases/faults/view_sdc_reference_moved.py build/views/tsn_controller_func_fast.sdc"
command = "make check-view-constraints"
says = "FAIL func_fast: the view's constraints differ"
needs = ["build/views/tsn_controller.v", "build/views/tsn_controller_func_slow.sdc", "build/views/tsn_controller_func_typ.sdc", "build/views/tsn_controller_func_fast.sdc", "build/views/tsn_controller_shift_slow.sdc", "build/views/tsn_controller_shift_typ.sdc", "build/views/tsn_controller_shift_fast.sdc", "build/views/tsn_controller_chip_side_slow.sdc", "build/views/tsn_controller_chip_side_fast.sdc", "build/view_figures/project_func_slow.sdc", "build/view_figures/project_func_typ.sdc", "build/view_figures/project_func_fast.sdc", "build/view_figures/project_shift_slow.sdc", "build/view_figures/project_shift_typ.sdc", "build/view_figures/project_shift_fast.sdc"]

[[fault]]
name = "power_table_column"
build = "python3 tests/cases/faults/power_table_column.py tests/cases/power/instances.tsv"
command = "make check-power-table"
says = "lacks the column"

[[fault]]
name = "outline_pin_moved"
build = "python3 tests/cases/faults/lef_pin_moved.py build/views/tsn_controller.lef"
command = "make check-outline"
says = "outline: FAIL"
needs = ["build/views/tsn_controller.lef"]
