tb/gcal_pair_tb.sv
