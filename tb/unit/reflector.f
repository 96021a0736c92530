--timescale 1ns/1ps
rtl/sqrd_pkg.sv
rtl/refl_booth.sv
rtl/refl_mac.sv
rtl/refl_scale.sv
rtl/reflector.sv
tb/unit/reflector_tb.sv
