rtl/plumbago_pkg.sv
rtl/reset_sync.sv
tests/unit/host_reset/before_1.8/axi_slave.sv
tests/unit/host_reset/before_1.8/host_bridge.sv
tests/unit/host_reset/before_1.8/host_path.sv
tests/unit/host_reset/tb.sv
