include = "signoff/rockjumper.limits.toml"
design = "design.json"

# pad cells of the ring
[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/flow/synth/rockjumper.v"
odb = "build/flow/final/rockjumper.odb"
gds = "build/flow/final/rockjumper.gds"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "capture"
sdc = "constraints/capture.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

[power]
workload = "test=workload"

# output pads under the board load
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the board loads (10 pF on the output and scan pads, 8 pF on spi_miso) exceed the output pads' Liberty limit of about 2.1 pF, while their delay tables reach 15 pF"

# raw reset into registers that are not synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_control.shift_phase", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift", "u_core.u_spi_slave.spi_miso"]
modes = ["func"]
reason = "the phase counter's next state is 0 whenever scan shift is off, and the spi frame logic is also held by spi_cs_n and sees no spi_clk edge outside a frame, so a release near a clock edge changes no state"

# reset synchronizers in every domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_control.u_fifo_read_reset_sync.q"]
modes = ["func"]
reason = "asynchronous assertion and release through a two-flop synchronizer in each domain; the fifo write side follows the read side's reset"

# gray pointers, link counters, spi request toggles and the reset request that masks the link counters
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cluster_fifo.visible_gray", "u_core.u_cluster_fifo.read_gray", "u_core.u_cluster_fifo.read_address[8]", "u_core.u_link_receiver.link_repairs_gray", "u_core.u_link_receiver.fifo_drops_gray", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle", "u_core.u_clock_control.reset_pending"]
reason = "single-bit changes (Gray code, a toggle or a level held for at least a frame) through two-flop synchronizers; synthesis merges the top Gray bit of the read pointer with its binary bit"

# spi address and data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.frame_address", "u_core.u_spi_slave.frame_data"]
reason = "held in the spi domain until the next frame, and taken by the core only on a strobe that follows the synchronized request toggle"

# register read value
[[crossing]]
scheme = "other"
from = ["u_core.u_control_registers.read_value"]
to = ["u_core.u_spi_slave.spi_miso"]
reason = "the core registers the read value during the turnaround byte, eight spi_clk periods before the first bit is shifted out, and holds it to the end of the frame"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are inserted in the flow after synthesis, and the chains, their lockup latches and the scan_out gates are stitched after global placement"

# lockup latches where a chain crosses into an earlier-pulsed shift group
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "each latch (sg13g2_dllrq_1) holds the launching group's last bit while that group's clock is high, so that the earlier-pulsed group takes it in the next shift step"

# scan inputs in the func mode, where scan_en deselects them: tester timing as in the test modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 9.0]

# own checks, each on one planted fault
# The current-density check runs on its hand-written case, since a copy of the project holds no output of the
# sign-off run that plants the faults.
[[fault]]
name = "cell_in_keepout"
build = "openroad -no_init -no_splash -exit -python tests/faults/cell_in_keepout.py"
command = "make check-targets-final"
says = "FAIL keep-out"
needs = ["build/flow/final/rockjumper.odb", "build/flow/floorplan/rockjumper.odb"]

[[fault]]
name = "hold_cells"
build = "openroad -no_init -no_splash -exit -python tests/faults/hold_cells.py"
command = "make check-hold-share CHECK_DB=build/flow/final/rockjumper.odb CHECK_DIR=build/faults/hold_share"
says = "FAIL hold share"
needs = ["build/flow/final/rockjumper.odb"]

[[fault]]
name = "early_register"
build = "openroad -no_init -no_splash -exit -python tests/faults/early_register.py"
command = "make check-skew CHECK_DB=build/flow/final/rockjumper.odb CHECK_DIR=build/faults/skew SKEW_MODES=func SKEW_CORNERS=slow SPEF_SLOW=build/flow/final/rockjumper_slow.spef"
says = "FAIL skew func slow"
needs = ["build/flow/final/rockjumper.odb", "build/flow/final/rockjumper_slow.spef"]

[[fault]]
name = "em_limits"
build = "bash tests/faults/em_limits.sh"
command = "make check-em-case"
says = "check-em-case: expected PASS above"
