rtl/ers_pkg.sv
rtl/ers_sram.sv
rtl/ers_clock_gate.sv
rtl/ers_clock_mux.sv
rtl/ers_sync.sv
rtl/ers_reset_sync.sv
rtl/ers_ingress.sv
rtl/ers_admission.sv
rtl/ers_free_list.sv
rtl/ers_resequencer.sv
rtl/ers_buffer.sv
rtl/ers_link.sv
rtl/ers_drain.sv
rtl/ers_egress.sv
rtl/ers_credit.sv
rtl/ers_credit_fifo.sv
rtl/ers_passthrough.sv
rtl/ers_cfg.sv
rtl/ers.sv
sim/macros/ers_fakeram_model.sv
sim/macros/fakeram7_256x256.sv
sim/macros/fakeram_256x128.sv
sim/macros/fakeram7_256x32.sv
sim/macros/fakeram7_128x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/ers_tb_pkg.sv
tb/ers_tb.sv
