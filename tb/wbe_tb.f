// ---------------------------------------------------------------------------
// wbe_tb.f
// File list of the top-level testbench
// ---------------------------------------------------------------------------
// packages first; modules are found by file name
+libext+.sv
rtl/wbe_pkg.sv
-y rtl/lib
-y models
-y rtl
tb/wbe_model_pkg.sv
tb/wbe_tb.sv
