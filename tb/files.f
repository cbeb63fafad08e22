model/ppc_model.sv
tb/ppc_bench_pkg.sv
tb/ppc_axi_memory.sv
tb/ppc_tb.sv
