model/fakeregfile_128x64.sv
tb/unit/fakeregfile_128x64_tb.sv
