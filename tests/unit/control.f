-f rtl/files.f
tb/macros/fakeram_256x128.v
tb/macros/fakeram7_64x256.v
tests/unit/control_tb.sv
