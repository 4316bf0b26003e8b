// Pass-through bus

module ers_passthrough (
  input  logic clk,
  input  logic reset,
  input  logic [527:0] pt_in_data,
  output logic [527:0] pt_out_data
);

  logic [527:0] west_data;

  // Register at the west pins
  always_ff @(posedge clk) begin
    if (reset) begin
      west_data <= '0;
    end else begin
      west_data <= pt_in_data;
    end
  end

  // Register at the east pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pt_out_data <= '0;
    end else begin
      pt_out_data <= west_data;
    end
  end

endmodule
