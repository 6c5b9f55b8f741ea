rtl/plumbago_pkg.sv
rtl/reset_sync.sv
rtl/axi_slave.sv
rtl/host_bridge.sv
tests/unit/host_reset/host_path.sv
tests/unit/host_reset/tb.sv
