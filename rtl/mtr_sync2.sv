// Two-flop synchronizer for a level that comes from another clock domain.
module mtr_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_meta <= async_in;
    sync_stage <= sync_meta;
  end

  assign sync_out = sync_stage;

endmodule
