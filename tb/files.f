tb/gcal_tb.sv
