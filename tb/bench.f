-y rtl
-y rtl/models
+libext+.sv+.v
tb/npa_tb.sv
