// Credit FIFO with its reset synchronizers

module ers_credit_fifo_unit (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic scan_mode,

  // Credit engine side
  input  logic write_enable,
  input  logic write_grant_valid,
  input  logic [4:0] write_grant_src,
  input  logic [2:0] write_grant_cls,
  input  logic [9:0] write_grant_count,
  input  logic write_drop_valid,
  input  logic [4:0] write_drop_src,
  input  logic [2:0] write_drop_cls,
  input  logic [9:0] write_drop_count,
  input  logic write_resync,
  input  logic write_epoch,
  output logic almost_full,

  // Credit pins
  output logic cr_grant_valid,
  output logic [4:0] cr_grant_src,
  output logic [2:0] cr_grant_cls,
  output logic [9:0] cr_grant_count,
  output logic cr_drop_valid,
  output logic [4:0] cr_drop_src,
  output logic [2:0] cr_drop_cls,
  output logic [9:0] cr_drop_count,
  output logic cr_resync,
  output logic cr_epoch
);

  logic core_reset;
  logic fab_reset;
  logic core_reset_retimed;
  logic fab_reset_retimed;
  logic fab_reset_core;
  logic core_reset_fab;

  // Domain resets, wired as in the top level
  ers_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset),
    .retimed_reset(core_reset_retimed)
  );

  ers_reset_sync u_fab_reset_sync (
    .clk(clk_fab),
    .async_reset_n(rst_fab_n),
    .scan_mode(scan_mode),
    .reset(fab_reset),
    .retimed_reset(fab_reset_retimed)
  );

  ers_sync u_fab_reset_to_core (
    .clk(clk_core),
    .reset(1'b0),
    .async_in(fab_reset),
    .sync_out(fab_reset_core)
  );

  ers_sync u_core_reset_to_fab (
    .clk(clk_fab),
    .reset(1'b0),
    .async_in(core_reset),
    .sync_out(core_reset_fab)
  );

  ers_credit_fifo u_credit_fifo (
    .core_clk(clk_core),
    .core_reset_retimed(core_reset_retimed),
    .fab_reset_core(fab_reset_core),
    .write_enable(write_enable),
    .write_grant_valid(write_grant_valid),
    .write_grant_src(write_grant_src),
    .write_grant_cls(write_grant_cls),
    .write_grant_count(write_grant_count),
    .write_drop_valid(write_drop_valid),
    .write_drop_src(write_drop_src),
    .write_drop_cls(write_drop_cls),
    .write_drop_count(write_drop_count),
    .write_resync(write_resync),
    .write_epoch(write_epoch),
    .almost_full(almost_full),
    .fab_clk(clk_fab),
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

endmodule
