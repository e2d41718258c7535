// One depth bank: a 64x64 register file with one read and one write port.
module mtr_sram_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [55:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [55:0] write_data
);

  logic [63:0] read_word;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({8'h00, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = read_word[55:0];

endmodule
