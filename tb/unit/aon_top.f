--timescale 1ns/1ps
-f tb/unit/aon_cells.f
rtl/cg_icg.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/iso_clamp_lo.sv
rtl/iso_clamps.sv
rtl/sram_256x64.sv
rtl/models/sram_fault.sv
rtl/models/fakeram_256x64.sv
rtl/ahb_slave.sv
rtl/power_seq.sv
rtl/in_writer.sv
rtl/mbist_aon.sv
rtl/sqrd_aon.sv
tb/unit/aon_top_tb.sv
