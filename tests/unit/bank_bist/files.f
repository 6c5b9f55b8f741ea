+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tests/models/sg13g2_slgcp_1.sv
rtl/plumbago_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/bank_ctrl.sv
rtl/mem_bist.sv
rtl/solver.sv
tests/unit/bank_bist/stub_sequencer.sv
tests/unit/bank_bist/stub_exp_unit.sv
tests/unit/bank_bist/stub_lane_array.sv
tests/unit/bank_bist/tb.sv
