rtl/plumbago_pkg.sv
rtl/reset_sync.sv
tests/unit/host_reset/before/axi_slave.sv
tests/unit/host_reset/before/host_bridge.sv
tests/unit/host_reset/before/host_path.sv
tests/unit/host_reset/tb.sv
