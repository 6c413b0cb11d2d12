tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram7_128x64.sv
tb/macros/ICGx1_ASAP7_75t_L.sv
