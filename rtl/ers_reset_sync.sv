// Reset synchronizer

module ers_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic retimed_reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic functional_select;
  logic retimed_first;
  logic retimed_second;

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

  // Select the pin in scan mode, where the tester drives it directly.
  // The select is built from cells so that synthesis adds no consensus term, which
  // would join the raw pin to every register of the domain.
  INVx2_ASAP7_75t_R u_select (
    .A(scan_mode),
    .Y(functional_select)
  );

  AOI22x1_ASAP7_75t_R u_mux (
    .A1(async_reset_n),
    .A2(scan_mode),
    .B1(second_stage_n),
    .B2(functional_select),
    .Y(reset)
  );

  // Retime the assertion onto the clock
  // A register that a reset holds or steers rather than clears must see it change only at an
  // edge. The output needs both stages, so a first stage that caught the pin's fall near an
  // edge is masked until it has had a cycle to settle. It rises two or three edges after the
  // pin falls and falls one edge after the reset is released.
  always_ff @(posedge clk) begin
    retimed_first <= reset;
    retimed_second <= retimed_first;
  end

  assign retimed_reset = retimed_first & retimed_second;

endmodule
