// Behavioural model of the fakeram single-port macros

module ers_fakeram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 256,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [ADDR_BITS-1:0] addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] memory [WORDS];

  // A write replaces the word, and the read port shows the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
