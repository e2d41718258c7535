// Four-state bench: no control output of the top or its tiles may be unknown after both resets.
module mtr_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 8;
  localparam int RESET_LIMIT = 400;            // core cycles from the core release to clu_ready
  localparam int FRAME_END = 108;              // header bit
  localparam int MAX_BEATS = 16384;
  localparam int RING_DELAY = 8;               // ring cycles from the window start to the ring read
  localparam real POWER_UP_NS = 200.0;         // both resets low together, the least that the specification allows

  // PORTS
  // Inputs idle: no beat, no ring word, readout always taken, scan off.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_valid = 1'b0;
  logic [255:0] clu_data = '0;
  logic vis_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [46:0] ring_in_data = '0;
  wire clu_ready;
  wire vis_valid;
  wire [255:0] vis_data;
  wire ring_out_valid;
  wire [46:0] ring_out_data;
  wire [4:0] scan_out;

  mtr_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .unit_id(4'd0),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_ready(clu_ready),
    .vis_valid(vis_valid),
    .vis_data(vis_data),
    .vis_ready(vis_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The ring clock is offset so that its edges never meet the core clock's.
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // Tile outputs: bank_done, bank_ren, bank_wen, chain_out_valid, ring_out_valid
  wire [10:0] tile_control [TILES];

  assign tile_control[0] = {dut.u_tile0.bank_done, dut.u_tile0.bank_ren, dut.u_tile0.bank_wen,
                            dut.u_tile0.chain_out_valid, dut.u_tile0.ring_out_valid};
  assign tile_control[1] = {dut.u_tile1.bank_done, dut.u_tile1.bank_ren, dut.u_tile1.bank_wen,
                            dut.u_tile1.chain_out_valid, dut.u_tile1.ring_out_valid};
  assign tile_control[2] = {dut.u_tile2.bank_done, dut.u_tile2.bank_ren, dut.u_tile2.bank_wen,
                            dut.u_tile2.chain_out_valid, dut.u_tile2.ring_out_valid};
  assign tile_control[3] = {dut.u_tile3.bank_done, dut.u_tile3.bank_ren, dut.u_tile3.bank_wen,
                            dut.u_tile3.chain_out_valid, dut.u_tile3.ring_out_valid};
  assign tile_control[4] = {dut.u_tile4.bank_done, dut.u_tile4.bank_ren, dut.u_tile4.bank_wen,
                            dut.u_tile4.chain_out_valid, dut.u_tile4.ring_out_valid};
  assign tile_control[5] = {dut.u_tile5.bank_done, dut.u_tile5.bank_ren, dut.u_tile5.bank_wen,
                            dut.u_tile5.chain_out_valid, dut.u_tile5.ring_out_valid};
  assign tile_control[6] = {dut.u_tile6.bank_done, dut.u_tile6.bank_ren, dut.u_tile6.bank_wen,
                            dut.u_tile6.chain_out_valid, dut.u_tile6.ring_out_valid};
  assign tile_control[7] = {dut.u_tile7.bank_done, dut.u_tile7.bank_ren, dut.u_tile7.bank_wen,
                            dut.u_tile7.chain_out_valid, dut.u_tile7.ring_out_valid};

  localparam int SIGNALS = 4 + 5 * TILES;

  string names [SIGNALS];
  int unknown [SIGNALS];                       // cycles seen unknown
  int high [SIGNALS];                          // cycles seen with a bit at 1
  int first [SIGNALS];                         // first unknown cycle
  int rise [SIGNALS];                          // first nonzero cycle
  logic [4:0] shown [SIGNALS];                 // value at the first unknown cycle

  function automatic logic [4:0] control(input int index);
    int tile;
    tile = (index - 4) / 5;
    case (index)
      0: return {4'd0, clu_ready};
      1: return {4'd0, vis_valid};
      2: return {4'd0, ring_out_valid};
      3: return scan_out;
      default:
        case ((index - 4) % 5)
          0: return {4'd0, tile_control[tile][10]};
          1: return {1'b0, tile_control[tile][9:6]};
          2: return {1'b0, tile_control[tile][5:2]};
          3: return {4'd0, tile_control[tile][1]};
          default: return {4'd0, tile_control[tile][0]};
        endcase
    endcase
  endfunction

  initial begin
    names[0] = "clu_ready";
    names[1] = "vis_valid";
    names[2] = "ring_out_valid";
    names[3] = "scan_out";
    for (int t = 0; t < TILES; t++) begin
      names[4 + 5 * t] = $sformatf("u_tile%0d.bank_done", t);
      names[5 + 5 * t] = $sformatf("u_tile%0d.bank_ren", t);
      names[6 + 5 * t] = $sformatf("u_tile%0d.bank_wen", t);
      names[7 + 5 * t] = $sformatf("u_tile%0d.chain_out_valid", t);
      names[8 + 5 * t] = $sformatf("u_tile%0d.ring_out_valid", t);
    end
  end

  // CASE
  // The first cluster of a generated case, then a frame end.
  logic [255:0] beats [MAX_BEATS];
  logic [31:0] meta [4];
  int beat_count = 0;

  task automatic load_cluster(input string path);
    logic [255:0] header;
    int vertices;
    int triangles;
    $readmemh({path, "/meta.hex"}, meta);
    if (meta[0] < 1 || meta[0] > MAX_BEATS) begin
      $display("FAIL  case: %s has no beat count", path);
      return;
    end
    $readmemh({path, "/clu.hex"}, beats, 0, meta[0] - 1);
    header = beats[0];
    vertices = int'(header[61:56]);
    triangles = int'(header[67:62]);
    beat_count = 1 + (vertices + 6) / 7 + (triangles + 35) / 36;
    if (header[FRAME_END] !== 1'b0 || vertices < 1 || triangles < 1) begin
      $display("FAIL  case: %s does not begin with a cluster", path);
      beat_count = 0;
    end
    beats[beat_count] = 256'd1 << FRAME_END;
    beat_count++;
  endtask

  // One beat at a time, held until taken or for at most the window.
  int accepted = 0;

  task automatic send_cluster(input int limit);
    for (int beat = 0; beat < beat_count; beat++) begin
      @(negedge clk);
      clu_valid = 1'b1;
      clu_data = beats[beat];
      for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
        @(posedge clk);
        if (clu_ready === 1'b1)
          break;
      end
      if (clu_ready !== 1'b1)
        break;
      accepted++;
    end
    @(negedge clk);
    clu_valid = 1'b0;
    clu_data = '0;
  endtask

  // A read of tile 0's CONFIG: every field of the word is zero. The ring side takes requests
  // again a few ring cycles after the core reset.
  task automatic ring_read();
    repeat (RING_DELAY) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // RUN
  int window = 700;                            // covers the readout of the frame
  int released = 0;
  string case_path = "tests/cases/small_clusters";

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("case=%s", case_path));
    load_cluster(case_path);

    // POWER-UP
    // Both resets start low with both clocks running, for no longer than the specification asks, so
    // that the forced requests alone bring the reset handshakes out of their unknown state. The ring
    // side is released first.
    #(POWER_UP_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("%s  power-up: both resets low together for %0.1f ns, at least %0.1f ns asked",
             $realtime >= POWER_UP_NS ? "PASS" : "FAIL", $realtime, POWER_UP_NS);
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (released = 0; released < RESET_LIMIT && clu_ready !== 1'b1; released++)
      @(negedge clk);
    if (clu_ready === 1'b1) begin
      $display("PASS  reset: clu_ready high %0d cycles after rst_n rose, ring_rst_n released first", released);
    end else begin
      $display("FAIL  reset: clu_ready %b %0d cycles after rst_n rose", clu_ready, released);
    end

    // WINDOW
    // Every control output on every falling edge, with the traffic started at the first.
    fork
      send_cluster(window);
      ring_read();
    join_none
    for (int cycle = 0; cycle < window; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < SIGNALS; index++) begin
        logic [4:0] value;
        value = control(index);
        if ($isunknown(value)) begin
          if (unknown[index] == 0) begin
            first[index] = cycle;
            shown[index] = value;
          end
          unknown[index]++;
        end else if (value != 5'd0) begin
          if (high[index] == 0)
            rise[index] = cycle;
          high[index]++;
        end
      end
    end

    // REPORT
    if (beat_count > 0)
      $display("%s  traffic: %0d of %0d beats of the first cluster and its frame end taken, one ring read sent",
               accepted == beat_count ? "PASS" : "FAIL", accepted, beat_count);
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0 && high[index] == 0)
        $display("PASS  %s: known on all %0d cycles, always zero", names[index], window);
      else if (unknown[index] == 0)
        $display("PASS  %s: known on all %0d cycles, nonzero on %0d from cycle %0d", names[index], window,
                 high[index], rise[index]);
      else
        $display("FAIL  %s: unknown on %0d of %0d cycles, first at cycle %0d (%b)", names[index], unknown[index],
                 window, first[index], shown[index]);
    end
    $display("X BENCH DONE");
    $finish;
  end

endmodule
