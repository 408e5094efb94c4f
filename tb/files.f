-y rtl
-y tb/models
+libext+.sv
rtl/synp_pkg.sv
rtl/synp.sv
model/synp_ref.sv
tb/synp_tb_if.sv
tb/synp_flm_model.sv
tb/synp_tb_pkg.sv
tb/synp_tb.sv
