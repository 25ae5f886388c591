// Two-port memory of 256 words of 32 bits on a 128x64 macro.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic [63:0] row_data;
  logic [63:0] write_mask;
  logic        read_half;

  // Address bit 0 picks the half of a macro row. Writes use the bit mask
  // so that the other word of the row keeps its value.
  assign write_mask = write_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address[7:1]),
    .waddr_in(write_address[7:1]),
    .wdata_in({write_data, write_data}),
    .wmask_in(write_mask),
    .rdata_out(row_data)
  );

  // HALF SELECT
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_half <= read_address[0];
    end
  end

  assign read_data = read_half ? row_data[63:32] : row_data[31:0];

endmodule
