// Tunja-ERS top level

module ers
  import ers_pkg::*;
(
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_fab_n,

  // Reassembly input
  input  logic [255:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  // The empty count of a supported packet follows from its length, so only rx_len is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] rx_empty,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0] rx_src,
  input  logic [2:0] rx_cls,
  input  logic [7:0] rx_seq,
  input  logic [13:0] rx_len,
  input  logic rx_epoch,
  input  logic rx_valid,
  output logic rx_ready,

  // Credit output, grant lane and drop lane
  output logic cr_grant_valid,
  output logic [4:0] cr_grant_src,
  output logic [2:0] cr_grant_cls,
  output logic [9:0] cr_grant_count,
  output logic cr_drop_valid,
  output logic [4:0] cr_drop_src,
  output logic [2:0] cr_drop_cls,
  output logic [9:0] cr_drop_count,
  output logic cr_resync,
  output logic cr_epoch,

  // Egress output
  output logic [255:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [4:0] tx_empty,
  output logic [4:0] tx_src,
  output logic [2:0] tx_cls,
  output logic [13:0] tx_len,
  output logic tx_valid,
  input  logic tx_ready,

  // Pass-through bus
  input  logic [527:0] pt_in_data,
  output logic [527:0] pt_out_data,

  // AXI4-Lite configuration slave
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic cfg_arvalid,
  output logic cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // Scan
  input  logic scan_mode,
  input  logic scan_en,
  // The scan inputs reach the chains once the layout stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Clock roots
  logic core_clk;
  logic cfg_clk;
  logic fab_clk;

  ers_clock_mux u_core_clock_mux (
    .functional_clk(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  ers_clock_mux u_cfg_clock_mux (
    .functional_clk(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clk)
  );

  ers_clock_mux u_fab_clock_mux (
    .functional_clk(clk_fab),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(fab_clk)
  );

  // Domain resets
  // Each reset clears its registers from the pin at once. Registers that a reset holds or
  // steers rather than clears take the retimed copy, which changes only at clock edges.
  logic core_reset;
  logic cfg_reset;
  logic fab_reset;
  logic core_reset_retimed;
  logic cfg_reset_retimed;
  logic fab_reset_retimed;

  ers_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset),
    .retimed_reset(core_reset_retimed)
  );

  ers_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .async_reset_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(cfg_reset),
    .retimed_reset(cfg_reset_retimed)
  );

  ers_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .async_reset_n(rst_fab_n),
    .scan_mode(scan_mode),
    .reset(fab_reset),
    .retimed_reset(fab_reset_retimed)
  );

  // Carry the core and fab resets across
  // These synchronizers have no reset of their own, so they follow a reset of their own domain too.
  logic fab_reset_core;
  logic core_reset_fab;

  ers_sync u_fab_reset_to_core (
    .clk(core_clk),
    .reset(1'b0),
    .async_in(fab_reset),
    .sync_out(fab_reset_core)
  );

  ers_sync u_core_reset_to_fab (
    .clk(fab_clk),
    .reset(1'b0),
    .async_in(core_reset),
    .sync_out(core_reset_fab)
  );

  // Combine the resets that only clear when asserted together
  logic register_reset;
  logic epoch_reset;

  assign register_reset = core_reset_retimed & cfg_reset_retimed;
  assign epoch_reset = core_reset_retimed & cfg_reset_retimed & fab_reset_core;

  // Configuration fields
  logic [NUM_CLASSES-1:0] cfg_lossless;
  logic [NUM_CLASSES*4-1:0] cfg_alpha_exp;
  logic [NUM_CLASSES*16-1:0] cfg_quantum;
  logic [NUM_CLASSES*16-1:0] cfg_rate;
  logic [NUM_CLASSES*16-1:0] cfg_burst;
  logic [NUM_CLASSES*10-1:0] cfg_init_grant;
  logic [9:0] cfg_reserve;
  logic [15:0] cfg_gap_timeout;
  logic [15:0] cfg_flight_time;

  // Datapath to credit engine and counters
  logic core_ready;
  logic unit_freed;
  logic [4:0] freed_src;
  logic [2:0] freed_cls;
  logic freed_epoch;
  logic drop_valid;
  logic [4:0] drop_src;
  logic [2:0] drop_cls;
  logic [7:0] drop_units;
  logic drop_epoch;
  logic [9:0] free_units;
  logic old_epoch_empty;
  logic old_lossless_empty;
  logic count_admit;
  logic [2:0] count_admit_cls;
  logic count_drop;
  logic [2:0] count_drop_cls;
  logic count_sent;
  logic [2:0] count_sent_cls;
  logic count_late;
  logic [2:0] count_late_cls;
  logic count_skip;
  logic [2:0] count_skip_cls;
  logic [7:0] count_skip_count;
  logic count_rx_beat;
  logic count_tx_beat;

  // Credit engine to datapath and status
  logic current_epoch;
  logic accept_as_old;
  logic resync_wait;
  logic init_done;

  // Packet datapath
  // Ingress to admission and resequencer
  logic sop_allow;
  logic sop_take;
  logic [4:0] sop_src;
  logic [2:0] sop_cls;
  logic [7:0] sop_seq;
  logic [13:0] sop_len;
  logic sop_epoch;
  logic decision_stall;
  logic decision_valid;
  logic decision_admit;
  logic decision_keep;
  logic [7:0] packet_units;
  logic packet_epoch;
  logic packet_lossless;
  logic late;
  logic eop_take;
  logic [8:0] packet_head;
  logic [8:0] packet_tail;
  logic [22:0] packet_tail_content;
  logic packet_end;

  // Ingress to free list and buffer
  logic alloc_follow;
  logic [2:0] alloc_class;
  logic alloc_previous_bank;
  logic alloc_commit;
  logic [8:0] alloc_index;
  logic push_valid;
  logic [511:0] push_data;
  logic [8:0] push_index;
  logic [31:0] push_link;
  logic push_last;
  logic push_ready;

  // Buffer to link manager
  logic write_bank;
  logic link_write_valid;
  logic [7:0] link_write_address;
  logic [31:0] link_write_data;
  logic packet_written;

  // Resequencer releases to link manager
  logic batch_valid;
  logic [2:0] batch_class;
  logic [9:0] batch_items;
  logic [9:0] batch_direct;
  logic batch_has_tails;
  logic [8:0] batch_head;
  logic [8:0] batch_tail;
  logic [22:0] batch_content;
  logic [71:0] batch_tails;
  logic [2:0] batch_base;
  logic batch_space;
  logic batch_space_two;
  logic expiry_active;
  logic [7:0] expiry_candidate;
  logic candidate_arriving;
  logic ready_hold;

  // Drain walk
  logic read_claim;
  logic claim_busy;
  logic [2:0] claim_class;
  logic claim_select_valid;
  logic [2:0] claim_select_class;
  logic claim_credit;
  logic read_valid;
  logic [8:0] read_index;
  logic [2:0] read_class;
  logic [31:0] drain_link_data;
  logic [NUM_CLASSES-1:0] queue_valid;
  logic [NUM_CLASSES*9-1:0] queue_head;
  logic [511:0] read_data;

  // Drain to egress and free list
  logic unit_valid;
  logic unit_first;
  logic unit_last;
  logic unit_two_beats;
  logic [4:0] unit_empty;
  logic [4:0] unit_src;
  logic [2:0] unit_cls;
  logic [13:0] unit_len;
  logic unit_sent;
  logic unit_ending;
  logic [8:0] freed_index;
  logic freed_lossless;

  ers_ingress u_ingress (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_src(rx_src),
    .rx_cls(rx_cls),
    .rx_seq(rx_seq),
    .rx_len(rx_len),
    .rx_epoch(rx_epoch),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .sop_allow(sop_allow),
    .beat_hold(expiry_active),
    .ready_hold(ready_hold),
    .expiry_candidate(expiry_candidate),
    .candidate_arriving(candidate_arriving),
    .sop_take(sop_take),
    .sop_src(sop_src),
    .sop_cls(sop_cls),
    .sop_seq(sop_seq),
    .sop_len(sop_len),
    .sop_epoch(sop_epoch),
    .decision_stall(decision_stall),
    .decision_valid(decision_valid),
    .decision_keep(decision_keep),
    .packet_units(packet_units),
    .packet_epoch(packet_epoch),
    .packet_lossless(packet_lossless),
    .eop_take(eop_take),
    .packet_head(packet_head),
    .packet_tail(packet_tail),
    .packet_tail_content(packet_tail_content),
    .packet_end(packet_end),
    .alloc_follow(alloc_follow),
    .alloc_class(alloc_class),
    .alloc_previous_bank(alloc_previous_bank),
    .alloc_commit(alloc_commit),
    .alloc_index(alloc_index),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_index(push_index),
    .push_link(push_link),
    .push_last(push_last),
    .push_ready(push_ready),
    .count_rx_beat(count_rx_beat)
  );

  ers_admission u_admission (
    .clk(core_clk),
    .reset(core_reset),
    .cfg_lossless(cfg_lossless),
    .cfg_alpha_exp(cfg_alpha_exp),
    .cfg_reserve(cfg_reserve),
    .current_epoch(current_epoch),
    .accept_as_old(accept_as_old),
    .sop_take(sop_take),
    .sop_src(sop_src),
    .sop_cls(sop_cls),
    .sop_len(sop_len),
    .sop_epoch(sop_epoch),
    .late(late),
    .decision_stall(decision_stall),
    .decision_valid(decision_valid),
    .decision_admit(decision_admit),
    .decision_keep(decision_keep),
    .packet_units(packet_units),
    .packet_epoch(packet_epoch),
    .packet_lossless(packet_lossless),
    .free_valid(unit_freed),
    .free_cls(freed_cls),
    .free_epoch(freed_epoch),
    .free_lossless(freed_lossless),
    .free_units(free_units),
    .old_epoch_empty(old_epoch_empty),
    .old_lossless_empty(old_lossless_empty),
    .drop_valid(drop_valid),
    .drop_src(drop_src),
    .drop_cls(drop_cls),
    .drop_units(drop_units),
    .drop_epoch(drop_epoch),
    .count_admit(count_admit),
    .count_admit_cls(count_admit_cls),
    .count_drop(count_drop),
    .count_drop_cls(count_drop_cls),
    .count_late(count_late),
    .count_late_cls(count_late_cls)
  );

  ers_free_list u_free_list (
    .clk(core_clk),
    .reset(core_reset),
    .alloc_follow(alloc_follow),
    .alloc_class(alloc_class),
    .alloc_previous_bank(alloc_previous_bank),
    .alloc_commit(alloc_commit),
    .alloc_index(alloc_index),
    .free_valid(unit_freed),
    .free_index(freed_index)
  );

  ers_resequencer u_resequencer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_gap_timeout(cfg_gap_timeout),
    .core_ready(core_ready),
    .sop_allow(sop_allow),
    .sop_take(sop_take),
    .sop_src(sop_src),
    .sop_cls(sop_cls),
    .sop_seq(sop_seq),
    .decision_valid(decision_valid),
    .decision_admit(decision_admit),
    .late(late),
    .eop_take(eop_take),
    .packet_head(packet_head),
    .packet_tail(packet_tail),
    .packet_tail_content(packet_tail_content),
    .batch_valid(batch_valid),
    .batch_class(batch_class),
    .batch_items(batch_items),
    .batch_direct(batch_direct),
    .batch_has_tails(batch_has_tails),
    .batch_head(batch_head),
    .batch_tail(batch_tail),
    .batch_content(batch_content),
    .batch_tails(batch_tails),
    .batch_base(batch_base),
    .batch_space(batch_space),
    .batch_space_two(batch_space_two),
    .expiry_active(expiry_active),
    .expiry_candidate(expiry_candidate),
    .candidate_arriving(candidate_arriving),
    .ready_hold(ready_hold),
    .count_skip(count_skip),
    .count_skip_cls(count_skip_cls),
    .count_skip_count(count_skip_count)
  );

  ers_buffer u_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_bank(write_bank),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_index(push_index),
    .push_link(push_link),
    .push_last(push_last),
    .push_ready(push_ready),
    .link_write_valid(link_write_valid),
    .link_write_address(link_write_address),
    .link_write_data(link_write_data),
    .packet_written(packet_written),
    .read_claim(read_claim),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_data(read_data)
  );

  ers_link u_link (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_bank(write_bank),
    .unit_write_valid(link_write_valid),
    .unit_write_address(link_write_address),
    .unit_write_data(link_write_data),
    .packet_written(packet_written),
    .packet_end(packet_end),
    .batch_valid(batch_valid),
    .batch_class(batch_class),
    .batch_items(batch_items),
    .batch_direct(batch_direct),
    .batch_has_tails(batch_has_tails),
    .batch_head(batch_head),
    .batch_tail(batch_tail),
    .batch_content(batch_content),
    .batch_tails(batch_tails),
    .batch_base(batch_base),
    .batch_space(batch_space),
    .batch_space_two(batch_space_two),
    .claim_busy(claim_busy),
    .claim_class(claim_class),
    .claim_select_valid(claim_select_valid),
    .claim_select_class(claim_select_class),
    .claim_credit(claim_credit),
    .read_claim(read_claim),
    .drain_read_valid(read_valid),
    .drain_read_index(read_index),
    .drain_read_class(read_class),
    .drain_link_data(drain_link_data),
    .queue_valid(queue_valid),
    .queue_head(queue_head)
  );

  ers_drain u_drain (
    .clk(core_clk),
    .reset(core_reset),
    .cfg_quantum(cfg_quantum),
    .cfg_rate(cfg_rate),
    .cfg_burst(cfg_burst),
    .write_bank(write_bank),
    .queue_valid(queue_valid),
    .queue_head(queue_head),
    .link_data(drain_link_data),
    .claim_busy(claim_busy),
    .claim_class(claim_class),
    .claim_select_valid(claim_select_valid),
    .claim_select_class(claim_select_class),
    .claim_credit(claim_credit),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_class(read_class),
    .unit_valid(unit_valid),
    .unit_first(unit_first),
    .unit_last(unit_last),
    .unit_two_beats(unit_two_beats),
    .unit_empty(unit_empty),
    .unit_src(unit_src),
    .unit_cls(unit_cls),
    .unit_len(unit_len),
    .unit_sent(unit_sent),
    .unit_ending(unit_ending),
    .unit_freed(unit_freed),
    .freed_index(freed_index),
    .freed_src(freed_src),
    .freed_cls(freed_cls),
    .freed_epoch(freed_epoch),
    .freed_lossless(freed_lossless)
  );

  ers_egress u_egress (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .unit_valid(unit_valid),
    .unit_data(read_data),
    .unit_first(unit_first),
    .unit_last(unit_last),
    .unit_two_beats(unit_two_beats),
    .unit_empty(unit_empty),
    .unit_src(unit_src),
    .unit_cls(unit_cls),
    .unit_len(unit_len),
    .unit_sent(unit_sent),
    .unit_ending(unit_ending),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_empty(tx_empty),
    .tx_src(tx_src),
    .tx_cls(tx_cls),
    .tx_len(tx_len),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .count_sent(count_sent),
    .count_sent_cls(count_sent_cls),
    .count_tx_beat(count_tx_beat)
  );


  // Credit engine
  logic fifo_almost_full;
  logic fifo_write;
  logic fifo_grant_valid;
  logic [4:0] fifo_grant_src;
  logic [2:0] fifo_grant_cls;
  logic [9:0] fifo_grant_count;
  logic fifo_drop_valid;
  logic [4:0] fifo_drop_src;
  logic [2:0] fifo_drop_cls;
  logic [9:0] fifo_drop_count;
  logic fifo_resync;
  logic fifo_epoch;

  ers_credit u_credit (
    .clk(core_clk),
    .reset(core_reset),
    .epoch_reset(epoch_reset),
    .fab_reset(fab_reset_core),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .unit_freed(unit_freed),
    .freed_src(freed_src),
    .freed_cls(freed_cls),
    .freed_epoch(freed_epoch),
    .drop_valid(drop_valid),
    .drop_src(drop_src),
    .drop_cls(drop_cls),
    .drop_units(drop_units),
    .drop_epoch(drop_epoch),
    .free_units(free_units),
    .old_epoch_empty(old_epoch_empty),
    .old_lossless_empty(old_lossless_empty),
    .cfg_lossless(cfg_lossless),
    .cfg_init_grant(cfg_init_grant),
    .cfg_flight_time(cfg_flight_time),
    .current_epoch(current_epoch),
    .accept_as_old(accept_as_old),
    .resync_wait(resync_wait),
    .init_done(init_done),
    .fifo_almost_full(fifo_almost_full),
    .fifo_write(fifo_write),
    .fifo_grant_valid(fifo_grant_valid),
    .fifo_grant_src(fifo_grant_src),
    .fifo_grant_cls(fifo_grant_cls),
    .fifo_grant_count(fifo_grant_count),
    .fifo_drop_valid(fifo_drop_valid),
    .fifo_drop_src(fifo_drop_src),
    .fifo_drop_cls(fifo_drop_cls),
    .fifo_drop_count(fifo_drop_count),
    .fifo_resync(fifo_resync),
    .fifo_epoch(fifo_epoch)
  );

  // Credit FIFO
  ers_credit_fifo u_credit_fifo (
    .core_clk(core_clk),
    .core_reset_retimed(core_reset_retimed),
    .fab_reset_core(fab_reset_core),
    .write_enable(fifo_write),
    .write_grant_valid(fifo_grant_valid),
    .write_grant_src(fifo_grant_src),
    .write_grant_cls(fifo_grant_cls),
    .write_grant_count(fifo_grant_count),
    .write_drop_valid(fifo_drop_valid),
    .write_drop_src(fifo_drop_src),
    .write_drop_cls(fifo_drop_cls),
    .write_drop_count(fifo_drop_count),
    .write_resync(fifo_resync),
    .write_epoch(fifo_epoch),
    .almost_full(fifo_almost_full),
    .fab_clk(fab_clk),
    .fab_reset(fab_reset),
    .fab_reset_retimed(fab_reset_retimed),
    .core_reset_fab(core_reset_fab),
    .cr_grant_valid(cr_grant_valid),
    .cr_grant_src(cr_grant_src),
    .cr_grant_cls(cr_grant_cls),
    .cr_grant_count(cr_grant_count),
    .cr_drop_valid(cr_drop_valid),
    .cr_drop_src(cr_drop_src),
    .cr_drop_cls(cr_drop_cls),
    .cr_drop_count(cr_drop_count),
    .cr_resync(cr_resync),
    .cr_epoch(cr_epoch)
  );

  // Pass-through
  ers_passthrough u_passthrough (
    .clk(fab_clk),
    .reset(fab_reset),
    .pt_in_data(pt_in_data),
    .pt_out_data(pt_out_data)
  );

  // Configuration and counters
  ers_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .core_clk(core_clk),
    .slave_reset(cfg_reset),
    .register_reset(register_reset),
    .counter_reset(core_reset),
    .scan_en(scan_en),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .core_ready(core_ready),
    .current_epoch(current_epoch),
    .resync_wait(resync_wait),
    .init_done(init_done),
    .count_admit(count_admit),
    .count_admit_cls(count_admit_cls),
    .count_drop(count_drop),
    .count_drop_cls(count_drop_cls),
    .count_sent(count_sent),
    .count_sent_cls(count_sent_cls),
    .count_late(count_late),
    .count_late_cls(count_late_cls),
    .count_skip(count_skip),
    .count_skip_cls(count_skip_cls),
    .count_skip_count(count_skip_count),
    .count_rx_beat(count_rx_beat),
    .count_tx_beat(count_tx_beat),
    .cfg_lossless(cfg_lossless),
    .cfg_alpha_exp(cfg_alpha_exp),
    .cfg_quantum(cfg_quantum),
    .cfg_rate(cfg_rate),
    .cfg_burst(cfg_burst),
    .cfg_init_grant(cfg_init_grant),
    .cfg_reserve(cfg_reserve),
    .cfg_gap_timeout(cfg_gap_timeout),
    .cfg_flight_time(cfg_flight_time)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
