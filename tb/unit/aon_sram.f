--timescale 1ns/1ps
-f tb/unit/aon_cells.f
rtl/cg_icg.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/sram_rf64x64.sv
rtl/models/sram_fault.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_256x32.sv
rtl/models/fakeregfile_64x64.sv
tb/unit/aon_sram_tb.sv
