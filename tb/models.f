tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeregfile_64x64.sv
