// Two-entry skid buffer whose ready and output come straight from flops.
module mtr_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,        // input may be taken
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load_head;
  logic             take;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign load_head = !head_valid || out_ready;
  assign take = in_valid && in_ready;
  assign spare_valid_next = (spare_valid || take) && !load_head;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= enable && !spare_valid_next;
    end
  end

  // DATA
  // The spare entry copies the input whenever it is empty, so in_valid never reaches a data
  // enable.
  mtr_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (in_ready),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  mtr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
