--timescale 1ns/1ps
-f tb/unit/aon_cells.f
rtl/sqrd_pkg.sv
rtl/lane.sv
rtl/bank_xbar.sv
rtl/loader.sv
rtl/unloader.sv
rtl/scheduler.sv
rtl/sqrd_core.sv
rtl/reflector.sv
rtl/refl_booth.sv
rtl/refl_mac.sv
rtl/refl_scale.sv
rtl/out_stream.sv
rtl/mbist_sw.sv
rtl/sram_rf64x64.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/cg_icg.sv
rtl/models/sram_fault.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_256x32.sv
tb/unit/core_tb.sv
