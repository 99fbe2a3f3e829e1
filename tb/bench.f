--timescale 1ns/1ps
rtl/shaper_coefficients_pkg.sv
-y rtl
-y sim
+libext+.sv
model/modulator_model_pkg.sv
tb/modulator_tb_pkg.sv
tb/modulator_tb.sv
