rtl/binner_pkg.sv
-y rtl
-y macros
+libext+.sv+.v
tb/bench_pkg.sv
tb/triangle_source.sv
tb/axi_slave.sv
tb/scoreboard.sv
tb/command_processor.sv
tb/ring_controller.sv
tb/protocol_checker.sv
tb/merge_checker.sv
tb/header_monitor.sv
tb/binner_tb.sv
