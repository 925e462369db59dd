rtl/lze_pkg.sv
rtl/base/lze_rev_pkg.sv
rtl/lze_ram.sv
rtl/lze_clock_gate.sv
rtl/lze_sync.sv
rtl/lze_reset_sync.sv
rtl/lze_fifo.sv
rtl/lze_pipe.sv
rtl/lze_skid.sv
rtl/lze_token_queue.sv
rtl/lze_token_check.sv
rtl/lze_seq.sv
rtl/lze_prob.sv
rtl/lze_rc.sv
rtl/lze_bytes.sv
rtl/lze_lane.sv
rtl/lze_ingress.sv
rtl/lze_packer.sv
rtl/lze_status.sv
rtl/lze_snapshot.sv
rtl/lze_ring.sv
rtl/lze.sv
tb/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/lze_tb.sv
