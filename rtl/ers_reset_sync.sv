// Reset synchronizer

module ers_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // The tester drives the reset pin directly in scan mode
  assign reset = scan_mode ? ~async_reset_n : ~second_stage_n;

endmodule
