tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/sram_rule/sram_rule_tb.sv
