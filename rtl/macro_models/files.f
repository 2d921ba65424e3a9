rtl/macro_models/fakeram7_256x32.sv
rtl/macro_models/fakeram_256x64.sv
rtl/macro_models/fakeregfile_128x64.sv
