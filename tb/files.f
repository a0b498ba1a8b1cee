rtl/wcb_pkg.sv
-y rtl
-y sim
+libext+.sv
model/wcb_ref.sv
tb/wcb_tb.sv
