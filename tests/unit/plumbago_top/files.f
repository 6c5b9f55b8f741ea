rtl/plumbago_pkg.sv
tests/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/iso_and.sv
rtl/axi_slave.sv
rtl/host_bridge.sv
rtl/power_ctrl.sv
rtl/sample_reg.sv
rtl/plumbago.sv
tests/unit/plumbago_top/solver.sv
tests/unit/plumbago_top/tb.sv
