// Scan shift bench: shifts a pattern file through every chain of the tile or the top netlist.
module mtr_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 17;
  localparam real PERIOD = 10.0;               // scan shift at 100 MHz

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Resets are held inactive and every functional input idle.
`ifdef SCAN_TOP
  mtr_top dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .unit_id(4'd0),
    .clu_valid(1'b0),
    .clu_data(256'd0),
    .clu_ready(),
    .vis_valid(),
    .vis_data(),
    .vis_ready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(47'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mtr_tile dut (
    .chain_in_valid(1'b0),
    .chain_in_first(1'b0),
    .chain_in_last(1'b0),
    .chain_in_frame_end(1'b0),
    .chain_in_bins(8'd0),
    .chain_in_retire(8'd0),
    .chain_in_frame_retire(8'd0),
    .chain_in_data(256'd0),
    .chain_out_valid(),
    .chain_out_first(),
    .chain_out_last(),
    .chain_out_frame_end(),
    .chain_out_bins(),
    .chain_out_retire(),
    .chain_out_frame_retire(),
    .chain_out_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(47'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .bank_raddr(),
    .bank_ren(),
    .bank_waddr(),
    .bank_wen(),
    .bank_wdata(),
    .bank_rdata(96'd0),
    .bank_done(),
    .bank_grant(1'b0),
    .clk(clk),
    .rst_n(1'b1),
    .tile_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCK
  // The ring clock of the top is the same shift clock.
  always #(PERIOD / 2.0) clk = ~clk;

  // SHIFT
  // Each falling edge records scan_out, which the previous rising edge set, and then
  // applies the next pattern bit.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles = 0;
  string pattern_file = "";
  string output_file = "";
  int output_handle;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("output=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN BENCH ERROR: needs +pattern=FILE +output=FILE +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $display("SCAN BENCH ERROR: cannot write %s", output_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(output_handle, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fwrite(output_handle, "%b\n", scan_out);
    $fclose(output_handle);
    $display("SCAN BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
