--timescale 1ns/1ps
-f tb/unit/aon_cells.f
rtl/cg_icg.sv
rtl/out_stream.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/models/sram_fault.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_256x32.sv
tb/unit/aon_out_stream_tb.sv
