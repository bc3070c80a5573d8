s/\.en      (out_ready ? sram_beat_if_ready : sram_beat_if_stall),/.en      (out_ready ? sram_beat_if_stall : sram_beat_if_ready),/
