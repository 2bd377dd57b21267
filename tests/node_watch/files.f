-f tb/files.f
tests/node_watch/seq_tb_node_watch.sv
