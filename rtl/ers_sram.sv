// Single-port SRAM wrapper

module ers_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 256,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic chip_enable;

  // Hold the macro idle while scan shifts
  assign chip_enable = enable & ~scan_en;

  // Select the macro by shape
  if (WORDS == 256 && BITS == 256) begin : g_256x256
    fakeram7_256x256 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_ram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
