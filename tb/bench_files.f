tb/portolan_tb_pkg.sv
tb/axis_monitor.sv
tb/reset_checker.sv
tb/axis_source.sv
tb/axis_sink.sv
tb/portolan_tmo_tb.sv
